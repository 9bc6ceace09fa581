# Clock arrival at SS along the way from the clock port to the registers:
# trunk, gates, partition branches and the top's registers, as the mean of
# the early and late rising arrival, on the level's own extraction

source $::env(FLOW_DIR)/load.tcl
read_spef $::env(SPEF_FILE)

proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early in {"" INF -INF} || $late in {"" INF -INF}} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Cells on the way
set count 0
foreach pattern {clock_trunk_port* clock_trunk_gates* clkbuf_0_clock_trunk* u_clkgen.u_gate_* clock_branch_near* clock_branch_far*} {
  set cells [lmap cell [get_cells -quiet $pattern] {list [get_full_name $cell] $cell}]
  foreach entry [lsort -index 0 $cells] {
    lassign $entry name cell
    set pin [get_pins -of_objects $cell -filter "direction==output"]
    puts [format "cell      %-40s %-22s %7.1f" $name [get_property $cell ref_name] [arrival $pin]]
    incr count
  }
}
if {$count == 0} {
  error "no trunk, gate or branch cells found"
}

# Partition clock pins
set pins [lmap pin [get_pins -quiet u_part*/clk_*] {list [get_full_name $pin] $pin}]
foreach entry [lsort -index 0 $pins] {
  lassign $entry name pin
  puts [format "pin       %-40s %-22s %7.1f" $name [get_name [get_property $pin clocks]] [arrival $pin]]
}

# The level's own registers, by clock
set stats {}
foreach pin [get_pins -hierarchical -filter "is_register_clock==1"] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in [list $::env(PARTITION) $::env(LOOKUP_SRAM) $::env(REORDER_SRAM)]} {
    continue
  }
  set time [arrival $pin]
  foreach clock [get_name [get_property $pin clocks]] {
    dict lappend stats $clock $time
  }
}
foreach clock [lsort [dict keys $stats]] {
  set times [dict get $stats $clock]
  puts [format "registers %-40s %6d min %7.1f mean %7.1f max %7.1f" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}
