# Base outline
include = "signoff/lfib.limits.toml"
design = "design.json"

[files]
synth = "build/flow/base/synth/lfib.v"
def = "build/flow/base/final/lfib.def"
gds = "build/flow/base/final/lfib.gds"


# the kit's SRAM macros
[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# Modes: one SDC pair; SIGNOFF_MODE selects the clk period and holds scan_en in shift
[[mode]]
name = "func"
sdc = ["constraints/lfib.sdc", "constraints/lfib_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfib.sdc", "constraints/lfib_scan.sdc"]

# Port drivers and loads, and the budgets that the constraints keep in shift as well
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "prs_*"
modes = ["shift"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports: 30% of the clock's period for the tester
[[timing.port]]
name = "scan_in[7]"
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out[7]"
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2667]
output_ns = [0.0, 0.2667]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# scan is stitched in the layout; functional comparisons hold the enable low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[1:0]"]
reason = "APB addresses are word aligned; the byte offset is ignored"

[power]
workload = "test=workload"
