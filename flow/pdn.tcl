# Power grid

source flow/setup.tcl
open_stage $build/2_3_pins.odb

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
# Rails follow the rows on M1 and M2, straps run on M5 and M6, and the M7
# straps are the block's supply pins, where the chip's M8 grid lands.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6 cuts 78 nm apart, because pdngen's default 34 nm breaks the deck's 45 nm V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Join the memories by M5 straps across their M4 rails
define_pdn_grid -name memories -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -orient {R0 MY} -halo {2.16 2.16 2.16 2.16} -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.675
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Check the grid before any cell is placed on it
check_supplies -floorplanning

write_db $build/2_floorplan.odb
