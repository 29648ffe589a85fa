# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard-cell grid, with the M7 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 stripes every 2.7 um, because a row cut short by a memory's halo could end 5 um from the
# nearest stripe at 5.4 um, and clock buffers there dropped 7 mV through the follow-pin rails
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 straps at the widest width the layer allows, twice as dense as the M6 pitch needs, because they
# carry the current along the strip's height from the SoC's M8 straps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# vias from M6 to M7 at the kit's default pitch stand 34 nm apart where the rules want 45
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories: M5 stripes across their M4 supply bars, 1.35 um apart, since a memory's current
# spreads along bars of 5 ohm per um and at 2.7 um the weight memories dropped 7.7 mV at their pins
define_pdn_grid -name memories -voltage_domains CORE -macro -default \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.072 -pitch 1.35 -offset 0.675
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# weight memory at the south edge
set south_weight {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} {
    continue
  }
  if {$south_weight eq "" || [[$inst getBBox] yMin] < [[$south_weight getBBox] yMin]} {
    set south_weight $inst
  }
}

# it lies wholly below the first M8 strap at the worst offset, so its whole current enters at the
# M6 crossings next to the landing points. M6 stripes every 2.7 um over it share that current among
# twice the vias to the M7 pins, and wider M5 stripes carry it down the memory. Bank 1 closes its
# band to the west, so the router needs few tracks over it.
# -instances takes regular expressions, so the brackets and dots of the name are escaped
define_pdn_grid -name south_weight -voltage_domains CORE -macro \
  -instances [list ^[regsub -all {[\]\[.\\]} [$south_weight getName] {\\&}]\$]
add_pdn_stripe -grid south_weight -layer M5 -width 0.408 -spacing 0.072 -pitch 1.35 -offset 0.675
add_pdn_stripe -grid south_weight -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.489
add_pdn_connect -grid south_weight -layers {M4 M5}
add_pdn_connect -grid south_weight -layers {M5 M6}
add_pdn_connect -grid south_weight -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
