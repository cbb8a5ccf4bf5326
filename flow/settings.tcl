set design lanternfish
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lefs [list \
  $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit/sg13g2_io/lef/sg13g2_io.lef \
  $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef]
set cell_lib_slow $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs_slow [list \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x32_c2_bm_bist_slow_1p08V_125C.lib]

# synthesis
# slgcp_1 enters only by the clock gate wrapper and by clock gate insertion,
# and the scan flops only by the scan swap at placement
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
# Mapping for delay at 6 ns, with Booth multipliers, met the core clock at
# placement with 74,574 cells, where the buffered area recipe needed 94,485
# (run record r03). abc's default script ignores -D and leaves
# ripple-carry adders.
set abc_script {+strash;dch,-f;map,-D,6000;topo}
set abc_period_ps 10000
set abc_driver sg13g2_buf_4
set abc_load 6.0
set tie_low {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}

# clock gate insertion
# The lane input capture and the output port registers stand at their pads
# on trees of their own, synchronizers and the reset and stagger logic must
# see every edge, and the SPI registers are clocked only inside a frame, so
# these units keep free clocks. So do the MBIST sequencer and collars: their
# enables follow MBIST_CTRL.EN, which the func SDC holds low, and a gate
# there left 56 registers unclocked and unconstrained in func. The lane
# FIFO words stay free too: in capture they reach the group clock through
# the lane mux and its tree, and a gate behind that put them 0.56 to 0.85 ns
# past the mean of all registers at slow (run r22), beyond the 0.5 ns window.
set clock_gate_pins {sg13g2_slgcp_1 GATE:CLK:GCLK}
set clock_gate_test_pin {SCE}
set clock_gate_min_flops 8
set ungated_units {lf_lane_port lf_async_fifo lf_out_port lf_sync lf_clock_reset lf_spi_slave lf_mbist lf_bist_collar}

# floorplan
set site CoreSite
set site_width 0.48
set row_height 3.78
# the core side is a whole number of sites and of rows, both 30.24 um apart
set core_grid 30.24
# Release 1.1's core of 2,207.52 um held 52.4% once routed. Release 2.0's
# first build (run r23) took the core to 2,177.28 um from the gated
# synthesis area, and its routed cells then filled 53.64%, since the clock
# balance and its hold repair grew the delay and hold cells by 39,480 um2.
# The same cells fill 52.16% of release 1.1's core, which is kept.
set core_target 2200
set core_side [expr {round($core_target / $core_grid) * $core_grid}]
set pad_height 180
# seal ring and bond pads lie outside the pad row
set io_offset 140
set ring_gap 50
set die_side [expr {ceil(($core_side + 2 * ($io_offset + $pad_height + $ring_gap)) / 10.0) * 10}]
# rows start on a multiple of the row height, and tracks on the site width
set core_x [expr {round(($die_side - $core_side) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die_side - $core_side) / 2 / $row_height) * $row_height}]
set monitor_side 300
set macro_master RM_IHPSG13_1P_1024x32_c2_bm_bist
set macro_halo 10
set tower_channel 90
set tower_gap 60
# left edge of the south towers of lanes 2 and 3, from the core's west edge
set south_tower_x {860 1510}
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# power grid
set ring_width 10
# The two ring lines are wider than 5 um and run in parallel for the whole
# side, so the kit's TopMetal2 space for such lines, 5 um, holds between them.
set ring_spacing 5
set ring_offset 4
set rail_width 0.44
set stripe_width 6
set stripe_pitch 75.6
set macro_strap_width 2
set macro_strap_pitch 20

# placement and routing
set routing_layers {Metal2 Metal5}
# Clock nets stay off Metal2, where a 726 um leaf broke the antenna ratio
# at a flip-flop's clock pin (run r12), and reach their pins through vias.
set clock_routing_layers {Metal3 Metal5}
set place_density 0.70
set repair_iterations 20
set scan_chains_per_group 2
set lockup_latch sg13g2_dllrq_1
set scan_swap {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
# flops that stay out of the chains
set scan_exclude {*u_clock_reset.stagger_count_reg* *u_rst_sync_*}

# spare cells
# A set of five gates and its tie cell take about 50 um2, so a set every
# 160 um over the 3.5 mm2 of rows outside the srams gives about 0.5% of the
# cell area. Release 1.1's change needed three flops in the register file.
set spare_set {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_mux2_1}
set spare_pitch 160
set spare_flop sg13g2_sdfrbpq_1
set spare_flop_sites {
  u_core.u_regfile. 4
  u_core.u_carrier_loop. 2
  u_core.u_demod_0. 1
  u_core.u_demod_1. 1
  u_core.u_demod_2. 1
  u_core.u_demod_3. 1
}
set sync_first_stage {*stage_q_reg\[0\]}
