module monitor_tap
  import gondel_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_active,
  input  logic [5:0]           tap_sel,
  input  logic                 dac_load,
  input  logic [3*LANES-1:0]   position,
  input  logic [2:0]           entry_state,
  input  logic [DAC_BITS-1:0]  dac_code,
  output logic [2:0]           tap_level,
  output logic [2:0]           tap_prev_level,
  output logic [7:0]           tap_code
);

  logic [5:0] select_q;
  logic [7:0] lane_pick;
  logic [GROUPS-1:0] group_pick;
  logic [3*LANES-1:0] previous;
  logic [2:0] level_pick;
  logic [2:0] previous_pick;
  logic [7:0] code_pick;
  logic [2:0] group_level;
  logic [2:0] group_previous;
  logic [7:0] group_code;
  logic [2:0] level_q;
  logic [2:0] previous_q;
  logic [2:0] tap_level_q;
  logic [2:0] tap_previous_q;
  logic [7:0] tap_code_q;

  always_ff @(posedge clk) begin
    select_q <= tap_sel;
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      lane_pick[k] = select_q[2:0] == 3'(k);
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_pick[g] = select_q[5:3] == 3'(g);
    end
  end

  // p[i-1], with the entry state ahead of lane 0
  assign previous = {position[3*LANES-4:0], entry_state};

  // lane select as and-or, group by group
  always_comb begin
    level_pick = '0;
    previous_pick = '0;
    code_pick = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_level = '0;
      group_previous = '0;
      group_code = '0;
      for (int k = 0; k < 8; k++) begin
        group_level = group_level | (position[3*(8*g+k) +: 3] & {3{lane_pick[k]}});
        group_previous = group_previous | (previous[3*(8*g+k) +: 3] & {3{lane_pick[k]}});
        group_code = group_code | (dac_code[8*(8*g+k) +: 8] & {8{lane_pick[k]}});
      end
      level_pick = level_pick | (group_level & {3{group_pick[g]}});
      previous_pick = previous_pick | (group_previous & {3{group_pick[g]}});
      code_pick = code_pick | (group_code & {8{group_pick[g]}});
    end
  end

  // levels taken alongside the dac register
  always_ff @(posedge clk) begin
    if (dac_load) begin
      level_q <= level_pick;
      previous_q <= previous_pick;
    end else begin
      level_q <= 3'd0;
      previous_q <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_active) begin
      tap_level_q <= 3'd0;
      tap_previous_q <= 3'd0;
      tap_code_q <= 8'd0;
    end else begin
      tap_level_q <= level_q;
      tap_previous_q <= previous_q;
      tap_code_q <= code_pick;
    end
  end

  assign tap_level = tap_level_q;
  assign tap_prev_level = tap_previous_q;
  assign tap_code = tap_code_q;

endmodule
