{
  "top": "tomah_me",
  "files": [
    "rtl/aligner.sv",
    "rtl/bcast_stage.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/cluster.sv",
    "rtl/cost_select.sv",
    "rtl/ctu_ctrl.sv",
    "rtl/cu_merge.sv",
    "rtl/mv_ingest.sv",
    "rtl/ref_ingest.sv",
    "rtl/reset_sync.sv",
    "rtl/revision.sv",
    "rtl/revision_bit.sv",
    "rtl/satd_lane.sv",
    "rtl/search_seq.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x32.sv",
    "rtl/src_ingest.sv",
    "rtl/sync_cell.sv",
    "rtl/tomah_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tomah_me_tb",
    "files": [
      "model/tomah_model_pkg.sv",
      "tb/tomah_me_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=splits",
      "+test=lambda",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=quarter",
      "+test=refidx",
      "+test=regs",
      "+test=quadtree"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tomah_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
