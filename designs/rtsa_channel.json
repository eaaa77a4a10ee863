{
  "top": "rtsa_channel",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/ring_bank.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/twiddle_bank.sv",
    "rtl/channel/butterfly.sv",
    "rtl/channel/capture.sv",
    "rtl/channel/complex_multiplier.sv",
    "rtl/channel/correlator_lane.sv",
    "rtl/channel/fft.sv",
    "rtl/channel/leading_one.sv",
    "rtl/channel/multiplier.sv",
    "rtl/channel/rbpower.sv",
    "rtl/channel/regs.sv",
    "rtl/channel/rtsa_channel.sv",
    "rtl/channel/sequencer.sv",
    "rtl/channel/smp_if.sv",
    "rtl/channel/taper_rom.sv",
    "rtl/channel/taper_scale.sv",
    "rtl/channel/tracker.sv",
    "rtl/channel/window_placer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_smp",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtsa_tb",
    "files": [
      "rtl/common/clock_mux.sv",
      "rtl/common/grid_bank.sv",
      "rtl/top/cfg_if.sv",
      "rtl/top/gate.sv",
      "rtl/top/grid.sv",
      "rtl/top/readout.sv",
      "rtl/top/rst_clk.sv",
      "rtl/top/rtsa_top.sv",
      "rtl/top/ssb.sv",
      "rtl/top/top_regs.sv",
      "tb/rtsa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload +stall=10",
      "+test=dr1_step +case=dr1_step",
      "+test=pullin +case=pullin",
      "+test=fullscale +case=fullscale +stall=30 +seed=3",
      "+test=dynamic_range +case=dynamic_range",
      "+test=ssb_start +case=ssb_start",
      "+test=tdd_gap +case=tdd_gap",
      "+test=resets +seed=11 +verilator+rand+reset+2",
      "+test=readout_reset +seed=5 +verilator+rand+reset+2",
      "+test=grid_init +seed=9 +verilator+rand+reset+2",
      "+test=sample_reset +seed=13",
      "+test=races +seed=17"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_chan0"
  },
  "spec": "doc/plan.rst",
  "model": "model/rtsa_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtsa_channel/config.mk",
    "sdc": [
      "constraints/rtsa_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_transform_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
