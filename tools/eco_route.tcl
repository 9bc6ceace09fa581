# Hook of the routing ECO: the markers left on the routed level, the nets
# they name stripped of their wires and routed again, the router's mending
# of what remains, and the markers after it

proc eco_marker_nets {report} {
  set names {}
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && [lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  close $channel
  return $names
}

detailed_route -check_only -output_drc $reports/5_2_eco_before.rpt
set stripped 0
foreach name [eco_marker_nets $reports/5_2_eco_before.rpt] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
puts "ECO: $stripped nets named by markers routed again"

detailed_route -output_drc $reports/5_2_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
finish_route
detailed_route -check_only -output_drc $reports/5_2_eco_after.rpt
