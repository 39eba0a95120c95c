module ifec_top (
  input  logic         core_clk,
  input  logic         hclk,
  input  logic         core_rst_n,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out,

  input  logic [639:0] soft0_data,
  input  logic         soft0_valid,
  input  logic         soft0_start,
  input  logic [639:0] soft1_data,
  input  logic         soft1_valid,
  input  logic         soft1_start,
  input  logic [639:0] soft2_data,
  input  logic         soft2_valid,
  input  logic         soft2_start,
  input  logic [639:0] soft3_data,
  input  logic         soft3_valid,
  input  logic         soft3_start,

  output logic [159:0] sym0_data,
  output logic         sym0_valid,
  output logic [159:0] sym1_data,
  output logic         sym1_valid,
  output logic [159:0] sym2_data,
  output logic         sym2_valid,
  output logic [159:0] sym3_data,
  output logic         sym3_valid,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata
);

  localparam int COMMAND_BITS = 9 + ifec_pkg::SCORE_BITS;

  logic                                  core_reset_n;
  logic                                  core_reset_state;
  logic                                  configured;
  logic                                  command_take;
  logic [COMMAND_BITS-1:0]               command_core;
  logic [7:0]                            lane_map;
  logic [ifec_pkg::SCORE_BITS-1:0]       score_limit;
  logic                                  reset_stage;
  logic [3:0]                            lane_reset_n;
  logic                                  switch_reset_n;
  logic                                  counter_reset_n;
  logic                                  snapshot;
  logic [3:0][7:0]                       lane_scan_out;
  logic [3:0]                            lane_valid;
  logic [3:0][ifec_pkg::SYM_WIDTH-1:0]   lane_data;
  logic [3:0][1:0]                       stat_words;
  logic [3:0][3:0]                       stat_bits;
  logic [3:0][1:0]                       stat_uncorr;
  logic [3:0]                            sym_valid;
  logic [3:0][ifec_pkg::SYM_WIDTH-1:0]   sym_data;
  logic [11:0][47:0]                     counter_copy;

  logic                                  request_valid;
  logic                                  request_write;
  logic                                  request_ok;
  logic [9:0]                            request_address;
  logic [7:0]                            request_wdata;
  logic                                  ring_request_valid;
  logic                                  ring_request_write;
  logic                                  ring_request_ok;
  logic [9:0]                            ring_request_address;
  logic [7:0]                            ring_request_wdata;
  logic                                  response_valid;
  logic                                  response_error;
  logic [31:0]                           response_rdata;
  logic                                  ring_response_valid;
  logic                                  ring_response_error;
  logic [31:0]                           ring_response_rdata;
  logic                                  command_send;
  logic [COMMAND_BITS-1:0]               command;
  logic                                  command_busy;
  logic                                  command_done;
  logic                                  command_reply;

  // core reset
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_async_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_reset_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset_state <= !core_reset_n;
  end

  // configuration and snapshot commands
  cdc_handshake #(
    .WIDTH(COMMAND_BITS)
  ) u_command (
    .src_clk(hclk),
    .src_rst_n(hresetn),
    .src_send(command_send),
    .src_data(command),
    .src_busy(command_busy),
    .src_done(command_done),
    .src_reply(command_reply),
    .dst_clk(core_clk),
    .dst_rst_n(core_reset_n),
    .dst_reply(counter_reset_n),
    .dst_take(command_take),
    .dst_data(command_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      configured <= 1'b0;
    end else if (command_take) begin
      configured <= 1'b1;
    end
  end

  // No reset, so the map and limit hold while the lanes and switch drain into their reset. Nothing leaves
  // reset before the first configuration has loaded them.
  always_ff @(posedge core_clk) begin
    if (command_take) begin
      lane_map <= command_core[ifec_pkg::SCORE_BITS +: 8];
      score_limit <= command_core[ifec_pkg::SCORE_BITS-1:0];
    end
  end

  assign snapshot = command_take && command_core[COMMAND_BITS-1] && counter_reset_n;

  // Lanes, switch and counters stay in reset until the first configuration has arrived, so no word is
  // judged against an old score limit. The second stage is copied at each lane and at the switch and
  // counters, so all of them leave reset in the same cycle.
  always_ff @(posedge core_clk) begin
    reset_stage <= core_reset_n && configured;
  end

  always_ff @(posedge core_clk) begin
    lane_reset_n <= {4{reset_stage}};
    switch_reset_n <= reset_stage;
    counter_reset_n <= reset_stage;
  end

  // lanes
  ifec_lane u_lane0 (
    .core_clk(core_clk),
    .core_rst_n(lane_reset_n[0]),
    .cfg_score_limit(score_limit),
    .scan_en(scan_en),
    .scan_in(scan_in[9:2]),
    .scan_out(lane_scan_out[0]),
    .soft_data(soft0_data),
    .soft_valid(soft0_valid),
    .soft_start(soft0_start),
    .sym_data(lane_data[0]),
    .sym_valid(lane_valid[0]),
    .stat_words(stat_words[0]),
    .stat_bits(stat_bits[0]),
    .stat_uncorr(stat_uncorr[0])
  );
  ifec_lane u_lane1 (
    .core_clk(core_clk),
    .core_rst_n(lane_reset_n[1]),
    .cfg_score_limit(score_limit),
    .scan_en(scan_en),
    .scan_in(scan_in[17:10]),
    .scan_out(lane_scan_out[1]),
    .soft_data(soft1_data),
    .soft_valid(soft1_valid),
    .soft_start(soft1_start),
    .sym_data(lane_data[1]),
    .sym_valid(lane_valid[1]),
    .stat_words(stat_words[1]),
    .stat_bits(stat_bits[1]),
    .stat_uncorr(stat_uncorr[1])
  );
  ifec_lane u_lane2 (
    .core_clk(core_clk),
    .core_rst_n(lane_reset_n[2]),
    .cfg_score_limit(score_limit),
    .scan_en(scan_en),
    .scan_in(scan_in[25:18]),
    .scan_out(lane_scan_out[2]),
    .soft_data(soft2_data),
    .soft_valid(soft2_valid),
    .soft_start(soft2_start),
    .sym_data(lane_data[2]),
    .sym_valid(lane_valid[2]),
    .stat_words(stat_words[2]),
    .stat_bits(stat_bits[2]),
    .stat_uncorr(stat_uncorr[2])
  );
  ifec_lane u_lane3 (
    .core_clk(core_clk),
    .core_rst_n(lane_reset_n[3]),
    .cfg_score_limit(score_limit),
    .scan_en(scan_en),
    .scan_in(scan_in[33:26]),
    .scan_out(lane_scan_out[3]),
    .soft_data(soft3_data),
    .soft_valid(soft3_valid),
    .soft_start(soft3_start),
    .sym_data(lane_data[3]),
    .sym_valid(lane_valid[3]),
    .stat_words(stat_words[3]),
    .stat_bits(stat_bits[3]),
    .stat_uncorr(stat_uncorr[3])
  );
  // the top's own chains are stitched after placement
  assign scan_out = {lane_scan_out, 2'b00};

  // lane switch
  lane_switch u_lane_switch (
    .clk(core_clk),
    .rst_n(switch_reset_n),
    .lane_map(lane_map),
    .lane_valid(lane_valid),
    .lane_data(lane_data),
    .sym_valid(sym_valid),
    .sym_data(sym_data)
  );
  assign sym0_valid = sym_valid[0];
  assign sym0_data = sym_data[0];
  assign sym1_valid = sym_valid[1];
  assign sym1_data = sym_data[1];
  assign sym2_valid = sym_valid[2];
  assign sym2_data = sym_data[2];
  assign sym3_valid = sym_valid[3];
  assign sym3_data = sym_data[3];
  // counters
  fec_counters u_counters0 (
    .clk(core_clk),
    .rst_n(counter_reset_n),
    .scan_en(scan_en),
    .snapshot(snapshot),
    .stat_words(stat_words[0]),
    .stat_bits(stat_bits[0]),
    .stat_uncorr(stat_uncorr[0]),
    .copy(counter_copy[3*0 +: 3])
  );
  fec_counters u_counters1 (
    .clk(core_clk),
    .rst_n(counter_reset_n),
    .scan_en(scan_en),
    .snapshot(snapshot),
    .stat_words(stat_words[1]),
    .stat_bits(stat_bits[1]),
    .stat_uncorr(stat_uncorr[1]),
    .copy(counter_copy[3*1 +: 3])
  );
  fec_counters u_counters2 (
    .clk(core_clk),
    .rst_n(counter_reset_n),
    .scan_en(scan_en),
    .snapshot(snapshot),
    .stat_words(stat_words[2]),
    .stat_bits(stat_bits[2]),
    .stat_uncorr(stat_uncorr[2]),
    .copy(counter_copy[3*2 +: 3])
  );
  fec_counters u_counters3 (
    .clk(core_clk),
    .rst_n(counter_reset_n),
    .scan_en(scan_en),
    .snapshot(snapshot),
    .stat_words(stat_words[3]),
    .stat_bits(stat_bits[3]),
    .stat_uncorr(stat_uncorr[3]),
    .copy(counter_copy[3*3 +: 3])
  );
  // register slave and ring
  ahb_regs u_ahb_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata_low(hwdata[7:0]),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_ok(request_ok),
    .request_address(request_address),
    .request_wdata(request_wdata),
    .response_valid(ring_response_valid),
    .response_error(ring_response_error),
    .response_rdata(ring_response_rdata)
  );

  register_ring_stage #(
    .WIDTH(20)
  ) u_ring_out (
    .clk(hclk),
    .rst_n(hresetn),
    .in_valid(request_valid),
    .in_payload({request_write, request_ok, request_address, request_wdata}),
    .out_valid(ring_request_valid),
    .out_payload({ring_request_write, ring_request_ok, ring_request_address, ring_request_wdata})
  );

  register_bank u_register_bank (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .request_valid(ring_request_valid),
    .request_write(ring_request_write),
    .request_ok(ring_request_ok),
    .request_address(ring_request_address),
    .request_wdata(ring_request_wdata),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .command_send(command_send),
    .command(command),
    .command_busy(command_busy),
    .command_done(command_done),
    .command_reply(command_reply),
    .core_reset_state(core_reset_state),
    .core_configured(configured),
    .counter_copy(counter_copy)
  );

  register_ring_stage #(
    .WIDTH(33)
  ) u_ring_back (
    .clk(hclk),
    .rst_n(hresetn),
    .in_valid(response_valid),
    .in_payload({response_error, response_rdata}),
    .out_valid(ring_response_valid),
    .out_payload({ring_response_error, ring_response_rdata})
  );

endmodule
