source $::env(SCRIPTS_DIR)/load.tcl

# On a routed database the router can stop on a pin without an access point
# (DRT-1231) once an iteration rips up a wire there, even on a net that the ECO
# left alone. That net then loses its wires and the route starts again in a new
# session, since a second detailed_route in the same session began from 24,742
# violations where the first had 7,394.
set input $::env(ECO_ROUTE_INPUT)
set output $::env(ECO_ROUTE_OUTPUT)

# ONE ATTEMPT
if { [info exists ::env(ECO_ROUTE_ATTEMPT)] } {
  load_design $::env(ECO_ROUTE_ATTEMPT).odb $input.sdc
  set block [ord::get_db_block]

  set route_args {}
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend route_args -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt -verbose 1

  utl::teeStringBegin
  set failed [catch { log_cmd detailed_route {*}$route_args } message]
  set route_log [utl::teeStringEnd]
  if { $failed } {
    if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log - pin] } {
      puts "Error: $message"
      exit 1
    }
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts "Pin $pin has no access point: [$net getName] is routed again from scratch"
    odb::dbWire_destroy [$net getWire]
    write_db $::env(RESULTS_DIR)/${output}_retry.odb
    exit 3
  }

  check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.rpt
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/$output.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/$output.sdc
  exit 0
}

# ATTEMPTS
set attempt $input
for { set count 1 } { $count <= 8 } { incr count } {
  set failed [catch {
    exec env ECO_ROUTE_ATTEMPT=$attempt $::env(OPENROAD_EXE) -exit -no_init \
      -threads $::env(NUM_CORES) -no_splash [info script] >@ stdout 2>@ stderr
  } message details]
  if { !$failed } {
    exit 0
  }
  set code [dict get $details -errorcode]
  if { [lindex $code 0] ne "CHILDSTATUS" || [lindex $code 2] != 3 } {
    utl::error FLW 926 "Detailed routing failed: $message"
  }
  set attempt ${output}_retry
}
utl::error FLW 927 "Detailed routing stopped on pins without access points eight times"
