# Functional ECO on a routed level: the patch (ECO_PATCH) connects spare
# cells, and only the nets that it touches lose their wires and are routed
# again. No cell is added, removed, moved or resized, and the fillers stay.

source $::env(FLOW_DIR)/load.tcl
set reports $::env(RESULTS_DIR)/reports
set block [ord::get_db_block]

# Nets whose pins the patch changed, and the spares it took
set ::eco_nets [dict create]
set ::eco_spares {}

# Bus bits of a flattened name are held with escaped brackets
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc eco_pin_net {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: $name/$pin has no net"
  }
  return [$iterm getNet]
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set ::eco_nets [$net getName] $net
  return $net
}

# A pin moves to another net, and both nets are routed again
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_nets [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::eco_nets [$net getName] $net
}

# A spare is taken once, loses dont_touch and drives a new net; the inputs
# that the patch names leave the group's tie net, the others stay on it
proc eco_spare {name output inputs} {
  set inst [eco_inst $name]
  if {![string match spare_* $name] || ![$inst isDoNotTouch] || [lsearch -exact $::eco_spares $name] >= 0} {
    error "ECO: $name is not a free spare cell"
  }
  $inst setDoNotTouch 0
  lappend ::eco_spares $name
  foreach {pin net} $inputs {
    eco_connect $inst $pin $net
  }
  set net [eco_new_net $output]
  eco_connect $inst Y $net
  return $net
}

source $::env(ECO_PATCH)

# Routing
# The global router is started on the base, the patched nets lose their
# wires and get new guides, and the detailed router routes them among the
# kept wires.
source $::env(PLATFORM_DIR)/fastroute.tcl
if {[info exists ::env(ROUTING_LAYER_ADJUSTMENTS)]} {
  foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -start_incremental -allow_congestion
set stripped 0
dict for {name net} $::eco_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/6_1_patch_congestion.rpt
puts "ECO: [llength $::eco_spares] spare cells taken, [dict size $::eco_nets] nets routed again, $stripped of them had wires"

set names [open $reports/6_1_patch_nets.txt w]
puts $names [join [lsort [dict keys $::eco_nets]] \n]
close $names
set names [open $reports/6_1_patch_spares.txt w]
puts $names [join [lsort $::eco_spares] \n]
close $names

detailed_route -output_drc $reports/6_1_patch_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_patch.odb
