# Read the kit, the libraries and the design of one level

set_thread_count $::env(NUM_CORES)

if {[info exists ::env(LOAD_DB)]} {
  read_db $::env(LOAD_DB)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  if {[info exists ::env(MACRO_LEFS)]} {
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
  }
}

# From the clock tree on, hold is repaired at the fast corner as well
if {[info exists ::env(HOLD_CORNER_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(HOLD_CORNER_LIBS) {
    read_liberty -corner fast $lib
  }
  if {[info exists ::env(MACRO_LIBS)]} {
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner slow $lib
    }
    foreach lib $::env(MACRO_FAST_LIBS) {
      read_liberty -corner fast $lib
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
  if {[info exists ::env(MACRO_LIBS)]} {
    foreach lib $::env(MACRO_LIBS) {
      read_liberty $lib
    }
  }
}

if {![info exists ::env(LOAD_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}

# Behind the clock tree the port budgets count from the tree's mean arrival
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Clock wires are estimated on M5, where the tree is routed, and the shift
# paths are timed on the functional clocks so that they get hold repair
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
}
