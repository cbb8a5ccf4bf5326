# clocks, ports and crossings of every mode; func.sdc, mbist.sdc, capture.sdc
# and shift.sdc set lf_mode and source this file

source /opt/signoff/sdc.tcl

set functional [expr {$lf_mode in {func mbist}}]

# chain groups of the units at the ports, as in lf_pkg
set lane_port_group {3 1 2 3}
set out_port_group 2
set spi_group 2
set regfile_group 1
set carrier_group 2
set core_period 10.0
set spi_period 40.0
set shift_period 40.0

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# lane clocks
# defined in every mode; in capture and shift the lane clock muxes select the
# group clocks, so these reach no register there
foreach lane {0 1 2 3} {
    create_clock -name lane${lane}_clk -period $core_period [get_ports lane${lane}_clk]
}

# spi clock
if {$functional} {
    create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]
}

# forwarded output clock
# out_clk is clk inverted and passed through the delay chain and its pad
create_generated_clock -name out_clk -source [get_ports clk] -divide_by 1 -invert [get_ports out_clk]
# its latency is the fixed delay chain and pad, never a built tree, so it is
# propagated from the start
set_propagated_clock [get_clocks out_clk]

# staggered shift clocks
# each group gate passes one clk pulse in four; group g's rising edges fall
# 10 ns after group g-1's
set group_gates {}
foreach group {0 1 2 3} {
    lappend group_gates [get_pins u_core.u_clock_reset.u_gate_${group}.u_cell/GCLK]
}
if {$lf_mode eq "shift"} {
    foreach group {0 1 2 3} {
        set first [expr {1 + 2 * $group}]
        create_generated_clock -name shift_clk${group} -source [get_ports clk] -master_clock clk \
            -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] [lindex $group_gates $group]
    }
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode selection
# test_mode is static within each mode, and so is scan_en outside capture;
# mbist_en is a register bit set over SPI, held by case analysis on its flop
# output
switch $lf_mode {
    func {
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_pins u_core.u_regfile.mbist_en_reg/Q]
    }
    mbist {
        set_case_analysis 0 [get_ports test_mode]
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_pins u_core.u_regfile.mbist_en_reg/Q]
    }
    capture {
        # scan_en is left free, so that its change between shift and capture
        # is timed to every scan enable, clock gate test enable and the
        # stagger counter, one clk period from its input delay
        set_case_analysis 1 [get_ports test_mode]
    }
    shift {
        set_case_analysis 1 [get_ports test_mode]
        set_case_analysis 1 [get_ports scan_en]
        # the tester holds rst_n high while it shifts, since a reset would
        # clear the chains, so the reset tree is timed in capture alone
        set_case_analysis 1 [get_ports rst_n]
    }
}

# board drivers and loads
set inputs [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
set_load 10.0 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# lane inputs
if {$functional} {
    foreach lane {0 1 2 3} {
        set data [get_ports lane${lane}_data*]
        set_input_delay -clock lane${lane}_clk -max 4.5 $data
        set_input_delay -clock lane${lane}_clk -min 1.0 $data
    }
} else {
    # in test mode a lane's capture registers run on its lane port's group
    # clock, and bits 0 and 1 also feed the heads of chains 2g and 2g+1
    foreach lane {0 1 2 3} {
        set data [get_ports lane${lane}_data*]
        if {$lf_mode eq "shift"} {
            # in shift bits 0 and 1 carry only scan data, which the tester
            # drives on their chains' group clock
            set heads [get_ports [list lane${lane}_data[0] lane${lane}_data[1]]]
            set others [get_ports [lmap bit {2 3 4 5 6 7} {string cat lane${lane}_data\[$bit\]}]]
            set outside [at_mean_arrival shift_clk[lindex $lane_port_group $lane]]
            set_input_delay {*}$outside -max [expr {0.2 * $shift_period}] $others
            set_input_delay {*}$outside -min 0.0 $others
            set outside [at_mean_arrival shift_clk$lane]
            set_input_delay {*}$outside -max [expr {0.2 * $shift_period}] $heads
            set_input_delay {*}$outside -min 0.0 $heads
        } else {
            set outside [at_mean_arrival clk]
            set_input_delay {*}$outside -max [expr {0.2 * $core_period}] $data
            set_input_delay {*}$outside -min 0.0 $data
        }
    }
}

# symbol output
if {$functional} {
    set symbol [get_ports {out_data* out_valid}]
    set_output_delay -clock out_clk -max 4.0 $symbol
    set_output_delay -clock out_clk -min 0.0 $symbol
} else {
    # scan output 2g+c leaves on group g's clock, out_valid on the output
    # port's group
    foreach group {0 1 2 3} {
        set clock [expr {$lf_mode eq "shift" ? "shift_clk$group" : "clk"}]
        set period [expr {$lf_mode eq "shift" ? $shift_period : $core_period}]
        set outside [at_mean_arrival $clock]
        set bits [get_ports [list out_data[[expr {2 * $group}]] out_data[[expr {2 * $group + 1}]]]]
        if {$group == $out_port_group} {
            set bits [concat $bits [get_ports out_valid]]
        }
        set_output_delay {*}$outside -max [expr {0.2 * $period}] $bits
        set_output_delay {*}$outside -min 0.0 $bits
    }
    if {$lf_mode eq "capture"} {
        # registers that reach out_data besides the output register; the
        # fan-in's unnamed top cell stands for the ports
        set scan_out [get_ports out_data*]
        set chain_ends [list]
        foreach cell [get_fanin -to $scan_out -startpoints_only -only_cells] {
            set name [get_full_name $cell]
            if {$name ne "" && ![string match u_core.u_out_port.data_q_reg* $name]} {
                lappend chain_ends $cell
            }
        }
        # In capture out_data is timed from the output register alone. The
        # scan-out select passes a chain end only while scan_en is high, in
        # shift, where that path is timed on the group clock. scan_en reaches
        # out_data through the select and two pads (about 7 ns at slow), and
        # the tester reads out_data in no period in which scan_en changes
        # (integration notes, Test).
        set_false_path -from $chain_ends -to $scan_out
        set_false_path -from [get_ports scan_en] -to $scan_out
    }
}

# spi
if {$functional} {
    set spi_in [get_ports {spi_mosi spi_cs_n}]
    set_input_delay -clock spi_sclk -max [expr {0.4 * $spi_period}] $spi_in
    set_input_delay -clock spi_sclk -min 0.0 $spi_in
    set_output_delay -clock spi_sclk -max [expr {0.4 * $spi_period}] [get_ports spi_miso]
    set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

    # spi_cs_n also reaches the core synchronizer that clears the spi hold.
    # Its input delay is 16 ns after the spi_sclk edge, so a bound of one
    # core period cannot hold; 20 ns keeps the path short without a clk
    # relation, and hold is cut because the synchronizer takes any phase.
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max [expr {0.2 * $core_period}] -add_delay [get_ports spi_cs_n]
    set_input_delay {*}$outside -min 0.0 -add_delay [get_ports spi_cs_n]
    set_max_delay 20.0 -ignore_clock_latency -from [get_clocks spi_sclk] -through [get_ports spi_cs_n] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks spi_sclk] -through [get_ports spi_cs_n] -to [get_clocks clk]
} else {
    # in test mode the spi logic runs on its group's clock
    set clock [expr {$lf_mode eq "shift" ? "shift_clk$spi_group" : "clk"}]
    set period [expr {$lf_mode eq "shift" ? $shift_period : $core_period}]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max [expr {0.2 * $period}] [get_ports {spi_mosi spi_cs_n}]
    set_input_delay {*}$outside -min 0.0 [get_ports {spi_mosi spi_cs_n}]
    set_output_delay {*}$outside -max [expr {0.2 * $period}] [get_ports spi_miso]
    set_output_delay {*}$outside -min 0.0 [get_ports spi_miso]
}

# status, reset and test pins
set outside [at_mean_arrival clk]
set test_inputs [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$outside -max [expr {0.2 * $core_period}] $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
if {$lf_mode eq "shift"} {
    # status_alert comes from the register file, status_lock from the
    # carrier loop
    set outside [at_mean_arrival shift_clk$regfile_group]
    set_output_delay {*}$outside -max [expr {0.2 * $shift_period}] [get_ports status_alert]
    set_output_delay {*}$outside -min 0.0 [get_ports status_alert]
    set outside [at_mean_arrival shift_clk$carrier_group]
    set_output_delay {*}$outside -max [expr {0.2 * $shift_period}] [get_ports status_lock]
    set_output_delay {*}$outside -min 0.0 [get_ports status_lock]
} else {
    set_output_delay {*}$outside -max [expr {0.2 * $core_period}] [get_ports {status_lock status_alert}]
    set_output_delay {*}$outside -min 0.0 [get_ports {status_lock status_alert}]
}

# crossings
# lane FIFO pointers, the spi request toggle with its holding register, the
# slip and overflow toggles and the spi hold cross through synchronizers; each
# path is bounded to one core period so that a synchronizer's first stage sees
# settled data
if {$functional} {
    set asynchronous [list spi_sclk lane0_clk lane1_clk lane2_clk lane3_clk]
    foreach source $asynchronous {
        set_max_delay $core_period -ignore_clock_latency -from [get_clocks $source] -to [get_clocks clk]
        set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks $source]
        set_false_path -hold -from [get_clocks $source] -to [get_clocks clk]
        set_false_path -hold -from [get_clocks clk] -to [get_clocks $source]
    }
}
