include = "signoff/pcd_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/pcd_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pcd_top/base/6_final.odb"
gds = "build/flow/results/asap7/pcd_top/base/6_final.gds"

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

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset from the SoC, synchronized in each domain"

# hresetn is released on hclk and used directly as the synchronous reset of the
# hclk domain, so it is timed with the AHB budget.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]
