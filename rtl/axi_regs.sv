module axi_regs (
  input  logic        clk,
  input  logic        rst_n,
  // the synchronized core reset, which the logic behind the port takes two cycles later
  input  logic        core_rst_sync_n,
  // the reset of the logic behind the port
  input  logic        core_rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        bridge_ack,
  input  logic        bridge_error,
  input  logic [31:0] bridge_data,
  input  logic        bridge_idle
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;
  logic   response_error;
  logic   response_write;

  // bridge_ack and bridge_idle come from clk registers, sampled on the shared edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      request <= 1'b0;
      response_error <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          // Nothing is accepted while the logic behind the port is in reset, or will be by
          // the next edge of this clock, at which the handshake would complete.
          if (core_rst_sync_n && core_rst_n && bridge_idle && s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready <= 1'b1;
            state <= TAKE_WRITE;
          end else if (core_rst_sync_n && core_rst_n && bridge_idle && s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            state <= TAKE_READ;
          end
        end

        TAKE_WRITE, TAKE_READ: begin
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_arready <= 1'b0;
          // no request is raised once the core reset is on its way to the logic behind
          request <= core_rst_sync_n;
          state <= WAIT;
        end

        WAIT: begin
          if (bridge_ack || !core_rst_n || !request) begin
            request <= 1'b0;
            response_error <= bridge_ack ? bridge_error : 1'b1;
            s_axi_bvalid <= response_write;
            s_axi_rvalid <= !response_write;
            state <= response_write ? WRITE_RESPONSE : READ_RESPONSE;
          end
        end

        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
            state <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // payload, held stable while the request is raised
  always_ff @(posedge clk) begin
    if (state == TAKE_WRITE) begin
      request_write <= 1'b1;
      request_address <= s_axi_awaddr;
      request_data <= s_axi_wdata;
      request_strobe <= s_axi_wstrb;
      response_write <= 1'b1;
    end else if (state == TAKE_READ) begin
      request_write <= 1'b0;
      request_address <= s_axi_araddr;
      response_write <= 1'b0;
    end
  end

  // an access that meets a core reset ends with an error and data 0
  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      s_axi_rdata <= bridge_ack ? bridge_data : 32'd0;
    end
  end

  assign s_axi_bresp = response_error ? SLVERR : OKAY;
  assign s_axi_rresp = response_error ? SLVERR : OKAY;

endmodule
