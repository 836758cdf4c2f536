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
set stream [open $::env(OBJECTS_DIR)/eco_cells.txt]
while {[gets $stream line] >= 0} {
  lassign $line kind name
  if {$kind eq "added" && [$block findInst $name] ne "NULL"} {
    lappend eco_cells [$block findInst $name]
  }
}
close $stream

proc eco_slack {cells path} {
  set worst 1e30
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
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
log_cmd global_route -start_incremental
log_cmd estimate_parasitics -placement
read_extraction $input
report_eco before $eco_cells
report_checks -path_delay max -through [get_cells [lmap inst $eco_cells {$inst getName}]] \
  -fields {slew capacitance fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/eco_setup_before.rpt
report_checks -path_delay min -through [get_cells [lmap inst $eco_cells {$inst getName}]] \
  -fields {slew capacitance fanout} -format full_clock_expanded > $::env(REPORTS_DIR)/eco_hold_before.rpt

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
set held [lmap inst [$block getInsts] {
  if {[lsearch -exact $eco_cells $inst] >= 0} {
    continue
  }
  $inst getName
}]
set_dont_touch [get_cells $held]
if {[eco_slack $eco_cells max] < 0} {
  repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
}
if {[eco_slack $eco_cells min] < 0} {
  repair_timing_helper -hold
}
unset_dont_touch [get_cells $held]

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
puts "Repaired cells: [llength $added] added, [llength $resized] resized"
set stream [open $::env(OBJECTS_DIR)/eco_cells.txt a]
foreach inst $added {
  puts $stream "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  puts $stream "resized [$inst getName] [[$inst getMaster] getName]"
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
set unrouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr unrouted
}
puts "Nets to route after repair: $unrouted"

log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/eco_repair_congestion.rpt

write_db $::env(RESULTS_DIR)/$::env(ECO_REPAIR_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_REPAIR_OUTPUT).sdc
