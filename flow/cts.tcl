# Clock tree on the placed design, built with the slow corner alone;
# cts_repair.tcl repairs behind it at both corners

source $::env(FLOW_DIR)/load.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Layers of a held clock wire, where the router's hook gives them
proc hold_clock_wire_layers {net} {
  if {[info exists ::env(CLOCK_WIRE_TCL)] && $::env(CLOCK_WIRE_TCL) ne ""} {
    set ::clock_wire $net
    source $::env(CLOCK_WIRE_TCL)
  }
}

# Matched clock gates
# The gates of the fast and the divided clocks are one cell, side by side in
# a row at their placed centre, and held there and at that size through the
# tree and every later stage, so that their delays match.
if {[info exists ::env(CLOCK_GATE_MASTER)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
  set gates {}
  foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    if {[string match $::env(CLOCK_GATES) $name]} {
      lappend gates [$block findInst $name]
    }
  }
  set sum_x 0
  set sum_y 0
  foreach gate $gates {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set mean_x [expr {$sum_x / [llength $gates]}]
  set mean_y [expr {$sum_y / [llength $gates]}]
  set gates_row {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set box [$row getBBox]
    if {$mean_x < [$box xMin] || $mean_x > [$box xMax]} {
      continue
    }
    if {$gates_row eq "" || abs($row_y - $mean_y) < abs([lindex [$gates_row getOrigin] 1] - $mean_y)} {
      set gates_row $row
    }
  }
  lassign [$gates_row getOrigin] row_x y
  set site_width [[$gates_row getSite] getWidth]
  set x [expr {$row_x + round(($mean_x - [$master getWidth] * [llength $gates] / 2 - $row_x) / double($site_width)) \
    * $site_width}]

  set x [expr {max($x, [[$gates_row getBBox] xMin])}]

  # Two sites clear of the row's taps and end caps, which the legalizer
  # keeps apart from other cells
  set width [expr {[$master getWidth] * [llength $gates]}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ni {FIXED LOCKED} || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set clear [expr {[$box xMax] + 2 * $site_width}]
      if {[$box yMin] <= $y && [$box yMax] > $y && [$box xMin] - 2 * $site_width < $x + $width && $clear > $x} {
        set x [expr {$row_x + int(ceil(($clear - $row_x) / double($site_width))) * $site_width}]
        set moved 1
      }
    }
  }
  if {$x + $width > [[$gates_row getBBox] xMax]} {
    error "no room for the clock gates in row [$gates_row getName]"
  }
  foreach gate $gates {
    $gate swapMaster $master
    $gate setOrient [$gates_row getOrient]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    set_dont_touch [$gate getName]
    puts [format "clock gate %s %s at (%.3f, %.3f)" [$gate getName] [$master getName] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]
    incr x [$master getWidth]
  }
}

# Clock trunk
# Where the clock gates stand far from the clock port, a buffer at the port
# drives one upper-layer wire to a buffer beside the gates. Both stay as placed,
# since the tree builder otherwise strings its own small buffers along the
# way (four stages and 150 ps to the gates of the top).
if {[info exists ::env(CLOCK_TRUNK_BUFFER)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_box [[lindex [[$block findBTerm $::env(CLOCK_PORT)] getBPins] 0] getBBox]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
  set gate_x {}
  set gate_y {}
  foreach inst [$block getInsts] {
    if {[string match $::env(CLOCK_GATES) [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend gate_x [expr {$x / double($dbu)}]
      lappend gate_y [expr {$y / double($dbu)}]
    }
  }
  if {[llength $gate_x] == 0} {
    error "no clock gates match $::env(CLOCK_GATES)"
  }
  set gates_x [expr {[tcl::mathop::+ {*}$gate_x] / [llength $gate_x]}]
  set gates_y [expr {[tcl::mathop::+ {*}$gate_y] / [llength $gate_y]}]

  set port_buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net $::env(CLOCK_PORT) \
    -location [list 2.0 $port_y] -buffer_name clock_trunk_port -net_name clock_trunk_gates]
  set gates_net [[$port_buffer findITerm Y] getNet]
  set gates_buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net [$gates_net getName] \
    -location [list [expr {$gates_x - 3.0}] $gates_y] -buffer_name clock_trunk_gates -net_name clock_trunk]
  set trunk [[$gates_buffer findITerm A] getNet]

  # The port's net is held too, or the tree puts its root buffer between
  # the port and the trunk (24 ps at SS).
  set_dont_touch [list [$port_buffer getName] [$gates_buffer getName] [$trunk getName] $::env(CLOCK_PORT)]

  # The router writes wide wires on M5 to M7 at the least width, so the
  # trunk takes twice the spacing at the layers' own width, on M6 and M7
  # where the router's hook holds it.
  create_ndr -name clock_trunk -spacing {M6:M7 *2}
  assign_ndr -ndr clock_trunk -net [$trunk getName]
  hold_clock_wire_layers [$trunk getName]
  puts [format "clock trunk %s from (2.0, %.2f) to (%.2f, %.2f)" [$trunk getName] $port_y \
    [expr {$gates_x - 3.0}] $gates_y]
  estimate_parasitics -placement
}

# Partition branches
# Each partition clock pin behind a gate gets a held pair of buffers: one
# beside the gates drives a wire on M6 and M7 to one at the pin. Left to
# the tree builder, the branch to a far partition took three small buffers
# on M4 and M5, 120 ps from the gate to the pin at SS.
if {[info exists ::env(CLOCK_BRANCH_BUFFERS)]} {
  lassign $::env(CLOCK_BRANCH_BUFFERS) near_cell far_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  create_ndr -name clock_branch -spacing {M6:M7 *2}
  set branches 0
  foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    if {![string match $::env(CLOCK_GATES) $name]} {
      continue
    }
    set gate [$block findInst $name]
    lassign [$gate getLocation] gate_x gate_y
    foreach output [$gate getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::env(PARTITION)} {
          continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set far [insert_buffer -buffer_cell $far_cell \
          -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
          -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu) + 1.5}]] \
          -buffer_name clock_branch_far -net_name clock_branch_pin]
        set near [insert_buffer -buffer_cell $near_cell -load_pins [get_pins [$far getName]/A] \
          -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu) + 1.08}]] \
          -buffer_name clock_branch_near -net_name clock_branch]
        set wire [[$far findITerm A] getNet]
        set_dont_touch [list [$near getName] [$far getName] [$wire getName] [[[$far findITerm Y] getNet] getName]]
        assign_ndr -ndr clock_branch -net [$wire getName]
        hold_clock_wire_layers [$wire getName]
        incr branches
      }
    }
  }
  puts "clock branches to partition pins: $branches"
  estimate_parasitics -placement
}

# The tree's buffers may be of a flavour that repair does not use
set level_args [expr {[info exists ::env(CTS_LEVEL_ARGS)] ? $::env(CTS_LEVEL_ARGS) : {}}]
unset_dont_use [concat $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS)]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable {*}$::env(CTS_ARGS) {*}$level_args
set_dont_use $::env(DONT_USE_CELLS)

write_db $::env(RESULTS_DIR)/4_1_cts.odb
