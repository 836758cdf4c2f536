set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FREE SITES
# Taken sites by row and site index, from the taps and from the cells placed here
set rows [$block getRows]
set ::site_pitch [[[lindex $rows 0] getSite] getWidth]
set ::row_boxes {}
foreach row $rows {
  set box [$row getBBox]
  lappend ::row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSiteCount] [$row getOrient]]
}

proc take_box {x1 y1 x2 y2} {
  global row_boxes site_pitch taken
  set index 0
  foreach row $row_boxes {
    lassign $row rx1 ry1 rx2 ry2 count
    if {$ry2 > $y1 && $ry1 < $y2 && $rx2 > $x1 && $rx1 < $x2} {
      set first [expr {max(0, ($x1 - $rx1) / $site_pitch)}]
      set last [expr {min($count - 1, ($x2 - $rx1 - 1) / $site_pitch)}]
      for {set site $first} {$site <= $last} {incr site} {
        set taken($index,$site) 1
      }
    }
    incr index
  }
}

foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# Nearest free run of sites to a point, as row index, site and distance. Rows are
# taken nearest first, and a row is left once its sites lie farther than the best.
proc nearest_sites {x y width} {
  global row_boxes site_pitch taken
  set order {}
  set index 0
  foreach row $row_boxes {
    lassign $row rx1 ry1 rx2 ry2
    lappend order [list $index [expr {abs(($ry1 + $ry2) / 2 - $y)}]]
    incr index
  }
  set best {}
  foreach entry [lsort -integer -index 1 $order] {
    lassign $entry index dy
    if {[llength $best] && $dy >= [lindex $best 2]} {
      break
    }
    lassign [lindex $row_boxes $index] rx1 ry1 rx2 ry2 count
    if {$count < $width} {
      continue
    }
    set center [expr {min(max(($x - $rx1) / $site_pitch - $width / 2, 0), $count - $width)}]
    for {set step 0} {$step <= $count} {incr step} {
      if {[llength $best] && $dy + $step * $site_pitch >= [lindex $best 2]} {
        break
      }
      set found 0
      foreach site [list [expr {$center - $step}] [expr {$center + $step}]] {
        if {$site < 0 || $site + $width > $count} {
          continue
        }
        set free 1
        for {set offset 0} {$offset < $width && $free} {incr offset} {
          set free [expr {![info exists taken($index,[expr {$site + $offset}])]}]
        }
        if {$free} {
          set distance [expr {$dy + abs($rx1 + ($site + $width / 2) * $site_pitch - $x)}]
          if {![llength $best] || $distance < [lindex $best 2]} {
            set best [list $index $site $distance]
          }
          set found 1
        }
      }
      if {$found} {
        break
      }
    }
  }
  return $best
}

# Cells placed here stay FIRM through global placement. release_pins.tcl makes
# them PLACED again before the repair, so that sizing and legalization can move them.
proc place_beside {inst x y} {
  global row_boxes site_pitch
  set width [expr {([[$inst getMaster] getWidth] + $site_pitch - 1) / $site_pitch}]
  set best [nearest_sites $x $y $width]
  if {![llength $best]} {
    utl::error FLW 910 "No free sites for [$inst getName]"
  }
  lassign $best index site distance
  lassign [lindex $row_boxes $index] rx1 ry1 rx2 ry2 count orient
  set left [expr {$rx1 + $site * $site_pitch}]
  $inst setOrient $orient
  $inst setLocation $left $ry1
  $inst setPlacementStatus FIRM
  take_box $left $ry1 [expr {$left + $width * $site_pitch}] $ry2
  return $distance
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]

# CAPTURE FLOPS
# A read-data bit that goes straight to one flop has that flop placed beside its
# pin, in pin order. Instruction-bank data fans out to every thread's prefetch
# entry behind a bank select, so those flops are left to the placer.
set flop_moves {}
foreach macro $macros {
  set outputs {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {$load ne $iterm && [$cell findITerm CLK] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
        lappend outputs [list {*}[pin_center $iterm] $cell]
      }
    }
  }
  set distances {}
  foreach entry [lsort -integer -index 0 $outputs] {
    lassign $entry x y flop
    lappend distances [place_beside $flop $x $y]
  }
  if {[llength $distances]} {
    lappend flop_moves [$macro getName] [llength $distances] [tcl::mathfunc::max {*}$distances]
  }
}

# LAST INPUT DRIVERS
# The cell that drives an SRAM input goes beside the pin when that macro is its
# only load. A net shared with other macros or other logic gets a buffer for this
# macro's pins instead, placed beside them. Tied pins and clocks are left alone.
set driver_moves {}
set buffer_count 0
foreach macro $macros {
  set by_net [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    dict lappend by_net [$net getName] $iterm
  }
  set moved 0
  set buffered 0
  set worst 0
  dict for {name pins} $by_net {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      continue
    }
    set x 0
    set y 0
    foreach pin $pins {
      lassign [pin_center $pin] px py
      set x [expr {$x + $px / [llength $pins]}]
      set y [expr {$y + $py / [llength $pins]}]
    }
    if {[llength [$net getITerms]] == [llength $pins] + 1 && [llength [$net getBTerms]] == 0
        && [[$driver getInst] getPlacementStatus] ne "FIRM"} {
      set distance [place_beside [$driver getInst] $x $y]
      incr moved
    } else {
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      set load_pins [lmap pin $pins {get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]}]
      set net_option [expr {[llength $pins] > 1 ? [list -net $name] : {}}]
      insert_buffer {*}$net_option -load_pins $load_pins -buffer_cell sky130_fd_sc_hd__buf_4 \
        -location $location -buffer_name sram_input_buffer -net_name sram_input
      set buffer [[[lindex $pins 0] getNet] getFirstOutput]
      set distance [place_beside [$buffer getInst] $x $y]
      incr buffered
    }
    set worst [expr {max($worst, $distance)}]
  }
  lappend driver_moves [$macro getName] $moved $buffered $worst
  incr buffer_count $buffered
}

puts "\nSRAM PIN CELLS (um from pin to cell)"
foreach {name count worst} $flop_moves {
  puts [format "%-32s capture flops %3d, farthest %6.1f" $name $count [expr {$worst / double($dbu)}]]
}
foreach {name moved buffered worst} $driver_moves {
  puts [format "%-32s drivers moved %3d, buffers %3d, farthest %6.1f" $name $moved $buffered \
    [expr {$worst / double($dbu)}]]
}
puts "SRAM input buffers added: $buffer_count"
