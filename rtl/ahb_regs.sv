module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [7:0]  hwdata_low,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        request_valid,
  output logic        request_write,
  output logic        request_ok,
  output logic [9:0]  request_address,
  output logic [7:0]  request_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT,
    ERROR_LAST
  } state_t;

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  state_t state;
  logic   transfer;

  // IDLE and BUSY complete at once
  assign transfer = hsel && hready && (htrans == NONSEQ || htrans == SEQ);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (transfer) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          state <= WAIT;
        end
        WAIT: begin
          if (response_valid && response_error) begin
            state <= ERROR_LAST;
          end else if (response_valid) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // address phase
  always_ff @(posedge hclk) begin
    if (state == IDLE && transfer) begin
      request_write <= hwrite;
      request_ok <= hsize == 3'b010 && haddr[1:0] == 2'b00;
      request_address <= haddr[11:2];
    end
  end

  // data phase, out along the ring
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= state == LAUNCH;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == LAUNCH) begin
      request_wdata <= hwdata_low;
    end
  end

  // response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hreadyout <= !transfer;
          hresp <= 1'b0;
        end
        WAIT: begin
          hreadyout <= response_valid && !response_error;
          hresp <= response_valid && response_error;
        end
        ERROR_LAST: begin
          hreadyout <= 1'b1;
          hresp <= 1'b1;
        end
        default: begin
          hreadyout <= 1'b0;
          hresp <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hrdata <= '0;
    end else if (state == WAIT && response_valid) begin
      hrdata <= response_rdata;
    end
  end

endmodule
