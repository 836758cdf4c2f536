set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set keepout [expr {round(10.0 * $dbu)}]       ;# around every macro
set ring_reach [expr {round(35.0 * $dbu)}]    ;# a keep-out this close to the core edge runs on to it
set min_row [expr {round(14.0 * $dbu)}]       ;# shorter rows would get no tap

# BLOCKED BOXES
# Each macro with its keep-out. Where that leaves only the routing ring to the core
# edge, the box runs on to the edge, so the ring has no rows and no short row is left.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $keepout}]
  set y1 [expr {[$box yMin] - $keepout}]
  set x2 [expr {[$box xMax] + $keepout}]
  set y2 [expr {[$box yMax] + $keepout}]
  if {$x1 - [$core xMin] < $ring_reach} { set x1 [$core xMin] }
  if {$y1 - [$core yMin] < $ring_reach} { set y1 [$core yMin] }
  if {[$core xMax] - $x2 < $ring_reach} { set x2 [$core xMax] }
  if {[$core yMax] - $y2 < $ring_reach} { set y2 [$core yMax] }
  lappend boxes [list $x1 $y1 $x2 $y2]
}

# ROW CUTTING
set removed_area 0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_box [$row getBBox]
  set row_x1 [$row_box xMin]
  set row_x2 [$row_box xMax]
  set row_y1 [$row_box yMin]
  set row_y2 [$row_box yMax]

  set cuts {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$y1 < $row_y2 && $y2 > $row_y1 && $x1 < $row_x2 && $x2 > $row_x1} {
      lappend cuts [list $x1 $x2]
    }
  }
  if {$cuts eq {}} {
    continue
  }

  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row

  set start $row_x1
  set pieces {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x1 x2
    if {$x1 > $start} {
      lappend pieces [list $start $x1]
    }
    set start [expr {max($start, $x2)}]
  }
  if {$start < $row_x2} {
    lappend pieces [list $start $row_x2]
  }

  set index 0
  foreach piece $pieces {
    lassign $piece x1 x2
    set first [expr {$row_x1 + int(ceil(($x1 - $row_x1) / double($site_width))) * $site_width}]
    set sites [expr {($x2 - $first) / $site_width}]
    if {$sites * $site_width < $min_row} {
      continue
    }
    odb::dbRow_create $block ${name}_$index $site $first $row_y1 $orient $direction $sites $spacing
    incr index
  }
}

set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
puts [format "Rows after cutting: %d, %.4f mm2" [llength [$block getRows]] [expr {$row_area / $dbu / $dbu / 1e6}]]

# TAPS
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
