# Top macros. Partitions stand in a row on the south edge, P0 at the west.
# Over partition p the SRAM row holds the lookup SRAMs of links 2p and 2p+1,
# then the reorder SRAMs of outputs 2p and 2p+1. Each pair stands back to
# back (R0 then MY), so its M4 pins face the channels on either side.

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

# Partitions with equal gaps, on a grid that keeps their rows and tracks
# aligned with the top's
set grid_x 0.432
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set gap [expr {($die_width - 4 * $partition_width) / 5.0}]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {floor(($gap + $index * ($partition_width + $gap)) / $grid_x) * $grid_x}]
  place_block [dict get $partitions $index] $x $::env(SOUTH_GAP) R0
}

# SRAM row flush with the north edge, with equal channels between the pairs
# and at both ends
set lookup_master [[dict get $lookup 0] getMaster]
set reorder_master [[dict get $reorder 0] getMaster]
set lookup_width [expr {[$lookup_master getWidth] / double($dbu)}]
set lookup_height [expr {[$lookup_master getHeight] / double($dbu)}]
set reorder_width [expr {[$reorder_master getWidth] / double($dbu)}]
set reorder_height [expr {[$reorder_master getHeight] / double($dbu)}]
set channel [expr {($die_width - 8 * ($lookup_width + $reorder_width)) / 9.0}]
puts "SRAM channels: [format %.3f $channel] um"

set site_width 0.054
set x $channel
for {set index 0} {$index < 4} {incr index} {
  foreach {kind width height} [list lookup $lookup_width $lookup_height reorder $reorder_width $reorder_height] {
    set y [expr {$die_height - $height}]
    set left [expr {floor($x / $site_width) * $site_width}]
    set right [expr {$left + $width}]
    place_block [dict get [set $kind] [expr {2 * $index}]] $left $y R0
    place_block [dict get [set $kind] [expr {2 * $index + 1}]] $right $y MY
    set x [expr {$x + 2 * $width + $channel}]
  }
}
