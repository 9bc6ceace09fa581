# Timing and clock report of a stage at the slow corner, named by STAGE

set reports $::env(RESULTS_DIR)/reports
set stage $::env(STAGE)

set summary [open $reports/${stage}_slack.txt w]
puts $summary [format "%-10s %10s %10s %10s %9s %10s %9s" clock period_ps setup_ps tns_ps failing hold_ps failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set row [list $name [get_property $clock period]]
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -path_group $name -group_path_count 100000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint]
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
      lappend row - - -
    } elseif {$delay eq "max"} {
      lappend row [format %.1f $worst] [format %.1f $total] $failing
    } else {
      lappend row [format %.1f $worst] $failing
    }
  }
  puts $summary [format "%-10s %10.1f %10s %10s %9s %10s %9s" {*}$row]
}
close $summary

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
report_clock_skew > $reports/${stage}_clock_skew.txt
report_clock_latency > $reports/${stage}_clock_latency.txt
report_design_area > $reports/${stage}_area.txt
