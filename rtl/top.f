rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/cdc_handshake.sv
rtl/register_ring_stage.sv
rtl/lane_switch.sv
rtl/fec_counters.sv
rtl/ahb_regs.sv
rtl/register_bank.sv
rtl/ifec_top.sv
