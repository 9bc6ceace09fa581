# Stitch the scan flops into chains by location. Flops are grouped by the
# clock port behind their clock pin, and each group gets the chains that
# SCAN_GROUPS gives it. A group is cut into strips of equal count, one strip
# a chain, across the edge that holds the scan ports (SCAN_PORT_EDGE). Each
# chain runs away from that edge along one half of its strip and back along
# the other, so both its ends lie near the ports.

set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Chains of each group
set group_of_port [dict create]
set chains_of_group [dict create]
foreach entry $::env(SCAN_GROUPS) {
  lassign [split $entry :] ports range
  lassign [split $range -] first last
  if {$last eq ""} {
    set last $first
  }
  set chains {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend chains $chain
  }
  dict set chains_of_group $ports $chains
  foreach port [split $ports ,] {
    dict set group_of_port $port $ports
  }
}

# Scan flops by group
set flops [dict create]
set group_of_flop [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $group_of_port $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which no scan group takes"
  }
  set group [dict get $group_of_port $port]
  lassign [$inst getLocation] x y
  dict lappend flops $group [list $x $y $inst]
  dict set group_of_flop [$inst getName] $group
}

# A flop whose data comes from a flop of another group, straight or through
# inverters and buffers, is the first stage of a synchroniser, and must not
# end a chain.
proc first_stage {inst group_of_flop} {
  set group [dict get $group_of_flop [$inst getName]]
  set iterm [$inst findITerm D]
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set name [$driver getName]
    if {[dict exists $group_of_flop $name]} {
      return [expr {[dict get $group_of_flop $name] ne $group}]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL" || [$driver findITerm B] ne "NULL"} {
      return 0
    }
  }
  return 0
}

# Every scan port gets a buffer of its own, so that no port shares a net
# with functional logic and each port has a driver or load near it.
proc port_buffer {block net port name net_name} {
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set pin [$port getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set buffered [odb::dbNet_create $block $net_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# The RTL ties every scan_out low, and synthesis may have buffered the tie.
# Once the port is taken off it, the cone drives nothing and is removed, so
# that no dead driver keeps the port's old net name.
proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dead_logic $input
  }
}

set report [open $::env(RESULTS_DIR)/reports/scan_chains.txt w]
dict for {group members} $flops {
  set chains [dict get $chains_of_group $group]
  set count [llength $chains]
  # Strips are columns for ports on the north edge, rows for the west edge
  if {$::env(SCAN_PORT_EDGE) eq "north"} {
    set across 0
    set along 1
    set outward -decreasing
  } else {
    set across 1
    set along 0
    set outward -increasing
  }
  set members [lsort -integer -index $across $members]
  set total [llength $members]
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set end [expr {($index + 1) * $total / $count}]
    set strip [lrange $members $start [expr {$end - 1}]]
    set start $end
    set half [expr {[llength $strip] / 2}]
    set away [lsort -integer -index $along $outward [lrange $strip 0 [expr {$half - 1}]]]
    set back [lsort -integer -index $along [expr {$outward eq "-increasing" ? "-decreasing" : "-increasing"}] [lrange $strip $half end]]
    set strip [concat $away $back]
    if {[llength $strip] > $::env(SCAN_MAX_LENGTH)} {
      error "chain $chain of group $group would hold [llength $strip] flops"
    }

    # Move a synchroniser's first stage off the end of the chain
    set order {}
    foreach item $strip {
      lappend order [lindex $item 2]
    }
    set last [expr {[llength $order] - 1}]
    for {set pick $last} {$pick >= 0 && [first_stage [lindex $order $pick] $group_of_flop]} {incr pick -1} {}
    if {$pick < 0} {
      error "chain $chain holds only synchroniser first stages"
    }
    if {$pick != $last} {
      set moved [lindex $order $pick]
      set order [lreplace $order $pick $pick]
      lappend order $moved
    }

    # Wire scan_in, the flops, scan_out
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "chain $chain has no scan_in or scan_out port"
    }
    set previous [port_buffer $block [$in_port getNet] $in_port "scan_in_buffer_$chain" "scan_in_buffered_$chain"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    set tie_net [$out_port getNet]
    $out_port disconnect
    remove_dead_logic $tie_net
    set out_net [port_buffer $block $previous $out_port "scan_out_buffer_$chain" "scan_out_net_$chain"]
    $out_port connect $out_net
    puts $report "chain $chain group $group flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
  }
}
close $report
