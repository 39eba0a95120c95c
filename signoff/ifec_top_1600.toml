# Speed grade 1600: the release's configuration with core_clk at 625 ps (specification, Speed grades). Only the
# limits, design file, constraints and build folders differ.
include = ["signoff/ifec_top_1600.limits.toml", "signoff/ifec_top.bumps.toml"]
design = "designs/ifec_top_1600.json"

# where the hardened lane's views and GDS stand; -D lane=FOLDER names another build of it
[vars]
lane = "build/ifec_lane_1600"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"


[files]
synth = "build/ifec_top_1600/1_synth.v"
def = "build/ifec_top_1600/6_final.def"
gds = "build/ifec_top_1600/6_final.gds"

# The recovery stage edits the routed database: it removes hold buffers whose paths meet hold without them,
# may add hold cells where a path opened, and routes only the nets that it touched. Every other cell keeps
# its place, and pins, clock tree and logic stay as routed.
[frozen]
start = "build/ifec_top_1600/5_2_route.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["hold*"]
reason = "hold buffers (named hold<N> by the repair) are removed from the routed layout, or added where a path opened"

[[mode]]
name = "func"
sdc = ["constraints/ifec_top_1600.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifec_top_1600.sdc"]

[[macro]]
name = "ifec_lane"
lef = "$lane/abstract/ifec_lane.lef"
lib = { slow = "$lane/abstract/ifec_lane_SS.lib", typical = "$lane/abstract/ifec_lane_TT.lib", fast = "$lane/abstract/ifec_lane_FF.lib" }
gds = "$lane/6_final.gds"

# The supply sources at the flip-chip bumps stand in signoff/ifec_top.bumps.toml, which
# scripts/bump_sources.py writes: each rail's bumps on a 40 um grid (VDD at x = 10 + 40k, y = 22 + 40j and
# VSS at x = 30 + 40k, y = 42 + 40j), with three points on each of the three M9 straps under a bump's 16 um pad.

# scan budgets are the project's own, since the specification names no scan port
[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 20]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 20]

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_pct = [0, 20]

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

# reach of the benches
[[coverage.exclude]]
module = "fec_counters"
text = ["else if (saturate)"]
reason = "a counter saturates only after 2^48 - 1 events, at least 2 x 10^13 core cycles at the highest rate of 14 corrected bits a cycle; no register presets a counter and a bench may not reach inside the design"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and its two chains stitched by location after a first placement; the lanes' chains pass through"

# bus inputs that the register slave does not need
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every register is 8 bits wide or less and only single transfers are decoded, so the burst kind, the protection bits, the SEQ/NONSEQ difference and the upper write data carry nothing that the slave uses; the interface document says how each is treated"

# clock crossings, each through the command handshake or a two-flop synchroniser
[[crossing]]
scheme = "synchroniser"
from = ["configured", "u_command.acknowledge", "u_command.request"]
reason = "the configured flag into the status register, and the handshake's request and acknowledge, each through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["core_reset_state"]
reason = "the core reset state into the status register through sync_2ff, which tells the bus side to send the configuration again"

[[crossing]]
scheme = "qualified"
from = ["u_command.data"]
to = ["lane_map", "score_limit", "u_counters*.gen_counter[*].count", "u_counters*.gen_counter[*].u_gate.u_icg.ENA", "u_counters*.u_copy_gate.u_icg.ENA"]
reason = "the command word is held from the request until the acknowledge returns, and the core takes it only on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_command.reply", "u_counters*.copy"]
to = ["u_register_bank.response_error", "u_register_bank.u_holding_gate.u_icg.ENA", "u_register_bank.holding"]
reason = "the reply and the counters' snapshot copy are held from the acknowledge until the next request, and the bus side reads them only once the synchronised acknowledge has returned"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is asynchronous and enters only the core reset synchroniser; its test bypass is held off in func"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "with test_mode high the core reset synchroniser is bypassed, so core_rst_n reaches the reset stages and the clock gates' reset terms directly; the scan protocol holds it steady while the chains shift and changes it only between loads"
