# LONG GUIDES
# The incremental global route finds the hub channels full and takes some of the
# ECO's nets around the macros (on clean-8's routed database, 58 of 206 nets got
# guides over three times their pin box, up to 6 mm for 0.35 mm). Such a net gets
# one guide per routing layer over its pin box with a 15 um margin, so the
# detailed router finds its own way through the channel (run eco-6: no ECO wire
# over three times its pin box, 53.5 mm of wire for 40.1 mm of pin boxes).
# With force, every net given gets them.
proc eco_box_guides {nets {force 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {15 * $dbu}]
  set die [$block getDieArea]
  set layers [lmap name {li1 met1 met2 met3 met4} {$tech findLayer $name}]
  set changed 0
  foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set x1 [tcl::mathfunc::min {*}$xs]
    set x2 [tcl::mathfunc::max {*}$xs]
    set y1 [tcl::mathfunc::min {*}$ys]
    set y2 [tcl::mathfunc::max {*}$ys]
    set span [expr {double($x2 - $x1 + $y2 - $y1) / $dbu}]
    set guides [$net getGuides]
    set length 0.0
    foreach guide $guides {
      set box [$guide getBox]
      set length [expr {$length + max([$box dx], [$box dy]) / double($dbu)}]
    }
    if {!$force && $length <= 3 * $span + 300} {
      continue
    }
    foreach guide $guides {
      odb::dbGuide_destroy $guide
    }
    set rect [odb::new_Rect [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
      [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer $rect 0
    }
    puts [format "box guides for %s: %.0f um of guides for a pin box of %.0f um" [$net getName] $length $span]
    incr changed
  }
  puts "box guides for $changed of [llength $nets] nets"
}

# A box guide would count as demand in every gcell it covers, so such guides are
# taken off before an incremental global route and given back afterwards.
proc eco_drop_box_guides {} {
  set block [ord::get_db_block]
  set least [expr {30 * [$block getDbUnitsPerMicron]}]
  set boxed {}
  foreach net [$block getNets] {
    set guides [$net getGuides]
    set box 0
    foreach guide $guides {
      set rect [$guide getBox]
      if {min([$rect dx], [$rect dy]) >= $least} {
        set box 1
      }
    }
    if {$box} {
      foreach guide $guides {
        odb::dbGuide_destroy $guide
      }
      lappend boxed [$net getName]
    }
  }
  puts "box guides taken off [llength $boxed] nets"
  return $boxed
}
