{
  "top": "oberalp_tx",
  "files": [
    "rtl/oberalp_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_2p_32x46.sv",
    "rtl/ingress.sv",
    "rtl/staging_buffer.sv",
    "rtl/frame_stage.sv",
    "rtl/waited_ready.sv",
    "rtl/slot_calendar.sv",
    "rtl/scrambler.sv",
    "rtl/transcoder.sv",
    "rtl/context_store.sv",
    "rtl/rs_encoder.sv",
    "rtl/distributor.sv",
    "rtl/register_port.sv",
    "rtl/register_file.sv",
    "rtl/oberalp_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oberalp_tx_tb",
    "files": [
      "tb/oberalp_ref_pkg.sv",
      "tb/oberalp_tx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=credits",
      "+test=errors",
      "+test=markers",
      "+test=stagger",
      "+test=resume",
      "+test=registers",
      "+test=distances",
      "+test=same_cycle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/oberalp_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "models/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeregfile_32x46",
      "model": "models/fakeregfile_32x46.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}