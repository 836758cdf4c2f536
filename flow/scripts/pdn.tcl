# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met5 straps are the block's supply pins and carry the current along the strip
# from both ends, so their width and pitch come from the drop estimate.
# met4 straps only bring it down to the rails, over at most 27 um.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.4 -offset 27.2
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 54.4 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRIDS
# Each SRAM has its own met3 and met4 ring. The met5 straps that cross it are joined
# to the met4 ring, and no core strap is drawn over it below met5.
set sram_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[$cell getType] eq "BLOCK"} {
      lappend sram_masters [$cell getName]
    }
  }
}
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $sram_masters \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}
