# Flat timing session in sta, sourced from the settings that scripts/flat_session.py writes

proc flat_emit {channel args} {
  puts $channel [join $args \t]
  if {$channel eq $::summary} {
    flush $channel
  }
}

proc flat_ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc flat_name {object} {
  if {$object eq "" || $object eq "NULL"} {
    return "-"
  }
  return [get_full_name $object]
}

set summary [open $flat_out/summary.tsv w]
flat_emit $summary started [clock seconds]

# Libraries and netlists
# The kit's Liberty puts timing groups on some output ports, which sta warns
# about once per cell and then ignores.
sta::suppress_msg 1212
foreach library $flat_libraries {
  read_liberty $library
}
foreach netlist $flat_netlists {
  read_verilog $netlist
}
link_design $flat_top
flat_emit $summary stage linked [clock seconds]

# Unlinked instances
# A module or cell that no netlist or library defines is linked as an empty
# leaf, so any leaf without a Liberty cell that has a signal connected is a
# miss.
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf] || [$instance liberty_cell] ne "NULL"} {
    continue
  }
  set pins [$instance pin_iterator]
  set connected 0
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin net] ne "NULL"} {
      set connected 1
    }
  }
  $pins finish
  if {$connected} {
    lappend unlinked "[get_full_name $instance] ([get_name [$instance cell]])"
  }
}
flat_emit $summary unlinked [llength $unlinked] {*}[lrange $unlinked 0 19]

# Nets with more than one driver
# A net that crosses levels is found once per level, so it is counted by its
# drivers.
set multiple {}
foreach net [get_nets -hierarchical *] {
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] > 1} {
    dict set multiple [lsort [lmap pin $drivers { get_full_name $pin }]] [get_full_name $net]
  }
}
flat_emit $summary multiple_drivers [dict size $multiple] {*}[lrange [lmap {drivers net} $multiple { string cat "$net ([join $drivers {, }])" }] 0 19]

# Level of a pin
# The top's own cells form level "top", and every cell below an instance of
# the block belongs to that instance.
set top_instance [sta::top_instance]
set block_instances {}
if {$flat_block ne ""} {
  foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf] && [get_name [$instance cell]] eq $flat_block} {
      lappend block_instances $instance
    }
  }
}
flat_emit $summary blocks [llength $block_instances] {*}[lmap instance $block_instances { get_full_name $instance }]

proc flat_level {pin} {
  set instance [$pin instance]
  if {$instance eq "NULL" || $instance eq $::top_instance} {
    return top
  }
  while {[$instance parent] ne $::top_instance} {
    set instance [$instance parent]
  }
  if {[$instance is_leaf]} {
    return top
  }
  return [get_full_name $instance]
}

# Parasitics
proc flat_read_parasitics {} {
  if {$::flat_top_spef ne ""} {
    read_spef $::flat_top_spef
  }
  if {$::flat_block_spef ne ""} {
    foreach instance $::block_instances {
      read_spef -path [get_full_name $instance] $::flat_block_spef
    }
  }
}
flat_read_parasitics
flat_emit $summary stage parasitics [clock seconds]

# Constraints
# The SDC asks the sign-off helper for a clock's mean arrival once per port
# group. Each call brings the whole timing up to date after the delays set
# since the last one and reads every register's clock arrival again, which
# took minutes at the top. Clock arrivals do not move while port delays are
# set, so on the first call every clock is measured in a row, on one timing
# update and one table of register arrivals, and the answers are kept. A
# clock that the helper cannot measure fails only if the SDC asks for it.
namespace eval flat {
  variable arrival_reference {}
  variable latencies {}
  variable late_load 0
}

proc flat::measure_arrival {clock} {
  set start [clock milliseconds]
  if {[catch {::flat::measured_arrival $clock} words]} {
    dict set ::flat::arrival_reference $clock [list error $words]
  } else {
    dict set ::flat::arrival_reference $clock [list ok $words]
  }
  flat_emit $::summary measured $clock [expr {([clock milliseconds] - $start) / 1000.0}]
}

proc flat::keep_arrivals {args} {
  if {[info commands ::at_mean_arrival] ne "" && ![string match "*flat::*" [info body ::at_mean_arrival]]} {
    catch {rename ::flat::measured_arrival {}}
    rename ::at_mean_arrival ::flat::measured_arrival
    proc ::at_mean_arrival {clock} {
      if {![dict size $::flat::arrival_reference]} {
        foreach other [all_clocks] {
          if {![$other is_virtual]} {
            flat::measure_arrival [get_name $other]
          }
        }
      }
      if {![dict exists $::flat::arrival_reference $clock]} {
        flat::measure_arrival $clock
      }
      lassign [dict get $::flat::arrival_reference $clock] status words
      if {$status eq "error"} {
        error $words
      }
      return $words
    }
  }
  if {[info commands ::clock_arrival::latencies] ne "" && ![string match "*flat_measured*" [info body ::clock_arrival::latencies]]} {
    catch {rename ::clock_arrival::flat_measured {}}
    rename ::clock_arrival::latencies ::clock_arrival::flat_measured
    proc ::clock_arrival::latencies {args} {
      set key [list $args [lsort [lmap clock [all_clocks] { get_name $clock }]]]
      if {![dict exists $::flat::latencies $key]} {
        dict set ::flat::latencies $key [flat_measured {*}$args]
      }
      return [dict get $::flat::latencies $key]
    }
  }
}

proc flat::note_load {args} {
  if {[dict size $::flat::arrival_reference]} {
    set ::flat::late_load 1
  }
}

# Analysis settings come first, since a change after the SDC's first arrival
# request would time the whole design again.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

trace add execution source leave flat::keep_arrivals
trace add execution set_load enter flat::note_load

set ::clock_tree_built 1
set here [pwd]
cd $flat_root
source $flat_sdc
foreach overlay $flat_overlays {
  source $overlay
}
cd $here
trace remove execution source leave flat::keep_arrivals
trace remove execution set_load enter flat::note_load
dict for {clock entry} $flat::arrival_reference {
  lassign $entry status words
  set reference "-"
  set at [lsearch -exact $words -reference_pin]
  if {$status eq "ok" && $at >= 0} {
    set reference [flat_name [lindex $words $at+1]]
  }
  flat_emit $summary reference $clock $reference
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# A port load set after the SDC's first arrival request misses the net's
# reduced model until the parasitics are read again, which costs a full
# timing update at the top. Our SDCs set the loads first, so the parasitics
# are read again only when a load came later. The top's SPEF must come before
# the block's, because a top SPEF read last drops every net that crosses a
# block pin to its pin capacitance.
if {$flat::late_load} {
  flat_read_parasitics
}
flat_emit $summary late_load $flat::late_load
flat_emit $summary stage constrained [clock seconds]

# Annotation
# A driver with no load is no net to annotate (unread inputs, open outputs).
# A load that a driver's own parasitics miss is expected where the net
# crosses into another level, whose parasitics take over at the block pin, so
# such loads are listed with both levels, and each block pin's joined net is
# checked below.
proc flat_loaded {pin} {
  set connected [$pin connected_pin_iterator]
  set loaded 0
  while {[$connected has_next]} {
    set other [$connected next]
    if {$other eq $pin} {
      continue
    }
    if {([$other is_leaf] && [$other is_load]) || ([$other is_top_level_port] && [sta::pin_direction $other] ne "input")} {
      set loaded 1
      break
    }
  }
  $connected finish
  return $loaded
}

proc flat_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::find_port_pin $name]
  }
  return $pin
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set report [open $flat_out/annotation.txt w]
puts $report $annotation
close $report
set section ""
set unannotated {}
set driver ""
set loads [open $flat_out/partial.tsv w]
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section unannotated
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line]} {
    set section partial
    continue
  }
  if {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
    set pin [flat_pin $name]
    if {$pin eq "NULL" || [flat_loaded $pin]} {
      lappend unannotated $name
    }
  } elseif {$section eq "partial" && [regexp {^ (\S.*)$} $line -> name]} {
    set driver $name
    set driver_level [expr {[flat_pin $name] eq "NULL" ? "?" : [flat_level [flat_pin $name]]}]
  } elseif {$section eq "partial" && [regexp {^  (\S.*)$} $line -> name]} {
    set load_level [expr {[flat_pin $name] eq "NULL" ? "?" : [flat_level [flat_pin $name]]}]
    flat_emit $loads $driver $driver_level $name $load_level
  }
}
close $loads
flat_emit $summary unannotated [llength $unannotated] {*}[lrange $unannotated 0 19]

# Block pins with cells on both sides, with the wire capacitance of the
# joined net, which must hold both levels' parasitics
set scene [sta::cmd_scene]
set crossing_pins [open $flat_out/block_pins.tsv w]
foreach instance $block_instances {
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set levels {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] || [$other is_top_level_port]} {
        dict set levels [flat_level $other] 1
      }
    }
    $connected finish
    if {[dict size $levels] > 1} {
      set capacitance [[$pin net] wire_capacitance $scene max]
      flat_emit $crossing_pins [get_full_name $instance] [get_name [$pin port]] [format %.4f [expr {$capacitance * 1e15}]]
    }
  }
  $pins finish
}
close $crossing_pins
flat_emit $summary stage annotated [clock seconds]

# Arrivals are brought up to date once and read before any search with -from
# or -through. Read after those searches they took 173 s at the top, against
# 11 s after one update.
sta::find_timing_cmd 0

# Clock arrival at every register and macro clock pin
# Early and late arrival of each clock edge at the pin, less the edge's time
# in the clock's waveform, read from the pin's clock paths in one pass.
proc flat_pin_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $name] time $edge]}]
        set key [list $name $edge $side]
        if {![dict exists $found $key]} {
          dict set found $key $time
        } elseif {$side eq "min"} {
          dict set found $key [expr {min($time, [dict get $found $key])}]
        } else {
          dict set found $key [expr {max($time, [dict get $found $key])}]
        }
      }
      $paths finish
    }
  }
  return $found
}

# The registers of a clock's active edge. A clock reaches a register through
# a clock gate in the register list of its master clock too, where the pin
# shows no path of it.
set active {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins -edge_triggered] {
      dict lappend active $pin [list [get_name $clock] $edge]
    }
  }
}

set arrivals [open $flat_out/clocks.tsv w]
set missing {}
dict for {pin edges} $active {
  set instance [$pin instance]
  if {[get_property $instance is_clock_gate]} {
    continue
  }
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    set kind macro
  } else {
    set kind register
  }
  set times [flat_pin_arrivals $pin]
  set reached 0
  foreach entry $edges {
    lassign $entry clock edge
    if {![dict exists $times [list $clock $edge min]] || ![dict exists $times [list $clock $edge max]]} {
      continue
    }
    set reached 1
    set early [dict get $times [list $clock $edge min]]
    set late [dict get $times [list $clock $edge max]]
    flat_emit $arrivals [get_full_name $pin] [flat_level $pin] $clock $edge $kind [flat_ps $early] [flat_ps $late]
  }
  if {!$reached} {
    lappend missing [get_full_name $pin]
  }
}
close $arrivals
flat_emit $summary arrivals_missing [llength $missing] {*}[lrange $missing 0 19]

flat_emit $summary stage arrivals [clock seconds]

# Slack per capture clock, over all paths and over those through a block pin
set boundary {}
foreach instance $block_instances {
  lappend boundary {*}[get_pins [get_full_name $instance]/*]
}

# The worst path of each clock's group gives its WNS, and the failing
# endpoints, searched only when some clock fails, give TNS and their count. An
# endpoint counts once per clock. The worst paths go to the report. A search
# frees the path ends of the one before, so each is read out at once.
proc flat_slacks {side scope args} {
  set options [list -path_delay $side -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
  set worst {}
  set texts {}
  foreach end [sta::find_timing_paths -group_path_count 1 {*}$options] {
    set clock [flat_clock $end]
    if {[dict exists $worst $clock] && [$end slack] >= [lindex [dict get $worst $clock] 0]} {
      continue
    }
    dict set worst $clock [list [$end slack] [get_full_name [$end pin]] [flat_name [get_property $end startpoint]]]
    with_output_to_variable text [list sta::report_path_end $end]
    dict set texts $clock $text
  }
  set failing {}
  set any 0
  foreach entry [dict values $worst] {
    if {[lindex $entry 0] < 0} {
      set any 1
    }
  }
  if {$any} {
    foreach end [sta::find_timing_paths -group_path_count 100000000 -slack_max -1e-15 {*}$options] {
      set clock [flat_clock $end]
      set endpoint [get_full_name [$end pin]]
      if {![dict exists $failing $clock $endpoint] || [$end slack] < [dict get $failing $clock $endpoint]} {
        dict set failing $clock $endpoint [$end slack]
      }
    }
  }
  dict for {clock entry} $worst {
    lassign $entry slack endpoint start
    set total 0.0
    set count 0
    if {[dict exists $failing $clock]} {
      set count [dict size [dict get $failing $clock]]
      foreach value [dict values [dict get $failing $clock]] {
        set total [expr {$total + $value}]
      }
    }
    flat_emit $::summary timing $side $scope $clock $count [flat_ps $slack] [flat_ps $total] $endpoint $start
  }
  puts $::paths "== $scope paths, [expr {$side eq "max" ? "setup" : "hold"}]"
  puts $::paths [join [dict values $texts] \n]
}

proc flat_clock {end} {
  set clock [$end target_clk]
  if {$clock eq "NULL"} {
    return unclocked
  }
  return [get_name $clock]
}

set paths [open $flat_out/paths.txt w]
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 2
flat_slacks max all
flat_slacks min all
if {[llength $boundary]} {
  flat_slacks max crossing -through $boundary
  flat_slacks min crossing -through $boundary
}
close $paths
flat_emit $summary stage timed [clock seconds]

# Register pairs on crossings among the core clocks
# The launch registers of a capture register are the register startpoints in
# its fan-in over enabled arcs, so that case analysis cuts the scan paths.
set pairs [open $flat_out/pairs.tsv w]
set core [get_clocks -quiet $flat_core_clocks]
foreach launch $core {
  foreach capture $core {
    if {$launch eq $capture} {
      continue
    }
    foreach end [sta::find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
      set clock_path [$end target_clk_path]
      if {$clock_path eq "NULL"} {
        continue
      }
      set capture_pin [$clock_path pin]
      foreach start [get_fanin -to [$end pin] -flat -startpoints_only -trace_arcs enabled] {
        if {[$start is_top_level_port]} {
          continue
        }
        flat_emit $pairs [get_full_name $start] [get_full_name $capture_pin] [get_name $launch] [get_name $capture]
      }
    }
  }
}
close $pairs

flat_emit $summary complete [clock seconds]
close $summary
