# After the clock tree: SRAM clock pins, constraints with the built tree, repair, Vt swap

set block [ord::get_db_block]
set db [ord::get_db]

# Read the constraints again with the built tree, so that port budgets count from the mean clock arrival
# The scan swap after the floorplan rebuilds every flop, and the constraints written after it lost the
# -to pin of the two exceptions on hresetn's path into u_hreset_core_sync/stage1 (set_max_delay 2500 and
# the hold false path), which then covered every path from hresetn: up to release 1.2 the flow timed no
# hold from hresetn, and sign-off read +5.3 ps at FF on hresetn to u_ahb_sub/hreset_history[0]. Remove
# them before the constraints are read again; each stage after this one loads the SDC written here.
unset_path_exceptions -setup -from [get_ports hresetn]
unset_path_exceptions -hold -from [get_ports hresetn]
set ::clock_tree_built 1
source $::env(PCD_SDC_FUNC)

foreach port {hresetn ahb_haddr[0] pix_tvalid det_tready scan_in[0] scan_in[15]} {
  if {![llength [find_timing_paths -from [get_ports $port] -path_delay max]]} {
    error "post_cts: $port has no setup budget"
  }
  if {![llength [find_timing_paths -from [get_ports $port] -path_delay min]]} {
    error "post_cts: $port has no hold budget"
  }
}
estimate_parasitics -placement

# Give the leaf buffers far from their tap, in the channels between banks, a feed of their own
source $::env(PCD_ROOT)/flow/clock_channels.tcl

# Hang the SRAM clock pins on the register tree
source $::env(PCD_ROOT)/flow/sram_clock.tcl

# Move clock sinks that the tree builder left far from their leaf buffer
source $::env(PCD_ROOT)/flow/clock_sinks.tcl

# Put each scan chain in order of falling clock arrival, so that its links need no hold buffers
source $::env(PCD_ROOT)/flow/scan_reorder.tcl

# Choose the port budgets' reference register again, from the finished tree and its wires
# at_mean_arrival picks the register nearest the mean clock arrival from the arrivals that the timer has when
# the constraints are read; read once above, before the tree's edits and the parasitic estimate, its pick
# put a scan port's hold 2.6 ps above sign-off's figure on pcd_top's release 2.0 pass.
estimate_parasitics -placement
source $::env(PCD_SDC_FUNC)
puts "post_cts: references [array get ::clock_arrival::chosen]"

puts "post_cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_clock_skew

# Repair setup and hold with LVT and RVT, then legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Swap to SLVT where setup slack is still short, then return flops and clock gates to LVT
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_last_gasp -sequence "vt_swap"
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set returned 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|ICG)} $master] || ![regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L base]} continue
  $inst swapMaster [$db findMaster $base]
  incr returned
}
puts "post_cts: $returned flops and clock gates returned to LVT"

# Hold again after the swap, then legalize
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_connect
estimate_parasitics -placement

puts "post_cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
