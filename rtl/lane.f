rtl/ifec_pkg.sv
rtl/clock_gate.sv
rtl/sram_2p.sv
rtl/cw_gearbox.sv
rtl/syndrome_unit.sv
rtl/lrp_sort.sv
rtl/chase_patterns.sv
rtl/chase_evaluator.sv
rtl/candidate_select.sv
rtl/word_correct.sv
rtl/symbol_gearbox.sv
rtl/conv_deinterleaver.sv
rtl/ifec_lane.sv
