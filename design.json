{
  "top": "lanternfish",
  "files": [
    "rtl/lf_pkg.sv",
    "rtl/lanternfish.sv",
    "rtl/lf_async_fifo.sv",
    "rtl/lf_bist_collar.sv",
    "rtl/lf_carrier_loop.sv",
    "rtl/lf_clock_delay.sv",
    "rtl/lf_clock_gate.sv",
    "rtl/lf_clock_mux.sv",
    "rtl/lf_clock_reset.sv",
    "rtl/lf_combiner.sv",
    "rtl/lf_cordic.sv",
    "rtl/lf_core.sv",
    "rtl/lf_corr_lag.sv",
    "rtl/lf_corr_mult.sv",
    "rtl/lf_correlator.sv",
    "rtl/lf_demod.sv",
    "rtl/lf_deskew.sv",
    "rtl/lf_lane_port.sv",
    "rtl/lf_mbist.sv",
    "rtl/lf_mult16.sv",
    "rtl/lf_mult_signed.sv",
    "rtl/lf_out_port.sv",
    "rtl/lf_regfile.sv",
    "rtl/lf_scan_tie.sv",
    "rtl/lf_sine_table.sv",
    "rtl/lf_spi_slave.sv",
    "rtl/lf_sram_1024x32.sv",
    "rtl/lf_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "lane0_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "lane1_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "lane2_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "lane3_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lanternfish_tb",
    "files": [
      "tb/lanternfish_tb_pkg.sv",
      "tb/lane_source.sv",
      "tb/spi_master.sv",
      "tb/lanternfish_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=search +noise_seed=1",
      "+test=search +noise_seed=2",
      "+test=two_lanes",
      "+test=resets",
      "+test=spi",
      "+test=mbist",
      "+test=delay_range",
      "+test=lane_input",
      "+test=noiseless",
      "+test=test_mode",
      "+test=read_priority"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/lanternfish_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}