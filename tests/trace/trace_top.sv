// Lane trace of the testbench's run, one line per cycle with any lane valid
module trace_top;

  oberalp_tx_tb bench ();

  int     file;
  longint cycle;

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path))
      path = "lanes.trace";
    file = $fopen(path, "w");
    cycle = 0;
  end

  always @(posedge bench.clk) begin
    cycle <= cycle + 1;
    if (|bench.dut.lane_valid)
      $fwrite(file, "%0d %02h %096h\n", cycle, bench.dut.lane_valid, bench.dut.lane_data);
  end

  final
    $fclose(file);

endmodule
