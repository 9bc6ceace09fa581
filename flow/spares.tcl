# Spare-cell groups for metal-only changes, spread over the rows

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]

# Masters
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  error "spare tie cell $::env(SPARE_TIE) is not in the libraries"
}
set masters {}
set labels {}
set count_of {}
foreach name [concat $::env(SPARE_CELLS) $::env(SPARE_FLOP)] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the libraries"
  }
  set base [string tolower [lindex [split $name _] 0]]
  dict incr count_of $base
  lappend masters $master
  lappend labels ${base}_[expr {[dict get $count_of $base] - 1}]
}

# Grid
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set columns [expr {max(1, int(ceil(double([$core dx]) / $pitch)))}]
set tile_rows [expr {max(1, int(ceil(double([$core dy]) / $pitch)))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]

# Keep-outs
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_kept_out {x y keepouts} {
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Row points by tile, one every 40 sites along each row
set samples {}
set points {}
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set step [expr {40 * $site_width}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$row getOrigin] origin_x
  for {set x [expr {[$box xMin] + min($step, [$box dx]) / 2}]} {$x < [$box xMax]} {incr x $step} {
    if {[spare_kept_out $x $y $keepouts]} {
      continue
    }
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_width))}]
    set tile_row [expr {min($tile_rows - 1, int(($y - [$core yMin]) / $tile_height))}]
    set point [list $x $y $origin_x [$box yMin] [$row getOrient] [$box xMin] [$box xMax]]
    dict lappend samples [list $column $tile_row] $point
    lappend points $point
  }
}

# A tile whose rows cover less than a tenth of it is left to its
# neighbours, so that a sliver of row beside a macro does not get a group of
# its own.
set capacity [expr {$tile_width * $tile_height / ($step * $row_height)}]
set sites {}
for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $samples [list $column $tile_row]]} {
      continue
    }
    set members [dict get $samples [list $column $tile_row]]
    if {[llength $members] < 0.1 * $capacity} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set best ""
    set best_distance inf
    foreach member $members {
      set distance [expr {abs([lindex $member 0] - $centre_x) + abs([lindex $member 1] - $centre_y)}]
      if {$distance < $best_distance} {
        set best $member
        set best_distance $distance
      }
    }
    lappend sites $best
  }
}
if {[llength $sites] == 0} {
  error "no row area for spare cells"
}

# Groups
# Every input is tied low, and the group is laid out along the row of its
# site, centred on it. Legal placement then moves it onto free sites.
set width [$tie_master getWidth]
foreach master $masters {
  incr width [$master getWidth]
}
set group 0
set area 0
set cells 0
foreach site $sites {
  lassign $site x y origin_x row_y orient row_x0 row_x1
  set left [expr {max($row_x0, min($row_x1 - $width, $x - $width / 2))}]
  set left [expr {$origin_x + (($left - $origin_x) / $site_width) * $site_width}]
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  set instances [list $tie]
  foreach master $masters label $labels {
    set inst [odb::dbInst_create $block $master spare_${group}_$label]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend instances $inst
  }
  foreach inst $instances {
    $inst setOrient $orient
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
    incr area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    incr cells
    # A flop stays free, since the clock tree builder stops on a dont_touch
    # flop even with its clock tied
    if {[[$inst getMaster] getName] ni $::env(SPARE_FLOP)} {
      $inst setDoNotTouch 1
    }
  }
  incr group
}

# Reach: the farthest row point from its nearest group
set reach 0.0
foreach point $points {
  lassign $point x y
  set nearest inf
  foreach site $sites {
    set distance [expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  set reach [expr {max($reach, $nearest)}]
}

puts [format "spare cells: %d groups on a %d x %d grid of %.1f x %.1f um, %d cells, %.1f um2, every row point within %.1f um of a group" \
  $group $columns $tile_rows [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $cells \
  [expr {double($area) / ($dbu * $dbu)}] [expr {$reach / $dbu}]]
