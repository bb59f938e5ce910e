set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set step $::env(VIEWS_STEP)
set database $::env(VIEWS_DB)
set out $::env(VIEWS_OUT)
set name $::env(VIEWS_NAME)
# microns along the die's edges where the abstract keeps the block's own shapes
set abstract_edge_band 10

proc read_liberty_at {corner} {
  global cell_lib_dir sram_masters
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $::env(SRAM_LIB_DIR)/${master}_TT_1p8V_25C.lib
  }
}

# constraints, where a warning means a name that matches nothing; the port budgets follow the
# built tree, as in flow/finish.tcl
proc read_constraints {sdc} {
  set ::clock_tree_built 1
  read_without_warnings $sdc read_sdc
  set_propagated_clock [all_clocks]
}

# the timer warns of any derate over 2 (STA-0469), which the SRAM macros take by design
proc read_without_warnings {file command} {
  utl::redirectStringBegin
  $command $file
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  foreach line [split $messages \n] {
    if {[regexp {\[(WARNING|ERROR) ([A-Z]+-[0-9]+)\]} $line -> kind id] && !($kind eq "WARNING" && $id eq "STA-0469")} {
      error "views: $file: $line"
    }
  }
}

if {![file exists $database]} {
  error "views: no database $database"
}
file mkdir $out

switch $step {
  abstract {
    read_db $database
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    # The keep-out of the process monitor is the hard placement blockage in the north-east
    # corner (doc/integration.rst). Its routing obstructions on met1 to met4 only kept the
    # block's own router out: the top wires the monitor there, so the abstract leaves them out.
    set keepout NULL
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keepout $box
      }
    }
    if {$keepout eq "NULL"} {
      error "views: no keep-out (hard placement blockage) in $database"
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMin] >= [$keepout xMin] && [$box yMin] >= [$keepout yMin] &&
          [$box xMax] <= [$keepout xMax] && [$box yMax] <= [$keepout yMax]} {
        puts "views: the keep-out's obstruction on [[$box getTechLayer] getName] is left out of the abstract"
        odb::dbObstruction_destroy $obstruction
      }
    }
    # Every layer below the supply pins' is closed over the block, less the keep-out and a band
    # along the edges, where the pins and the wires into them keep their shapes. The abstract
    # writer's own choices close the keep-out too (-bloat_occupied_layers, -edge_detail), or
    # leave gaps between the block's wires (the default alone).
    set supply_layer ""
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ne "POWER"} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set supply_layer [[$box getTechLayer] getName]
        }
      }
    }
    set band [expr {round($abstract_edge_band * [$block getDbUnitsPerMicron])}]
    set x0 [expr {[$die xMin] + $band}]
    set y0 [expr {[$die yMin] + $band}]
    set x1 [expr {[$die xMax] - $band}]
    set y1 [expr {[$die yMax] - $band}]
    set closed {}
    foreach layer [$tech getLayers] {
      if {[$layer getName] eq $supply_layer} break
      if {[$layer getType] ni {ROUTING MASTERSLICE}} continue
      odb::dbObstruction_create $block $layer $x0 $y0 $x1 [$keepout yMin]
      odb::dbObstruction_create $block $layer $x0 [$keepout yMin] [$keepout xMin] $y1
      lappend closed [$layer getName]
    }
    puts "views: the abstract closes $closed inside a band of $abstract_edge_band um, less the keep-out, below the supply pins on $supply_layer"
    write_abstract_lef $out/$name.lef
    # The netlist with supplies holds every cell. The one without leaves out the cells that have
    # no signal pin (fill, taps, decaps), which it could connect to nothing.
    write_verilog -include_pwr_gnd $out/${name}_pwr.v
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set types [lsort -unique [lmap mterm [$master getMTerms] { $mterm getSigType }]]
        if {[llength $types] && [llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $out/$name.v
  }
  corner {
    set corner $::env(VIEWS_CORNER)
    define_corners $corner
    read_liberty_at $corner
    read_db $database
    # OpenRCX's SPEF from the DEF. A net of it that the database lacks would be left without
    # its load in the model, so any warning stops the step.
    read_without_warnings $out/${name}_$corner.spef read_spef
    # the views SDC: the functional mode without set_driving_cell, whose slow cell would be
    # counted into every arc of the model
    read_constraints $::env(VIEWS_SDC)
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib
  }
  sdc {
    set mode $::env(VIEWS_MODE)
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty_at $corner
    }
    read_db $database
    foreach corner $corners {
      read_spef -corner $corner $out/${name}_$corner.spef
    }
    read_constraints $::env(VIEWS_SDC)
    write_sdc $out/${name}_$mode.sdc
    # write_sdc names the library of the first corner in each set_driving_cell, which a session
    # of another corner can't read; the mode's SDC names the cell alone
    set file [open $out/${name}_$mode.sdc]
    set text [read $file]
    close $file
    set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
    if {[regexp -line {^set_driving_cell .*-library} $text]} {
      error "views: a set_driving_cell in ${name}_$mode.sdc still names a library"
    }
    set file [open $out/${name}_$mode.sdc w]
    puts -nonewline $file $text
    close $file
    puts "views: ${name}_$mode.sdc names no library in its $count set_driving_cell lines"
  }
  default {
    error "views: unknown step $step"
  }
}
