# Slack of the paths through the ECO's nets at one corner (VIEW_CORNER), on
# the final extraction

source $::env(FLOW_DIR)/load.tcl
read_spef $::env(SPEF_FILE)
set reports $::env(RESULTS_DIR)/reports
set corner $::env(VIEW_CORNER)

# Each output's patch ends in the gate that drives eco_credit_taken
set drivers {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match */eco_credit_taken [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [$net getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
if {[dict size $drivers] == 0} {
  error "no ECO nets in the layout"
}
set table [open $reports/eco_paths_$corner.txt w]
puts $table [format "%-36s %10s %10s %-44s %s" net setup_ps hold_ps setup_start setup_end]
set pins {}
foreach net [lsort [dict keys $drivers]] {
  set pin [get_pins [dict get $drivers $net]]
  lappend pins $pin
  set row [list $net]
  set ends {}
  foreach delay {max min} {
    set path [find_timing_paths -path_delay $delay -through $pin]
    if {$path eq ""} {
      error "no timed path through $net"
    }
    lappend row [format %.1f [get_property $path slack]]
    if {$delay eq "max"} {
      set ends [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  puts $table [format "%-36s %10s %10s %-44s %s" {*}$row {*}$ends]
}
close $table
report_checks -path_delay max -through $pins -group_path_count 2 -fields {slew cap fanout} -digits 1 > $reports/eco_paths_${corner}_setup.txt
report_checks -path_delay min -through $pins -group_path_count 2 -fields {slew cap fanout} -digits 1 > $reports/eco_paths_${corner}_hold.txt
