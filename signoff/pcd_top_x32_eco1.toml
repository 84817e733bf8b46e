include = ["signoff/pcd_top_x32.limits.toml", "build/pcd_top_x32/flow/eco1/frozen.toml"]
design = "build/eco1/src/designs/pcd_top_x32.json"

# ECO 1 on the signed-off layout (flow/eco1.tcl); the design and bench are the patched copy that
# scripts/eco_source.py writes, and files.synth is the patched RTL synthesized with the flow's settings.
[files]
synth = "build/pcd_top_x32/flow/results/asap7/pcd_top_x32/eco1/1_2_yosys.v"
odb = "build/pcd_top_x32/flow/results/asap7/pcd_top_x32/eco1/6_final.odb"
gds = "build/pcd_top_x32/flow/results/asap7/pcd_top_x32/eco1/6_final.gds"

# Placement, pins and outline of the base layout
# The ECO removes the logic of the registers that it changes, and the fill cells in the sites that the
# new cells take; flow/eco1.tcl writes their names into the included frozen.toml.
[frozen]
start = "build/pcd_top_x32/flow/results/asap7/pcd_top_x32/base/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "ports"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/pcd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcd_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are made by the flow after synthesis"

# Shift mode comes first: test_mode bypasses the reset synchronizers and the tester holds both resets.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan shift, and both resets are held inactive by the tester"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset from the SoC, synchronized in each domain"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hreset_core_sync.stage1"]
modes = ["func"]
reason = "the AHB reset also clears the core side of the register handshake through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_sub.request_toggle", "u_reg_core.acknowledge_toggle"]
reason = "request and acknowledge toggles of the register handshake, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_sub.request_address", "u_ahb_sub.request_wdata", "u_ahb_sub.request_write"]
reason = "held on hclk from the request toggle until the acknowledge returns; core_clk takes them only on a synchronized toggle change"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.acknowledge_error", "u_reg_core.acknowledge_rdata"]
reason = "held on core_clk from the acknowledge toggle until the next request; hclk takes them only on a synchronized toggle change"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY; the subordinate treats BUSY as IDLE, as a zero-wait subordinate may"


# ECO size, against the patch's eight flops and few tens of gates
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 200

# The ECO routes the whole layout again on its kept placement, because the incremental route of its
# nets did not finish on pcd_top (run record ECO 1, section Second pass). Such a route changed the
# wires of 35,694 nets here, and the bound leaves about a tenth over that.
[[goal]]
figure = "nets_rerouted"
max = 39000
