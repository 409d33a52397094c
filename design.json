{
  "top": "hunter_sync",
  "files": [
    "rtl/ahb_slave.sv",
    "rtl/cp_argmax.sv",
    "rtl/cp_correlator.sv",
    "rtl/fe_derotator.sv",
    "rtl/fe_farrow.sv",
    "rtl/fe_nco.sv",
    "rtl/gi_correlator.sv",
    "rtl/gi_delay_line.sv",
    "rtl/hs_clock_gate.sv",
    "rtl/hs_pipe.sv",
    "rtl/hs_reset_sync.sv",
    "rtl/hs_sram.sv",
    "rtl/hs_sync.sv",
    "rtl/loop_filters.sv",
    "rtl/pi_filter.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_file.sv",
    "rtl/sp_estimator.sv",
    "rtl/sym_timing.sv",
    "rtl/vec_cordic.sv",
    "rtl/hunter_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.152,
      "target_ns": 12.152
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hunter_sync_tb",
    "files": [
      "tb/hunter_sync_ahb_monitor.sv",
      "tb/hunter_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=case +case=workload +seed=1",
      "+test=case +case=dvbt_2k,window_move,window_wrap_pause,window_wrap_stream +seed=2 +watch +correction=dvbt_2k",
      "+test=case +case=isdbt_mode1 +seed=3 +watch +correction=isdbt_mode1",
      "+test=case +case=t2_32k,dl_8k,reset_gains +seed=4",
      "+test=case +case=t2_frame,dense_pilots,product_ties +seed=5 +watch +mismatch=t2_frame +correction=t2_frame",
      "+test=case +case=short_guard,span_edge +seed=6 +watch +correction=short_guard",
      "+test=case +case=carrier_order,adjacent_pilots,weak_pilots +seed=8 +watch +correction=carrier_order",
      "+test=case +case=restart_idle,full_scale,integer_blank,gap_update +seed=9 +watch +correction=full_scale +gap_pilot=integer_blank,gap_update",
      "+test=ahb,command,irq +seed=10",
      "+test=resets +seed=11",
      "+test=fabric_release +seed=13",
      "+test=reset_race +seed=16"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hunter_sync_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hunter_sync_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 9.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
