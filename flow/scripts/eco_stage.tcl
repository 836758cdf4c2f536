source $::env(SCRIPTS_DIR)/load.tcl

load_design eco_base.odb eco_base.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed [expr {[llength [lsearch -all -not [lmap net [$block getNets] {$net getWire}] NULL]] > 0}]

# ARBITER REGION
# As the floorplan reserves it: 160 um square, 10 um west of the west data lanes,
# centred between them.
proc macro_box {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
  utl::error FLW 940 "No macro matches $pattern"
}
lassign [macro_box "*u_dmem?u_lane2"] lanes_left - - data_bottom
lassign [macro_box "*u_dmem?u_lane0"] - data_top
set middle [expr {($data_bottom + $data_top) / 2.0}]
set region [list [expr {$lanes_left - 170}] [expr {$middle - 80}] [expr {$lanes_left - 10}] [expr {$middle + 80}]]
lassign $region region_x1 region_y1 region_x2 region_y2
puts [format "arbiter region %.2f %.2f %.2f %.2f" {*}$region]

# PATCH
# The patch comes from comparing the synthesized netlist of the changed RTL with
# this database, by simulation and proofs, in a session of its own.
set patch_file $::env(OBJECTS_DIR)/eco_patch.txt
exec $::env(OPENROAD_EXE) -python -no_splash -exit $::env(RAILHEAD_FLOW_DIR)/scripts/eco_patch.py -- \
  --db $::env(RESULTS_DIR)/eco_base.odb --netlist $::env(RESULTS_DIR)/1_2_yosys.v --patch $patch_file \
  --work $::env(OBJECTS_DIR)/eco_proofs \
  --anchor [expr {($region_x1 + $region_x2) / 2}] [expr {($region_y1 + $region_y2) / 2}] >@ stdout 2>@ stderr

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] \
      [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  lmap net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net
  }
}

set pins_before [dict create]
foreach net [signal_nets $block] {
  dict set pins_before [$net getName] [net_pins $net]
}

# FILLERS
# Fill cells give way to the new cells only where they overlap; the others are
# put back with their names and places after legalization.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
log_cmd remove_fillers
if {$routed} {
  log_cmd global_route -start_incremental
}

# NEW LOGIC
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set db [ord::get_db]
set new_cells {}
set new_flops {}
set released {}
set rewired {}
set stream [open $patch_file]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    flop -
    gate {
      lassign $fields kind name master
      if {$kind eq "flop"} {
        set master [string map {__df __sdf} $master]
      }
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      foreach pair [lrange $fields 3 end] {
        lassign [split $pair =] pin net_name
        if {$kind eq "flop" && $pin eq "CLK"} {
          dict set new_flops $inst $net_name
          continue
        }
        [$inst findITerm $pin] connect [patch_net $net_name]
      }
      lappend new_cells $inst
    }
    connect {
      lassign $fields - name pin net_name
      lappend rewired $name
      set iterm [[$block findInst $name] findITerm $pin]
      lappend released [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [patch_net $net_name]
    }
  }
}
close $stream
puts "ECO cells: [llength $new_cells], of which [dict size $new_flops] registers"

# SELECT CLONES
# The arbitration is now decided beside the lanes, but a rewired gate can sit far
# away and reach the lanes through a chain of buffers (the data-memory select gate
# lies at the host slot, 900 um west, and its chain took 4 ns at slow in eco-4).
# Such a gate gets a clone inside the arbiter region, which drives the first
# buffer of its chain that lies in the region. Both copies have the same inputs.
proc inside_region {inst} {
  upvar #0 region_x1 x1 region_y1 y1 region_x2 x2 region_y2 y2 dbu dbu
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set fixed [dict create]
foreach name [lsort -unique $rewired] {
  set gate [$block findInst $name]
  if {[regexp {__(s?df|s?dlclkp|dlx|buf|clkbuf)} [[$gate getMaster] getName]] || [inside_region $gate]} {
    continue
  }
  set queue [list [output_net $gate]]
  set entry NULL
  while {[llength $queue] > 0 && $entry eq "NULL"} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {__buf_} [[$load getMaster] getName]]} {
        continue
      }
      if {[inside_region $load]} {
        set entry $iterm
        break
      }
      lappend queue [output_net $load]
    }
  }
  if {$entry eq "NULL"} {
    continue
  }
  set clone [odb::dbInst_create $block [$gate getMaster] eco_clone_$name]
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set net [patch_net eco_clone_${name}_out]
      $entry disconnect
      $entry connect $net
    }
    [$clone findITerm [[$iterm getMTerm] getName]] connect $net
  }
  set box [[$entry getInst] getBBox]
  dict set fixed $clone [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  lappend new_cells $clone
  puts [format "clone of %s beside %s, which it now drives" $name [[$entry getInst] getName]]
}

# DEAD GATES
# A gate whose outputs drive nothing any more goes, and so do the gates before it
# that fed only it. Registers, macros, clock gates and ties stay.
set removed {}
while {[llength $released] > 0} {
  set net [$block findNet [lindex $released 0]]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loads 0
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      lappend diodes [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL"} {
    continue
  }
  if {[regexp {__(s?df|s?dlclkp|dlx|dlrt|conb)} [[$driver getMaster] getName]] || [[$driver getMaster] isBlock]} {
    continue
  }
  set live 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && $other ne $net} {
      foreach load [$other getITerms] {
        if {[$load isInputSignal]} {
          set live 1
        }
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs [$other getName]
    }
  }
  if {$live} {
    continue
  }
  foreach cell [concat [list $driver] $diodes] {
    lappend removed [$cell getName]
    odb::dbInst_destroy $cell
  }
  odb::dbNet_destroy $net
  lappend released {*}$inputs
}
puts "Dead gates removed: [llength $removed]"
foreach name [lsort $removed] {
  puts "  removed $name"
}

# PLACEMENT
# Each new cell starts at the mean of the pins that it connects to, with other new
# cells at their current estimate. Nets of more than 24 pins (resets, clocks, scan
# enable) do not pull. A cell that starts within 400 um of the arbiter region goes
# into it. The others serve registers far from it (the host's step counter, the
# flag bank and the host slot flops) and stay beside them.
set estimate [dict create]
foreach inst $new_cells {
  dict set estimate $inst [list [expr {($region_x1 + $region_x2) / 2}] [expr {($region_y1 + $region_y2) / 2}]]
}
dict for {inst place} $fixed {
  dict set estimate $inst $place
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $fixed $inst]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} {
          continue
        }
        if {[dict exists $estimate $cell]} {
          lassign [dict get $estimate $cell] x y
        } else {
          set box [$cell getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set estimate $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}

set reach 400.0
set margin 5.0
set in_region [dict create]
foreach inst $new_cells {
  lassign [dict get $estimate $inst] x y
  set clamped_x [expr {min(max($x, $region_x1 + $margin), $region_x2 - $margin)}]
  set clamped_y [expr {min(max($y, $region_y1 + $margin), $region_y2 - $margin)}]
  if {abs($x - $clamped_x) + abs($y - $clamped_y) <= $reach} {
    dict set in_region $inst 1
  }
}

# A new cell on a path of new cells that leaves the region and comes back goes
# into the region too, so that no path through the arbitration crosses the hub
# twice. Cells that only feed far registers stay beside them.
proc new_fanout {inst new_cells} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [lsearch -exact $new_cells [$load getInst]] >= 0} {
        lappend cells [$load getInst]
      }
    }
  }
  return $cells
}
set fanout [dict create]
foreach inst $new_cells {
  dict set fanout $inst [new_fanout $inst $new_cells]
}
set reached [dict create]
set queue [dict keys $in_region]
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach load [dict get $fanout $inst] {
    if {![dict exists $reached $load]} {
      dict set reached $load 1
      lappend queue $load
    }
  }
}
set returns [dict create]
set changed 1
while {$changed} {
  set changed 0
  foreach inst $new_cells {
    if {[dict exists $returns $inst]} {
      continue
    }
    foreach load [dict get $fanout $inst] {
      if {[dict exists $in_region $load] || [dict exists $returns $load]} {
        dict set returns $inst 1
        set changed 1
        break
      }
    }
  }
}
set drawn 0
foreach inst $new_cells {
  if {![dict exists $in_region $inst] && [dict exists $reached $inst] && [dict exists $returns $inst]} {
    dict set in_region $inst 1
    incr drawn
  }
}
puts "New cells drawn into the arbiter region: $drawn"

set outside 0
foreach inst $new_cells {
  lassign [dict get $estimate $inst] x y
  if {[dict exists $in_region $inst] && ![dict exists $fixed $inst]} {
    set x [expr {min(max($x, $region_x1 + $margin), $region_x2 - $margin)}]
    set y [expr {min(max($y, $region_y1 + $margin), $region_y2 - $margin)}]
  } elseif {![dict exists $in_region $inst]} {
    incr outside
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
puts "New cells outside the arbiter region: $outside"

# Only new cells move: every other cell is locked for legalization and gets its
# own status back afterwards.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst isPlaced]} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
log_cmd detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}

set boxes [lmap inst $new_cells {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set restored 0
set displaced {}
foreach filler $fillers {
  lassign $filler name master x y orient
  set master [$db findMaster $master]
  set x2 [expr {$x + [$master getWidth]}]
  set y2 [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 < $x2 && $bx2 > $x && $by1 < $y2 && $by2 > $y} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "Fillers put back: $restored, displaced by new cells: [llength $displaced]"

# CLOCK LEAVES
# A new register takes the leaf net of the nearest register on the same branch
# of its clock: the port's free branch, or the clock gate that the netlist names.
proc clock_source {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__s?dlclkp} $master]} {
      return [$driver getName]
    }
    if {![regexp {__(clkbuf|buf|clkinv|inv|clkdlybuf)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# The port at the root of a register's clock, through clock gates
proc clock_root {inst} {
  set source [clock_source [[$inst findITerm CLK] getNet]]
  set block [ord::get_db_block]
  while {$source ne "" && [$block findBTerm $source] eq "NULL"} {
    set source [clock_source [[[$block findInst $source] findITerm CLK] getNet]]
  }
  return $source
}

proc distance {first second} {
  set a [$first getBBox]
  set b [$second getBBox]
  expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}
}

set registers [lmap inst [$block getInsts] {
  if {![regexp {__sdf} [[$inst getMaster] getName]] || [dict exists $new_flops $inst]} {
    continue
  }
  set inst
}]
set neighbours [dict create]
dict for {flop source} $new_flops {
  set by_distance [lsort -integer -index 1 [lmap inst $registers {list $inst [distance $inst $flop]}]]
  set neighbour NULL
  foreach entry $by_distance {
    set inst [lindex $entry 0]
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && [clock_source $clock] eq $source} {
      set neighbour $inst
      break
    }
  }
  if {$neighbour eq "NULL"} {
    utl::error FLW 941 "No register on $source for [$flop getName]"
  }
  set leaf [[$neighbour findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  dict set neighbours $flop $neighbour
  puts [format "clock %s: leaf %s of %s, %.1f um away" [$flop getName] [$leaf getName] \
    [$neighbour getName] [expr {[distance $neighbour $flop] / double($dbu)}]]
}

# SCAN
# Chains are traced from their scan outputs. Each new register goes into the
# shortest chain of its clock, just ahead of the chain's flop nearest to it, so the
# chains stay within a flop of each other in length and none changes clock.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set chains {}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set source [scan_driver $net]
    if {$source eq "NULL"} {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__sdf} $master]} {
      lappend flops $inst
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 942 "Chain $index passes [$inst getName] ($master)"
    }
  }
  set clock [clock_root [lindex $flops 0]]
  lappend chains [list $index $clock $flops]
  puts "chain $index: [llength $flops] flops on $clock"
}

dict for {flop neighbour} $neighbours {
  set shortest {}
  foreach chain $chains {
    lassign $chain index clock flops
    if {$clock ne [clock_root $neighbour]} {
      continue
    }
    if {$shortest eq "" || [llength $flops] < [llength [lindex $shortest 2]]} {
      set shortest $chain
    }
  }
  lassign $shortest index - flops
  set next [lindex [lsort -integer -index 1 [lmap inst $flops {list $inst [distance $inst $flop]}]] 0 0]
  [$flop findITerm SCE] connect [[$next findITerm SCE] getNet]
  set scan_input [$next findITerm SCD]
  set previous [$scan_input getNet]
  [$flop findITerm SCD] connect $previous
  $scan_input disconnect
  $scan_input connect [[$flop findITerm Q] getNet]
  set position [lsearch -exact $flops $next]
  set chains [lmap chain $chains {
    if {[lindex $chain 0] == $index} {
      lset chain 2 [linsert $flops [expr {$position + 1}] $flop]
    }
    set chain
  }]
  puts [format "scan: %s in chain %d ahead of %s, %.1f um away" [$flop getName] $index [$next getName] \
    [expr {[distance $next $flop] / double($dbu)}]]
}

# STALE WIRES
# A net keeps its wires only when its pins, their cells and places are exactly as
# routed.
set changed_nets {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  lappend changed_nets $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Changed nets: [llength $changed_nets]"
set stream [open $::env(OBJECTS_DIR)/eco_nets.txt w]
puts $stream [join $changed_nets \n]
close $stream

set stream [open $::env(OBJECTS_DIR)/eco_cells.txt w]
foreach inst $new_cells {
  puts $stream "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $stream "removed $name"
}
foreach name $displaced {
  puts $stream "displaced $name"
}
close $stream

check_placement -verbose

if {$routed} {
  log_cmd global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
  source $::env(RAILHEAD_FLOW_DIR)/scripts/eco_guides.tcl
  eco_box_guides [lmap name $changed_nets {$block findNet $name}]
}

write_db $::env(RESULTS_DIR)/eco_patch.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/eco_patch.sdc
