# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, upright M5 straps and M6 straps across the tile. The M6 straps are the
# tile's supply pins, which the top's M7 straps meet. Most of the static drop is along the thin
# M2 rails to the nearest M5 strap, and where a row starts beside a macro the first strap can
# lose its vias; at a strap pitch of 2.7 um that left 0.61% of drop on VSS at a clock buffer
# there, against 0.5% allowed. A pitch of 1.35 um halves the longest run of rail.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# SRAMS
# The SRAM supply pins are M4 bars across each macro; the M5 straps that pass over it reach
# them through vias.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells [list $bank_master $table_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
