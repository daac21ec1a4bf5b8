# Engine power grid, VDD and VSS up to M8, whose straps are the partition's supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name engine -voltage_domains CORE -pins M8
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.456 -pitch 6.0 -offset 1.0

# M8 straps
# Wide pairs on a 6 um pitch carry the lane's current up to the top's M9.
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.0

add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
# Stock M6 to M7 via arrays stand closer than the cut spacing rule allows.
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid engine -layers {M7 M8}

# SRAMs
# Their M4 rails join the M5 stripes that cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_64x28} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
