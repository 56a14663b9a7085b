{
  "top": "nif_top",
  "files": [
    "rtl/nif_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/link_buffer.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/plane/col_cache.sv",
    "rtl/plane/col_pointer.sv",
    "rtl/plane/col_remap.sv",
    "rtl/plane/col_walker.sv",
    "rtl/plane/fail_counter.sv",
    "rtl/plane/nif_plane.sv",
    "rtl/plane/plane_ctrl.sv",
    "rtl/plane/plane_regs.sv",
    "rtl/plane/prefix_length.sv",
    "rtl/top/axi_port.sv",
    "rtl/top/axi_regs.sv",
    "rtl/top/ca_decoder.sv",
    "rtl/top/clock_div.sv",
    "rtl/top/cmd_queue.sv",
    "rtl/top/dq_xbar.sv",
    "rtl/top/hazard_check.sv",
    "rtl/top/iso_clamp_and.sv",
    "rtl/top/iso_clamp_or.sv",
    "rtl/top/nif_top.sv",
    "rtl/top/order_list.sv",
    "rtl/top/power_ctrl.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "nif_top_tb",
    "files": [
      "tb/nif_bench_pkg.sv",
      "tb/ref_model.sv",
      "tb/axi_master.sv",
      "tb/array_model.sv",
      "tb/page_buffer_model.sv",
      "tb/power_switch_model.sv",
      "tb/stream_checker.sv",
      "tb/nif_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/hazards.txt",
      "tests/cases/ordering_01.txt",
      "tests/cases/ordering_02.txt",
      "tests/cases/ordering_03.txt",
      "tests/cases/ordering_04.txt",
      "tests/cases/ordering_05.txt",
      "tests/cases/ordering_06.txt",
      "tests/cases/ordering_07.txt",
      "tests/cases/ordering_08.txt",
      "tests/cases/ordering_09.txt"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=readstream",
      "+test=latency",
      "+test=hazards",
      "+test=remap",
      "+test=failcount",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_por",
      "+test=power_cycle",
      "+test=random"
    ]
  },
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "nif_plane"
  ],
  "flow": {
    "config": "flow/nif_top/settings.tcl",
    "sdc": [
      "constraints/nif_top/nif_top.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref_model.sv",
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
