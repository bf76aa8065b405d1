{
  "top": "pcl_top",
  "files": [
    "rtl/pcl_pkg.sv",
    "rtl/pcl_sync.sv",
    "rtl/pcl_reset_sync.sv",
    "rtl/pcl_clock_gate.sv",
    "rtl/pcl_sram_1p_512x64.sv",
    "rtl/pcl_sram_2p_512x32.sv",
    "rtl/pcl_counter.sv",
    "rtl/pcl_fd_pipe.sv",
    "rtl/pcl_hdr_in.sv",
    "rtl/pcl_extract.sv",
    "rtl/pcl_node_cut.sv",
    "rtl/pcl_lane.sv",
    "rtl/pcl_slice.sv",
    "rtl/pcl_slot_pipe.sv",
    "rtl/pcl_policer.sv",
    "rtl/pcl_verdict.sv",
    "rtl/pcl_regs.sv",
    "rtl/pcl_ahb.sv",
    "rtl/pcl_mbist.sv",
    "rtl/pcl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pkt_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "fab_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "pkt_rst_n",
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
    "top": "pcl_tb",
    "files": [
      "tb/pcl_tb_pkg.sv",
      "tb/pcl_tb_ahb.sv",
      "tb/pcl_tb_fd.sv",
      "tb/pcl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=overlap",
      "+test=policer",
      "+test=tables",
      "+test=ahb",
      "+test=reset_pkt",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=bist",
      "+test=l4",
      "+test=fill"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "PCL_NUM_SLICES=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pcl_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcl_func.sdc",
      "constraints/pcl_mbist.sdc",
      "constraints/pcl_shift.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "PCL_NUM_SLICES=1"
  ]
}
