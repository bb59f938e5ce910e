# The payload's port registers and the gates between them and the payload ports go into a region
# of their own, PAYLOAD_REGION (x0 y0 x1 y1 in um), so that the speed grade's east form reaches
# them from its pins (specification, section Speed grade: Payload placement). The port buffers
# stay beside their pins. Sourced by the placement before its timing-driven global placement.
source flow/payload.tcl

set payload_region_box [lmap value $::env(PAYLOAD_REGION) { expr {round($value * $dbu)} }]
if {[llength $payload_region_box] != 4} {
  error "payload region: PAYLOAD_REGION is not x0 y0 x1 y1"
}
set payload_ports [lmap bterm [$block getBTerms] {
  if {![string match m_axis_* [$bterm getName]]} continue
  $bterm getName
}]
if {[llength $payload_ports] != 51} {
  error "payload region: [llength $payload_ports] payload ports, not 51"
}

# the port buffers, which meet a payload port's net
set port_buffers [dict create]
foreach name $payload_ports {
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    dict set port_buffers [$iterm getInst] 1
  }
}

# the gates on the payload paths, and the registers at their ends
set members [dict create]
foreach inst [dict keys [payload_cells $block $payload_ports]] {
  if {[dict exists $port_buffers $inst]} continue
  dict set members $inst 1
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  foreach pattern {u_payload.m_axis_* u_payload.skid_* u_payload.delivered*} {
    if {[string match $pattern [$inst getName]]} {
      dict set members $inst 1
    }
  }
}

set payload_region [odb::dbRegion_create $block payload_region]
odb::dbBox_create $payload_region {*}$payload_region_box
set payload_group [odb::dbGroup_create $payload_region payload_group]
foreach inst [dict keys $members] {
  $payload_group addInst $inst
}
puts "payload region: [dict size $members] cells in $::env(PAYLOAD_REGION) um"
