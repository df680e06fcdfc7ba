module lsr_axi_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    ACCESS,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  state_t state;
  logic   response_error;
  logic   request_load;
  logic   read_data_load;
  logic   request_clk;
  logic   read_data_clk;

  // transaction sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      access_start <= 1'b0;
      response_error <= 1'b0;
    end else begin
      access_start <= 1'b0;
      case (state)
        IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            state <= WRITE_ACCEPT;
          end else if (s_axi_arvalid) begin
            state <= READ_ACCEPT;
          end
        end
        WRITE_ACCEPT,
        READ_ACCEPT: begin
          state <= ACCESS;
          access_start <= 1'b1;
        end
        ACCESS: begin
          if (access_done) begin
            response_error <= access_error;
            if (access_write) begin
              state <= WRITE_RESPONSE;
            end else begin
              state <= READ_RESPONSE;
            end
          end
        end
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            state <= IDLE;
          end
        end
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ready goes high one cycle after valid, so no port path is combinational
  assign s_axi_awready = state == WRITE_ACCEPT;
  assign s_axi_wready = state == WRITE_ACCEPT;
  assign s_axi_arready = state == READ_ACCEPT;
  // The state register resets on the cfg clock, which may not run while the reset is held, so the
  // responses are also held low by the reset itself, which asserts at once (AXI: a slave drives BVALID
  // and RVALID low in reset). Without this, gate-level runs from a random start saw a write response
  // before any write (gatesim on the synthesized netlist, run r09).
  assign s_axi_bvalid = !reset && state == WRITE_RESPONSE;
  assign s_axi_rvalid = !reset && state == READ_RESPONSE;
  assign s_axi_bresp = response_error ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rresp = response_error ? RESP_SLVERR : RESP_OKAY;

  // request capture
  assign request_load = reset || state == WRITE_ACCEPT || state == READ_ACCEPT;

  lsr_clock_gate request_gate (
    .clk         (clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (reset) begin
      access_write <= 1'b0;
      access_address <= '0;
      access_wdata <= '0;
      access_wstrb <= '0;
    end else if (state == WRITE_ACCEPT) begin
      access_write <= 1'b1;
      access_address <= s_axi_awaddr;
      access_wdata <= s_axi_wdata;
      access_wstrb <= s_axi_wstrb;
    end else begin
      access_write <= 1'b0;
      access_address <= s_axi_araddr;
    end
  end

  // read data
  assign read_data_load = reset || (state == ACCESS && access_done && !access_write);

  lsr_clock_gate read_data_gate (
    .clk         (clk),
    .enable      (read_data_load),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (reset) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= access_rdata;
    end
  end

endmodule
