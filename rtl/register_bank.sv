module register_bank (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              scan_en,

  input  logic              request_valid,
  input  logic              request_write,
  input  logic              request_ok,
  input  logic [9:0]        request_address,
  input  logic [7:0]        request_wdata,
  output logic              response_valid,
  output logic              response_error,
  output logic [31:0]       response_rdata,

  output logic              command_send,
  output logic [8+ifec_pkg::SCORE_BITS:0] command,
  input  logic              command_busy,
  input  logic              command_done,
  input  logic              command_reply,

  input  logic              core_reset_state,
  input  logic              core_configured,
  input  logic [11:0][47:0] counter_copy
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] LANE_MAP_WORD = 10'h001;
  localparam logic [9:0] SCORE_LIMIT_WORD = 10'h002;
  localparam logic [9:0] SNAPSHOT_WORD = 10'h003;
  localparam logic [9:0] STATUS_WORD = 10'h004;
  localparam logic [31:0] ID_VALUE = {16'h1FEC, 8'h02, 8'(ifec_pkg::TEST_PATTERNS)};

  logic                                 core_in_reset;
  logic                                 configured;
  logic [7:0]                           lane_map;
  logic [ifec_pkg::SCORE_BITS-1:0]      score_limit;
  logic [11:0][47:0]                    holding;
  logic                                 holding_load;
  logic                                 holding_clk;
  logic                                 config_pending;
  logic                                 snapshot_wanted;
  logic                                 snapshot_in_flight;
  logic                                 snapshot_done;
  logic                                 snapshot_refused;
  logic                                 refused_flag;
  logic                                 counter_word;
  logic [2:0][47:0]                     lane_holding;
  logic                                 known;
  logic                                 write;
  logic                                 snapshot_request;
  logic                                 request_error;
  logic [31:0]                          read_value;
  logic [47:0]                          holding_word;

  // core status
  sync_2ff #(
    .WIDTH(2)
  ) u_core_status_sync (
    .clk(hclk),
    .d({core_configured, core_reset_state}),
    .q({configured, core_in_reset})
  );

  // decode
  assign counter_word = request_address[9:5] == 5'b00010 && request_address[2:1] != 2'b11;
  assign known = counter_word || request_address <= STATUS_WORD;
  assign write = request_valid && request_ok && known && request_write;
  assign snapshot_request = write && request_address == SNAPSHOT_WORD;
  assign request_error = !request_ok || !known || (snapshot_request && (core_in_reset || !configured));

  // configuration
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      lane_map <= ifec_pkg::LANE_MAP_RESET;
    end else if (write && request_address == LANE_MAP_WORD) begin
      lane_map <= request_wdata[7:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      score_limit <= ifec_pkg::SCORE_LIMIT_RESET;
    end else if (write && request_address == SCORE_LIMIT_WORD) begin
      score_limit <= request_wdata[ifec_pkg::SCORE_BITS-1:0];
    end
  end

  // Every transfer carries the current configuration. It is sent again after every change, after this
  // reset and once the core leaves reset, because a core in reset takes nothing.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_pending <= 1'b1;
    end else if (write && (request_address == LANE_MAP_WORD || request_address == SCORE_LIMIT_WORD)) begin
      config_pending <= 1'b1;
    end else if (core_in_reset) begin
      config_pending <= 1'b1;
    end else if (command_send) begin
      config_pending <= 1'b0;
    end
  end

  // snapshot
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_wanted <= 1'b0;
    end else if (snapshot_request && !request_error) begin
      snapshot_wanted <= 1'b1;
    end else if (command_send || snapshot_refused) begin
      snapshot_wanted <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_in_flight <= 1'b0;
    end else if (command_send) begin
      snapshot_in_flight <= snapshot_wanted;
    end else if (command_done) begin
      snapshot_in_flight <= 1'b0;
    end
  end

  // Nothing is sent while the core is seen in reset, so the channel is idle when the core leaves it.
  assign command_send = !command_busy && !core_in_reset && (snapshot_wanted || config_pending);
  assign command = {snapshot_wanted, lane_map, score_limit};
  assign snapshot_done = command_done && snapshot_in_flight;
  assign snapshot_refused = snapshot_wanted && core_in_reset;

  // holding registers
  assign holding_load = snapshot_done && command_reply;

  clock_gate u_holding_gate (
    .clk(hclk),
    .enable(holding_load),
    .test_enable(scan_en),
    .rst_n(hresetn),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    if (!hresetn) begin
      holding <= '0;
    end else begin
      holding <= counter_copy;
    end
  end

  // read data
  assign lane_holding = holding[3*request_address[4:3] +: 3];

  always_comb begin
    case (request_address[2:1])
      2'd0: holding_word = lane_holding[0];
      2'd1: holding_word = lane_holding[1];
      default: holding_word = lane_holding[2];
    endcase
  end

  always_comb begin
    read_value = '0;
    if (counter_word) begin
      read_value = request_address[0] ? {16'd0, holding_word[47:32]} : holding_word[31:0];
    end else begin
      case (request_address)
        ID_WORD: read_value = ID_VALUE;
        LANE_MAP_WORD: read_value = {24'd0, lane_map};
        SCORE_LIMIT_WORD: read_value = {{(32 - ifec_pkg::SCORE_BITS){1'b0}}, score_limit};
        STATUS_WORD: read_value = {28'd0, refused_flag, configured, config_pending || command_busy, core_in_reset};
        default: read_value = '0;
      endcase
    end
  end

  // response, back along the ring
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= snapshot_done || snapshot_refused || (request_valid && !(snapshot_request && !request_error));
    end
  end

  // The flag follows the registered response to a SNAPSHOT write, whose address and direction the ring holds
  // until the response returns, so it reads no signal of the core domain.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      refused_flag <= 1'b0;
    end else if (response_valid && request_write && request_address == SNAPSHOT_WORD) begin
      refused_flag <= response_error;
    end
  end

  always_ff @(posedge hclk) begin
    response_error <= snapshot_done ? !command_reply : snapshot_refused || request_error;
    response_rdata <= (snapshot_done || snapshot_refused || request_write || request_error) ? 32'd0 : read_value;
  end

endmodule
