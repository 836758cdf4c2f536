source $::env(SCRIPTS_DIR)/load.tcl
set repair_script [info script]

# EXTRACTION
# Extraction rewrites every wire as one continuous path, and a later detailed
# route in the same session misreads such wires (DRT-1010 on untouched nets, or
# 700,000 violations after one pass where those nets were cleared). Each
# database is therefore extracted by this script in a session of its own, and
# only its SPEF is read here, once for each corner by name.
if { [info exists ::env(REPAIR_EXTRACT_DB)] } {
  load_design $::env(REPAIR_EXTRACT_DB).odb $::env(REPAIR_EXTRACT_DB).sdc
  # The extractor leaves a capacitance summary in the working folder
  cd $::env(OBJECTS_DIR)
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $::env(RESULTS_DIR)/$::env(REPAIR_EXTRACT_DB).spef
  exit
}

proc read_extraction { design } {
  exec env REPAIR_EXTRACT_DB=$design $::env(OPENROAD_EXE) -exit -no_init \
    -threads $::env(NUM_CORES) -no_splash $::repair_script >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/$design.spef
  }
}

proc count_violations { report } {
  set stream [open $report]
  set count [regexp -all -line {\(VIOLATED\)$} [read $stream]]
  close $stream
  return $count
}

proc report_corners { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set prefix $::env(REPORTS_DIR)/5_4_repair_${label}_$corner
    report_check_types -max_slew -violators -scenes $corner > $prefix.slew.rpt
    report_check_types -max_capacitance -violators -scenes $corner > $prefix.cap.rpt
    report_checks -path_delay max -scenes $corner -fields {slew capacitance fanout} \
      > $prefix.setup.rpt
    report_checks -path_delay min -scenes $corner -fields {slew capacitance fanout} \
      > $prefix.hold.rpt
    puts [format "Repair %s %s: setup %s ns (tns %s), hold %s ns (tns %s), slew %d, cap %d" \
      $label $corner \
      [sta::format_time [sta::worst_slack_scene $scene max] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 2] \
      [sta::format_time [sta::worst_slack_scene $scene min] 3] \
      [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 2] \
      [count_violations $prefix.slew.rpt] [count_violations $prefix.cap.rpt]]
  }
}

# Instance, master, pin, place and orientation of every pin on a signal net
proc net_pins { net } {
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

proc signal_nets { block } {
  lmap net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set net
  }
}

# FIGURES BEFORE REPAIR
load_design 5_4_more.odb 5_4_more.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

log_cmd remove_fillers
log_cmd global_route -start_incremental

# Placement estimates serve only the nets that the repair changes, because the
# extracted SPEF is read over them for every other net. With global-route
# estimates the repair legalizes every cell itself and stops on wire buffers
# over the SRAMs (DPL-0036).
log_cmd estimate_parasitics -placement

read_extraction 5_4_more
report_corners before

# REPAIR
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [dict create]
foreach net [signal_nets $block] {
  dict set pins_before [$net getName] [net_pins $net]
}

# Setup is mended by sizing alone. A setup buffer's new net in repair-1 was routed
# 177 um through the hub's west column with 0.71 pF and cost 1.9 ns. Buffer removal
# merges two nets' global routes, which fails on routes read back from the
# database (GRT-0703). Hold buffers stand beside their sinks.
repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing_helper -hold

set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    incr added
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    incr resized
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    lappend locked $inst
  }
}
set removed [expr { [dict size $masters] + $added - [llength [$block getInsts]] }]
puts "Repaired cells: $added added, $resized resized, $removed removed"

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move. They are
# placed again afterwards, or the next flow step would treat them as fixed.
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# STALE WIRES
# A net keeps its wires only when its pins, their cells and places are exactly as
# routed. Any other net is routed again from scratch.
set unrouted 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if { [dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr unrouted
}
puts "Nets to route after repair: $unrouted"

# ROUTING
log_cmd global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/5_4_repair_congestion.rpt

write_db $::env(RESULTS_DIR)/5_4_repair_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_repair_grt.sdc
