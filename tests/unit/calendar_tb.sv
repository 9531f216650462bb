// Unit test of the slot calendar after changes of port_enable
`timescale 1ns/1ps

module calendar_tb #(
  parameter int CONSECUTIVE_BOUND = 3,
  parameter int STOP_BOUND = 14,
  parameter int ARM_BOUND = 6,
  parameter int IDLE_BOUND = 16,
  parameter int WRITES = 4000,
  parameter int SPACING_LEAST = 30,
  parameter int SPACING_MOST = 200,
  parameter int WATCHDOG_CYCLES = 14 * WRITES * SPACING_MOST + 10000
);

  logic clk = 1'b0;
  logic reset = 1'b1;
  always #0.4444 clk = !clk;

  // Register file model
  logic [5:0]  enable = '0;
  logic [2:0]  pair_mode = '0;
  logic [15:0] marker_spacing = 16'd4096;
  logic [5:0]  port_enable;
  logic        group_idle;

  logic        grant_valid;
  logic [2:0]  grant_port;
  logic [4:0]  grant_slot;
  logic        grant_marker;
  logic [3:0]  grant_blocks;
  logic        grant_last;
  logic [5:0]  lane_send;
  logic [5:0]  port_running;

  for (genvar port = 0; port < 6; port++) begin : port_use
    if (port % 2 == 0) begin : even
      assign port_enable[port] = enable[port];
    end else begin : odd
      assign port_enable[port] = enable[port] && !pair_mode[port / 2];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      group_idle <= 1'b1;
    else
      group_idle <= port_enable == '0 && port_running == '0;
  end

  slot_calendar calendar (
`ifdef RESTART
    .restart        (6'd0),
`endif
    .clk            (clk),
    .reset          (reset),
    .port_enable    (port_enable),
    .pair_mode      (pair_mode),
    .group_idle     (group_idle),
    .marker_spacing (marker_spacing),
    .grant_valid    (grant_valid),
    .grant_port     (grant_port),
    .grant_slot     (grant_slot),
    .grant_marker   (grant_marker),
    .grant_blocks   (grant_blocks),
    .grant_last     (grant_last),
    .lane_send      (lane_send),
    .port_running   (port_running)
  );

  int cycle;
  int failures;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // Monitor. Every figure counts cycles from the first cycle with the new port_enable, which in the block
  // is the cycle after the write's access cycle.
  // A grant is dated by its decision cycle, the cycle before grant_valid. A port stops in its last cycle
  // with port_running high and is armed in the cycle before port_running rises, at its start tick. The
  // group goes idle in the first cycle with group_idle high.
  logic [5:0] enable_before;
  logic [5:0] running_before;
  logic       idle_before;
  logic       grant_before;
  logic [2:0] grant_port_before;
  int         fall_cycle [6];
  int         rise_cycle [6];
  bit         stop_due [6];
  bit         arm_due [6];
  int         last_fall;
  int         all_off_cycle;
  bit         idle_due;

  int consecutive_worst;
  int stop_worst;
  int arm_worst;
  int idle_worst;
  int consecutive_seen;
  int stops_seen;
  int arms_seen;
  int idles_seen;
  int falls_seen;
  int map_pairs [8];

  initial begin
    last_fall = -1;
    consecutive_worst = -1;
    stop_worst = -1;
    arm_worst = -1;
    idle_worst = -1;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      enable_before <= '0;
      running_before <= '0;
      idle_before <= 1'b1;
      grant_before <= 1'b0;
    end else begin
      enable_before <= port_enable;
      running_before <= port_running;
      idle_before <= group_idle;
      grant_before <= grant_valid;
      grant_port_before <= grant_port;

      for (int port = 0; port < 6; port++) begin
        if (enable_before[port] && !port_enable[port]) begin
          falls_seen++;
          last_fall = cycle;
          fall_cycle[port] = cycle;
          stop_due[port] = port_running[port];
          if (!port_running[port])
            fail($sformatf("port %0d disabled while not running", port));
        end
        if (!enable_before[port] && port_enable[port]) begin
          rise_cycle[port] = cycle;
          arm_due[port] = 1'b1;
          if (port_running[port])
            fail($sformatf("port %0d enabled while still running", port));
        end

        // Stop: the previous cycle was the last one running
        if (stop_due[port] && running_before[port] && !port_running[port]) begin
          stop_due[port] = 1'b0;
          stops_seen++;
          if (cycle - 1 - fall_cycle[port] > stop_worst)
            stop_worst = cycle - 1 - fall_cycle[port];
          if (cycle - 1 - fall_cycle[port] > STOP_BOUND)
            fail($sformatf("port %0d stopped %0d cycles after its enable fell, bound %0d", port,
                           cycle - 1 - fall_cycle[port], STOP_BOUND));
        end else if (stop_due[port] && cycle - fall_cycle[port] > STOP_BOUND + 1) begin
          stop_due[port] = 1'b0;
          fail($sformatf("port %0d still running %0d cycles after its enable fell, bound %0d", port,
                         cycle - fall_cycle[port], STOP_BOUND));
        end

        // Arming: the previous cycle held the start tick
        if (arm_due[port] && !running_before[port] && port_running[port]) begin
          arm_due[port] = 1'b0;
          arms_seen++;
          if (cycle - 1 - rise_cycle[port] > arm_worst)
            arm_worst = cycle - 1 - rise_cycle[port];
          if (cycle - 1 - rise_cycle[port] > ARM_BOUND)
            fail($sformatf("port %0d armed %0d cycles after its enable rose, bound %0d", port,
                           cycle - 1 - rise_cycle[port], ARM_BOUND));
        end else if (arm_due[port] && cycle - rise_cycle[port] > ARM_BOUND + 1) begin
          arm_due[port] = 1'b0;
          fail($sformatf("port %0d not armed %0d cycles after its enable rose, bound %0d", port,
                         cycle - rise_cycle[port], ARM_BOUND));
        end
      end

      // Group idle after the last fall
      if (enable_before != '0 && port_enable == '0) begin
        all_off_cycle = cycle;
        idle_due = 1'b1;
      end
      if (idle_due && group_idle && !idle_before) begin
        idle_due = 1'b0;
        idles_seen++;
        if (cycle - all_off_cycle > idle_worst)
          idle_worst = cycle - all_off_cycle;
        if (cycle - all_off_cycle > IDLE_BOUND)
          fail($sformatf("group idle %0d cycles after the last enable fell, bound %0d", cycle - all_off_cycle,
                         IDLE_BOUND));
      end else if (idle_due && cycle - all_off_cycle > IDLE_BOUND) begin
        idle_due = 1'b0;
        fail($sformatf("group not idle %0d cycles after the last enable fell, bound %0d", cycle - all_off_cycle,
                       IDLE_BOUND));
      end

      // Grants of one port decided in consecutive cycles
      if (grant_valid && grant_before && grant_port == grant_port_before) begin
        consecutive_seen++;
        map_pairs[pair_mode]++;
        if (last_fall < 0) begin
          fail($sformatf("port %0d granted in consecutive cycles before any enable fell", grant_port));
        end else begin
          if (cycle - 1 - last_fall > consecutive_worst)
            consecutive_worst = cycle - 1 - last_fall;
          if (cycle - 1 - last_fall > CONSECUTIVE_BOUND)
            fail($sformatf("port %0d granted in consecutive cycles, the second %0d cycles after the last fall, bound %0d",
                           grant_port, cycle - 1 - last_fall, CONSECUTIVE_BOUND));
        end
      end
    end
  end

  // Inputs change at the falling edge, so the calendar sees them at the next rising edge as it would a
  // register loaded there
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Enable patterns. Grants one cycle apart need a busy calendar, so every other write enables every
  // port of the map and the next one disables some of them.
  function automatic logic [5:0] next_enable(input logic [5:0] current);
    logic [5:0] used;
    logic [5:0] value;
    used = ~{pair_mode[2], 1'b0, pair_mode[1], 1'b0, pair_mode[0], 1'b0};
    if ((current & used) == used) begin
      do
        value = 6'($urandom_range(63));
      while ((value & used) == used);
      return value;
    end
    case ($urandom_range(9))
      0, 1:    return '0;
      2:       return current ^ (6'd1 << $urandom_range(5));
      3:       return 6'($urandom_range(63));
      default: return '1;
    endcase
  endfunction

  function automatic logic [15:0] next_spacing();
    case ($urandom_range(3))
      0:       return 16'd0;
      1:       return 16'($urandom_range(1, 3));
      2:       return 16'd4096;
      default: return 16'($urandom);
    endcase
  endfunction

  // Sequence
  int order [8];
  int writes;

  initial begin
    wait_cycles(4);
    reset = 1'b0;
    wait_cycles(4);

    // Every port map once in a random order
    for (int index = 0; index < 8; index++)
      order[index] = index;
    order.shuffle();

    for (int index = 0; index < 8; index++) begin
      if (!group_idle)
        fail("port map written while the group is not idle");
      pair_mode = 3'(order[index]);
      marker_spacing = next_spacing();
      wait_cycles($urandom_range(SPACING_LEAST, SPACING_MOST));

      // Grants one cycle apart were seen only with two 100GbE pairs, so these maps get more writes
      writes = ($countones(pair_mode) == 2) ? 3 * WRITES : WRITES;
      for (int write = 0; write < writes; write++) begin
        enable = next_enable(enable);
        if ($urandom_range(7) == 0)
          marker_spacing = next_spacing();
        if ($urandom_range(1) == 0)
          wait_cycles($urandom_range(SPACING_LEAST, SPACING_LEAST + 10));
        else
          wait_cycles($urandom_range(SPACING_LEAST, SPACING_MOST));
      end

      enable = '0;
      wait_cycles(SPACING_LEAST);
    end
    wait_cycles(SPACING_LEAST);

    $display("calendar_tb: %0d cycles, %0d falls, %0d stops, %0d armings, %0d idle groups, %0d grant pairs",
             cycle, falls_seen, stops_seen, arms_seen, idles_seen, consecutive_seen);
    $display("calendar_tb: grant pairs by port map 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", map_pairs[0], map_pairs[1],
             map_pairs[2], map_pairs[3], map_pairs[4], map_pairs[5], map_pairs[6], map_pairs[7]);
    if (consecutive_seen == 0 || stops_seen == 0 || arms_seen == 0 || idles_seen == 0)
      fail("a figure has no events");
    $display("calendar_tb FIGURE consecutive_grant_after_fall_max %0d", consecutive_worst);
    $display("calendar_tb FIGURE stop_after_fall_max %0d", stop_worst);
    $display("calendar_tb FIGURE arm_after_rise_max %0d", arm_worst);
    $display("calendar_tb FIGURE idle_after_last_fall_max %0d", idle_worst);
    if (failures == 0) begin
      $display("calendar_tb PASS");
      $finish;
    end else begin
      $fatal(1, "calendar_tb FAIL (%0d)", failures);
    end
  end

  // Watchdog
  initial begin
    #(0.8888 * WATCHDOG_CYCLES);
    $fatal(1, "calendar_tb FAIL (watchdog)");
  end

endmodule
