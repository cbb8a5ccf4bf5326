source flow/setup.tcl

read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core_right [expr {$core_x + $core_side}]
set core_top [expr {$core_y + $core_side}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_x $core_y $core_right $core_top]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# abc buffers go, but cells that the rtl instantiates by name stay
foreach inst [$block getInsts] {
  if {![string match {_*_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
remove_buffers
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# pad ring
# Each side lists its pads in order, west and east from north to south, north
# and south from west to east. Supply entries take the next supply pad of that
# kind whose instance name carries the side.
set pad_order {
  west {
    lane0_data[0] lane0_data[1] lane0_data[2] lane0_data[3]
    lane0_clk
    lane0_data[4] lane0_data[5] lane0_data[6] lane0_data[7]
    VDD VSS IOVDD IOVSS
    lane1_data[0] lane1_data[1] lane1_data[2] lane1_data[3]
    lane1_clk
    lane1_data[4] lane1_data[5] lane1_data[6] lane1_data[7]
  }
  south {
    lane2_data[0] lane2_data[1] lane2_data[2] lane2_data[3]
    lane2_clk
    lane2_data[4] lane2_data[5] lane2_data[6] lane2_data[7]
    VDD VSS IOVDD IOVSS
    lane3_data[0] lane3_data[1] lane3_data[2] lane3_data[3]
    lane3_clk
    lane3_data[4] lane3_data[5] lane3_data[6] lane3_data[7]
  }
  east {
    VSS VDD IOVSS
    out_valid
    out_data[7] out_data[6] out_data[5] out_data[4]
    out_clk
    out_data[3] out_data[2] out_data[1] out_data[0]
    IOVDD VDD VSS
  }
  north {
    VDD VSS
    spi_sclk spi_cs_n spi_mosi spi_miso
    clk rst_n test_mode scan_en
    status_lock status_alert
    IOVDD IOVSS
  }
}
set supply_masters {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}

make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset $io_offset

set row_start [expr {$io_offset + $pad_height}]
set row_length [expr {$die_side - 2 * $row_start}]
set used {}
foreach side {west south east north} {
  set pads {}
  foreach entry [dict get $pad_order $side] {
    if {[dict exists $supply_masters $entry]} {
      set master [dict get $supply_masters $entry]
      set candidates {}
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] eq $master && [string match "*_${side}*" $name] && $name ni $used} {
          lappend candidates $name
        }
      }
      if {$candidates eq {}} {
        error "no $entry pad left for the $side side"
      }
      set pad [lindex [lsort -dictionary $candidates] 0]
    } else {
      set bterm [$block findBTerm $entry]
      if {$bterm eq "NULL"} {
        error "pad list names $entry, which is not a port of $design"
      }
      set pad {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
          set pad [[$iterm getInst] getName]
        }
      }
      if {$pad eq {}} {
        error "port $entry reaches no pad cell"
      }
    }
    lappend used $pad
    lappend pads $pad
  }

  # pads are spread evenly, so every pair has at least a filler between them
  if {$side in {west east}} {
    set pads [lreverse $pads]
  }
  set pitch [expr {double($row_length) / [llength $pads]}]
  set index 0
  foreach pad $pads {
    set location [expr {$row_start + round($index * $pitch + ($pitch - 80) / 2)}]
    place_pad -row IO_[string toupper $side] -location $location $pad
    incr index
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [$inst getName] ni $used && [[$inst getMaster] getType] ne "PAD_SPACER"} {
    error "pad [$inst getName] is missing from the pad order"
  }
}

# each port sits on its pad's pin
# The port is drawn on Metal5, the top signal layer, so that the router needs
# no via stack to a grid layer on the wide pad pin. The finish stage draws it
# past the pad's outer edge.
set pin_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      set box [$iterm getBBox]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

place_corners sg13g2_Corner
foreach side {NORTH SOUTH EAST WEST} {
  place_io_fill -row IO_$side {*}$io_fillers
}

# pad ring supplies
# The ring's buses join by abutment. They must already sit on the chip's
# supply nets, or abutment puts them on nets of their own and the core ring
# finds no supply pad to strap to.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
remove_io_rows

# sram towers
# Lane g owns two srams. The first stands in R0 above the second in MX, so
# both pin edges face the channel between them. Towers are snapped to rows
# and sites, and the channel is never narrower than planned.
set macro_height [expr {double([[[ord::get_db] findMaster $macro_master] getHeight]) / $dbu}]
set snap_down {value {expr {floor($value / $::row_height + 1e-6) * $::row_height}}}
set snap_up {value {expr {ceil($value / $::row_height - 1e-6) * $::row_height}}}
set tower_top [apply $snap_down [expr {$core_side - $macro_height}]]
set tower_bottom [apply $snap_down [expr {$tower_top - $tower_channel - $macro_height}]]
dict set towers 0 [list 0 $tower_bottom $tower_top]
set tower_top [apply $snap_down [expr {$tower_bottom - $tower_gap - $macro_height}]]
set tower_bottom [apply $snap_down [expr {$tower_top - $tower_channel - $macro_height}]]
dict set towers 1 [list 0 $tower_bottom $tower_top]
set tower_top [apply $snap_up [expr {$macro_height + $tower_channel}]]
dict set towers 2 [list [lindex $south_tower_x 0] 0 $tower_top]
dict set towers 3 [list [lindex $south_tower_x 1] 0 $tower_top]

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {u_deskew_?\[?(\d)\]?.*u_sram_?\[?(\d)\]?} [$inst getName] -> lane bank]} {
    error "sram [$inst getName] belongs to no lane"
  }
  lassign [dict get $towers $lane] x bottom top
  set x [expr {$core_x + floor($x / $site_width) * $site_width}]
  if {$bank == 0} {
    $inst setOrient R0
    set y [expr {$core_y + $top}]
  } else {
    $inst setOrient MX
    set y [expr {$core_y + $bottom}]
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  error "found $placed srams, expected 8"
}

# process monitor keep-out
set monitor [list [expr {$core_right - $monitor_side}] [expr {$core_top - $monitor_side}] $core_right $core_top]
create_blockage -region $monitor
set monitor_dbu [lmap value $monitor {expr {round($value * $dbu)}}]

# srams stay inside the core, clear of each other and of the monitor
set core_box [$block getCoreArea]
set boxes [list [list monitor {*}$monitor_dbu]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    error "sram [$inst getName] leaves the core"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      error "sram [$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] {*}$corners]
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$monitor_dbu
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# rows stop short of the monitor
lassign $monitor_dbu monitor_x monitor_y
set site_step [expr {round($site_width * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $monitor_y || [$box xMax] <= $monitor_x} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set sites [expr {($monitor_x - [$box xMin]) / $site_step}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $site_step
  }
}

write_db $build_dir/floorplan.odb
