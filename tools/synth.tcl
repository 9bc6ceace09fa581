# Synthesis of one level: TOP OUT_DIR SDC BLACKBOXES SOURCES...
# BLACKBOXES is a comma-separated list of modules, or "-".

lassign $argv top out_dir sdc blackboxes
set sources [lrange $argv 4 end]
file mkdir $out_dir

# Liberty: slow corner, RVT first, then LVT and SLVT, SRAMs last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
  foreach view $::env(SYNTH_BLOCK_LIBS) { read_liberty $view }
}

# Barred cells
# The platform's list, and DFFHQx4, which has no scan twin. Scan flops come in
# after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*}

# Registers as written
# Equivalence and the sign-off netlist check pair registers by name, so none
# may be dropped, joined or stored inverted. fast_enable_q, which only ever
# loads 1, must survive as a register to keep the clk_fast gate timed.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# Design
set read_options [list -top $top]
if {$blackboxes ne "-"} {
  foreach module [split $blackboxes ,] { lappend read_options -blackbox $module }
}
read_rtl {*}$read_options $sources

# Grouped modules
# The top's large modules (switches, reorder buffers) keep their cells under
# their instance names, so that the floorplan can hold each one together.
# Logic is still optimised across their borders, which keeps the timing and
# cell count of a flat build.
if {[info exists ::env(SYNTH_GROUP_MIN_SIZE)] && $::env(SYNTH_GROUP_MIN_SIZE) ne ""} {
  set_keep_hierarchy -all -across -min_size $::env(SYNTH_GROUP_MIN_SIZE)
}

link_design $top

# Clock gates as instantiated
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_wns > $out_dir/wns.txt
report_cell_usage > $out_dir/cell_usage.txt

# Cell counts and threshold mix
set all 0
set buffers 0
set ties 0
set macros 0
array set by_vt {R 0 L 0 SL 0}
foreach cell [get_cells *] {
  incr all
  set ref [get_property $cell ref_name]
  if {[get_property $cell is_macro]} { incr macros; continue }
  if {[get_property $cell is_buffer]} { incr buffers }
  if {[string match TIE* $ref]} { incr ties }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> vt]} { incr by_vt($vt) }
}
set logic [expr {$all - $buffers - $ties - $macros}]
set standard [expr {$by_vt(R) + $by_vt(L) + $by_vt(SL)}]
set slvt_share [expr {$standard ? double($by_vt(SL)) / $standard : 0.0}]

set report [open $out_dir/cells.txt w]
puts $report "level $top"
puts $report "all_cells $all"
puts $report "logic_cells $logic"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "macros $macros"
puts $report "rvt $by_vt(R)"
puts $report "lvt $by_vt(L)"
puts $report "slvt $by_vt(SL)"
puts $report [format "slvt_share %.3f" $slvt_share]
puts $report "setup_wns [worst_slack -max]"
close $report

# SLVT cap
# Synthesis picks thresholds by slack and leakage alone, so the share is
# checked here and a level above 35% writes no netlist.
if {$slvt_share > 0.35} {
  puts stderr "SLVT share [format %.1f [expr {100 * $slvt_share}]]% is above 35%"
  exit 1
}

write_netlist $out_dir/$top.v
