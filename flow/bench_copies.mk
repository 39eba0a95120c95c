# The top's benches: the locked testbench and reset testbench with the patches in eco/ applied to copies, since
# the top carries revision 2's register function (ID 0x1FEC02nn and STATUS[3]).
BENCH_COPIES = $(BUILD)/bench

.PHONY: bench-copies
bench-copies: $(BENCH_COPIES)/ifec_top_tb.sv $(BENCH_COPIES)/reset_x_tb.sv

$(BENCH_COPIES)/ifec_top_tb.sv: tb/ifec_top_tb.sv eco/ifec_top_tb.patch
	@mkdir -p $(@D)
	patch -s -o - tb/ifec_top_tb.sv eco/ifec_top_tb.patch > $@

$(BENCH_COPIES)/reset_x_tb.sv: tb/reset_x_tb.sv eco/reset_x_tb.patch
	@mkdir -p $(@D)
	patch -s -o - tb/reset_x_tb.sv eco/reset_x_tb.patch > $@

# the reset testbench of every four-state simulation; its patch adds only the top's STATUS read
XSIM_TB ?= $(BENCH_COPIES)/reset_x_tb.sv
lane-xsim top-xsim lane-xsim-netlist top-xsim-netlist: $(XSIM_TB)
