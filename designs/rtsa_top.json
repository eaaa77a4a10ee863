{
  "top": "rtsa_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/grid_bank.sv",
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
    "rtl/channel/window_placer.sv",
    "rtl/top/cfg_if.sv",
    "rtl/top/gate.sv",
    "rtl/top/grid.sv",
    "rtl/top/readout.sv",
    "rtl/top/rst_clk.sv",
    "rtl/top/rtsa_top.sv",
    "rtl/top/ssb.sv",
    "rtl/top/top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_smp0",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_smp1",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_smp2",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_smp3",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_cfg",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_smp0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_smp1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_smp2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_smp3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtsa_tb",
    "files": [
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rtsa_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "rtsa_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtsa_top/config.mk",
    "sdc": [
      "constraints/rtsa_top.func.sdc"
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
