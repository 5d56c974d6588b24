module amplitude_map
  import gondel_pkg::*;
(
  input  logic                 clk,
  input  logic [GROUPS-1:0]    stripe_clk,
  input  logic                 reset_active,
  input  logic                 scan_mode,
  input  logic                 cfg_amp_we,
  input  logic [2:0]           cfg_amp_level,
  input  logic [7:0]           cfg_amp_code,
  input  logic                 cfg_amp_commit,
  input  logic                 dac_load,
  input  logic [3*LANES-1:0]   position,
  output logic [DAC_BITS-1:0]  dac_code
);

  logic write_q;
  logic commit_q;
  logic [2:0] level_q;
  logic [7:0] code_q;
  logic [7:0] shadow [8];

  // boundary registers
  always_ff @(posedge clk) begin
    if (reset_active) begin
      write_q <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      write_q <= cfg_amp_we;
      commit_q <= cfg_amp_commit;
    end
    level_q <= cfg_amp_level;
    code_q <= cfg_amp_code;
  end

  // shadow table, one load gate per level
  for (genvar v = 0; v < 8; v++) begin : u_shadow
    logic shadow_clk;
    logic [7:0] shadow_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_q && level_q == 3'(v)),
      .test_enable(scan_mode),
      .gated_clk  (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow_q <= code_q;
    end

    assign shadow[v] = shadow_q;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : u_group
    logic table_clk;
    logic [7:0] table_q [8];
    logic [7:0] dac_q [8];

    // active replica, loaded by the commit
    clock_gate u_table_gate (
      .clk        (clk),
      .enable     (commit_q),
      .test_enable(scan_mode),
      .gated_clk  (table_clk)
    );

    always_ff @(posedge table_clk) begin
      table_q <= shadow;
    end

    // dac register
    always_ff @(posedge stripe_clk[g]) begin
      for (int k = 0; k < 8; k++) begin
        if (dac_load) begin
          dac_q[k] <= table_q[position[3*(8*g+k) +: 3]];
        end else begin
          dac_q[k] <= 8'd0;
        end
      end
    end

    for (genvar k = 0; k < 8; k++) begin : u_lane
      assign dac_code[8*(8*g+k) +: 8] = dac_q[k];
    end
  end

endmodule
