set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# FLOORPLAN FIGURES
set ring 20.0                   ;# routing only, between macros and the core edge
set column_gap 40.0             ;# between the columns of each macro array
set hub_west_width 364.0        ;# sched, event, host slave, decode
set hub_east_width 259.0        ;# execute, mul, div, lsu, periph master

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  utl::error FLW 901 "No macro matches $pattern"
}

# Side of the unrotated master on which a pin lies: bottom, top, left or right
proc pin_side {master pin} {
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    utl::error FLW 902 "[$master getName] has no pin $pin"
  }
  set box [$mterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [dict create \
    bottom $y top [expr {[$master getHeight] - $y}] \
    left $x right [expr {[$master getWidth] - $x}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Orientation that turns pin toward the given vertical side (north or south) and,
# when side_pin is given, turns side_pin toward the given horizontal side (east or west)
proc facing_orientation {master pin toward {side_pin ""} {side_toward ""}} {
  set flip_y [expr {([pin_side $master $pin] eq "bottom") != ($toward eq "south")}]
  set flip_x 0
  if {$side_pin ne ""} {
    set flip_x [expr {([pin_side $master $side_pin] eq "left") != ($side_toward eq "west")}]
  }
  return [lindex {R0 MX MY R180} [expr {$flip_y + 2 * $flip_x}]]
}

proc snap_x {x site_width} {
  return [expr {round(ceil($x / $site_width - 1e-6) * $site_width * 1000) / 1000.0}]
}

# SRAM top edges at 6.9k + 0.8 um have routed clean on sky130hd, where other
# offsets overflowed. Returns the highest such edge below limit or the lowest above.
proc top_edge {limit direction} {
  set top_edge_pitch 6.9
  set top_edge_offset 0.8
  set steps [expr {($limit - $top_edge_offset) / $top_edge_pitch}]
  set steps [expr {$direction eq "below" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {round(($steps * $top_edge_pitch + $top_edge_offset) * 1000) / 1000.0}]
}

proc place_at {inst x top orientation} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$orientation in {R90 R270 MXR90 MYR90}} {
    set height [expr {[$master getWidth] / double($dbu)}]
  }
  set y [expr {round(($top - $height) * 1000) / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "%-36s %-6s x %8.2f y %8.2f top %8.2f" [$inst getName] $orientation $x $y $top]
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set north_limit [expr {$core_top - $ring}]

# INSTRUCTION MEMORY
# Port 0 of each row faces the band between the rows. Every bank is mirrored, so
# the left-edge pins (upper address bits, csb0, web0, clk0) face east: the west
# column's face the column gap and the east column's face the hub, where the bank
# arbitration is placed. With the east column facing the gap, its bank addresses
# ran the length of the band from the hub, and global routing detoured them over
# the banks (run place-11).
set bank_nw [find_macro "*u_imem?u_bank0"]
set bank_ne [find_macro "*u_imem?u_bank1"]
set bank_sw [find_macro "*u_imem?u_bank2"]
set bank_se [find_macro "*u_imem?u_bank3"]
set bank_master [$bank_nw getMaster]
set bank_width [width_of $bank_nw]
set bank_height [height_of $bank_nw]

set west_x [snap_x [expr {$core_left + $ring}] $site_width]
set east_x [snap_x [expr {$west_x + $bank_width + $column_gap}] $site_width]
set north_top [top_edge $north_limit below]
set south_top [top_edge [expr {$core_bottom + $ring + $bank_height}] above]

place_at $bank_nw $west_x $north_top [facing_orientation $bank_master din0[0] south csb0 east]
place_at $bank_ne $east_x $north_top [facing_orientation $bank_master din0[0] south csb0 east]
place_at $bank_sw $west_x $south_top [facing_orientation $bank_master din0[0] north csb0 east]
place_at $bank_se $east_x $south_top [facing_orientation $bank_master din0[0] north csb0 east]

set imem_right [expr {$east_x + $bank_width}]

# REGISTER FILE
# Both read ports face the middle channel, in line with the bands. Copy A stands
# against the north ring, copy B against the south ring.
set copy_a [find_macro "*u_regfile?u_copy_a"]
set copy_b [find_macro "*u_regfile?u_copy_b"]
set copy_master [$copy_a getMaster]
set copy_height [height_of $copy_a]
set regfile_x [snap_x [expr {$imem_right + $hub_west_width}] $site_width]

place_at $copy_a $regfile_x [top_edge $north_limit below] [facing_orientation $copy_master dout1[0] south]
place_at $copy_b $regfile_x [top_edge [expr {$core_bottom + $ring + $copy_height}] above] \
  [facing_orientation $copy_master dout1[0] north]

set regfile_right [expr {$regfile_x + [width_of $copy_a]}]

# DATA MEMORY
# Port 0 of each row faces the data band. Left-edge pins of the west column face the hub.
set lane_nw [find_macro "*u_dmem?u_lane0"]
set lane_ne [find_macro "*u_dmem?u_lane1"]
set lane_sw [find_macro "*u_dmem?u_lane2"]
set lane_se [find_macro "*u_dmem?u_lane3"]
set lane_master [$lane_nw getMaster]
set lane_width [width_of $lane_nw]
set lane_height [height_of $lane_nw]

set lane_east_x [expr {floor(($core_right - $ring - $lane_width) / $site_width) * $site_width}]
set lane_east_x [expr {round($lane_east_x * 1000) / 1000.0}]
set lane_west_x [expr {$lane_east_x - $column_gap - $lane_width}]
set lane_west_x [expr {round(floor($lane_west_x / $site_width) * $site_width * 1000) / 1000.0}]
set north_top [top_edge $north_limit below]
set south_top [top_edge [expr {$core_bottom + $ring + $lane_height}] above]

place_at $lane_nw $lane_west_x $north_top [facing_orientation $lane_master din0[0] south]
place_at $lane_ne $lane_east_x $north_top [facing_orientation $lane_master din0[0] south]
place_at $lane_sw $lane_west_x $south_top [facing_orientation $lane_master din0[0] north]
place_at $lane_se $lane_east_x $south_top [facing_orientation $lane_master din0[0] north]

set hub_east_measured [expr {$lane_west_x - $regfile_right}]
if {$hub_east_measured < $hub_east_width - 20} {
  utl::error FLW 903 "Hub east column is [format %.1f $hub_east_measured] um, below $hub_east_width"
}

# CHANNEL BLOCKAGES
# The column gaps carry the left-edge pins' wiring. Soft blockages keep global
# placement from filling them, and legalization can still use them.
proc soft_blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
  puts [format "soft blockage %.2f %.2f %.2f %.2f" $x1 $y1 $x2 $y2]
}

foreach {west east} [list $bank_nw $bank_ne $bank_sw $bank_se $lane_nw $lane_ne $lane_sw $lane_se] {
  set left [[$west getBBox] xMax]
  set right [[$east getBBox] xMin]
  set bottom [[$west getBBox] yMin]
  set top [[$west getBBox] yMax]
  soft_blockage [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]
}

# PARTIAL BLOCKAGES
# Global placement honors these caps (as a share of its target density), and the
# legalizer would treat them as hard, so pre_detail_place.tcl removes them before
# legalization. The caps keep hub logic out of the bands and the register
# channel, whose tracks are needed for the traffic through them. The
# data-memory arbiter region is held to a quarter of its rows, which leaves room for the ECO.
proc partial_blockage {name x1 y1 x2 y2 density} {
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $density
  puts [format "%-18s %8.2f %8.2f %8.2f %8.2f at %d%%" $name $x1 $y1 $x2 $y2 $density]
}

set keepout 10.0
set band_y1 [expr {[[$bank_sw getBBox] yMax] / double($dbu) + $keepout}]
set band_y2 [expr {[[$bank_nw getBBox] yMin] / double($dbu) - $keepout}]
partial_blockage "instruction band" $core_left $band_y1 [expr {$imem_right + $keepout}] $band_y2 $::env(RAILHEAD_BAND_DENSITY)

# The band's traffic turns into the hub west column at the band's end, and hub
# cells placed there took the tracks it needs (make congestion: 17 overflow at
# the mouth, run place-13). The cap continues the band's density that far into
# the hub (run place-14: mouth overflow 17 to 4).
partial_blockage "band mouth" [expr {$imem_right + $keepout}] $band_y1 \
  [expr {$imem_right + $keepout + $::env(RAILHEAD_MOUTH_DEPTH)}] $band_y2 $::env(RAILHEAD_BAND_DENSITY)

set channel_y1 [expr {[[$copy_b getBBox] yMax] / double($dbu) + $keepout}]
set channel_y2 [expr {[[$copy_a getBBox] yMin] / double($dbu) - $keepout}]
partial_blockage "register channel" $regfile_x $channel_y1 $regfile_right $channel_y2 $::env(RAILHEAD_CHANNEL_DENSITY)

set data_bottom [expr {[[$lane_sw getBBox] yMax] / double($dbu)}]
set data_top [expr {[[$lane_nw getBBox] yMin] / double($dbu)}]
partial_blockage "data band" [expr {$lane_west_x - $keepout}] [expr {$data_bottom + $keepout}] \
  $core_right [expr {$data_top - $keepout}] $::env(RAILHEAD_DATA_BAND_DENSITY)

set data_middle [expr {($data_bottom + $data_top) / 2.0}]
partial_blockage "arbiter region" [expr {$lane_west_x - $keepout - 160.0}] [expr {$data_middle - 80.0}] \
  [expr {$lane_west_x - $keepout}] [expr {$data_middle + 80.0}] $::env(RAILHEAD_ARBITER_DENSITY)
