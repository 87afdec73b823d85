{
  "top": "funen_mci",
  "files": [
    "rtl/mci_sync.sv",
    "rtl/mci_reset_sync.sv",
    "rtl/mci_clock_gate.sv",
    "rtl/mci_sram.sv",
    "rtl/mci_regs.sv",
    "rtl/mci_config_sync.sv",
    "rtl/mci_out_fifo.sv",
    "rtl/mci_fill_port.sv",
    "rtl/mci_cand_queue.sv",
    "rtl/mci_sequencer.sv",
    "rtl/mci_address.sv",
    "rtl/mci_cache.sv",
    "rtl/mci_gating.sv",
    "rtl/mci_align.sv",
    "rtl/mci_lane.sv",
    "rtl/mci_interp.sv",
    "rtl/funen_mci.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 0.84175,
      "target_ns": 0.84175
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "funen_mci_tb",
    "files": [
      "tb/mci_reference_pkg.sv",
      "tb/mci_tb_scene_pkg.sv",
      "tb/mci_tb_ahb.sv",
      "tb/funen_mci_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases/picture_small.txt",
      "tests/cases/picture_edges.txt"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=halfload",
      "+test=idle",
      "+test=handshake +seed=3",
      "+test=corners",
      "+test=config",
      "+test=pixel_reset +seed=5",
      "+test=pixel_reset_boundary",
      "+test=fabric_reset",
      "+test=registers",
      "+test=case +case=picture_small.txt,picture_edges.txt",
      "+test=geometry"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/funen_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/funen_mci_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
