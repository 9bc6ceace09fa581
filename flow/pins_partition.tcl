# Partition pins: links on the south edge, all else on the north edge

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

source $::env(FLOW_DIR)/pin_order.tcl

# Track grid of each pin layer, from the tracks made above
set track_pitch {}
set track_offset {}
foreach layer_name [concat $::env(PIN_LAYERS) $::env(PIN_TRACK_LAYER)] {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set origins [$grid getGridX]
  dict set track_offset $layer_name [expr {[lindex $origins 0] / double($dbu)}]
  dict set track_pitch $layer_name [expr {([lindex $origins 1] - [lindex $origins 0]) / double($dbu)}]
}
set pin_pitch [expr {$::env(PIN_PITCH_TRACKS) * [dict get $track_pitch $::env(PIN_TRACK_LAYER)]}]

# Spread each edge's pins evenly, no closer than the pin pitch, alternating
# the layers. Every pin sits on a track of its own layer.
foreach {edge patterns y} [list north $::env(PINS_NORTH) $die_top south $::env(PINS_SOUTH) $die_bottom] {
  set names [ports_in_order $block $patterns]
  set count [llength $names]

  # Centred pins
  # The clock pins stand at the middle of the edge, from where the
  # partition's own tree is shortest to every corner of the core.
  if {[info exists ::env(PINS_CENTRED)]} {
    set centred [lmap name [ports_in_order $block $::env(PINS_CENTRED)] {
      expr {$name in $names ? $name : [continue]}
    }]
    set names [lmap name $names {expr {$name in $centred ? [continue] : $name}}]
    set names [linsert $names [expr {($count - [llength $centred]) / 2}] {*}$centred]
  }
  set usable [expr {$die_right - $die_left - 2 * $pin_pitch}]
  set step [expr {$usable / $count}]
  if {$step < $pin_pitch} {
    error "$count pins need [format %.1f [expr {$count * $pin_pitch}]] um on the $edge edge, which has [format %.1f $usable] um"
  }
  puts "$edge edge: $count pins, [format %.3f $step] um apart"
  set layers $::env(PIN_LAYERS)
  for {set i 0} {$i < $count} {incr i} {
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    set x [expr {$die_left + $pin_pitch + ($i + 0.5) * $step}]
    set offset [dict get $track_offset $layer]
    set pitch [dict get $track_pitch $layer]
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name [lindex $names $i] -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

# Every port has a side
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] is on no edge"
  }
}
