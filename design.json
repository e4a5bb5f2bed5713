{
  "top": "kilgore_rfo",
  "files": [
    "rtl/rfo_pkg.sv",
    "rtl/rfo_ecc_pkg.sv",
    "rtl/rfo_pipe_pkg.sv",
    "rtl/rfo_clock_gate.sv",
    "rtl/rfo_mbist_collar.sv",
    "rtl/rfo_sram_sp.sv",
    "rtl/rfo_sram_1r1w.sv",
    "rtl/rfo_mbist_ctrl.sv",
    "rtl/rfo_regs.sv",
    "rtl/rfo_mesh_in.sv",
    "rtl/rfo_hint_queue.sv",
    "rtl/rfo_mesh_out.sv",
    "rtl/rfo_llc_if.sv",
    "rtl/rfo_issue.sv",
    "rtl/rfo_filter.sv",
    "rtl/rfo_tracker.sv",
    "rtl/rfo_resolve.sv",
    "rtl/rfo_inval.sv",
    "rtl/kilgore_rfo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kilgore_rfo_tb",
    "files": [
      "tb/rfo_tb_pkg.sv",
      "tb/kilgore_rfo_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=hints",
      "+test=races",
      "+test=capacity",
      "+test=flow",
      "+test=ecc",
      "+test=reset +seed=3",
      "+test=bist",
      "+test=bist_faults +bist_fault_0=sa1:g_half[0].g_way[3].u_way:17:5 +bist_fault_1=tf_down:g_half[1].u_replacement:100:9 +bist_fault_2=cf_words:u_payload:10:3:11:4:1 +bist_fault_3=cf_bits:g_half[1].g_way[6].u_way:200:12:40 +bist_fault_4=sa1:u_filter:37:5@19000 +bist_fault_5=sa0:u_hint_queue:21:50@19000 +bist_expect=EFF08",
      "+test=random +seed=1",
      "+test=random +seed=2 +per_line=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kilgore_rfo_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
