# Top grid: M1 and M2 rails in the free area, M7 straps over everything,
# and M6 straps over the macros. Over the partitions the M6 straps land on
# their M5 supply pins. Over the SRAMs M5 straps come in between to reach
# the M4 supply pins. The free area has no M6 straps, because they blocked
# the via stacks from the rails to M7 and left rails unconnected.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M7

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
# The stacks from the rails to M7 end in a row of V6 cuts, which at the
# default pitch stand closer than the deck's 45 nm. At 78 nm a row of five
# V5 cuts gave an M5 pad 336 nm wide, an even multiple of M5's width that
# the deck forbids; at 80 nm no row of up to seven gives one.
# Each stack is held to three cuts across. At the full seven its M3 and M5
# pads, one on every rail, closed every vertical track under the M7 strap
# pairs, a fifth of the free area's M3 and M5, and most of the top's
# vertical global route overflow lay in those columns. The mean drop on the
# cells rises by about a third, and the worst drop, in the reorder SRAMs,
# does not change.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.080 0.080} -max_columns 3

# SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells "$::env(LOOKUP_SRAM) $::env(REORDER_SRAM)" -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
# The default via array between M6 and M7 breaks the deck's cut spacing.
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $::env(PARTITION) -halo 0
add_pdn_stripe -grid partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.5
add_pdn_connect -grid partition -layers {M5 M6}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
