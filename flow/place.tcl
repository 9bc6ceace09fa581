# Placement stage: timing-driven global placement, scan stitching, a second
# pass with the chains in, repair of slew and load, legal placement

source $::env(FLOW_DIR)/load.tcl

# A port's net is buffered when a lone buffer is all it meets, or has no load
proc port_buffered {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    return 1
  }
  return [expr {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
}

if {[info exists ::env(REGIONS_TCL)] && $::env(REGIONS_TCL) ne ""} {
  source $::env(REGIONS_TCL)
}

set routability [expr {[info exists ::env(GPL_ROUTABILITY_DRIVEN)] && $::env(GPL_ROUTABILITY_DRIVEN) ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY)

# Port buffers, before the scan ports carry anything. Port buffering leaves
# out inputs under case analysis and asynchronous resets, which get one by
# hand.
buffer_ports -inputs -outputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [port_buffered $net]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell $::env(SCAN_PORT_BUFFER) \
    -buffer_name [$bterm getName]_buffer -net_name [$bterm getName]_buffered
}

source $::env(FLOW_DIR)/scan_stitch.tcl

# Repair keeps every port buffer
foreach bterm [[ord::get_db_block] getBTerms] {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] == 1 && [port_buffered [$bterm getNet]]} {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
  }
}

global_placement -incremental -timing_driven {*}$routability -density $::env(PLACE_DENSITY)

# Regions hold each switch together in global placement only. Left in, they
# keep every repair and hold buffer of a switch's nets outside it, and a
# post-route repair that filled one could not be legalized and was undone.
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

source $::env(FLOW_DIR)/spares.tcl

# A block pin that the block's view leaves untimed gets no slew in timing,
# so repair passes it by. Each such pin on these nets gets a buffer of its
# own at the pin, and repair then sees the wire to the buffers.
if {[info exists ::env(REPAIR_CASE_PORTS)]} {
  set dbu [[ord::get_db_block] getDefUnits]
  foreach port $::env(REPAIR_CASE_PORTS) {
    set port_net [[[ord::get_db_block] findBTerm $port] getNet]
    set port_buffer [[lindex [$port_net getITerms] 0] getInst]
    foreach iterm [$port_buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set buffer [insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) \
        -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${port}_pin_buffer -net_name ${port}_pin]
      set_dont_touch $buffer
    }
  }
  detailed_placement
}

# Ports under case analysis keep all their loads in repair, so those that
# run across the die are freed for it and held again afterwards
estimate_parasitics -placement
if {[info exists ::env(REPAIR_CASE_PORTS)]} {
  unset_case_analysis [get_ports $::env(REPAIR_CASE_PORTS)]
}
repair_design
if {[info exists ::env(REPAIR_CASE_PORTS)]} {
  set_case_analysis 0 [get_ports $::env(REPAIR_CASE_PORTS)]
}
# Setup repair on the placed cells before they are made legal, where the
# level asks for it
if {[info exists ::env(PLACE_REPAIR_SETUP)] && $::env(PLACE_REPAIR_SETUP)} {
  repair_timing -setup -setup_margin 0
}
detailed_placement
check_placement -verbose

# Supply pins of the cells added in this stage
global_connect
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

source $::env(FLOW_DIR)/report_place.tcl
