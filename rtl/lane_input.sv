module lane_input
  import gondel_pkg::*;
(
  input  logic                  clk,
  input  logic [GROUPS-1:0]     stripe_clk,
  input  logic                  rst_n,
  input  logic                  cfg_enable,
  input  logic                  host_valid,
  input  logic [HOST_BITS-1:0]  host_data,
  output logic                  host_ready,
  output logic                  dac_valid,
  output logic                  reset_active,
  output logic                  stripe_enable,
  output logic                  read_live,
  output logic [8*GROUPS-1:0]   read_address,
  output logic [14*GROUPS-1:0]  coset,
  output logic                  state_advance,
  output logic                  dac_load
);

  // stage 1 input, 2 sram, 3 shaping, 4 level, 5 prefix a, 6 prefix b, 7 precode
  localparam int STAGES = 7;

  logic reset_q;
  logic enable_q;
  logic ready_q;
  logic valid_q;
  logic [STAGES:1] live_q;
  logic [STAGES:2] transfer_q;
  logic dac_live_q;
  logic dac_valid_q;

  // boundary registers
  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
    enable_q <= cfg_enable;
    valid_q <= host_valid;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : u_group
    logic [21:0] data_q;

    always_ff @(posedge stripe_clk[g]) begin
      data_q <= host_data[22*g +: 22];
    end

    // idle beats read word 0 with coset 0
    assign read_address[8*g +: 8] = valid_q ? data_q[7:0] : 8'd0;
    assign coset[14*g +: 14] = valid_q ? data_q[21:8] : 14'd0;
  end

  // beat flags
  always_ff @(posedge clk) begin
    if (reset_q) begin
      ready_q <= 1'b0;
      live_q <= '0;
      transfer_q <= '0;
      dac_live_q <= 1'b0;
      dac_valid_q <= 1'b0;
    end else begin
      // The port stops accepting at the edge at which the boundary register takes the reset,
      // one edge before the lane's registers take it.
      ready_q <= enable_q && rst_n;
      live_q <= {live_q[STAGES-1:1], ready_q};
      transfer_q <= {transfer_q[STAGES-1:2], valid_q && live_q[1]};
      dac_live_q <= live_q[STAGES];
      dac_valid_q <= transfer_q[STAGES];
    end
  end

  // stripes run while live, draining or in reset
  assign stripe_enable = reset_q || ready_q || (|live_q) || dac_live_q;

  assign host_ready = ready_q;
  assign dac_valid = dac_valid_q;
  assign reset_active = reset_q;
  assign read_live = live_q[1];
  assign state_advance = live_q[6] && !reset_q;
  assign dac_load = live_q[STAGES] && !reset_q;

endmodule
