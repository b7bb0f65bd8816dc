{
  "top": "osf_top",
  "files": [
    "build/eco6/rtl/osf_pkg.sv",
    "build/eco6/rtl/osf_pipe_capture.sv",
    "build/eco6/rtl/osf_descrambler.sv",
    "build/eco6/rtl/osf_classifier.sv",
    "build/eco6/rtl/osf_elastic_write.sv",
    "build/eco6/rtl/osf_elastic_read.sv",
    "build/eco6/rtl/osf_run_folder.sv",
    "build/eco6/rtl/osf_record_fifo.sv",
    "build/eco6/rtl/osf_quad_packer.sv",
    "build/eco6/rtl/osf_quad_regs.sv",
    "build/eco6/rtl/osf_sync.sv",
    "build/eco6/rtl/osf_reset_sync.sv",
    "build/eco6/rtl/osf_clock_gate.sv",
    "build/eco6/rtl/osf_clock_mux.sv",
    "build/eco6/rtl/osf_ram_64x64.sv",
    "build/eco6/rtl/osf_quad.sv",
    "build/eco6/rtl/osf_deskew_ctrl.sv",
    "build/eco6/rtl/osf_timestamp.sv",
    "build/eco6/rtl/osf_ram_128x64.sv",
    "build/eco6/rtl/osf_record_queue.sv",
    "build/eco6/rtl/osf_merge.sv",
    "build/eco6/rtl/osf_cfg_decoder.sv",
    "build/eco6/rtl/osf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rxq_clk_0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rxq_clk_1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rxq_clk_2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rxq_clk_3",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rxq_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxq_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxq_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rxq_rst_n_3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "osf_tb",
    "files": [
      "build/eco6/model/osf_model_pkg.sv",
      "build/eco6/tb/osf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stall",
      "+test=training",
      "+test=l0_ssc",
      "+test=eidle",
      "+test=reset_core",
      "+test=reset_rxq",
      "+test=rearm",
      "+test=cfg",
      "+test=overflow",
      "+test=deskew"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco6/model/osf_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "osf_quad"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config/osf_top.tcl",
    "sdc": [
      "sdc/osf_top.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
