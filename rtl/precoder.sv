module precoder
  import gondel_pkg::*;
(
  input  logic                clk,
  input  logic [GROUPS-1:0]   stripe_clk,
  input  logic                reset_active,
  input  logic                state_advance,
  input  logic [3*LANES-1:0]  level,
  output logic [3*LANES-1:0]  position,
  output logic [2:0]          entry_state
);

  logic [2:0] group_sum [GROUPS];
  logic [2:0] group_prefix [4][GROUPS];
  logic [2:0] total_q;
  logic [2:0] state_copy [GROUPS];
  logic [2:0] entry_q;

  for (genvar g = 0; g < GROUPS; g++) begin : u_group
    logic [2:0] lane_prefix [4][8];
    logic [2:0] local_q [8];
    logic [2:0] lane_q [8];
    logic [2:0] base;
    logic [2:0] state_q;
    logic [2:0] position_q [8];

    // prefix a, within the group
    always_comb begin
      for (int k = 0; k < 8; k++) begin
        lane_prefix[0][k] = level[3*(8*g+k) +: 3];
      end
      for (int s = 0; s < 3; s++) begin
        for (int k = 0; k < 8; k++) begin
          if (k >= (1 << s)) begin
            lane_prefix[s+1][k] = lane_prefix[s][k] + lane_prefix[s][k-(1<<s)];
          end else begin
            lane_prefix[s+1][k] = lane_prefix[s][k];
          end
        end
      end
    end

    always_ff @(posedge stripe_clk[g]) begin
      local_q <= lane_prefix[3];
    end

    assign group_sum[g] = local_q[7];

    // prefix b, lane prefixes wait for the group offset
    always_ff @(posedge stripe_clk[g]) begin
      lane_q <= local_q;
    end

    if (g == 0) begin : u_first
      assign base = state_q;
    end else begin : u_offset
      logic [2:0] offset_q;

      always_ff @(posedge stripe_clk[g]) begin
        offset_q <= group_prefix[3][g-1];
      end

      assign base = state_q + offset_q;
    end

    // precode, one state copy per group
    always_ff @(posedge stripe_clk[g]) begin
      if (state_advance) begin
        state_q <= state_q + total_q;
      end else begin
        state_q <= 3'd0;
      end
    end

    always_ff @(posedge stripe_clk[g]) begin
      for (int k = 0; k < 8; k++) begin
        position_q[k] <= base + lane_q[k];
      end
    end

    for (genvar k = 0; k < 8; k++) begin : u_lane
      assign position[3*(8*g+k) +: 3] = position_q[k];
    end

    assign state_copy[g] = state_q;
  end

  // prefix b, across the groups
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_prefix[0][g] = group_sum[g];
    end
    for (int s = 0; s < 3; s++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (g >= (1 << s)) begin
          group_prefix[s+1][g] = group_prefix[s][g] + group_prefix[s][g-(1<<s)];
        end else begin
          group_prefix[s+1][g] = group_prefix[s][g];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    total_q <= group_prefix[3][GROUPS-1];
  end

  // state used by lane 0, for the tap
  always_ff @(posedge stripe_clk[0]) begin
    entry_q <= state_copy[0];
  end

  assign entry_state = entry_q;

  // copies equal once reset, and stay equal
  for (genvar g = 1; g < GROUPS; g++) begin : u_copy_check
    assert property (@(posedge clk) (reset_active || state_copy[g] == state_copy[0]) |=> state_copy[g] == state_copy[0]);
  end

endmodule
