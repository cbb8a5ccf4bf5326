source flow/settings.tcl

set_thread_count $threads

# Clock slew is judged at typical, where the nominal extraction applies.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${macro_master}_typ_1p20V_25C.lib
read_db $::env(IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
read_spef $::env(SPEF)

# clock nets over the aim
# A balance buf_4 drove two flip-flops beside it and, through 620 um, the
# buffer that the repair round puts at a far sink, and its clock pins read
# 152.7 ps at sign-off against 150 ps (run r28). Every clock net with a
# register's clock pin over 140 ps gets its driving buffer one size up.
set slew_aim 0.140
set stronger [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 \
  sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
set resized [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set worst 0.0
  set worst_pin ""
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$load getType] ne "CORE" || ![$load isSequential]} {
      continue
    }
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst <= $slew_aim} {
    continue
  }
  set driver [$net getFirstOutput]
  set master [expr {$driver eq "NULL" ? "none" : [[[$driver getInst] getMaster] getName]}]
  if {![dict exists $stronger $master]} {
    error "clock slew: [$net getName] reads [format %.1f [expr {$worst * 1000}]] ps at $worst_pin, and its driver ($master) has no stronger buffer"
  }
  dict set resized [[$driver getInst] getName] [dict get $stronger $master]
  puts [format "clock slew: %s %.1f ps at %s, driver %s %s to %s" [$net getName] [expr {$worst * 1000}] \
    $worst_pin [[$driver getInst] getName] $master [dict get $stronger $master]]
}
puts "clock slew: [dict size $resized] drivers resized"

if {[dict size $resized] > 0} {
  # every other cell stays where it is
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental

  set touched [dict create]
  dict for {name master} $resized {
    # the balance's cells keep dont_touch outside this change
    set inst [$block findInst $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  detailed_placement
  check_placement -verbose

  # the resized cells' nets are routed again, since their pins moved
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "clock slew: [dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $build_dir/clock_slew_drc.rpt -droute_end_iter 40 -verbose 1
  set violations [check_antennas -report_file $build_dir/clock_slew_antenna.rpt]
  if {$violations > 0} {
    error "clock slew: $violations antenna violations after routing"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
      error "clock slew: $name has no wire after routing"
    }
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement
}

write_db $::env(OUT).tmp
file rename -force $::env(OUT).tmp $::env(OUT)
