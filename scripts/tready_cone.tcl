# m_axis_tready reaches the payload registers through one logic cell: every cell between the port
# and the registers is a buffer, an inverter or one of the payload unit's inverting multiplexers,
# and each register that it reaches is fed by one of them (specification, section Speed grade:
# Payload select). CHECK_DB is the layout; the check fails on any other cell.
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  error "tready cone: no database in CHECK_DB"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
source flow/payload.tcl
set cone [payload_cone [[$block findBTerm m_axis_tready] getNet] out]
set faults {}
set selects 0
foreach inst $cone {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|bufinv)_[0-9]+$} $master]} continue
  if {[regexp {^sky130_fd_sc_hd__mux2i_[0-9]+$} $master] && [string match "u_payload.u_tready_select.*" [$inst getName]]} {
    incr selects
    continue
  }
  lappend faults "[$inst getName] ($master)"
}
# the registers that the cone reaches, each behind one of the multiplexers with only buffers and
# inverters between
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}
set in_cone [dict create]
foreach inst $cone {
  dict set in_cone $inst 1
}
set registers 0
foreach inst $cone {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal] || ![[[$sink getInst] getMaster] isSequential]} continue
      incr registers
      set cell $inst
      while {[regexp {__(buf|clkbuf|inv|clkinv|bufinv)_[0-9]+$} [[$cell getMaster] getName]]} {
        set input ""
        foreach cell_iterm [$cell getITerms] {
          if {[$cell_iterm isInputSignal] && [$cell_iterm getNet] ne "NULL"} {
            set input $cell_iterm
          }
        }
        set cell [driver_of $input]
        if {$cell eq "" || ![dict exists $in_cone $cell]} {
          break
        }
      }
      if {$cell eq "" || ![regexp {mux2i} [[$cell getMaster] getName]]} {
        lappend faults "register [[$sink getInst] getName] is not behind one of the multiplexers"
      }
    }
  }
}
puts "tready cone: [llength $cone] cells, $selects multiplexers, $registers register inputs"
foreach fault [lrange $faults 0 19] {
  puts "FAIL tready cone: $fault"
}
if {[llength $faults] || $selects != 68 || $registers != 68} {
  error "tready cone: [llength $faults] cells or registers out of rule, $selects multiplexers and $registers registers (68 each expected)"
}
puts "tready cone: passed"
