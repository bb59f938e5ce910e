set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value [[$block getDieArea] ll] { expr {$value / double($dbu)} }] die_x0 die_y0
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

proc macro_box {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${name}\[./\]" [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
  }
  error "pins: no macro in $name"
}

proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_full_name $port }
}

# samples enter west in the port 0 channel between u_sb1 and u_sb2
set sample_low [expr {[lindex [macro_box u_sb1] 3] + 10}]
set sample_high [expr {[lindex [macro_box u_sb2] 1] - 10}]
set_io_pin_constraint -pin_names [port_names {smp_*}] -region left:$sample_low-$sample_high

# payload leaves north between the sample column and the keep-out
set keepout_side [expr {$die_width / 5}]
set payload_low [expr {[lindex [macro_box u_sb3] 2] + 20}]
set payload_high [expr {$die_width - $keepout_side - 20}]
set_io_pin_constraint -pin_names [port_names {m_axis_*}] -region top:$payload_low-$payload_high

# apb, scan, clocks and resets south between the sample column and the decoder group
set south_low [expr {[lindex [macro_box u_sb0] 2] + 20}]
set south_high [expr {[lindex [macro_box u_llr_sys] 0] - 20}]
set south_ports [port_names {apb_* irq test_mode scan_* pclk presetn core_rst_n}]
set_io_pin_constraint -pin_names $south_ports -region bottom:$south_low-$south_high

# the clock tree starts from the middle of the south edge
set clock_x [expr {round(($south_low + $south_high) / 2 / 0.46) * 0.46 + 0.23}]
place_pin -pin_name core_clk -layer met2 -location [list $clock_x 0] -pin_size {0.28 2.0} -force_to_die_boundary

place_pins -hor_layers met3 -ver_layers met2
