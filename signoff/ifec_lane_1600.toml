# Speed grade 1600: the release's configuration with core_clk at 625 ps (specification, Speed grades). Only the
# limits, design file, constraints and build folders differ.

include = "signoff/ifec_lane_1600.limits.toml"
design = "designs/ifec_lane_1600.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"

[files]
synth = "build/ifec_lane_1600/1_synth.v"
def = "build/ifec_lane_1600/6_final.def"
gds = "build/ifec_lane_1600/6_final.gds"

# The recovery stage edits the routed database: it removes hold buffers whose paths meet hold without them,
# may add hold cells where a path opened, and routes only the nets that it touched. Every other cell keeps
# its place, and pins, clock tree and logic stay as routed.
[frozen]
start = "build/ifec_lane_1600/5_2_route.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["hold*"]
reason = "hold buffers (named hold<N> by the repair) are removed from the routed layout, or added where a path opened"

[[mode]]
name = "func"
sdc = ["constraints/ifec_lane_1600.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifec_lane_1600.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after a first placement"

# port budgets of the partition, derived in the Port budgets document
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["soft*"]
modes = ["func"]
input_ns = [0.0, 0.245]

[[timing.port]]
name = ["core_rst_n", "cfg_score_limit*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.260]

[[timing.port]]
name = ["sym*"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["stat*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.300]
