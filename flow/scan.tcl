proc scan_core_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  error "port $port has no input pad"
}

# odb keeps the escapes of bus bits in instance names
proc scan_plain {name} {
  return [string map {\\ {}} $name]
}

proc scan_driver {net} {
  return [$net getFirstOutput]
}

# The group of a flop is read from its clock net, which comes from a group
# clock gate u_gate_<g> directly or through a test clock mux (u_lane_mux_<g>,
# u_spi_mux), whose test input is traced on to its gate. A clock gate that
# synthesis put in front of the flop is passed through its clock pin, so a
# flop behind it keeps the domain of the mux ahead of it. Returns
# {group domain}, or {} outside the groups.
proc scan_clock_domain {clock_iterm} {
  global scan_domains
  set net [$clock_iterm getNet]
  if {$net ne "NULL" && [info exists scan_domains($net)]} {
    return $scan_domains($net)
  }
  set domain [scan_trace_clock $net]
  set scan_domains($net) $domain
  return $domain
}

proc scan_trace_clock {net} {
  global clock_gates
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {u_clock_reset\.u_gate_?\[?(\d)\]?\.} $name -> group]} {
      return [list $group gate_$group]
    }
    if {[regexp {u_clock_reset\.u_(lane_mux_?\[?\d\]?|spi_mux)\.} $name -> mux]} {
      set test_clock [scan_trace_clock [[$inst findITerm A1] getNet]]
      if {$test_clock eq {}} {
        return {}
      }
      return [list [lindex $test_clock 0] [string map {[ _ ] {}} $mux]]
    }
    set gate_clock [clock_gate_pin $clock_gates $inst clock]
    if {$gate_clock ne {}} {
      set net [[$inst findITerm $gate_clock] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {}
}

proc scan_swap {block swap exclude scan_enable} {
  set db [ord::get_db]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $swap $master_name]} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern [scan_plain $name]]} {
        set skip 1
      }
    }
    if {$skip} {
      lappend kept [scan_plain $name]
      continue
    }
    if {[scan_clock_domain [$inst findITerm CLK]] eq {}} {
      error "flop $name is clocked outside the four chain groups"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $swap $master_name]] $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
  }
  return [list $swapped $kept]
}

# Orders points {name x y} in horizontal strips, alternating direction, from
# the strip nearest to the start point.
proc scan_serpentine {points start_x start_y} {
  if {[llength $points] < 2} {
    return [lmap point $points {lindex $point 0}]
  }
  set ys [lmap point $points {lindex $point 2}]
  set xs [lmap point $points {lindex $point 1}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set strips [expr {max(1, round(sqrt([llength $points] * ($y1 - $y0 + 1.0) / ($x1 - $x0 + 1.0)) / 2))}]
  set height [expr {($y1 - $y0 + 1.0) / $strips}]
  set bins {}
  foreach point $points {
    dict lappend bins [expr {min($strips - 1, int(([lindex $point 2] - $y0) / $height))}] $point
  }
  set order [lsort -integer [dict keys $bins]]
  if {abs($start_y - $y1) < abs($start_y - $y0)} {
    set order [lreverse $order]
  }
  set forward [expr {abs($start_x - $x0) <= abs($start_x - $x1)}]
  set result {}
  foreach strip $order {
    set sorted [lsort -real -index 1 [dict get $bins $strip]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend result {*}[lmap point $sorted {lindex $point 0}]
    set forward [expr {!$forward}]
  }
  return $result
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The scan-out placeholder bit that reaches out_data[bit] through the output
# mux, found by walking forward from each tie cell of the placeholder.
proc scan_out_nets {block} {
  set result {}
  foreach inst [$block getInsts] {
    if {![string match *u_scan_tie.* [$inst getName]]} {
      continue
    }
    set tie_net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set frontier [list $tie_net]
    set bit {}
    for {set depth 0} {$depth < 6 && $bit eq {} && $frontier ne {}} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "c2p"} {
            set pad_net [[$load findITerm pad] getNet]
            foreach bterm [$pad_net getBTerms] {
              regexp {^out_data\[(\d+)\]$} [$bterm getName] -> bit
            }
            continue
          }
          if {[$load findITerm CLK] ne "NULL"} {
            continue
          }
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      set frontier $next
    }
    if {$bit eq {}} {
      error "scan placeholder [$inst getName] reaches no out_data pad"
    }
    dict set result $bit [list $inst $tie_net]
  }
  return $result
}

proc scan_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch {block chains_per_group latch_master tie_master sync_first_stage report_file} {
  if {$chains_per_group != 2} {
    error "the stitching cuts each group into two chains"
  }
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
      lassign [scan_clock_domain [$inst findITerm CLK]] group domain
      lassign [scan_center $inst] x y
      dict lappend members $group [list [$inst getName] $x $y $domain]
    }
  }
  set outputs [scan_out_nets $block]

  set report [open $report_file w]
  puts $report [format "%-6s %-6s %7s %8s  %-12s %-12s %s" chain group length latches scan_in scan_out "first flop / last flop"]
  set lengths {}
  foreach group [lsort -integer [dict keys $members]] {
    # flops behind a clock mux lead the group's first chain
    set muxed {}
    set gated {}
    foreach member [dict get $members $group] {
      if {[string match gate_* [lindex $member 3]]} {
        lappend gated $member
      } else {
        dict lappend muxed [lindex $member 3] $member
      }
    }
    set total [llength [dict get $members $group]]
    set targets {}
    for {set chain 0} {$chain < $chains_per_group} {incr chain} {
      lappend targets [expr {($total + $chains_per_group - 1 - $chain) / $chains_per_group}]
    }

    set heads {}
    set head_flops 0
    foreach domain [lsort [dict keys $muxed]] {
      lappend heads $domain [dict get $muxed $domain]
      incr head_flops [llength [dict get $muxed $domain]]
    }

    # chain heads, from the scan-in pads
    set entries {}
    for {set chain 0} {$chain < $chains_per_group} {incr chain} {
      set port "lane${group}_data\[$chain\]"
      set net [scan_core_net $block $port]
      set pad [[scan_driver $net] getInst]
      lappend entries [list $port $net {*}[scan_center $pad]]
    }
    lassign [lindex $entries 0] - - x y
    set head_segments {}
    foreach {domain flops} $heads {
      set ordered [scan_serpentine $flops $x $y]
      lappend head_segments $domain $ordered
      lassign [scan_center [$block findInst [lindex $ordered end]]] x y
    }

    # The gated flops are cut in two along their wider extent, and the first
    # chain takes the part nearer to where its head ends.
    set xs [lmap member $gated {lindex $member 1}]
    set ys [lmap member $gated {lindex $member 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set gated [lsort -real -index $axis $gated]
    set count [expr {max(0, [lindex $targets 0] - $head_flops)}]
    set low [lrange $gated 0 [expr {$count - 1}]]
    set high [lrange $gated end-[expr {$count - 1}] end]
    set head [expr {$axis == 1 ? $x : $y}]
    set low_mean [expr {$count ? [tcl::mathop::+ {*}[lmap member $low {lindex $member $axis}]] / $count : 0}]
    set high_mean [expr {$count ? [tcl::mathop::+ {*}[lmap member $high {lindex $member $axis}]] / $count : 0}]
    if {$count == 0} {
      set parts [list {} $gated]
    } elseif {abs($head - $low_mean) <= abs($head - $high_mean)} {
      set parts [list $low [lrange $gated $count end]]
    } else {
      set parts [list $high [lrange $gated 0 end-$count]]
    }

    for {set chain 0} {$chain < $chains_per_group} {incr chain} {
      set index [expr {$chains_per_group * $group + $chain}]
      lassign [lindex $entries $chain] scan_in_port scan_in x y
      set segments {}
      if {$chain == 0} {
        set segments $head_segments
        if {$head_segments ne {}} {
          lassign [scan_center [$block findInst [lindex $head_segments end end]]] x y
        }
      }
      lappend segments gate_$group [scan_serpentine [lindex $parts $chain] $x $y]

      # No segment ends on a synchronizer's first stage, since a lock-up
      # latch or the scan-out pad would load it (run r12: a lane's slip
      # synchronizer fed a lock-up latch).
      for {set position 1} {$position < [llength $segments]} {incr position 2} {
        set flops [lindex $segments $position]
        if {[llength $flops] > 1 && [string match $sync_first_stage [scan_plain [lindex $flops end]]]} {
          lset segments $position [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
        }
      }

      set previous $scan_in
      set latches 0
      set length 0
      set first {}
      set last {}
      set segment 0
      foreach {domain flops} $segments {
        incr segment
        if {$flops eq {}} {
          continue
        }
        foreach name $flops {
          set inst [$block findInst $name]
          [$inst findITerm SCD] connect $previous
          set previous [scan_net_of $block [$inst findITerm Q] "${name}_scan_q"]
          if {$first eq {}} {
            set first $name
          }
          set last $name
          incr length
        }
        if {$segment < [llength $segments] / 2} {
          # lock-up latch, open while the leaving segment's clock is low
          set tail [$block findInst $last]
          set latch_name "scan_lockup_${index}_$latches"
          set latch [odb::dbInst_create $block [$db findMaster $latch_master] $latch_name]
          set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_master 0]] "${latch_name}_tie"]
          set tie_net [odb::dbNet_create $block "${latch_name}_reset_b"]
          [$tie findITerm [lindex $tie_master 1]] connect $tie_net
          [$latch findITerm RESET_B] connect $tie_net
          [$latch findITerm GATE_N] connect [[$tail findITerm CLK] getNet]
          [$latch findITerm D] connect $previous
          set previous [odb::dbNet_create $block "${latch_name}_q"]
          [$latch findITerm Q] connect $previous
          set box [$tail getBBox]
          foreach cell [list $latch $tie] {
            $cell setLocation [$box xMin] [$box yMin]
            $cell setPlacementStatus PLACED
          }
          incr latches
        }
      }

      # the placeholder's loads move to the last flop's output
      if {![dict exists $outputs $index]} {
        error "no scan-out placeholder reaches out_data\[$index\]"
      }
      lassign [dict get $outputs $index] tie_inst tie_net
      foreach iterm [$tie_net getITerms] {
        if {[$iterm getInst] ne $tie_inst} {
          $iterm disconnect
          $iterm connect $previous
        }
      }
      odb::dbInst_destroy $tie_inst
      odb::dbNet_destroy $tie_net

      lappend lengths $length
      puts $report [format "%-6d %-6d %7d %8d  %-12s %-12s %s / %s" $index $group $length $latches $scan_in_port "out_data\[$index\]" [scan_plain $first] [scan_plain $last]]
    }
  }
  close $report
  return $lengths
}
