{
  "top": "l2_slice",
  "files": [
    "build/stepping_b/rtl/l2_leader_pkg.sv",
    "build/stepping_b/rtl/l2_clock_gate.sv",
    "build/stepping_b/rtl/l2_data_ram.sv",
    "build/stepping_b/rtl/l2_tag_ram.sv",
    "build/stepping_b/rtl/l2_core_port.sv",
    "build/stepping_b/rtl/l2_event_queue.sv",
    "build/stepping_b/rtl/l2_miss_table.sv",
    "build/stepping_b/rtl/l2_lookup.sv",
    "build/stepping_b/rtl/l2_policy.sv",
    "build/stepping_b/rtl/l2_receive_buffer.sv",
    "build/stepping_b/rtl/l2_spill_queue.sv",
    "build/stepping_b/rtl/l2_slice_regs.sv",
    "build/stepping_b/rtl/l2_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "l2_cluster_tb",
    "files": [
      "build/stepping_b/rtl/l2_sync.sv",
      "build/stepping_b/rtl/l2_reset_sync.sv",
      "build/stepping_b/rtl/cl_reset.sv",
      "build/stepping_b/rtl/cl_reg_port.sv",
      "build/stepping_b/rtl/cl_mesh_port.sv",
      "build/stepping_b/rtl/cl_receiver.sv",
      "build/stepping_b/rtl/cl_out_arbiter.sv",
      "build/stepping_b/rtl/cl_xbar.sv",
      "build/stepping_b/rtl/cl_order.sv",
      "build/stepping_b/rtl/l2_cluster.sv",
      "build/stepping_b/tb/sram/fakeram_256x128.sv",
      "build/stepping_b/tb/sram/fakeram_256x64.sv",
      "build/stepping_b/tb/l2_tb_pkg.sv",
      "build/stepping_b/tb/l2_tb_core.sv",
      "build/stepping_b/tb/l2_tb_mesh.sv",
      "build/stepping_b/tb/l2_tb_remote.sv",
      "build/stepping_b/tb/l2_tb_regs.sv",
      "build/stepping_b/tb/l2_tb_port_check.sv",
      "build/stepping_b/tb/l2_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/leader_sets.memh",
      "tests/cases/policy_short_sets.memh",
      "tests/cases/policy_short_expect.memh"
    ],
    "seconds": 15,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=probe",
      "+test=mesh",
      "+test=spill",
      "+test=races",
      "+test=receiver",
      "+test=snoop",
      "+test=regs",
      "+test=reset",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=stress +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/slice.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/l2_slice/block.mk",
    "sdc": [
      "constraints/l2_slice.func.sdc",
      "constraints/l2_slice.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_return_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
