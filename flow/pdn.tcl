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

# Add M7 straps to carry the stack from M6 to M8; they take about 5% of the M7 tracks.
# At a 21.6 um pitch the M7 straps and the M6 spans between them gave most of the static drop
# (3.5% against 1.1% at this pitch in the grid trial on the placed database).
add_pdn_stripe -grid {core} -layer {M7} -width {0.288} -spacing {0.096} -pitch {10.8} -offset {2.0}

# Add the top straps, which are the block's supply pins. M8 and M9 carry no signals, so they
# run at the same 10.8 um pitch as M7.
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {0.4} -pitch {10.8} -offset {4.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {0.4} -pitch {10.8} -offset {4.0}

# Connect the layers
# Space the cuts from M6 upwards because pdngen's default arrays break the via spacing rules.
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach the SRAM supply pins on M4 from the M5 straps
define_pdn_grid -name {sram} -voltage_domains {CORE} -macro -cells {fakeram7_256x256} \
  -halo {2.16 2.16 2.16 2.16} -grid_over_boundary
add_pdn_stripe -grid {sram} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {1.2}
add_pdn_connect -grid {sram} -layers {M4 M5}
add_pdn_connect -grid {sram} -layers {M5 M6}

# The 256x32 banks are 8.36 um wide, so the 5.4 um pitch crosses them with one or two straps a
# supply. A dense M5 grid of their own reaches their M4 rails from every M6 strap above them.
define_pdn_grid -name {list} -voltage_domains {CORE} -macro -cells {fakeram7_256x32} \
  -halo {2.16 2.16 2.16 2.16} -grid_over_boundary
add_pdn_stripe -grid {list} -layer {M5} -width {0.12} -spacing {0.072} -pitch {1.08} -offset {0.3}
add_pdn_connect -grid {list} -layers {M4 M5}
add_pdn_connect -grid {list} -layers {M5 M6}
