# The speed grade's macro clock gates on a layout (section Speed grade power: Macro clock gates): each of the
# nine macros' clock pins clk0 and clk1 is driven by its own clock gate of its wrapper
# (u_NAME.u_clk0_gate.u_cell or u_clk1_gate), through no more than the clock buffers that the tree
# builder puts below it, whose nets reach that pin alone, the gate's
# test enable comes from test_mode through buffers alone, and the gate stands within
# MACRO_GATE_DISTANCE um of the pin. Every fault is listed; any fault fails.
#
# CHECK_DB              the layout's database
# MACRO_GATE_DISTANCE   most distance in um from a gate's centre to its pin's centre
foreach name {CHECK_DB MACRO_GATE_DISTANCE} {
  if {![info exists ::env($name)]} {
    error "macro gates: $name is not set"
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set limit $::env(MACRO_GATE_DISTANCE)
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
puts "macro gates: $checked clock pins, each behind its own gate within $limit um"
