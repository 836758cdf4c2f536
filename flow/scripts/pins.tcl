set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  utl::error FLW 930 "No macro matches $pattern"
}

proc microns {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Hub columns and the instruction band mouth, from the placed macros
set band_bottom [microns [[macro_box "*u_imem?u_bank2"] yMax]]
set band_top [microns [[macro_box "*u_imem?u_bank0"] yMin]]
set hub_west_left [microns [[macro_box "*u_imem?u_bank1"] xMax]]
set hub_west_right [microns [[macro_box "*u_regfile?u_copy_a"] xMin]]
set hub_east_left [microns [[macro_box "*u_regfile?u_copy_a"] xMax]]
set hub_east_right [microns [[macro_box "*u_dmem?u_lane0"] xMin]]

set margin 15.0
proc span {low high margin} {
  return "[expr {$low + $margin}]-[expr {$high - $margin}]"
}

# WEST: clocks, resets and scan in the instruction band mouth
set_io_pin_constraint -region left:[span $band_bottom $band_top $margin] -pin_names {
  clk_core clk_fabric rst_core_n rst_fabric_n scan_en scan_mode scan_in[*] scan_out[*]
}

# NORTH: host slave over the hub's west column
set_io_pin_constraint -region top:[span $hub_west_left $hub_west_right $margin] -pin_names {hs_*}

# SOUTH: events and deadline misses over the west column, peripheral master over the east column
set_io_pin_constraint -region bottom:[span $hub_west_left $hub_west_right $margin] \
  -pin_names {event_in[*] deadline_miss[*]}
set_io_pin_constraint -region bottom:[span $hub_east_left $hub_east_right $margin] -pin_names {pm_*}
