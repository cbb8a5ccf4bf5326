# Integrated clock gates are recognised by their Liberty function, not by
# name: a cell with clock_gating_integrated_cell, and its pins by their
# clock_gate_*_pin attributes. Returns a dict of master name to a dict with
# the keys clock, enable, test and out.
proc clock_gate_cells {liberty_file} {
  set file [open $liberty_file]
  set text [read $file]
  close $file
  set cells [dict create]
  set cell {}
  set pin {}
  foreach line [split $text \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
      set pin {}
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {$cell ne {} && [regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
      dict set cells $cell {}
    } elseif {$pin ne {} && [regexp {^\s*clock_gate_(clock|enable|test|out)_pin\s*:\s*"?true"?} $line -> role]} {
      dict set pins $cell $role $pin
    }
  }
  foreach cell [dict keys $cells] {
    if {![info exists pins] || ![dict exists $pins $cell]} {
      error "clock gate $cell has no clock_gate pin attributes"
    }
    dict set cells $cell [dict get $pins $cell]
    foreach role {clock enable out} {
      if {![dict exists $cells $cell $role]} {
        error "clock gate $cell has no $role pin"
      }
    }
  }
  if {[dict size $cells] == 0} {
    error "no integrated clock gate in $liberty_file"
  }
  return $cells
}

# the role's pin name of an instance that is a clock gate, else {}
proc clock_gate_pin {gates inst role} {
  set master [[$inst getMaster] getName]
  if {![dict exists $gates $master $role]} {
    return {}
  }
  return [dict get $gates $master $role]
}
