read_db $::env(HANDOFF_ODB)
set stem $::env(HANDOFF_STEM)

# ABSTRACT
# Each occupied layer becomes one obstruction over the whole block, so the chip
# routes nothing across it. The met5 straps stay supply pins under that cover.
write_abstract_lef -bloat_occupied_layers $stem.lef

# NETLISTS
# Fill, tap and decap cells have no signal pin and appear only in the netlist
# with supplies. Antenna diodes stay in both, since their pins load the nets.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $stem.v
write_verilog -include_pwr_gnd $stem.pg.v
