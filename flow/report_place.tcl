# Placed timing at the slow corner, per clock. A clock that captures nothing
# at this level (a link clock at the top) gets a row of dashes.

estimate_parasitics -placement
set reports $::env(RESULTS_DIR)/reports

# WNS and TNS of each clock, from the worst path to each endpoint it captures
set summary [open $reports/3_place_slack.txt w]
puts $summary [format "%-10s %10s %12s %9s %10s" clock period_ps wns_ps tns_ps failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    puts $summary [format "%-10s %10.1f %12s %9s %10s" $name [get_property $clock period] - - -]
    continue
  }
  puts $summary [format "%-10s %10.1f %12.1f %9.1f %10d" $name [get_property $clock period] $worst $total $failing]
}
close $summary

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_design_area > $reports/3_place_area.txt

# Congestion from a trial global route, which is not saved
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
