source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_DB) 2_floorplan.sdc

set failures 0
proc fail {message} {
  upvar failures failures
  puts "CI FAIL: $message"
  incr failures
}

# CONSTRAINTS
# The SDC is read again from its source, and every name in it must match.
set sdc_log [file join $::env(REPORTS_DIR) ci_sdc.log]
sta::redirect_file_begin $sdc_log
read_sdc $::env(RAILHEAD_SDC)
sta::redirect_file_end
set unmatched [regexp -all -line {not found|matches no|no .* matched} [read [open $sdc_log]]]
if {$unmatched > 0} {
  fail "$unmatched SDC names match nothing (see $sdc_log)"
}

set setup_log [file join $::env(REPORTS_DIR) ci_check_setup.log]
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set setup_report [string trim [read [open $setup_log]]]

# Tied port 1 clocks of the memories are constant by design, so an unclocked
# pin is a fault only when a tie cell does not drive it.
set kept {}
set tied 0
foreach line [split $setup_report "\n"] {
  set pin_name [string trim $line]
  if {[string match "*/clk1" $pin_name]} {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 1 && [string match "*__conb_1" [get_property [get_cells -of_objects $driver] ref_name]]} {
      incr tied
      continue
    }
  }
  if {[regexp {There are ([0-9]+) unclocked register/latch pins} $line]} {
    continue
  }
  lappend kept $line
}
puts "check_setup: $tied tied memory clock pins left unclocked by design"
if {[string trim [join $kept "\n"]] ne ""} {
  fail "check_setup reports problems (see $setup_log)"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "$name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, not 10"
}

# SUPPLIES
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fail "$net_name has no block pin"
  }
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$floating > 0} {
  fail "$floating supply pins are unconnected"
}
# Cells are not on their rows yet, so the grid is checked without them
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail "check_power_grid on $net_name: $message"
  }
}

if {$failures > 0} {
  puts "CI checks: $failures failed"
  exit 1
}
puts "CI checks passed"
