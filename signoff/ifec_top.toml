include = "signoff/ifec_top.limits.toml"
design = "designs/ifec_top.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"


[files]
synth = "build/ifec_top/1_synth.v"
def = "build/ifec_top/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/ifec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifec_top.sdc"]

[[macro]]
name = "ifec_lane"
lef = "build/ifec_lane/abstract/ifec_lane.lef"
lib = { slow = "build/ifec_lane/abstract/ifec_lane_SS.lib", typical = "build/ifec_lane/abstract/ifec_lane_TT.lib", fast = "build/ifec_lane/abstract/ifec_lane_FF.lib" }

# scan budgets are the project's own, since the specification names no scan port
[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 20]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 20]

[[timing.port]]
name = ["soft*"]
modes = ["shift"]
input_ns = [0.0, 0.240]

[[timing.port]]
name = ["sym*"]
modes = ["shift"]
output_ns = [0.0, 0.305]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
