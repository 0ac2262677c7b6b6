# Settings that both outlines share
design = "design.json"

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
