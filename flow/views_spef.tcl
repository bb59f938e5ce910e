set platform $::env(FLOW_HOME)/platforms/sky130hd
set corner $::env(VIEWS_CORNER)
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# sky130A's RC rules by corner, as sign-off takes them: the slow corner on the rules of most
# resistance and capacitance, the fast one on those of least
set rc_of {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rc_of $corner].calibre

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach master $sram_masters {
  read_lef $::env(SRAM_LEF_DIR)/$master.lef
}
read_def $::env(VIEWS_DEF)

# The rules hold no vias, and the platform's technology LEF has estimate values for them, two
# of which are far below the kit's. Every cut takes the resistance of sky130A's nominal
# technology LEF, at every corner, as sign-off does.
set file [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set kit {}
set layer ""
foreach line [split [read $file] \n] {
  if {[regexp {^(VIA|VIARULE|SITE|MACRO|END)\M} $line]} {
    set layer ""
  }
  regexp {^LAYER\s+(\S+)} $line -> layer
  if {[regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    dict set kit $layer $ohms
  }
}
close $file
set cuts {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} continue
  if {![dict exists $kit [$layer getName]]} {
    error "views: the kit's nominal LEF gives no resistance for the cut layer [$layer getName]"
  }
  $layer setResistance [dict get $kit [$layer getName]]
  lappend cuts [$layer getName] [$layer getResistance]
}
puts "views: $corner extracted with $rules, cuts at $cuts ohm"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(VIEWS_SPEF)
