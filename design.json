{
  "top": "chan",
  "files": [
    "rtl/chan_sched_pkg.sv",
    "rtl/chan_pkg.sv",
    "rtl/chan_reset_sync.sv",
    "rtl/chan_sync.sv",
    "rtl/chan_clock_gate.sv",
    "rtl/chan_bist_collar.sv",
    "rtl/chan_ram_1r1w_32x46.sv",
    "rtl/chan_ram_1r1w_64x64.sv",
    "rtl/chan_ram_sp_256x64.sv",
    "rtl/chan_mbist.sv",
    "rtl/chan_regs.sv",
    "rtl/chan_ring_slave.sv",
    "rtl/chan_input.sv",
    "rtl/chan_split_sched.sv",
    "rtl/chan_split_engine.sv",
    "rtl/chan_requant.sv",
    "rtl/chan_corner.sv",
    "rtl/chan_fft_butterfly.sv",
    "rtl/chan_fft_delay.sv",
    "rtl/chan_fft_twiddle.sv",
    "rtl/chan_fft64.sv",
    "rtl/chan_output.sv",
    "rtl/chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chan_tb",
    "files": [
      "tb/chan_tb_pkg.sv",
      "tb/chan_tb_ring_master.sv",
      "tb/chan_tb_sample_source.sv",
      "tb/chan_tb_bin_checker.sv",
      "tb/chan_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=drain",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=regs",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault=u_corner.g_bank[3] +fault_index=12",
      "+test=mbist_fault +mbist_fault=u_engine_a.g_state[4] +mbist_fault_addr=31 +mbist_fault_bit=45 +mbist_fault_value=0 +fault_index=4",
      "+test=mbist_fault +mbist_fault=u_macro +mbist_fault_kind=bridge +mbist_fault_addr=16 +mbist_fault_odd=u_engine_a +mbist_fault_addr_odd=17 +mbist_fault_bit=20 +fault_bits=3ffff",
      "+test=bist_traffic",
      "+test=fft_scaling"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/chan_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chan/setup.tcl",
    "sdc": [
      "constraints/chan_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Analysis of Design Alternatives on Using Dynamic and Partial Reconfiguration in a Space Application"
    ]
  }
}