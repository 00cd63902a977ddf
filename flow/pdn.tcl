# Power grid: Metal1 rails, TopMetal1 straps north-south, TopMetal2 straps
# east-west, and Metal5 straps over every SRAM

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The SRAMs' periphery (VDD!) and array (VDDARRAY!) both run from the core supply
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins

# Via1 to Via4 have 20 ohm a cut, so a strap pair every 50 um keeps the current
# through each stack down to the rails small. TopMetal1 runs out to the die
# edge, where the supply pins land on it.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 50.0 \
  -offset 20.0 -extend_to_boundary
# The kit's rule TM2.bR asks 5.0 um beside a TopMetal2 line wider than 5.0 um
# over a parallel run of more than 50 um, which each VDD and VSS pair has.
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 8.0 -spacing 5.0 -pitch 100.0 \
  -offset 20.0

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
set sram_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [$master getName] ni $sram_cells } {
    lappend sram_cells [$master getName]
  }
}

# The SRAM supply pins run north-south on Metal4, and VDD! covers only the
# periphery end (under 39 um in R0, the top in MX). A 25 um pitch from 5 um
# puts two VDD straps over that end in either orientation.
define_pdn_grid -macro -name sram_grid -voltage_domains CORE -cells $sram_cells \
  -halo {0 0 0 0}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -spacing 10.5 -pitch 25.0 \
  -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
