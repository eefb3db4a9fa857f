# grimma_tc_eco sign-off: the kit-update ECO of the frozen grimma_tc, under the updated kit
include = "signoff/grimma_tc.limits.toml"
design = "design.json"

[files]
synth = "build/grimma_tc/1_synth.v"
odb = "build/grimma_tc_eco/6_final.odb"
gds = "build/grimma_tc_eco/6_final.gds"

# Updated kit
# The corners are the kit's own SS, TT and FF, with the updated Liberty of
# every threshold that the flow reads and the updated extraction rules. Only
# the technology LEF changes among the LEFs.
[[corner]]
name = "SS"
lib = [
    "build/kit/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = [
    "build/kit/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = [
    "build/kit/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
    "build/kit/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
    "build/kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
]
rcx = "build/kit/rcx_patterns.rules"

[platform]
lef = [
    "build/kit/lef/asap7_tech_1x_201209.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef",
]

# Changes allowed against the frozen database
[frozen]
start = "build/grimma_tc/6_final.odb"
keep = [
    "ports",      # the processor top connects to the block as frozen
    "pins",       # the top's routing lands on the frozen pin shapes
    "pin_order",  # the top's pin plan follows the frozen edge order
    "outline",    # the die and core of the frozen floorplan
    "logic",      # the ECO only swaps thresholds, resizes and buffers
    "clock_tree", # repair leaves clock nets alone, and the tree's buffers, gates and registers are LVT
    "placement",  # no cell of the frozen database moves; new buffers go into filler sites
]
reason = "a kit update after sign-off: the banned cells are swapped and timing repaired in place, with function, interface, floorplan and the place of every standing cell unchanged; only the fillers under the new buffers are taken out, which the placement check does not count"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with our own models since the kit's ORs writes
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties scan_out low"

# Power at the workload, fed at the processor's bump pads
# Each rail's 16 um pads stand 50 um apart on a grid aligned to the block's
# origin (VDD at 25 + 50i, 25 + 50j; VSS at 50 + 50i, 50 + 50j), as the
# integration notes give. Each pad feeds five points at 4 um steps along the
# M9 strap under it. The VSS pads centred on the block's west and south edges
# have no strap under them and are left out.
[power]
workload = "test=workload"
mode = "func"
sources.VDD = [
    ["M9", 25.0, 17.0], ["M9", 25.0, 21.0], ["M9", 25.0, 25.0], ["M9", 25.0, 29.0], ["M9", 25.0, 33.0],
    ["M9", 25.0, 67.0], ["M9", 25.0, 71.0], ["M9", 25.0, 75.0], ["M9", 25.0, 79.0], ["M9", 25.0, 83.0],
    ["M9", 25.0, 117.0], ["M9", 25.0, 121.0], ["M9", 25.0, 125.0], ["M9", 25.0, 129.0], ["M9", 25.0, 133.0],
    ["M9", 25.0, 167.0], ["M9", 25.0, 171.0], ["M9", 25.0, 175.0], ["M9", 25.0, 179.0], ["M9", 25.0, 183.0],
    ["M9", 25.0, 217.0], ["M9", 25.0, 221.0], ["M9", 25.0, 225.0], ["M9", 25.0, 229.0], ["M9", 25.0, 233.0],
    ["M9", 75.0, 17.0], ["M9", 75.0, 21.0], ["M9", 75.0, 25.0], ["M9", 75.0, 29.0], ["M9", 75.0, 33.0],
    ["M9", 75.0, 67.0], ["M9", 75.0, 71.0], ["M9", 75.0, 75.0], ["M9", 75.0, 79.0], ["M9", 75.0, 83.0],
    ["M9", 75.0, 117.0], ["M9", 75.0, 121.0], ["M9", 75.0, 125.0], ["M9", 75.0, 129.0], ["M9", 75.0, 133.0],
    ["M9", 75.0, 167.0], ["M9", 75.0, 171.0], ["M9", 75.0, 175.0], ["M9", 75.0, 179.0], ["M9", 75.0, 183.0],
    ["M9", 75.0, 217.0], ["M9", 75.0, 221.0], ["M9", 75.0, 225.0], ["M9", 75.0, 229.0], ["M9", 75.0, 233.0],
    ["M9", 125.0, 17.0], ["M9", 125.0, 21.0], ["M9", 125.0, 25.0], ["M9", 125.0, 29.0], ["M9", 125.0, 33.0],
    ["M9", 125.0, 67.0], ["M9", 125.0, 71.0], ["M9", 125.0, 75.0], ["M9", 125.0, 79.0], ["M9", 125.0, 83.0],
    ["M9", 125.0, 117.0], ["M9", 125.0, 121.0], ["M9", 125.0, 125.0], ["M9", 125.0, 129.0], ["M9", 125.0, 133.0],
    ["M9", 125.0, 167.0], ["M9", 125.0, 171.0], ["M9", 125.0, 175.0], ["M9", 125.0, 179.0], ["M9", 125.0, 183.0],
    ["M9", 125.0, 217.0], ["M9", 125.0, 221.0], ["M9", 125.0, 225.0], ["M9", 125.0, 229.0], ["M9", 125.0, 233.0],
]
sources.VSS = [
    ["M9", 50.0, 42.0], ["M9", 50.0, 46.0], ["M9", 50.0, 50.0], ["M9", 50.0, 54.0], ["M9", 50.0, 58.0],
    ["M9", 50.0, 92.0], ["M9", 50.0, 96.0], ["M9", 50.0, 100.0], ["M9", 50.0, 104.0], ["M9", 50.0, 108.0],
    ["M9", 50.0, 142.0], ["M9", 50.0, 146.0], ["M9", 50.0, 150.0], ["M9", 50.0, 154.0], ["M9", 50.0, 158.0],
    ["M9", 50.0, 192.0], ["M9", 50.0, 196.0], ["M9", 50.0, 200.0], ["M9", 50.0, 204.0], ["M9", 50.0, 208.0],
    ["M9", 50.0, 242.0], ["M9", 50.0, 246.0], ["M9", 50.0, 250.0], ["M9", 50.0, 254.0], ["M9", 50.0, 258.0],
    ["M9", 100.0, 42.0], ["M9", 100.0, 46.0], ["M9", 100.0, 50.0], ["M9", 100.0, 54.0], ["M9", 100.0, 58.0],
    ["M9", 100.0, 92.0], ["M9", 100.0, 96.0], ["M9", 100.0, 100.0], ["M9", 100.0, 104.0], ["M9", 100.0, 108.0],
    ["M9", 100.0, 142.0], ["M9", 100.0, 146.0], ["M9", 100.0, 150.0], ["M9", 100.0, 154.0], ["M9", 100.0, 158.0],
    ["M9", 100.0, 192.0], ["M9", 100.0, 196.0], ["M9", 100.0, 200.0], ["M9", 100.0, 204.0], ["M9", 100.0, 208.0],
    ["M9", 100.0, 242.0], ["M9", 100.0, 246.0], ["M9", 100.0, 250.0], ["M9", 100.0, 254.0], ["M9", 100.0, 258.0],
    ["M9", 150.0, 42.0], ["M9", 150.0, 46.0], ["M9", 150.0, 50.0], ["M9", 150.0, 54.0], ["M9", 150.0, 58.0],
    ["M9", 150.0, 92.0], ["M9", 150.0, 96.0], ["M9", 150.0, 100.0], ["M9", 150.0, 104.0], ["M9", 150.0, 108.0],
    ["M9", 150.0, 142.0], ["M9", 150.0, 146.0], ["M9", 150.0, 150.0], ["M9", 150.0, 154.0], ["M9", 150.0, 158.0],
    ["M9", 150.0, 192.0], ["M9", 150.0, 196.0], ["M9", 150.0, 200.0], ["M9", 150.0, 204.0], ["M9", 150.0, 208.0],
    ["M9", 150.0, 242.0], ["M9", 150.0, 246.0], ["M9", 150.0, 250.0], ["M9", 150.0, 254.0], ["M9", 150.0, 258.0],
]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters through the two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_reg", "u_apb.acknowledge_reg", "u_core_reset.second_stage_reg"]
reason = "the four-phase request and acknowledge of APB accesses, and the core's synchronized reset brought to pclk, each on a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_code[*]_reg", "u_apb.held_write_reg", "u_apb.held_data[*]_reg", "u_apb.response_data[*]_reg", "u_apb.response_error_reg"]
reason = "held by the four-phase handshake: the address, write flag and data are stable while the request is high, and the read data and error while the acknowledge is high, through a clk reset too"


# Port budgets in shift mode
# The specification budgets its interfaces in the functional mode only. The shift
# mode's constraints keep the same port delays on the 10 ns clocks, so the same
# budgets are stated for it here.
[[timing.port]]
name = ["fetch_*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["bundle_*", "report_*"]
modes = ["shift"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["fill_*"]
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["store0_*", "store1_*"]
modes = ["shift"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports
# The integration notes give scan data 40% of the shift period outside the
# block. The constraints keep 40% of each chain's clock period in the
# functional mode too, which is 0.5 ns on the clk chains and 4 ns on the
# pclk chain, so that the ports stay timed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Inputs that no register reads
[[allow]]
what = "unread_input"
names = ["apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no APB register takes more than nine bits of write data (PAGE_SEL), and a write to a counter clears it whatever the data"

[[allow]]
what = "unread_input"
names = ["fill_inst_data[92]", "fill_inst_data[93]", "fill_inst_data[94]", "fill_inst_data[95]"]
reason = "the widest firmware operation, ARM, ends at bit 91, and the unused bits of every layout are ignored"
