source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_lines {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return $lines
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# CELLS
set counts [dict create added 0 removed 0 resized 0 displaced 0]
set eco_cells {}
foreach line [read_lines $::env(OBJECTS_DIR)/eco_cells.txt] {
  lassign $line kind name
  dict incr counts $kind
  if {$kind eq "added" && [$block findInst $name] ne "NULL"} {
    lappend eco_cells [$block findInst $name]
  }
}
puts [format "ECO cells: %d added (%d in the final database), %d removed, %d resized, %d fillers displaced" \
  [dict get $counts added] [llength $eco_cells] [dict get $counts removed] [dict get $counts resized] \
  [dict get $counts displaced]]

# FLAG BANK
# The hard-real-time flags feed the ECO's select logic, so their distance from the
# ECO's cells and the routed length of their nets to them are recorded.
set flags [lmap inst [$block getInsts] {
  if {![string match {u_lsu.hrt_flags*} [$inst getName]]} { continue }
  set inst
}]
set xs [lmap inst $flags {lindex [centre $inst] 0}]
set ys [lmap inst $flags {lindex [centre $inst] 1}]
set flag_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set flag_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set eco_xs [lmap inst $eco_cells {lindex [centre $inst] 0}]
set eco_ys [lmap inst $eco_cells {lindex [centre $inst] 1}]
puts [format "Flag bank: %d flops centred at (%.1f, %.1f) um" [llength $flags] $flag_x $flag_y]
puts [format "ECO cells centred at (%.1f, %.1f) um, %.1f um from the flag bank" \
  [expr {[tcl::mathop::+ {*}$eco_xs] / [llength $eco_xs]}] [expr {[tcl::mathop::+ {*}$eco_ys] / [llength $eco_ys]}] \
  [expr {abs([tcl::mathop::+ {*}$eco_xs] / [llength $eco_xs] - $flag_x) + abs([tcl::mathop::+ {*}$eco_ys] / [llength $eco_ys] - $flag_y)}]]

set flag_nets {}
foreach inst $flags {
  set net [[$inst findITerm Q] getNet]
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $eco_cells [$iterm getInst]] >= 0} {
      lappend flag_nets [$net getName]
      break
    }
  }
}
puts "Flag nets that reach ECO cells: [llength $flag_nets]"
foreach name $flag_nets {
  report_wire_length -net [get_nets $name] -detailed_route
}

# ROUTER VIOLATIONS ON CHANGED NETS
set changed [dict create]
foreach name [read_lines $::env(OBJECTS_DIR)/eco_nets.txt] {
  dict set changed $name 1
}
set report $::env(REPORTS_DIR)/5_4_diodes_drc.rpt
set total 0
set on_changed 0
if {[file exists $report]} {
  foreach line [read_lines $report] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr total
    } elseif {[regexp {^\s*srcs:(.*)$} $line - sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source - name] && [dict exists $changed $name]} {
          incr on_changed
          break
        }
      }
    }
  }
  puts "Router violations: $total, of which $on_changed on the ECO's changed nets"
} else {
  puts "Router violations: no report $report"
}
