{
  "top": "tae",
  "files": [
    "rtl/tae_pkg.sv",
    "rtl/tae_coef_pkg.sv",
    "rtl/tae_clock_gate.sv",
    "rtl/tae_sync.sv",
    "rtl/tae_reset_sync.sv",
    "rtl/tae_sram.sv",
    "rtl/tae_qualifier.sv",
    "rtl/tae_peak.sv",
    "rtl/tae_acquisition.sv",
    "rtl/tae_channel.sv",
    "rtl/tae_trigger_decision.sv",
    "rtl/tae_sequencer.sv",
    "rtl/tae_mac_lane.sv",
    "rtl/tae_interpolator.sv",
    "rtl/tae_axi_slave.sv",
    "rtl/tae_regbus.sv",
    "rtl/tae_readout.sv",
    "rtl/tae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "axi_aclk",
      "period_ns": 25,
      "target_ns": 25
    },
    {
      "port": "rd_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tae_tb",
    "files": [
      "tb/tae_model.sv",
      "tb/tae_tb.sv"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=qualifiers",
      "+test=trigger_time",
      "+test=records",
      "+test=back_to_back",
      "+test=flush",
      "+test=reset_core",
      "+test=reset_readout",
      "+test=reset_axi",
      "+test=axi",
      "+test=seq_write"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
