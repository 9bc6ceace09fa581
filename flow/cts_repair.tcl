# Repair behind the clock tree at both corners, legal placement

# Under CLOCK_TREE_BUILT the SDC is read with the tree's arrivals for the
# port budgets, and the clocks are propagated with scan_en free
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# Clock generator's own registers
# The tree builder balances the registers that the clock root drives
# without a gate against the gated branches through a chain of buffers, and
# can run a buffer past them (run T: 352.7 ps against 348.1 ps for the
# latest gated register, over the 350 ps target). While they arrive later
# than the latest register of the reference clock, the buffer that drives
# them is taken out.
if {[info exists ::env(CLOCK_ROOT_CELLS)]} {
  proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival > $latest} {
        set latest $arrival
      }
    }
    return $latest
  }
  set root_names {}
  foreach cell [get_cells $::env(CLOCK_ROOT_CELLS) -filter "is_sequential == true"] {
    if {![string match $::env(CLOCK_GATES) [get_full_name $cell]]} {
      lappend root_names [get_full_name $cell]/CLK
    }
  }
  if {[llength $root_names] == 0} {
    error "no registers match CLOCK_ROOT_CELLS $::env(CLOCK_ROOT_CELLS)"
  }
  set root_pins [get_pins $root_names]
  set reference_pins [get_pins -of_objects [all_registers -clock $::env(CLOCK_ROOT_REFERENCE) -edge_triggered] \
    -filter "name == CLK"]
  set block [ord::get_db_block]
  set removed 0
  while {[latest_arrival $root_pins] > [latest_arrival $reference_pins]} {
    set nets [lsort -unique [lmap name $root_names {[[$block findITerm $name] getNet] getName}]]
    if {[llength $nets] != 1} {
      puts "clock generator registers on [llength $nets] nets, chain left as built"
      break
    }
    set driver {}
    foreach iterm [[$block findNet [lindex $nets 0]] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts "clock generator registers not driven by a buffer, chain left as built"
      break
    }
    puts [format "clock generator registers at %.1f ps, reference %.1f ps: removing %s" \
      [latest_arrival $root_pins] [latest_arrival $reference_pins] [$driver getName]]
    remove_buffers [list [$driver getName]]
    estimate_parasitics -placement
    incr removed
  }
  puts [format "clock generator registers at %.1f ps, reference %.1f ps, %d buffers removed" \
    [latest_arrival $root_pins] [latest_arrival $reference_pins] $removed]
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Delay cells serve hold repair alone, or port buffering and repair pick
# the smallest of them as buffers
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  set_dont_use $::env(HOLD_DELAY_CELLS)
}
detailed_placement
check_placement -verbose

# Supply pins of the cells added in this stage
global_connect
write_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(FLOW_DIR)/report_stage.tcl
