# Floorplan stage: outline, rows, tracks, macros, taps, pins, grid, scan flops

source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Size the core from the cell area that the cells will have once the flops
# are scan flops, because the swap comes after the outline is fixed and adds
# about a tenth to the area.
set scan_map [dict create]
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_map $plain $scan
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(.*)_ASAP7_75t_(\w+)$} [$master getName] -> base vt] && [dict exists $scan_map $base]} {
    set master [[ord::get_db] findMaster "[dict get $scan_map $base]_ASAP7_75t_$vt"]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "cell area with scan flops: [format %.1f $cell_area] um2"

# Room for the buffers and sizing that placement repair adds, as measured
# on the first placement of the level
set cell_area [expr {$cell_area * (1 + $::env(CELL_AREA_GROWTH) / 100.0)}]

source $::env(OUTLINE_TCL)

source $::env(MAKE_TRACKS)

if {[info exists ::env(MACRO_PLACEMENT_TCL)]} {
  source $::env(MACRO_PLACEMENT_TCL)
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Taps, with rows cut 1 um clear of the macros. Row pieces under 2 um take
# no useful cell and leave rails that the grid can't reach, so they go.
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -halo_width_x 1.0 -halo_width_y 1.0 -row_min_width 2.0 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)

source $::env(PINS_TCL)

source $::env(PDN_TCL)
pdngen

source $::env(FLOW_DIR)/scan_replace.tcl

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
