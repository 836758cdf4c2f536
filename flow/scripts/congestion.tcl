source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Global route with the routing stage's layer settings and its own arguments
# (GLOBAL_ROUTE_ARGS: fifteen rounds of rip-up). The clocks have no tree yet, so
# their nets are left out. Ten rounds, as before run place-17, stopped with
# overflow that the next five to twenty rounds remove (4 at the band mouth on
# place-14's placement at ten rounds, none at fifteen or thirty).
source $::env(PRE_GLOBAL_ROUTE_TCL)
set report_file $::env(REPORTS_DIR)/congestion_place.rpt
# The router writes the report only when overflow is left, so an old one goes first
file delete -force $report_file {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion_place-*.rpt]
global_route -congestion_report_file $report_file -skip_large_fanout_nets 200 \
  {*}$::env(GLOBAL_ROUTE_ARGS)

# OVERFLOW BY REGION
proc macro_box {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
    }
  }
}
lassign [macro_box "*u_imem?u_bank3"] - - imem_right band_bottom
lassign [macro_box "*u_imem?u_bank1"] - band_top
lassign [macro_box "*u_regfile?u_copy_b"] channel_left - channel_right channel_bottom
lassign [macro_box "*u_regfile?u_copy_a"] - channel_top
lassign [macro_box "*u_dmem?u_lane2"] lanes_left - - data_bottom
lassign [macro_box "*u_dmem?u_lane0"] - data_top

# First match wins: the mouths are 20 um either side of the band ends
set regions [list \
  "instruction band mouth" [expr {$imem_right - 20}] $band_bottom [expr {$imem_right + 20}] $band_top \
  "data band mouth" [expr {$lanes_left - 20}] $data_bottom [expr {$lanes_left + 20}] $data_top \
  "instruction band" 0 $band_bottom $imem_right $band_top \
  "register channel" $channel_left $channel_bottom $channel_right $channel_top \
  "data band" $lanes_left $data_bottom 10000 $data_top \
  "hub west column" $imem_right 0 $channel_left 10000 \
  "hub east column" $channel_right 0 $lanes_left 10000 \
  "over macros and rings" 0 0 10000 10000]

set totals [dict create]
foreach {name x1 y1 x2 y2} $regions {
  dict set totals $name [list 0 0]
}
# No report means no overflow; the Makefile holds that against the router's own
# final table in the log.
set text ""
if {[file exists $report_file]} {
  set stream [open $report_file]
  set text [read $stream]
  close $stream
} else {
  puts "The router wrote no congestion report: no overflow is left."
}
foreach {- overflow x1 y1 x2 y2} [regexp -all -inline \
    {overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  foreach {name rx1 ry1 rx2 ry2} $regions {
    if {$x >= $rx1 && $x < $rx2 && $y >= $ry1 && $y < $ry2} {
      lassign [dict get $totals $name] cells sum
      dict set totals $name [list [incr cells] [expr {$sum + $overflow}]]
      break
    }
  }
}
puts "\nOVERFLOW BY REGION (gcells, overflow)"
dict for {name values} $totals {
  puts [format "%-24s %6d %7d" $name {*}$values]
}
