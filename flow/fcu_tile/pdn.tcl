# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M5 straps are the supply pins of the tile. The top crosses them with
# horizontal M6 straps, so they run the full height of the core. At a 5.4 um
# pitch the state RAMs' current passed through the single V4 cut of one strap
# on each M4 rail, and the RAMs dropped 0.58% against the tile's 0.5% share,
# so the pitch is halved. On the outline of the die area goal, 0.9 um
# narrower, the RAMs dropped 0.59% again through 0.12 um straps, so the
# straps take the next valid width, 0.216 um.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.5 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# STATE RAMS
define_pdn_grid -name state_ram -voltage_domains CORE -macro -cells fakeram7_64x28 \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid state_ram -layers {M4 M5}
