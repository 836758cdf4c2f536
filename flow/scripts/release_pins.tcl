# SRAM PIN CELLS
# sram_pins.tcl holds the capture flops and input drivers FIRM through global
# placement. From here on they are ordinary cells that repair may size and the
# legalizer may move.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "SRAM pin cells released: $released"
