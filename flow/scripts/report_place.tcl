source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIMING BY CLOCK, SLOW CORNER
foreach clock {clk_core clk_fabric} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1 -corner slow]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
  puts [format "setup %-10s wns %s" $clock $worst]
}
report_tns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "\nWORST PATH OF EACH GROUP"
report_checks -path_delay max -group_path_count 1 -corner slow -format end -digits 3
report_checks -path_delay min -group_path_count 1 -corner fast -format end -digits 3
foreach clock {clk_core clk_fabric} {
  puts "\nWORST PATHS TO $clock"
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -corner slow \
    -path_group $clock -fields {fanout cap slew} -format full_clock_expanded -digits 3
}

# CELLS
set counts [dict create cells 0 flops 0 buffers 0 logic 0 taps 0 ties 0 gates 0]
set area [dict create cells 0.0 logic 0.0 taps 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[string match *tapvpwrvgnd* $name]} {
    dict incr counts taps
    dict set area taps [expr {[dict get $area taps] + $cell_area}]
    continue
  }
  dict incr counts cells
  dict set area cells [expr {[dict get $area cells] + $cell_area}]
  if {[regexp {^sky130_fd_sc_hd__s?df} $name]} {
    dict incr counts flops
  } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)} $name]} {
    dict incr counts buffers
  } elseif {[string match *conb* $name]} {
    dict incr counts ties
  } elseif {[string match *dlclkp* $name]} {
    dict incr counts gates
  } else {
    dict incr counts logic
    dict set area logic [expr {[dict get $area logic] + $cell_area}]
  }
}
dict for {kind count} $counts {
  puts [format "count %-8s %7d" $kind $count]
}
puts [format "area cells %.0f um2, logic %.0f um2" [dict get $area cells] [dict get $area logic]]

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "row area %.0f um2, taps %.0f um2, utilization with taps %.1f%%" $row_area [dict get $area taps] \
  [expr {100.0 * ([dict get $area cells] + [dict get $area taps]) / $row_area}]]

# DENSITY BY REGION
# Cell area over row area in boxes of the floorplan
proc density {name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set cells [expr {$cells + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set r [$row getBBox]
    set rx1 [expr {max($x1, [$r xMin] / double($dbu))}]
    set rx2 [expr {min($x2, [$r xMax] / double($dbu))}]
    set ry1 [expr {max($y1, [$r yMin] / double($dbu))}]
    set ry2 [expr {min($y2, [$r yMax] / double($dbu))}]
    if {$rx2 > $rx1 && $ry2 > $ry1} {
      set rows [expr {$rows + ($rx2 - $rx1) * ($ry2 - $ry1)}]
    }
  }
  puts [format "density %-22s %5.1f%% of %.0f um2" $name [expr {$rows > 0 ? 100.0 * $cells / $rows : 0}] $rows]
}

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
}
lassign [macro_box "*u_imem?u_bank2"] - - imem_right band_bottom
lassign [macro_box "*u_imem?u_bank0"] - band_top
lassign [macro_box "*u_regfile?u_copy_a"] regfile_left channel_top regfile_right
lassign [macro_box "*u_regfile?u_copy_b"] - - - channel_bottom
lassign [macro_box "*u_dmem?u_lane2"] lanes_left - - data_bottom
lassign [macro_box "*u_dmem?u_lane0"] - data_top
lassign [macro_box "*u_imem?u_bank1"] - - hub_left

density "instruction band" 0 $band_bottom $hub_left $band_top
density "hub west column" $hub_left 0 $regfile_left 1100
density "register channel" $regfile_left $channel_bottom $regfile_right $channel_top
density "hub east column" $regfile_right 0 $lanes_left 1100
density "data band" $lanes_left $data_bottom 4000 $data_top
set middle [expr {($data_bottom + $data_top) / 2.0}]
density "arbiter region" [expr {$lanes_left - 170}] [expr {$middle - 80}] [expr {$lanes_left - 10}] [expr {$middle + 80}]

# NETS THROUGH THE MOUTHS
# A net is counted at a mouth when it has pins on both sides of the cut and one of
# them between the macros that form the mouth.
proc mouth_nets {name cut y1 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set west 0
    set east 0
    set inside 0
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      if {$x < $cut} { incr west } else { incr east }
      if {$y >= $y1 && $y <= $y2} { incr inside }
    }
    if {$west && $east && $inside} {
      incr count
    }
  }
  set height [expr {$y2 - $y1}]
  puts [format "mouth %-20s %4d nets, %.1f um, met1 %d met3 %d tracks" $name $count $height \
    [expr {int($height / 0.34)}] [expr {int($height / 0.68)}]]
}
mouth_nets "instruction band" $hub_left $band_bottom $band_top
mouth_nets "register channel W" $regfile_left $channel_bottom $channel_top
mouth_nets "register channel E" $regfile_right $channel_bottom $channel_top
mouth_nets "data band" $lanes_left $data_bottom $data_top

# SRAM PIN WIRES
# Read data is measured from the pin to the farthest load of its net, an input from
# its driver to the pin, both in um along x and y. The load on a read-data pin is
# the timer's, from placement parasitics, against the macro's 27.56 fF limit.
proc net_load {net} {
  sta::redirect_string_begin
  report_net -digits 5 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.e-]+)-([0-9.e-]+)} $text - low high]} {
    utl::error FLW 920 "No total capacitance for [$net getName]"
  }
  return [expr {$high * 1000.0}]
}

proc summary {values} {
  if {![llength $values]} {
    return "none"
  }
  set sorted [lsort -real $values]
  return [format "%3d pins, median %6.1f, max %6.1f" [llength $sorted] \
    [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}

puts "\nSRAM PIN WIRES (um; load in fF)"
set all_loads {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outputs {}
  set inputs {}
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    if {[$iterm isOutputSignal]} {
      set far -1
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          lassign [$load getAvgXY] - lx ly
          set far [expr {max($far, abs($lx - $x) + abs($ly - $y))}]
        }
      }
      if {$far >= 0} {
        lappend outputs [expr {$far / double($dbu)}]
        lappend loads [net_load $net]
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        continue
      }
      lassign [$driver getAvgXY] - dx dy
      lappend inputs [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
    }
  }
  puts [format "%-30s read data %s" [$inst getName] [summary $outputs]]
  puts [format "%-30s inputs    %s" "" [summary $inputs]]
  set over [llength [lmap load $loads {expr {$load > 27.56 ? 1 : [continue]}}]]
  puts [format "%-30s read-data load %s, %d over 27.56 fF" "" [summary $loads] $over]
}

# PIN-DENSE NEIGHBOURS
# Pairs of cells padded by pin_padding.tcl that abut in a row
source $::env(RAILHEAD_FLOW_DIR)/scripts/pin_padding.tcl
set by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $padded} {
    lassign [$inst getLocation] x y
    dict lappend by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
}
set abutting 0
dict for {y cells} $by_row {
  set previous_right -1
  foreach cell [lsort -integer -index 0 $cells] {
    if {[lindex $cell 0] == $previous_right} {
      incr abutting
    }
    set previous_right [lindex $cell 1]
  }
}
puts "Pin-dense cells abutting another on their left: $abutting"
