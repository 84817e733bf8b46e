# pcd_top flow configuration from the clock tree to the GDS
#
# The stages up to placement read config.mk alone; the later stages read this file, so that
# a change here reruns the clock tree and what follows it, not synthesis.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Clock tree
# The tree builder starts at core_clk's pin mid-west and buffers a trunk to the centre of
# the sinks in the spine, where the balanced tree begins (clock_tree_synthesis joins the root
# to the top of its H-tree). BUFx12 keeps the trunk and the upper levels few and strong.
export PRE_CTS_TCL = $(PCD_ROOT)/flow/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_BUF_DISTANCE = 60

# The stock repair swaps to SLVT despite the dont-use list; post_cts.tcl swaps by slack instead.
export SKIP_VT_SWAP = 1
export SKIP_CRIT_VT_SWAP = 1

# Repair slew to 65% of the limit after the chain reorder and at global route. The detailed routes
# of long nets in the gather channel came out 10 to 30% slower than their estimate on the first
# full pass; on the closure pass, the 97 um net of one gather flop's output (shifted_pixels[21],
# x1 drive) had 16.9 fF of wire and 241 ps at SS by the placement estimate on the global-route
# database, and 24.3 fF and 335 ps extracted after routing (39% slower, over the 320 ps limit),
# which a 20% margin let through.
export SLEW_MARGIN = 35

# Repair slew once more after the global-route stage's timing repair (flow/grt_slew.tcl)
export POST_GLOBAL_ROUTE_TCL = $(PCD_ROOT)/flow/grt_slew.tcl

# Routing
# Clock wires on M4 to M7: M4 and M6 east-west, M5 and M7 north-south, above the local
# layers M2 and M3 that the cells' pins crowd. M8 and M9 carry the supply only.
export MIN_CLK_ROUTING_LAYER = M4

# Hold ECO on the routed database
# Margins at the fast corner on the ECO extraction, derived in the specification (section Test):
# the spread of hold between builds of one commit and between the flow's and sign-off's extraction,
# and for SRAM inputs the 10% of their 50 ps hold requirement that the typical-only view leaves out.
export PCD_HOLD_MARGIN = 6
export PCD_SRAM_HOLD_ALLOWANCE = 5

# The SRAMs ship no GDS of their own; the merge leaves their cells empty.
export GDS_ALLOW_EMPTY = fakeram7_.*
