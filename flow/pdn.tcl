# pcd_top power grid

# Connect supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Define the standard-cell grid with its supply pins on M9
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M8 M9}

# Follow the rows on M1 and M2
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins

# Run M5 north-south over everything, which also reaches the SRAMs' M4 pins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}

# Keep M6 sparse because it is the only east-west signal layer over the banks
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {10.8} -offset {1.0}

# Add sparse M7 straps to carry the stack from M6 to M8
# pdngen can't join M6 to M8 without a strap between them (PDN-0179), so these take about 3% of the M7 tracks.
add_pdn_stripe -grid {core} -layer {M7} -width {0.288} -spacing {0.096} -pitch {21.6} -offset {2.0}

# Add the top straps, which are the block's supply pins
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {0.4} -pitch {21.6} -offset {4.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {0.4} -pitch {21.6} -offset {4.0}

# Connect the layers
# Space the cuts from M6 upwards because pdngen's default arrays break the via spacing rules.
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the SRAM supply pins on M4 from the M5 straps
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram7_256x256 fakeram7_256x32} \
  -halo {2.16 2.16 2.16 2.16} -grid_over_boundary
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {1.2}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}
