source $::env(SCRIPTS_DIR)/load.tcl

# Diodes go only into sites that are free once the fillers are out, so no other
# cell moves. The stock repair legalizes its diodes with every other cell and
# stopped where a diode beside an SRAM pin found no site (DPL-0036, runs route-7
# and repair-1); at global route its reroutes cost up to 3.9 ns of setup (runs
# route-10 and route-11).
load_design $::env(ANTENNA_INPUT).odb $::env(ANTENNA_INPUT).sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set search_reach [expr {60 * $dbu}]

log_cmd remove_fillers

# VIOLATIONS
# Each violating pin with its worst side-area ratio, or -1 where another rule
# fails. Every line of the report must be understood, so that a changed format
# stops the stage rather than passing pins over.
proc violating_pins { report } {
  set pins [dict create]
  set net ""
  set pin ""
  set stream [open $report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^Net: (\S+)$} $line - net] } {
      set pin ""
    } elseif { [regexp {^  Pin: +(\S+) \((\S+)\)$} $line - pin] } {
    } elseif { [regexp {^    Layer: \S+$} $line] } {
    } elseif { [regexp {^      Partial area ratio: +([\d.]+)$} $line - partial] } {
    } elseif { [regexp {^      Cumulative area ratio: +([\d.]+)$} $line - cumulative] } {
    } elseif { [regexp {^      Required ratio: +[\d.]+ \(([A-Za-z ]+)\)( \(VIOLATED\))? *$} \
        $line - rule violated] } {
      if { $violated eq "" } {
        continue
      }
      if { $pin eq "" } {
        close $stream
        utl::error FLW 921 "Antenna violation outside a pin: $line"
      }
      switch -- $rule {
        "Side area" { set ratio $partial }
        "Cumulative side area" { set ratio $cumulative }
        default { set ratio -1 }
      }
      set worst [expr {[dict exists $pins $pin] ? [lindex [dict get $pins $pin] 1] : 0}]
      if { $ratio < 0 || $worst < 0 } {
        set worst -1
      } else {
        set worst [expr {max($worst, $ratio)}]
      }
      dict set pins $pin [list $net $worst]
    } elseif { [string trim $line] ne "" } {
      close $stream
      utl::error FLW 922 "Unparsed antenna report line: $line"
    }
  }
  close $stream
  return $pins
}

set before_report $::env(REPORTS_DIR)/5_4_diodes_before.rpt
check_antennas -report_file $before_report
set targets [violating_pins $before_report]
puts "Antenna pins to protect: [dict size $targets]"

# FREE SITES
# Taken sites by row and site index. Cells, hard blockages and macro halos take
# them, and so does one site either side of conb_1 (npc.2).
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set site_pitch [[[lindex $rows 0] getSite] getWidth]
set row_base [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set row_boxes {}
set rows_at [dict create]
foreach row $rows {
  set box [$row getBBox]
  dict lappend rows_at [expr {([$box yMin] - $row_base) / $row_height}] [llength $row_boxes]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSiteCount]]
}

proc take_box { x1 y1 x2 y2 } {
  global row_boxes rows_at row_base row_height site_pitch taken
  set first_row [expr {($y1 - $row_base) / $row_height}]
  set last_row [expr {($y2 - $row_base - 1) / $row_height}]
  for { set level $first_row } { $level <= $last_row } { incr level } {
    if { ![dict exists $rows_at $level] } {
      continue
    }
    foreach index [dict get $rows_at $level] {
      lassign [lindex $row_boxes $index] rx1 ry1 rx2 ry2 count
      if { $ry2 <= $y1 || $ry1 >= $y2 || $rx2 <= $x1 || $rx1 >= $x2 } {
        continue
      }
      set first [expr {max(0, ($x1 - $rx1) / $site_pitch)}]
      set last [expr {min($count - 1, ($x2 - $rx1 - 1) / $site_pitch)}]
      for { set site $first } { $site <= $last } { incr site } {
        set taken($index,$site) 1
      }
    }
  }
}

foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set halo [$inst getHalo]
  if { $halo ne "NULL" } {
    set x1 [expr {$x1 - [$halo xMin]}]
    set y1 [expr {$y1 - [$halo yMin]}]
    set x2 [expr {$x2 + [$halo xMax]}]
    set y2 [expr {$y2 + [$halo yMax]}]
  }
  if { [[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" } {
    set x1 [expr {$x1 - $site_pitch}]
    set x2 [expr {$x2 + $site_pitch}]
  }
  take_box $x1 $y1 $x2 $y2
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Nearest run of free sites to a point, as row index, site and distance
proc nearest_sites { x y width } {
  global row_boxes site_pitch search_reach taken
  set best {}
  for { set index 0 } { $index < [llength $row_boxes] } { incr index } {
    lassign [lindex $row_boxes $index] rx1 ry1 rx2 ry2 count
    set dy [expr {abs(($ry1 + $ry2) / 2 - $y)}]
    if { $dy > $search_reach || ([llength $best] && $dy >= [lindex $best 2]) } {
      continue
    }
    set center [expr {($x - $rx1) / $site_pitch}]
    set reach [expr {$search_reach / $site_pitch}]
    set found 0
    for { set step 0 } { $step <= $reach && !$found } { incr step } {
      foreach site [list [expr {$center - $step}] [expr {$center + $step}]] {
        if { $site < 0 || $site + $width > $count } {
          continue
        }
        set free 1
        for { set offset 0 } { $offset < $width } { incr offset } {
          if { [info exists taken($index,[expr {$site + $offset}])] } {
            set free 0
          }
        }
        if { !$free } {
          continue
        }
        set distance [expr {$dy + abs($rx1 + $site * $site_pitch - $x)}]
        if { ![llength $best] || $distance < [lindex $best 2] } {
          set best [list $index $site $distance]
        }
        set found 1
        break
      }
    }
  }
  return $best
}

# DIODES
# Diodes beside each violating pin, as many as its worst side-area ratio needs with
# 10% to spare, since the net is routed again. The limit rises from 400 with the
# diffusion area on the net (the technology's PWL below, 0.4347 um2 a diode). Pins
# that would need more than four diodes are left for the sign-off to list: the
# longest nets into the SRAMs reach 25,000.
proc side_ratio_limit { area } {
  set points {0 400 0.0125 400 0.0225 2609 22.5 11600}
  foreach {x1 y1 x2 y2} [concat [lrange $points 0 3] [lrange $points 2 5] [lrange $points 4 7]] {
    if { $area <= $x2 } {
      return [expr {$y1 + ($area - $x1) * ($y2 - $y1) / ($x2 - $x1)}]
    }
  }
  return 11600
}

set diode_area 0.4347
set diode_sites [expr {[$diode_master getWidth] / $site_pitch}]
set changed [dict create]
set placed 0
# A database that has been through this step before (the ECO's) already holds
# diodes under these names, and dbInst_create gives NULL for a taken name.
set serial 0
set unplaced {}
set beyond {}
dict for {pin_name entry} $targets {
  lassign $entry net_name ratio
  set count 1
  while { $count <= 4 && [side_ratio_limit [expr {$count * $diode_area}]] < 1.1 * $ratio } {
    incr count
  }
  if { $ratio < 0 || $count > 4 } {
    lappend beyond $pin_name
    continue
  }

  set net [$block findNet $net_name]
  set slash [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if { $net eq "NULL" || $inst eq "NULL" } {
    utl::error FLW 923 "Antenna pin $pin_name on $net_name not found"
  }
  set box [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getBBox]
  for { set copy 0 } { $copy < $count } { incr copy } {
    set spot [nearest_sites [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $diode_sites]
    if { ![llength $spot] } {
      lappend unplaced $pin_name
      break
    }
    lassign $spot index site distance
    lassign [lindex $row_boxes $index] rx1 ry1 rx2 ry2
    set x [expr {$rx1 + $site * $site_pitch}]
    while { [$block findInst antenna_diode_$serial] ne "NULL" } {
      incr serial
    }
    set diode [odb::dbInst_create $block $diode_master antenna_diode_$serial]
    $diode setOrient [[lindex $rows $index] getOrient]
    $diode setLocation $x $ry1
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    take_box $x $ry1 [expr {$x + $diode_sites * $site_pitch}] $ry2
    dict set changed $net_name 1
    incr placed
  }
}
puts "Diodes placed: $placed, on [dict size $changed] nets"
if { [llength $unplaced] } {
  utl::warn FLW 924 "No free site within 60 um of [llength $unplaced] pins: $unplaced"
}
if { [llength $beyond] } {
  utl::warn FLW 925 "[llength $beyond] pins need more than four diodes: $beyond"
}
global_connect
check_placement -verbose

# ROUTING
# Each changed net loses its wires and is routed again within its own guides from
# the routing stage, which the router extends to the diodes. A new global route of
# these nets (run diodes-1) detoured them round the crowded hub, up to 1 pF a net,
# and setup fell to -7.4 ns.
dict for {net_name -} $changed {
  set wire [[$block findNet $net_name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
write_db $::env(RESULTS_DIR)/5_4_diodes_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_diodes_placed.sdc
