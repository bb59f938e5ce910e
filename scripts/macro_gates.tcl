# The speed grade's macro clock gates on a layout (section Speed grade power: Macro clock gates): each of the
# nine macros' clock pins clk0 and clk1 is driven by its own clock gate of its wrapper
# (u_NAME.u_clk0_gate.u_cell or u_clk1_gate), through no more than the clock buffers that the tree
# builder puts below it, whose nets reach that pin alone, the gate's
# test enable comes from test_mode through buffers alone, and the gate stands within its bound
# of the pin. A cell whose outputs are all open, which the router's antenna repair hangs on a long
# net as a load, may sit on a gated net and is listed. Every fault is listed; any fault fails.
#
# CHECK_DB              the layout's database
# MACRO_GATE_DISTANCE   most distance in um from a gate's centre to its pin's centre, or
# MACRO_GATE_TABLE      a tab-separated table whose columns pin and "bound um" give each pin's bound
foreach name {CHECK_DB} {
  if {![info exists ::env($name)]} {
    error "macro gates: $name is not set"
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# each pin's bound
set bounds [dict create]
if {[info exists ::env(MACRO_GATE_TABLE)]} {
  set table [open $::env(MACRO_GATE_TABLE)]
  set header [split [gets $table] \t]
  set pin_column [lsearch -exact $header pin]
  set bound_column [lsearch -exact $header "bound um"]
  if {$pin_column < 0 || $bound_column < 0} {
    error "macro gates: $::env(MACRO_GATE_TABLE) has no column pin or \"bound um\""
  }
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set bound [lindex $fields $bound_column]
    if {![string is double -strict $bound]} {
      error "macro gates: unreadable bound in '$line'"
    }
    dict set bounds [lindex $fields $pin_column] $bound
  }
  close $table
  if {[dict size $bounds] != 18} {
    error "macro gates: $::env(MACRO_GATE_TABLE) gives [dict size $bounds] pins, not 18"
  }
} elseif {![info exists ::env(MACRO_GATE_DISTANCE)]} {
  error "macro gates: neither MACRO_GATE_DISTANCE nor MACRO_GATE_TABLE is set"
}
proc bound_of {pin} {
  global bounds
  if {[dict size $bounds] == 0} {
    return $::env(MACRO_GATE_DISTANCE)
  }
  if {![dict exists $bounds $pin]} {
    fault "$pin has no bound in $::env(MACRO_GATE_TABLE)"
    return 0
  }
  return [dict get $bounds $pin]
}
set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# the net that a chain of buffers and inverters starting at net ends on, going up to the driver
proc source_net {net} {
  for {set step 0} {$step < 50} {incr step} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# a cell whose every output is unconnected
proc open_load {inst} {
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

set macros {}
foreach inst [$block getInsts] {
  if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  fault "[llength $macros] macros, not 9"
}
set checked 0
foreach macro $macros {
  set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
  foreach port {0 1} {
    set pin [$macro findITerm clk$port]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      fault "[$macro getName]/clk$port is not connected"
      continue
    }
    # up from the pin through the clock buffers that the tree builder put below the gate, each on
    # a net of its own
    set expected "$wrapper.u_clk${port}_gate.u_cell"
    set gate ""
    set buffers 0
    for {set step 0} {$step < 5} {incr step} {
      set drivers {}
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [open_load [$iterm getInst]]} {
          puts "macro gates: [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) hangs on [$net getName] with its output open"
        } elseif {[$iterm isInputSignal]} {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        fault "the net [$net getName] between $expected and [$macro getName]/clk$port reaches [join $loads {, }]"
      }
      if {[llength $drivers] != 1} {
        break
      }
      set driver [lindex $drivers 0]
      if {[regexp {__(clkbuf|buf)_[0-9]+$} [[$driver getMaster] getName]]} {
        incr buffers
        set net [[$driver findITerm A] getNet]
        continue
      }
      if {[$driver getName] eq $expected} {
        set gate $driver
      }
      break
    }
    if {$gate eq ""} {
      fault "[$macro getName]/clk$port is not driven by $expected through clock buffers alone"
      continue
    }
    if {![string match *__sdlclkp_* [[$gate getMaster] getName]]} {
      fault "$expected is a [[$gate getMaster] getName], not a clock gate"
      continue
    }
    set test_net [[$gate findITerm SCE] getNet]
    if {$test_net eq "NULL" || [[source_net $test_net] getName] ne "test_mode"} {
      fault "$expected/SCE does not come from test_mode through buffers"
    }
    if {[[$gate findITerm GATE] getNet] eq "NULL"} {
      fault "$expected/GATE is not connected"
    }
    lassign [centre [$gate getBBox]] gate_x gate_y
    lassign [centre [$pin getBBox]] pin_x pin_y
    set distance [expr {hypot($gate_x - $pin_x, $gate_y - $pin_y) / $dbu}]
    set limit [bound_of "[$macro getName]/clk$port"]
    if {$distance > $limit} {
      fault [format "%s stands %.1f um from %s/clk%d, more than %s um" $expected $distance [$macro getName] $port $limit]
    }
    puts [format "macro gates: %-28s %-26s %6.1f um from its pin, %d buffers between" $expected [[$gate getMaster] getName] $distance $buffers]
    incr checked
  }
}
if {[llength $faults]} {
  error "macro gates: [llength $faults] faults"
}
puts "macro gates: $checked clock pins, each behind its own gate within its bound"
