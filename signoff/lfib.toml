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

# Egress order registers
[[retimed]]
registers = ["u_egress.ahead*"]
reason = "The order array ahead is declared 24 by 24, but only the pairs j < i are written. The RTL reading keeps 135 registers of the unwritten half, which have no partner in the netlist, and the egress output registers then find no partner either. Synthesis keeps all 276 written pairs under their own names, and the flow's equivalence check proves the stitched netlist equal to the RTL with scan_en at 0"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "The register map is word addressed, so the byte offset of the APB address is not decoded"

[[allow]]
what = "unread_input"
names = [
  "prs_lse[96]", "prs_lse[97]", "prs_lse[98]", "prs_lse[99]", "prs_lse[100]", "prs_lse[101]", "prs_lse[102]", "prs_lse[103]",
  "prs_lse[104]", "prs_lse[105]", "prs_lse[106]", "prs_lse[107]", "prs_lse[108]", "prs_lse[109]", "prs_lse[110]", "prs_lse[111]",
  "prs_lse[112]", "prs_lse[113]", "prs_lse[114]", "prs_lse[115]", "prs_lse[116]", "prs_lse[117]", "prs_lse[118]", "prs_lse[119]",
  "prs_lse[120]", "prs_lse[121]", "prs_lse[122]", "prs_lse[123]", "prs_lse[124]", "prs_lse[125]", "prs_lse[126]", "prs_lse[127]",
  "prs_lse[224]", "prs_lse[225]", "prs_lse[226]", "prs_lse[227]", "prs_lse[228]", "prs_lse[229]", "prs_lse[230]", "prs_lse[231]",
  "prs_lse[232]", "prs_lse[233]", "prs_lse[234]", "prs_lse[235]", "prs_lse[236]", "prs_lse[237]", "prs_lse[238]", "prs_lse[239]",
  "prs_lse[240]", "prs_lse[241]", "prs_lse[242]", "prs_lse[243]", "prs_lse[244]", "prs_lse[245]", "prs_lse[246]", "prs_lse[247]",
  "prs_lse[248]", "prs_lse[249]", "prs_lse[250]", "prs_lse[251]", "prs_lse[252]", "prs_lse[253]", "prs_lse[254]", "prs_lse[255]",
]
reason = "These are stack entry 3 of descriptors 0 and 1. A descriptor makes at most three passes, which look up entries 0 to 2, and results carry only the looked-up entry, so entry 3 stays with the packet"

# APB crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_port.request"]
to = ["u_control.u_apb_core.u_request_sync.first"]
reason = "The request is a pclk flip-flop with no logic after it, sampled in clk by the two-flop synchronizer u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_core.acknowledge"]
to = ["u_control.u_apb_port.u_acknowledge_sync.first"]
reason = "The acknowledge is a clk flip-flop with no logic after it, sampled in pclk by the two-flop synchronizer u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_port.held_write", "u_control.u_apb_port.held_address", "u_control.u_apb_port.held_wdata"]
to = ["u_control.u_apb_core.write", "u_control.u_apb_core.address", "u_control.u_apb_core.wdata"]
reason = "The held request loads at the pclk edge that raises the request and stays unchanged until the request has fallen and the acknowledge has fallen behind it. The clk side copies it through the clock gate u_request_gate, opened on the rising edge of the request out of u_request_sync, at least two clk edges after the data were launched"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_core.response_error", "u_control.u_apb_core.response_data"]
to = ["u_control.u_apb_port.apb_pslverr", "u_control.u_apb_port.apb_prdata"]
reason = "The held response loads at the clk edge that raises the acknowledge and stays unchanged until the next request is served. The pclk side takes it into apb_prdata and apb_pslverr only in the cycle that the acknowledge out of u_acknowledge_sync completes the transfer"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_rst_sync.first"]
reason = "The raw core reset enters clk only through the two-flop synchronizer u_rst_sync, whose output is the synchronous core reset"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_control.u_presetn_pclk.first", "u_control.u_presetn_clk.first"]
reason = "The raw APB reset enters each clock only through its own two-flop synchronizer, u_presetn_pclk for the APB side and u_presetn_clk for the clk side of the crossing"

[power]
workload = "test=workload"
# Feed points where the chip's M8 straps, at most 10.8 um apart per net, cross
# the block's M7 supply pins; generated by flow/ir_drop.tcl (make ir-drop)
sources.VDD = [
  ["M7", 7.480, 3.780], ["M7", 7.480, 14.580], ["M7", 7.480, 25.380], ["M7", 7.480, 36.180], ["M7", 7.480, 46.980], ["M7", 7.480, 57.780], ["M7", 7.480, 68.580], ["M7", 7.480, 79.380], ["M7", 7.480, 90.180], ["M7", 7.480, 100.980], ["M7", 7.480, 111.780], ["M7", 7.480, 122.580], ["M7", 7.480, 133.380], ["M7", 7.480, 144.180], ["M7", 7.480, 154.980], ["M7", 7.480, 165.780], ["M7", 7.480, 176.580], ["M7", 7.480, 187.380],
  ["M7", 18.280, 3.780], ["M7", 18.280, 14.580], ["M7", 18.280, 25.380], ["M7", 18.280, 36.180], ["M7", 18.280, 46.980], ["M7", 18.280, 57.780], ["M7", 18.280, 68.580], ["M7", 18.280, 79.380], ["M7", 18.280, 90.180], ["M7", 18.280, 100.980], ["M7", 18.280, 111.780], ["M7", 18.280, 122.580], ["M7", 18.280, 133.380], ["M7", 18.280, 144.180], ["M7", 18.280, 154.980], ["M7", 18.280, 165.780], ["M7", 18.280, 176.580], ["M7", 18.280, 187.380],
  ["M7", 29.080, 3.780], ["M7", 29.080, 14.580], ["M7", 29.080, 25.380], ["M7", 29.080, 36.180], ["M7", 29.080, 46.980], ["M7", 29.080, 57.780], ["M7", 29.080, 68.580], ["M7", 29.080, 79.380], ["M7", 29.080, 90.180], ["M7", 29.080, 100.980], ["M7", 29.080, 111.780], ["M7", 29.080, 122.580], ["M7", 29.080, 133.380], ["M7", 29.080, 144.180], ["M7", 29.080, 154.980], ["M7", 29.080, 165.780], ["M7", 29.080, 176.580], ["M7", 29.080, 187.380],
  ["M7", 39.880, 3.780], ["M7", 39.880, 14.580], ["M7", 39.880, 25.380], ["M7", 39.880, 36.180], ["M7", 39.880, 46.980], ["M7", 39.880, 57.780], ["M7", 39.880, 68.580], ["M7", 39.880, 79.380], ["M7", 39.880, 90.180], ["M7", 39.880, 100.980], ["M7", 39.880, 111.780], ["M7", 39.880, 122.580], ["M7", 39.880, 133.380], ["M7", 39.880, 144.180], ["M7", 39.880, 154.980], ["M7", 39.880, 165.780], ["M7", 39.880, 176.580], ["M7", 39.880, 187.380],
  ["M7", 50.680, 3.780], ["M7", 50.680, 14.580], ["M7", 50.680, 25.380], ["M7", 50.680, 36.180], ["M7", 50.680, 46.980], ["M7", 50.680, 57.780], ["M7", 50.680, 68.580], ["M7", 50.680, 79.380], ["M7", 50.680, 90.180], ["M7", 50.680, 100.980], ["M7", 50.680, 111.780], ["M7", 50.680, 122.580], ["M7", 50.680, 133.380], ["M7", 50.680, 144.180], ["M7", 50.680, 154.980], ["M7", 50.680, 165.780], ["M7", 50.680, 176.580], ["M7", 50.680, 187.380],
  ["M7", 61.480, 3.780], ["M7", 61.480, 14.580], ["M7", 61.480, 25.380], ["M7", 61.480, 36.180], ["M7", 61.480, 46.980], ["M7", 61.480, 57.780], ["M7", 61.480, 68.580], ["M7", 61.480, 79.380], ["M7", 61.480, 90.180], ["M7", 61.480, 100.980], ["M7", 61.480, 111.780], ["M7", 61.480, 122.580], ["M7", 61.480, 133.380], ["M7", 61.480, 144.180], ["M7", 61.480, 154.980], ["M7", 61.480, 165.780], ["M7", 61.480, 176.580], ["M7", 61.480, 187.380],
  ["M7", 72.280, 3.780], ["M7", 72.280, 14.580], ["M7", 72.280, 25.380], ["M7", 72.280, 36.180], ["M7", 72.280, 46.980], ["M7", 72.280, 57.780], ["M7", 72.280, 68.580], ["M7", 72.280, 79.380], ["M7", 72.280, 90.180], ["M7", 72.280, 100.980], ["M7", 72.280, 111.780], ["M7", 72.280, 122.580], ["M7", 72.280, 133.380], ["M7", 72.280, 144.180], ["M7", 72.280, 154.980], ["M7", 72.280, 165.780], ["M7", 72.280, 176.580], ["M7", 72.280, 187.380],
  ["M7", 83.080, 3.780], ["M7", 83.080, 14.580], ["M7", 83.080, 25.380], ["M7", 83.080, 36.180], ["M7", 83.080, 46.980], ["M7", 83.080, 57.780], ["M7", 83.080, 68.580], ["M7", 83.080, 79.380], ["M7", 83.080, 90.180], ["M7", 83.080, 100.980], ["M7", 83.080, 111.780], ["M7", 83.080, 122.580], ["M7", 83.080, 133.380], ["M7", 83.080, 144.180], ["M7", 83.080, 154.980], ["M7", 83.080, 165.780], ["M7", 83.080, 176.580], ["M7", 83.080, 187.380],
  ["M7", 93.880, 3.780], ["M7", 93.880, 14.580], ["M7", 93.880, 25.380], ["M7", 93.880, 36.180], ["M7", 93.880, 46.980], ["M7", 93.880, 57.780], ["M7", 93.880, 68.580], ["M7", 93.880, 79.380], ["M7", 93.880, 90.180], ["M7", 93.880, 100.980], ["M7", 93.880, 111.780], ["M7", 93.880, 122.580], ["M7", 93.880, 133.380], ["M7", 93.880, 144.180], ["M7", 93.880, 154.980], ["M7", 93.880, 165.780], ["M7", 93.880, 176.580], ["M7", 93.880, 187.380],
  ["M7", 104.680, 3.780], ["M7", 104.680, 14.580], ["M7", 104.680, 25.380], ["M7", 104.680, 36.180], ["M7", 104.680, 46.980], ["M7", 104.680, 57.780], ["M7", 104.680, 68.580], ["M7", 104.680, 79.380], ["M7", 104.680, 90.180], ["M7", 104.680, 100.980], ["M7", 104.680, 111.780], ["M7", 104.680, 122.580], ["M7", 104.680, 133.380], ["M7", 104.680, 144.180], ["M7", 104.680, 154.980], ["M7", 104.680, 165.780], ["M7", 104.680, 176.580], ["M7", 104.680, 187.380],
  ["M7", 115.480, 3.780], ["M7", 115.480, 14.580], ["M7", 115.480, 25.380], ["M7", 115.480, 36.180], ["M7", 115.480, 46.980], ["M7", 115.480, 57.780], ["M7", 115.480, 68.580], ["M7", 115.480, 79.380], ["M7", 115.480, 90.180], ["M7", 115.480, 100.980], ["M7", 115.480, 111.780], ["M7", 115.480, 122.580], ["M7", 115.480, 133.380], ["M7", 115.480, 144.180], ["M7", 115.480, 154.980], ["M7", 115.480, 165.780], ["M7", 115.480, 176.580], ["M7", 115.480, 187.380],
  ["M7", 126.280, 3.780], ["M7", 126.280, 14.580], ["M7", 126.280, 25.380], ["M7", 126.280, 36.180], ["M7", 126.280, 46.980], ["M7", 126.280, 57.780], ["M7", 126.280, 68.580], ["M7", 126.280, 79.380], ["M7", 126.280, 90.180], ["M7", 126.280, 100.980], ["M7", 126.280, 111.780], ["M7", 126.280, 122.580], ["M7", 126.280, 133.380], ["M7", 126.280, 144.180], ["M7", 126.280, 154.980], ["M7", 126.280, 165.780], ["M7", 126.280, 176.580], ["M7", 126.280, 187.380],
  ["M7", 137.080, 3.780], ["M7", 137.080, 14.580], ["M7", 137.080, 25.380], ["M7", 137.080, 36.180], ["M7", 137.080, 46.980], ["M7", 137.080, 57.780], ["M7", 137.080, 68.580], ["M7", 137.080, 79.380], ["M7", 137.080, 90.180], ["M7", 137.080, 100.980], ["M7", 137.080, 111.780], ["M7", 137.080, 122.580], ["M7", 137.080, 133.380], ["M7", 137.080, 144.180], ["M7", 137.080, 154.980], ["M7", 137.080, 165.780], ["M7", 137.080, 176.580], ["M7", 137.080, 187.380],
  ["M7", 147.880, 3.780], ["M7", 147.880, 14.580], ["M7", 147.880, 25.380], ["M7", 147.880, 36.180], ["M7", 147.880, 46.980], ["M7", 147.880, 57.780], ["M7", 147.880, 68.580], ["M7", 147.880, 79.380], ["M7", 147.880, 90.180], ["M7", 147.880, 100.980], ["M7", 147.880, 111.780], ["M7", 147.880, 122.580], ["M7", 147.880, 133.380], ["M7", 147.880, 144.180], ["M7", 147.880, 154.980], ["M7", 147.880, 165.780], ["M7", 147.880, 176.580], ["M7", 147.880, 187.380],
  ["M7", 158.680, 3.780], ["M7", 158.680, 14.580], ["M7", 158.680, 25.380], ["M7", 158.680, 36.180], ["M7", 158.680, 46.980], ["M7", 158.680, 57.780], ["M7", 158.680, 68.580], ["M7", 158.680, 79.380], ["M7", 158.680, 90.180], ["M7", 158.680, 100.980], ["M7", 158.680, 111.780], ["M7", 158.680, 122.580], ["M7", 158.680, 133.380], ["M7", 158.680, 144.180], ["M7", 158.680, 154.980], ["M7", 158.680, 165.780], ["M7", 158.680, 176.580], ["M7", 158.680, 187.380],
  ["M7", 169.480, 3.780], ["M7", 169.480, 14.580], ["M7", 169.480, 25.380], ["M7", 169.480, 36.180], ["M7", 169.480, 46.980], ["M7", 169.480, 57.780], ["M7", 169.480, 68.580], ["M7", 169.480, 79.380], ["M7", 169.480, 90.180], ["M7", 169.480, 100.980], ["M7", 169.480, 111.780], ["M7", 169.480, 122.580], ["M7", 169.480, 133.380], ["M7", 169.480, 144.180], ["M7", 169.480, 154.980], ["M7", 169.480, 165.780], ["M7", 169.480, 176.580], ["M7", 169.480, 187.380],
  ["M7", 180.280, 3.780], ["M7", 180.280, 14.580], ["M7", 180.280, 25.380], ["M7", 180.280, 36.180], ["M7", 180.280, 46.980], ["M7", 180.280, 57.780], ["M7", 180.280, 68.580], ["M7", 180.280, 79.380], ["M7", 180.280, 90.180], ["M7", 180.280, 100.980], ["M7", 180.280, 111.780], ["M7", 180.280, 122.580], ["M7", 180.280, 133.380], ["M7", 180.280, 144.180], ["M7", 180.280, 154.980], ["M7", 180.280, 165.780], ["M7", 180.280, 176.580], ["M7", 180.280, 187.380],
  ["M7", 191.080, 3.780], ["M7", 191.080, 14.580], ["M7", 191.080, 25.380], ["M7", 191.080, 36.180], ["M7", 191.080, 46.980], ["M7", 191.080, 57.780], ["M7", 191.080, 68.580], ["M7", 191.080, 79.380], ["M7", 191.080, 90.180], ["M7", 191.080, 100.980], ["M7", 191.080, 111.780], ["M7", 191.080, 122.580], ["M7", 191.080, 133.380], ["M7", 191.080, 144.180], ["M7", 191.080, 154.980], ["M7", 191.080, 165.780], ["M7", 191.080, 176.580], ["M7", 191.080, 187.380],
  ["M7", 201.880, 3.780], ["M7", 201.880, 14.580], ["M7", 201.880, 25.380], ["M7", 201.880, 36.180], ["M7", 201.880, 46.980], ["M7", 201.880, 57.780], ["M7", 201.880, 68.580], ["M7", 201.880, 79.380], ["M7", 201.880, 90.180], ["M7", 201.880, 100.980], ["M7", 201.880, 111.780], ["M7", 201.880, 122.580], ["M7", 201.880, 133.380], ["M7", 201.880, 144.180], ["M7", 201.880, 154.980], ["M7", 201.880, 165.780], ["M7", 201.880, 176.580], ["M7", 201.880, 187.380],
  ["M7", 212.680, 3.780], ["M7", 212.680, 14.580], ["M7", 212.680, 25.380], ["M7", 212.680, 36.180], ["M7", 212.680, 46.980], ["M7", 212.680, 57.780], ["M7", 212.680, 68.580], ["M7", 212.680, 79.380], ["M7", 212.680, 90.180], ["M7", 212.680, 100.980], ["M7", 212.680, 111.780], ["M7", 212.680, 122.580], ["M7", 212.680, 133.380], ["M7", 212.680, 144.180], ["M7", 212.680, 154.980], ["M7", 212.680, 165.780], ["M7", 212.680, 176.580], ["M7", 212.680, 187.380],
  ["M7", 223.480, 3.780], ["M7", 223.480, 14.580], ["M7", 223.480, 25.380], ["M7", 223.480, 36.180], ["M7", 223.480, 46.980], ["M7", 223.480, 57.780], ["M7", 223.480, 68.580], ["M7", 223.480, 79.380], ["M7", 223.480, 90.180], ["M7", 223.480, 100.980], ["M7", 223.480, 111.780], ["M7", 223.480, 122.580], ["M7", 223.480, 133.380], ["M7", 223.480, 144.180], ["M7", 223.480, 154.980], ["M7", 223.480, 165.780], ["M7", 223.480, 176.580], ["M7", 223.480, 187.380],
]
sources.VSS = [
  ["M7", 2.080, 9.180], ["M7", 2.080, 19.980], ["M7", 2.080, 30.780], ["M7", 2.080, 41.580], ["M7", 2.080, 52.380], ["M7", 2.080, 63.180], ["M7", 2.080, 73.980], ["M7", 2.080, 84.780], ["M7", 2.080, 95.580], ["M7", 2.080, 106.380], ["M7", 2.080, 117.180], ["M7", 2.080, 127.980], ["M7", 2.080, 138.780], ["M7", 2.080, 149.580], ["M7", 2.080, 160.380], ["M7", 2.080, 171.180], ["M7", 2.080, 181.980], ["M7", 2.080, 192.780],
  ["M7", 12.880, 9.180], ["M7", 12.880, 19.980], ["M7", 12.880, 30.780], ["M7", 12.880, 41.580], ["M7", 12.880, 52.380], ["M7", 12.880, 63.180], ["M7", 12.880, 73.980], ["M7", 12.880, 84.780], ["M7", 12.880, 95.580], ["M7", 12.880, 106.380], ["M7", 12.880, 117.180], ["M7", 12.880, 127.980], ["M7", 12.880, 138.780], ["M7", 12.880, 149.580], ["M7", 12.880, 160.380], ["M7", 12.880, 171.180], ["M7", 12.880, 181.980], ["M7", 12.880, 192.780],
  ["M7", 23.680, 9.180], ["M7", 23.680, 19.980], ["M7", 23.680, 30.780], ["M7", 23.680, 41.580], ["M7", 23.680, 52.380], ["M7", 23.680, 63.180], ["M7", 23.680, 73.980], ["M7", 23.680, 84.780], ["M7", 23.680, 95.580], ["M7", 23.680, 106.380], ["M7", 23.680, 117.180], ["M7", 23.680, 127.980], ["M7", 23.680, 138.780], ["M7", 23.680, 149.580], ["M7", 23.680, 160.380], ["M7", 23.680, 171.180], ["M7", 23.680, 181.980], ["M7", 23.680, 192.780],
  ["M7", 34.480, 9.180], ["M7", 34.480, 19.980], ["M7", 34.480, 30.780], ["M7", 34.480, 41.580], ["M7", 34.480, 52.380], ["M7", 34.480, 63.180], ["M7", 34.480, 73.980], ["M7", 34.480, 84.780], ["M7", 34.480, 95.580], ["M7", 34.480, 106.380], ["M7", 34.480, 117.180], ["M7", 34.480, 127.980], ["M7", 34.480, 138.780], ["M7", 34.480, 149.580], ["M7", 34.480, 160.380], ["M7", 34.480, 171.180], ["M7", 34.480, 181.980], ["M7", 34.480, 192.780],
  ["M7", 45.280, 9.180], ["M7", 45.280, 19.980], ["M7", 45.280, 30.780], ["M7", 45.280, 41.580], ["M7", 45.280, 52.380], ["M7", 45.280, 63.180], ["M7", 45.280, 73.980], ["M7", 45.280, 84.780], ["M7", 45.280, 95.580], ["M7", 45.280, 106.380], ["M7", 45.280, 117.180], ["M7", 45.280, 127.980], ["M7", 45.280, 138.780], ["M7", 45.280, 149.580], ["M7", 45.280, 160.380], ["M7", 45.280, 171.180], ["M7", 45.280, 181.980], ["M7", 45.280, 192.780],
  ["M7", 56.080, 9.180], ["M7", 56.080, 19.980], ["M7", 56.080, 30.780], ["M7", 56.080, 41.580], ["M7", 56.080, 52.380], ["M7", 56.080, 63.180], ["M7", 56.080, 73.980], ["M7", 56.080, 84.780], ["M7", 56.080, 95.580], ["M7", 56.080, 106.380], ["M7", 56.080, 117.180], ["M7", 56.080, 127.980], ["M7", 56.080, 138.780], ["M7", 56.080, 149.580], ["M7", 56.080, 160.380], ["M7", 56.080, 171.180], ["M7", 56.080, 181.980], ["M7", 56.080, 192.780],
  ["M7", 66.880, 9.180], ["M7", 66.880, 19.980], ["M7", 66.880, 30.780], ["M7", 66.880, 41.580], ["M7", 66.880, 52.380], ["M7", 66.880, 63.180], ["M7", 66.880, 73.980], ["M7", 66.880, 84.780], ["M7", 66.880, 95.580], ["M7", 66.880, 106.380], ["M7", 66.880, 117.180], ["M7", 66.880, 127.980], ["M7", 66.880, 138.780], ["M7", 66.880, 149.580], ["M7", 66.880, 160.380], ["M7", 66.880, 171.180], ["M7", 66.880, 181.980], ["M7", 66.880, 192.780],
  ["M7", 77.680, 9.180], ["M7", 77.680, 19.980], ["M7", 77.680, 30.780], ["M7", 77.680, 41.580], ["M7", 77.680, 52.380], ["M7", 77.680, 63.180], ["M7", 77.680, 73.980], ["M7", 77.680, 84.780], ["M7", 77.680, 95.580], ["M7", 77.680, 106.380], ["M7", 77.680, 117.180], ["M7", 77.680, 127.980], ["M7", 77.680, 138.780], ["M7", 77.680, 149.580], ["M7", 77.680, 160.380], ["M7", 77.680, 171.180], ["M7", 77.680, 181.980], ["M7", 77.680, 192.780],
  ["M7", 88.480, 9.180], ["M7", 88.480, 19.980], ["M7", 88.480, 30.780], ["M7", 88.480, 41.580], ["M7", 88.480, 52.380], ["M7", 88.480, 63.180], ["M7", 88.480, 73.980], ["M7", 88.480, 84.780], ["M7", 88.480, 95.580], ["M7", 88.480, 106.380], ["M7", 88.480, 117.180], ["M7", 88.480, 127.980], ["M7", 88.480, 138.780], ["M7", 88.480, 149.580], ["M7", 88.480, 160.380], ["M7", 88.480, 171.180], ["M7", 88.480, 181.980], ["M7", 88.480, 192.780],
  ["M7", 99.280, 9.180], ["M7", 99.280, 19.980], ["M7", 99.280, 30.780], ["M7", 99.280, 41.580], ["M7", 99.280, 52.380], ["M7", 99.280, 63.180], ["M7", 99.280, 73.980], ["M7", 99.280, 84.780], ["M7", 99.280, 95.580], ["M7", 99.280, 106.380], ["M7", 99.280, 117.180], ["M7", 99.280, 127.980], ["M7", 99.280, 138.780], ["M7", 99.280, 149.580], ["M7", 99.280, 160.380], ["M7", 99.280, 171.180], ["M7", 99.280, 181.980], ["M7", 99.280, 192.780],
  ["M7", 110.080, 9.180], ["M7", 110.080, 19.980], ["M7", 110.080, 30.780], ["M7", 110.080, 41.580], ["M7", 110.080, 52.380], ["M7", 110.080, 63.180], ["M7", 110.080, 73.980], ["M7", 110.080, 84.780], ["M7", 110.080, 95.580], ["M7", 110.080, 106.380], ["M7", 110.080, 117.180], ["M7", 110.080, 127.980], ["M7", 110.080, 138.780], ["M7", 110.080, 149.580], ["M7", 110.080, 160.380], ["M7", 110.080, 171.180], ["M7", 110.080, 181.980], ["M7", 110.080, 192.780],
  ["M7", 120.880, 9.180], ["M7", 120.880, 19.980], ["M7", 120.880, 30.780], ["M7", 120.880, 41.580], ["M7", 120.880, 52.380], ["M7", 120.880, 63.180], ["M7", 120.880, 73.980], ["M7", 120.880, 84.780], ["M7", 120.880, 95.580], ["M7", 120.880, 106.380], ["M7", 120.880, 117.180], ["M7", 120.880, 127.980], ["M7", 120.880, 138.780], ["M7", 120.880, 149.580], ["M7", 120.880, 160.380], ["M7", 120.880, 171.180], ["M7", 120.880, 181.980], ["M7", 120.880, 192.780],
  ["M7", 131.680, 9.180], ["M7", 131.680, 19.980], ["M7", 131.680, 30.780], ["M7", 131.680, 41.580], ["M7", 131.680, 52.380], ["M7", 131.680, 63.180], ["M7", 131.680, 73.980], ["M7", 131.680, 84.780], ["M7", 131.680, 95.580], ["M7", 131.680, 106.380], ["M7", 131.680, 117.180], ["M7", 131.680, 127.980], ["M7", 131.680, 138.780], ["M7", 131.680, 149.580], ["M7", 131.680, 160.380], ["M7", 131.680, 171.180], ["M7", 131.680, 181.980], ["M7", 131.680, 192.780],
  ["M7", 142.480, 9.180], ["M7", 142.480, 19.980], ["M7", 142.480, 30.780], ["M7", 142.480, 41.580], ["M7", 142.480, 52.380], ["M7", 142.480, 63.180], ["M7", 142.480, 73.980], ["M7", 142.480, 84.780], ["M7", 142.480, 95.580], ["M7", 142.480, 106.380], ["M7", 142.480, 117.180], ["M7", 142.480, 127.980], ["M7", 142.480, 138.780], ["M7", 142.480, 149.580], ["M7", 142.480, 160.380], ["M7", 142.480, 171.180], ["M7", 142.480, 181.980], ["M7", 142.480, 192.780],
  ["M7", 153.280, 9.180], ["M7", 153.280, 19.980], ["M7", 153.280, 30.780], ["M7", 153.280, 41.580], ["M7", 153.280, 52.380], ["M7", 153.280, 63.180], ["M7", 153.280, 73.980], ["M7", 153.280, 84.780], ["M7", 153.280, 95.580], ["M7", 153.280, 106.380], ["M7", 153.280, 117.180], ["M7", 153.280, 127.980], ["M7", 153.280, 138.780], ["M7", 153.280, 149.580], ["M7", 153.280, 160.380], ["M7", 153.280, 171.180], ["M7", 153.280, 181.980], ["M7", 153.280, 192.780],
  ["M7", 164.080, 9.180], ["M7", 164.080, 19.980], ["M7", 164.080, 30.780], ["M7", 164.080, 41.580], ["M7", 164.080, 52.380], ["M7", 164.080, 63.180], ["M7", 164.080, 73.980], ["M7", 164.080, 84.780], ["M7", 164.080, 95.580], ["M7", 164.080, 106.380], ["M7", 164.080, 117.180], ["M7", 164.080, 127.980], ["M7", 164.080, 138.780], ["M7", 164.080, 149.580], ["M7", 164.080, 160.380], ["M7", 164.080, 171.180], ["M7", 164.080, 181.980], ["M7", 164.080, 192.780],
  ["M7", 174.880, 9.180], ["M7", 174.880, 19.980], ["M7", 174.880, 30.780], ["M7", 174.880, 41.580], ["M7", 174.880, 52.380], ["M7", 174.880, 63.180], ["M7", 174.880, 73.980], ["M7", 174.880, 84.780], ["M7", 174.880, 95.580], ["M7", 174.880, 106.380], ["M7", 174.880, 117.180], ["M7", 174.880, 127.980], ["M7", 174.880, 138.780], ["M7", 174.880, 149.580], ["M7", 174.880, 160.380], ["M7", 174.880, 171.180], ["M7", 174.880, 181.980], ["M7", 174.880, 192.780],
  ["M7", 185.680, 9.180], ["M7", 185.680, 19.980], ["M7", 185.680, 30.780], ["M7", 185.680, 41.580], ["M7", 185.680, 52.380], ["M7", 185.680, 63.180], ["M7", 185.680, 73.980], ["M7", 185.680, 84.780], ["M7", 185.680, 95.580], ["M7", 185.680, 106.380], ["M7", 185.680, 117.180], ["M7", 185.680, 127.980], ["M7", 185.680, 138.780], ["M7", 185.680, 149.580], ["M7", 185.680, 160.380], ["M7", 185.680, 171.180], ["M7", 185.680, 181.980], ["M7", 185.680, 192.780],
  ["M7", 196.480, 9.180], ["M7", 196.480, 19.980], ["M7", 196.480, 30.780], ["M7", 196.480, 41.580], ["M7", 196.480, 52.380], ["M7", 196.480, 63.180], ["M7", 196.480, 73.980], ["M7", 196.480, 84.780], ["M7", 196.480, 95.580], ["M7", 196.480, 106.380], ["M7", 196.480, 117.180], ["M7", 196.480, 127.980], ["M7", 196.480, 138.780], ["M7", 196.480, 149.580], ["M7", 196.480, 160.380], ["M7", 196.480, 171.180], ["M7", 196.480, 181.980], ["M7", 196.480, 192.780],
  ["M7", 207.280, 9.180], ["M7", 207.280, 19.980], ["M7", 207.280, 30.780], ["M7", 207.280, 41.580], ["M7", 207.280, 52.380], ["M7", 207.280, 63.180], ["M7", 207.280, 73.980], ["M7", 207.280, 84.780], ["M7", 207.280, 95.580], ["M7", 207.280, 106.380], ["M7", 207.280, 117.180], ["M7", 207.280, 127.980], ["M7", 207.280, 138.780], ["M7", 207.280, 149.580], ["M7", 207.280, 160.380], ["M7", 207.280, 171.180], ["M7", 207.280, 181.980], ["M7", 207.280, 192.780],
  ["M7", 218.080, 9.180], ["M7", 218.080, 19.980], ["M7", 218.080, 30.780], ["M7", 218.080, 41.580], ["M7", 218.080, 52.380], ["M7", 218.080, 63.180], ["M7", 218.080, 73.980], ["M7", 218.080, 84.780], ["M7", 218.080, 95.580], ["M7", 218.080, 106.380], ["M7", 218.080, 117.180], ["M7", 218.080, 127.980], ["M7", 218.080, 138.780], ["M7", 218.080, 149.580], ["M7", 218.080, 160.380], ["M7", 218.080, 171.180], ["M7", 218.080, 181.980], ["M7", 218.080, 192.780],
]
