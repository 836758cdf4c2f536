source $::env(SCRIPTS_DIR)/load.tcl
set repair_script [info script]

# EXTRACTION
# As in routed_repair.tcl, each database is extracted in a session of its own,
# since a detailed route after extraction in the same session misreads the wires.
if {[info exists ::env(ECO_EXTRACT_DB)]} {
  load_design $::env(ECO_EXTRACT_DB).odb $::env(ECO_EXTRACT_DB).sdc
  cd $::env(OBJECTS_DIR)
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_DB).spef
  exit
}

proc read_extraction {design} {
  exec env ECO_EXTRACT_DB=$design $::env(OPENROAD_EXE) -exit -no_init \
    -threads $::env(NUM_CORES) -no_splash $::repair_script >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/$design.spef
  }
}

set input $::env(ECO_REPAIR_INPUT)
load_design $input.odb $input.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# ECO CELLS
# The stage's list of added cells. Every other cell is held, so the repair sizes
# only the ECO's own cells and adds hold buffers only on their paths.
set eco_cells {}
set listed [dict create]
set stream [open $::env(OBJECTS_DIR)/eco_cells.txt]
while {[gets $stream line] >= 0} {
  lassign $line kind name
  dict set listed $name 1
  if {$kind eq "added" && [$block findInst $name] ne "NULL"} {
    lappend eco_cells [$block findInst $name]
  }
}
close $stream

proc eco_slack {cells path} {
  set worst 1e30
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      # Outputs, and the inputs of the new registers, whose paths end there
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[$iterm isOutputSignal] || [regexp {__s?df} [[$inst getMaster] getName]]} {
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_$path]
        if {$slack ne "" && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

proc report_eco {label cells} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s %s: design setup %s ns, hold %s ns" $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 3] \
      [sta::format_time [sta::worst_slack_scene $scene min] 3]]
  }
  puts [format "ECO %s: worst slack through ECO cells, setup %.3f ns, hold %.3f ns" $label \
    [eco_slack $cells max] [eco_slack $cells min]]
}

set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
log_cmd remove_fillers
source $::env(RAILHEAD_FLOW_DIR)/scripts/eco_guides.tcl
set boxed [eco_drop_box_guides]
log_cmd global_route -start_incremental
log_cmd estimate_parasitics -placement
read_extraction $input
report_eco before $eco_cells
report_checks -path_delay max -through [get_cells [lmap inst $eco_cells {$inst getName}]] \
  -fields {slew capacitance fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/$::env(ECO_REPAIR_OUTPUT)_setup_before.rpt
report_checks -path_delay min -through [get_cells [lmap inst $eco_cells {$inst getName}]] \
  -fields {slew capacitance fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/$::env(ECO_REPAIR_OUTPUT)_hold_before.rpt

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

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [signal_nets $block] {
  dict set pins_before [$net getName] [net_pins $net]
}

# REPAIR
# The new cells sit where their connections pull them, and several of their nets
# cross the hub: in eco-3 gates of the smallest drive drove 0.43 to 0.98 pF with
# slews up to 50 ns at slow, which sizing alone could not mend (RSZ-0062). So a
# design repair buffers first, then timing is repaired by sizing, then hold. Only
# the ECO's changed nets may take buffers and only the ECO's own cells (and the
# buffers that the repair adds) may change size: every other cell and net is held.
set eco_nets [dict create]
set stream [open $::env(OBJECTS_DIR)/eco_nets.txt]
while {[gets $stream line] >= 0} {
  if {$line ne ""} {
    dict set eco_nets $line 1
  }
}
close $stream
proc clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
proc hold_base {block eco_cells eco_nets masters {loads_free 1}} {
  # A net is free when the ECO changed it, the repair created it or it reaches an
  # ECO cell and has at most 24 pins (not a reset or scan enable). A cell is free
  # when it is the ECO's or the repair's, or when it drives or loads a free net,
  # since the repair neither buffers a net with a held driver nor puts a buffer
  # before a held load (ODB-1211).
  set free_cells [dict create]
  set eco_cell_set [dict create]
  foreach inst $eco_cells {
    dict set free_cells $inst 1
    dict set eco_cell_set $inst 1
  }
  set nets 0
  foreach net [signal_nets $block] {
    set free [dict exists $eco_nets [$net getName]]
    foreach iterm [$net getITerms] {
      if {[llength [$net getITerms]] <= 24 && [dict exists $eco_cell_set [$iterm getInst]]} {
        set free 1
        break
      }
    }
    # Clock nets stay as the tree left them, new leaves included
    if {[$net getSigType] eq "CLOCK" || [clock_net $net]} {
      set free 0
    } elseif {!$free} {
      foreach iterm [$net getITerms] {
        if {![dict exists $masters [[$iterm getInst] getName]]} {
          set free 1
          break
        }
      }
    }
    $net setDoNotTouch [expr {!$free}]
    if {!$free} {
      incr nets
    } elseif {$loads_free} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
          dict set free_cells [$iterm getInst] 1
        }
      }
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    set free [expr {[dict exists $free_cells $inst] || ![dict exists $masters [$inst getName]]}]
    $inst setDoNotTouch [expr {!$free}]
    if {!$free} {
      incr cells
    }
  }
  puts "Held: $cells cells, $nets nets"
}
proc release_base {block} {
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }
}

# A base cell that the repair resized keeps its place, since the frozen placement
# allows a new size but no move (eco-4 moved 18 of them by up to 14 um). One whose
# new master would overlap a neighbour gets its old master back before sizing, so
# that sizing of the ECO's own cells makes up for it.
proc keep_base_in_place {block masters eco_cells} {
  set db [ord::get_db]
  set eco_set [dict create]
  foreach inst $eco_cells {
    dict set eco_set $inst 1
  }
  set rows [lmap row [$block getRows] {$row getBBox}]
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName] ||
        [dict exists $eco_set $inst]} {
      continue
    }
    set box [$inst getBBox]

    # A wider master can run past the end of its row (place14564 on clean-8's
    # database, DPL-0033), which the placement check refuses.
    set in_row 0
    foreach row $rows {
      if {[$box xMin] >= [$row xMin] && [$box xMax] <= [$row xMax] &&
          [$box yMin] >= [$row yMin] && [$box yMin] < [$row yMax]} {
        set in_row 1
        break
      }
    }
    if {!$in_row} {
      $inst swapMaster [$db findMaster [dict get $masters $name]]
      incr reverted
      continue
    }
    foreach other [$block getInsts] {
      # New cells are legalized round the base cells later
      if {$other eq $inst || ![$other isPlaced] || ![dict exists $masters [$other getName]] ||
          [dict exists $eco_set $other]} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        $inst swapMaster [$db findMaster [dict get $masters $name]]
        incr reverted
        break
      }
    }
  }
  puts "Resized base cells given their old master back: $reverted"
}

hold_base $block $eco_cells $eco_nets $masters
repair_design_helper
keep_base_in_place $block $masters $eco_cells
report_eco design $eco_cells
# Sizing holds the loads of the ECO's nets as well, so no base cell changes size.
hold_base $block $eco_cells $eco_nets $masters 0
if {[eco_slack $eco_cells max] < 0} {
  repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
}
if {[eco_slack $eco_cells min] < 0} {
  hold_base $block $eco_cells $eco_nets $masters
  repair_timing_helper -hold
  keep_base_in_place $block $masters $eco_cells
}
release_base $block
report_eco after $eco_cells
report_checks -path_delay max -through [get_cells [lmap inst $eco_cells {$inst getName}]] \
  -fields {slew capacitance fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/$::env(ECO_REPAIR_OUTPUT)_setup_after.rpt
report_checks -path_delay min -group_path_count 5 \
  -fields {slew capacitance fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/$::env(ECO_REPAIR_OUTPUT)_hold_after.rpt

set added {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst isPlaced]} {
    lappend locked $inst
  }
}

# Resized base cells stay where they are
foreach inst $resized {
  if {[lsearch -exact $eco_cells $inst] < 0} {
    lappend locked $inst
  }
}
puts "Repaired cells: [llength $added] added, [llength $resized] resized"
set stream [open $::env(OBJECTS_DIR)/eco_cells.txt a]
foreach inst $added {
  puts $stream "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  if {![dict exists $listed [$inst getName]]} {
    puts $stream "resized [$inst getName] [[$inst getMaster] getName]"
  }
}
close $stream

# LEGALIZATION
set statuses [dict create]
foreach inst $locked {
  dict set statuses $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
log_cmd detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}

set boxes [lmap inst [concat $added $resized] {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set restored 0
set displaced 0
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
    incr displaced
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "Fillers put back: $restored, displaced: $displaced"
check_placement -verbose

# STALE WIRES
set unrouted {}
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend unrouted $net
}
puts "Nets to route after repair: [llength $unrouted]"

log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_REPAIR_OUTPUT)_congestion.rpt
eco_box_guides $unrouted
set bare [lmap name $boxed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getGuides]] > 0} continue
  set net
}]
eco_box_guides $bare 1

write_db $::env(RESULTS_DIR)/$::env(ECO_REPAIR_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_REPAIR_OUTPUT).sdc
