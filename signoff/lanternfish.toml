include = "signoff/lanternfish.limits.toml"
design = "design.json"
patience = 4

# -D stage=place (or cts, route) judges an earlier database of the flow
[vars]
stage = "final"

# release 2.0: clock gating for functional power, release 1.1's 69.3 mW on
# the same workload
[[goal]]
figure = "power_mw"
max = 55.0

[files]
synth = "build/lanternfish/synth.v"
odb = "build/lanternfish/$stage.odb"
gds = "build/lanternfish/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# corners, with the pad ring's Liberty beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan
# Only test_mode is held, so that the comparison also covers scan_en high in
# function, which must change nothing.
[[inserted]]
hold = { test_mode = 0 }
stage = "layout"
reason = "scan flip-flops, their shift enable, chain stitching and lock-up latches are added by the flow after synthesis"

# shift and reference changes at RTL
# In shift the netlists move their chains, not the function, so the run that
# counts demodulator symbols on the staggered group clocks is kept out of the
# design's bench, which gatesim repeats on the netlists. The reference change
# runs of make bench_review stand here because the design's bench is at its
# twelve runs; they count for mutants and coverage, and make signoff runs them
# again, since a release leaves an extra bench out.
[[extra_bench]]
top = "lanternfish_tb"
files = ["tb/lanternfish_tb_pkg.sv", "tb/lane_source.sv", "tb/spi_master.sv", "tb/lanternfish_tb.sv"]
inc = ["tb"]
plusargs = ["+test=stagger", "+test=review_fallback", "+test=review_unaligned_reference",
  "+test=review_reference_frame", "+test=review_search_rejoin", "+test=review_ref_rewrite",
  "+test=review_reference_timing", "+test=review_same_cycle_reset", "+test=review_partner_behind",
  "+test=review_gap_handover", "+test=review_scan_live", "+test=review_carrier_negative"]

# output pads
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_out_clk/pad", "u_pad_out_data_*/pad", "u_pad_out_valid/pad",
  "u_pad_status_lock/pad", "u_pad_status_alert/pad"]
reason = "the board load of 10 pF that the specification gives every output lies above the 16 mA pad's Liberty limit (2.1 pF at slow) and inside its delay tables, which reach 15 pF"

# scan lock-up latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lock-up latch stands where a chain leaves flip-flops that reach the group clock through a clock mux, and holds the bit for half a period"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lane_port_*.u_fifo.write_gray_reg", "u_core.u_lane_port_*.u_fifo.read_gray_reg"]
reason = "Gray-coded lane FIFO pointers, one bit changing per lane or core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lane_port_*.overflow_toggle_reg", "u_core.u_lane_port_*.slip_toggle_reg", "u_core.u_spi_slave.request_toggle_reg"]
reason = "toggles, each flipped once per event; events come at least two periods of the receiving clock apart, so a running receiving clock sees each one"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi_slave.bit_count_reg", "u_core.u_spi_slave.mosi_shift_reg", "u_core.u_spi_slave.miso_shift_reg"]
reason = "spi_cs_n high is the SPI frame's own reset: it clears the bit counter and shift registers asynchronously, and its fall is timed as recovery against spi_sclk within the 40% budget"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
reason = "the SPI chip select is asynchronous to clk and clears the SPI hold through a synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "in test mode the reset synchronizers are bypassed so that the tester owns the reset, and rst_n reaches every flip-flop, timed in capture as an input 2 ns after the clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regfile.lane_soft_reset_reg"]
modes = ["func", "mbist"]
reason = "the chip reset and each lane's soft reset reach the lane clock domains only through their reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_lane_port_*.u_fifo.memory_reg"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.hold_write_reg", "u_core.u_spi_slave.hold_addr_reg", "u_core.u_spi_slave.hold_data_reg"]
reason = "the SPI holding register, taken once under the synchronized request toggle and stable for at least eight SPI periods after it flips"

[[crossing]]
scheme = "other"
from = ["u_core.u_regfile.rsp_rdata_reg"]
to = ["u_core.u_spi_slave.miso_shift_reg"]
reason = "the read data is written within 20 clk cycles (200 ns) of the request and loaded into the MISO shift register at the 16th sclk edge, at least eight SPI periods (320 ns) after the request, so it is stable there"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.u_rst_sync_core.stage_q_reg"]
to = ["u_core.u_spi_slave.request_toggle_reg", "u_core.u_spi_slave.hold_write_reg", "u_core.u_spi_slave.hold_addr_reg", "u_core.u_spi_slave.hold_data_reg"]
reason = "the core reset clears the SPI request registers asynchronously; at its release the SPI hold keeps the bit counter at 0, so no read or write request is decoded and these registers load their own values on any sclk edge"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_slave.spi_hold_reg"]
to = ["u_core.u_spi_slave.bit_count_reg", "u_core.u_spi_slave.mosi_shift_reg", "u_core.u_spi_slave.miso_shift_reg"]
reason = "the SPI hold clears only after spi_cs_n has been seen high, and spi_cs_n high keeps the frame reset asserted by itself, so the frame reset is released by spi_cs_n falling, which is timed as recovery against spi_sclk"

# decks
# The extra rules take over an hour on this die. A release leaves them out
# above 10,000 cells, and so does this configuration.
[decks]
extra_rules = false
# TM2.bR in the form that the rule states, which the kit's deck does not flag
# between two wide lines
own = ["signoff/rules/topmetal2_space.drc"]

# supply feed points, one for each supply pad: where the core ring's strap
# lands in the pad for the core rails, on the pad's bond side for the pad
# ring's; written by scripts/power_sources.tcl from the final database
[power]
sources.VDD = [["TopMetal2", 2645.500, 2423.000], ["TopMetal2", 2645.500, 547.000], ["TopMetal2", 403.000, 2645.500], ["TopMetal2", 1318.000, 304.500], ["TopMetal2", 304.500, 1643.000]]
sources.VSS = [["TopMetal2", 2640.000, 2564.655], ["TopMetal2", 2640.000, 398.655], ["TopMetal1", 568.000, 2635.500], ["TopMetal1", 1423.000, 314.500], ["TopMetal2", 310.000, 1534.655]]
sources.IOVDD = [["TopMetal2", 2808.500, 681.000], ["TopMetal2", 2383.000, 2808.500], ["TopMetal2", 1528.000, 141.500], ["TopMetal2", 141.500, 1423.000]]
sources.IOVSS = [["TopMetal2", 2808.500, 2269.000], ["TopMetal2", 2548.000, 2808.500], ["TopMetal2", 1633.000, 141.500], ["TopMetal2", 141.500, 1318.000]]
