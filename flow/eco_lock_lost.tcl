source flow/settings.tcl
source flow/scan.tcl
source flow/eco_ports.tcl

set_thread_count $threads

source flow/corners.tcl

read_db $::env(START)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set prefix eco_lock_lost_

# the cones and registers that flow/eco_cones.py found
source $::env(PATCH)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# Every cell of the start stays where it is: only the new cells are placed.
# The fillers leave the whole core and come back after placement.
remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set start_places [$inst getName] [$inst getLocation]
    $inst setPlacementStatus LOCKED
  }
}
foreach bterm [$block getBTerms] {
  [$bterm getNet] setDoNotTouch 1
}
set ports [eco_ports_hold $block]
global_route -start_incremental

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# odb keeps the escapes of bus bits in instance names
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no cell $name in the start database"
  }
  return $inst
}

proc is_diode {inst} {
  return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}

# loads of a net, diodes left out
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}

set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

# new cells and registers
set new_cells {}
foreach {name master} $eco_cells {
  lappend new_cells [odb::dbInst_create $block [$db findMaster $master] $name]
}
set new_registers {}
foreach {name master} $eco_registers_new {
  if {![dict exists $scan_swap $master]} {
    error "eco: register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master]] [odb_name $name]]
  lappend new_cells $inst
  lappend new_registers $inst
}

# Cone inputs are the nets of the start's cells. Where such a net has no
# room for its new loads under the fanout limit of 8, they go to the output
# of one of its buffers that has room, since the net is electrically the
# same there. Repair in the func round mends a net that has none.
set new_loads [dict create]
foreach {name pin key} $eco_connections {
  dict incr new_loads $key
}
set nets [dict create]
foreach {key name pin} $eco_boundary {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: cell $name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${prefix}[scan_plain $name]_$pin"]
    $iterm connect $net
  }
  set loads [expr {[dict exists $new_loads $key] ? [dict get $new_loads $key] : 0}]
  set frontier [list $net]
  while {[load_count $net] + $loads > 8 && $frontier ne {}} {
    set next {}
    foreach candidate $frontier {
      foreach load [$candidate getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
          set out [[$load getInst] findITerm X]
          if {[$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    foreach candidate $next {
      if {[load_count $candidate] < [load_count $net]} {
        set net $candidate
      }
    }
    set frontier $next
  }
  if {[load_count $net] + $loads > 8} {
    puts "eco: [$net getName] takes $loads loads with [load_count $net] already, past the fanout limit"
  }
  dict set nets $key $net
}

# patched data pins and the new cones
set swept {}
foreach {name pin key} $eco_connections {
  if {![dict exists $nets $key]} {
    dict set nets $key [odb::dbNet_create $block $key]
  }
  set net [dict get $nets $key]
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend swept $old
    touch $old
  }
  $iterm connect $net
  touch $net
}

# placement targets
# Each new cell starts at the mean of the pins on its nets and is then
# legalized into free sites with every start cell locked.
set changed_centers [lmap name $eco_registers_changed {center [find_inst $name]}]
set home [list [expr {[tcl::mathop::+ {*}[lmap point $changed_centers {lindex $point 0}]] / [llength $changed_centers]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $changed_centers {lindex $point 1}]] / [llength $changed_centers]}]]
set positions [dict create]
foreach inst $new_cells {
  dict set positions [$inst getName] $home
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[dict exists $positions [$cell getName]]} {
          lassign [dict get $positions [$cell getName]] x y
        } else {
          lassign [center $cell] x y
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {$xs ne {}} {
      dict set positions [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

# clock, reset and scan enable of the new registers
# Each takes the net of a register that shares its clock or reset in the
# patched netlist: the leaf nearest to it that has room under the fanout
# limit of 8. The scan enable comes from the same registers.
proc nearest_net {position candidates} {
  set best NULL
  set best_distance {}
  foreach net $candidates {
    if {[load_count $net] >= 8} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set d [distance $position [center [$driver getInst]]]
    if {$best eq "NULL" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

set scan_enables [dict create]
foreach {name pin peers} $eco_peers {
  set inst [find_inst $name]
  set position [dict get $positions [$inst getName]]
  set candidates [dict create]
  foreach peer $peers {
    set peer_inst [$block findInst [odb_name $peer]]
    if {$peer_inst eq "NULL"} {
      continue
    }
    dict set candidates [[[$peer_inst findITerm $pin] getNet] getName] [[$peer_inst findITerm $pin] getNet]
    if {$pin eq "CLK" && [$peer_inst findITerm SCE] ne "NULL"} {
      dict set scan_enables [[[$peer_inst findITerm SCE] getNet] getName] [[$peer_inst findITerm SCE] getNet]
    }
  }
  set net [nearest_net $position [dict values $candidates]]
  if {$net eq "NULL"} {
    error "eco: no net of its peers has room for $pin of $name"
  }
  [$inst findITerm $pin] connect $net
  touch $net
  puts "eco: $name/$pin on [$net getName]"
}
foreach inst $new_registers {
  set net [nearest_net [dict get $positions [$inst getName]] [dict values $scan_enables]]
  if {$net eq "NULL"} {
    error "eco: no scan enable net has room for [$inst getName]"
  }
  [$inst findITerm SCE] connect $net
  touch $net
  puts "eco: [$inst getName]/SCE on [$net getName]"
}

# dead gates of the old cones
# A start cell whose outputs have lost every load is removed, with the
# diodes on its nets, and so on back along its inputs. Registers, macros,
# pads and cells under dont_touch stay.
set removed {}
while {$swept ne {}} {
  set net [lindex $swept 0]
  set swept [lrange $swept 1 end]
  if {[$block findNet [$net getName]] ne $net || [load_count $net] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential] || [$inst isDoNotTouch]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $pin_net
    } else {
      lappend inputs $pin_net
    }
  }
  if {[lsearch -not -exact [lmap output $outputs {load_count $output}] 0] >= 0} {
    continue
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    foreach iterm [$output getITerms] {
      if {[is_diode [$iterm getInst]]} {
        lappend removed [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    dict unset touched [$output getName]
    odb::dbNet_destroy $output
  }
  foreach input $inputs {
    touch $input
    lappend swept $input
  }
}
puts "eco: [llength $removed] cells of the old cones removed: $removed"

# scan chain
# The new registers join the chain that enters on lane1_data[1], the
# shorter chain of the register file's group, between the two neighbours
# nearest to them. The chain is walked from its scan-in through the
# buffers and delay cells that hold repair put on it.
proc next_scan_pin {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 8 && $frontier ne {}} {incr depth} {
    set next {}
    foreach candidate $frontier {
      foreach iterm [$candidate getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return $iterm
        }
        if {[regexp {^sg13g2_(buf|dlygate|dly)} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return NULL
}

set chain {}
set net [scan_core_net $block "lane1_data\[1\]"]
while {1} {
  set scan_pin [next_scan_pin $net]
  if {$scan_pin eq "NULL"} {
    break
  }
  lappend chain $scan_pin
  set net [[[$scan_pin getInst] findITerm Q] getNet]
}
puts "eco: chain 3 holds [llength $chain] registers before the ECO"
set chain_report [split [string trim [exec cat $::env(CHAINS)]] \n]
set chain_row [lsearch -regexp $chain_report {^3\s}]
if {[lindex [regexp -inline -all {\S+} [lindex $chain_report $chain_row]] 2] != [llength $chain]} {
  error "eco: chain 3 is [llength $chain] long here and not as $::env(CHAINS) says"
}
set chain [lmap pin $chain {$pin getInst}]
foreach inst $new_registers {
  set position [dict get $positions [$inst getName]]
  set best {}
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set before [center [lindex $chain $index-1]]
    set after [center [lindex $chain $index]]
    set cost [expr {[distance $before $position] + [distance $position $after] - [distance $before $after]}]
    if {$best eq {} || $cost < [lindex $best 1]} {
      set best [list $index $cost]
    }
  }
  set index [lindex $best 0]
  set next_pin [[lindex $chain $index] findITerm SCD]
  set scan_net [$next_pin getNet]
  $next_pin disconnect
  touch $scan_net
  [$inst findITerm SCD] connect $scan_net
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
  }
  $next_pin connect [$q getNet]
  touch [$q getNet]
  set chain [linsert $chain $index $inst]
  puts "eco: [$inst getName] in chain 3 between [[lindex $chain $index-1] getName] and [[lindex $chain $index+1] getName]"
}
set length [llength $chain]
puts "eco: chain 3 holds $length registers"
set row [lindex $chain_report $chain_row]
regexp {^(\S+\s+\S+\s+)(\s*\d+)(.*)$} $row -> head old tail
lset chain_report $chain_row "$head[format %[string length $old]d $length]$tail"
set report [open $::env(OUT_DIR)/chains.txt w]
puts $report [join $chain_report \n]
close $report

# placement
foreach inst $new_cells {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $place} {
    incr moved
  }
}
puts "eco: $moved start cells moved"
if {$moved > 0} {
  error "eco: $moved start cells moved in legalization"
}
foreach inst $new_cells {
  lassign [center $inst] x y
  lassign [dict get $positions [$inst getName]] x0 y0
  puts [format "eco: %s (%s) at %.1f %.1f um, %.1f um from its target" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [expr {double(abs($x - $x0) + abs($y - $y0)) / $units}]]
}

# supplies, then the touched nets' wires
global_connect
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
dict for {name net} $touched {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    dict unset touched $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route: [lsort [dict keys $touched]]"
set report [open $::env(OUT_DIR)/eco_nets.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report
set report [open $::env(OUT_DIR)/eco_removed.txt w]
puts $report [join $removed \n]
close $report

global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/eco_patch_drc.rpt -droute_end_iter 40 -verbose 1

# Diodes wait for the repair round, which routes again anyway: each
# detailed route reads the whole die.
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

eco_ports_release $ports

# every cell that the start lacks, for the repair rounds
set report [open $::env(OUT_DIR)/eco_patch_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    puts $report [$inst getName]
  }
}
close $report

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $::env(OUT).tmp
file rename -force $::env(OUT).tmp $::env(OUT)
