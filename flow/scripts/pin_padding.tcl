# PIN-DENSE MASTERS
# Masters with 0.6 signal pins per um2 or more (the one- and two-input gates at
# drive 1) get a site of padding on their right, so no two of them abut. Detailed
# routing failed on met1 pin access where such gates were packed (runs/place-18.rst).
set pin_density_limit 0.6
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set padded {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ne "CORE" || [$master getWidth] == 0} {
      continue
    }
    set pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr pins
      }
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {$pins / $area >= $pin_density_limit} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -right 1
puts "Pin-dense masters padded by one site: [llength $padded]"
