# Top macros. Partitions stand in a row on the south edge, P0 at the west.
# Over partition p the SRAM row holds the lookup SRAMs of links 2p and 2p+1,
# then the reorder SRAMs of outputs 2p and 2p+1, each alone between two
# channels.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Instance behind a net, through buffers and inverters, and its pin there
proc pin_behind {net wanted_master} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $wanted_master} {
        return $iterm
      }
      if {[$iterm isInputSignal] && [$inst findITerm A] ne "NULL" && [$inst findITerm B] eq "NULL"} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Partition index from the link clock it takes: lnk_clk0 of partition p is
# the top's lnk_clk{2p}.
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PARTITION)} {
    continue
  }
  set net [[$inst findITerm lnk_clk0] getNet]
  set index ""
  foreach bterm [$net getBTerms] {
    regexp {^lnk_clk(\d+)$} [$bterm getName] -> link
    set index [expr {$link / 2}]
  }
  if {$index eq ""} {
    error "partition [$inst getName] has no link clock port on lnk_clk0"
  }
  dict set partitions $index $inst
}

# Lookup SRAM index from the partition pin that its read data drives
set lookup [dict create]
set reorder [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $::env(LOOKUP_SRAM)} {
    set net [[$inst findITerm rd_out\[0\]] getNet]
    set iterm [pin_behind $net $::env(PARTITION)]
    if {$iterm eq "" || ![regexp {^lut(\d)_rdata} [[$iterm getMTerm] getName] -> local]} {
      error "lookup SRAM [$inst getName] drives no partition's lookup data"
    }
    dict for {index partition} $partitions {
      if {$partition eq [$iterm getInst]} {
        dict set lookup [expr {2 * $index + $local}] $inst
      }
    }
  } elseif {$master_name eq $::env(REORDER_SRAM)} {
    if {![regexp $::env(REORDER_INDEX_REGEX) [$inst getName] -> index]} {
      error "reorder SRAM [$inst getName] has no output number in its name"
    }
    dict set reorder $index $inst
  }
}
if {[dict size $partitions] != 4 || [dict size $lookup] != 8 || [dict size $reorder] != 8} {
  error "found [dict size $partitions] partitions, [dict size $lookup] lookup and [dict size $reorder] reorder SRAMs"
}

# place_macro keeps macros inside the core, and the SRAMs stand in the
# margin along the north edge, so they are placed in the database.
proc place_block {inst x y orient} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "[$inst getName] at [format %.3f [expr {[$box xMin] / double($dbu)}]] [format %.3f [expr {[$box yMin] / double($dbu)}]] $orient"
}

# Partitions on a pitch that is a whole number of 0.432 um steps, so every
# copy keeps its rows and tracks aligned with the top's, and centred
set grid_x 0.432
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set gap [expr {($die_width - 4 * $partition_width) / 5.0}]
set pitch [expr {round(($partition_width + $gap) / $grid_x) * $grid_x}]
set first [expr {floor(($die_width - 3 * $pitch - $partition_width) / 2.0 / $grid_x + 1e-6) * $grid_x}]
for {set index 0} {$index < 4} {incr index} {
  place_block [dict get $partitions $index] [expr {$first + $index * $pitch}] $::env(SOUTH_GAP) R0
}

# SRAM row with its tops at sram_top from the outline and an equal channel
# on either side of every SRAM. Over partition p: lookup 2p (R0), lookup
# 2p+1 (MY), reorder 2p (R0), reorder 2p+1 (MY), so every M4 pin edge faces
# a channel and the lookup pins point at the ends of the partition's lookup
# pin groups.
set lookup_master [[dict get $lookup 0] getMaster]
set reorder_master [[dict get $reorder 0] getMaster]
set lookup_width [expr {[$lookup_master getWidth] / double($dbu)}]
set reorder_width [expr {[$reorder_master getWidth] / double($dbu)}]
set channel [expr {($die_width - 8 * ($lookup_width + $reorder_width)) / 17.0}]
puts "SRAM channels: [format %.3f $channel] um"

set site_width 0.054
set x $channel
for {set index 0} {$index < 4} {incr index} {
  foreach {kind width} [list lookup $lookup_width reorder $reorder_width] {
    set master [[dict get [set $kind] 0] getMaster]
    set y [expr {$sram_top - [$master getHeight] / double($dbu)}]
    foreach {local orient} {0 R0 1 MY} {
      set left [expr {floor($x / $site_width) * $site_width}]
      place_block [dict get [set $kind] [expr {2 * $index + $local}]] $left $y $orient
      set x [expr {$x + $width + $channel}]
    }
  }
}
