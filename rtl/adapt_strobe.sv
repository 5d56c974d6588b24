module adapt_strobe
  import gondel_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            allowed,
  input  logic [3:0]      outstanding,
  input  logic            tag_busy,
  input  logic [3:0]      live,
  input  logic [15:0]     interval,
  input  logic [3:0][2:0] tap_level,
  input  logic [3:0][2:0] tap_prev_level,
  input  logic [3:0][7:0] tap_code,
  output logic [5:0]      tap_sel,
  output logic            mon_strobe,
  output logic [7:0]      mon_strobe_tag,
  output logic [1:0]      mon_strobe_lane,
  output logic [5:0]      mon_strobe_symbol,
  output logic [7:0]      next_tag,
  output logic [7:0]      probe_tag,
  output logic            pending,
  output logic            issue,
  output logic            context_valid,
  output logic [7:0]      context_tag,
  output logic [21:0]     context_data,
  input  logic            context_taken
);

  localparam logic [6:0] SYMBOL_LANES = 7'(LANES);

  logic [15:0] lfsr;
  logic [15:0] lfsr_base;
  logic [5:0]  lfsr_next;
  logic [5:0]  symbol_next;
  logic [1:0]  lane_next;
  logic [1:0]  last_lane;
  logic [1:0]  lane_base;
  logic [1:0]  pick_lane;
  logic [5:0]  pick_symbol;
  logic [2:0]  step;
  logic [15:0] remaining;
  logic [15:0] remaining_held;
  logic        possible;
  logic        decide;

  // A decision in the cycle of an issue starts from the state after that strobe.
  assign lfsr_base = issue ? {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]} : lfsr;
  assign lane_base = issue ? pick_lane : last_lane;
  assign lfsr_next = {lfsr_base[4:0], lfsr_base[15] ^ lfsr_base[13] ^ lfsr_base[12] ^ lfsr_base[10]};
  assign symbol_next = {1'b0, lfsr_next} >= SYMBOL_LANES ? lfsr_next - SYMBOL_LANES[5:0] : lfsr_next;

  // round robin over live lanes, starting after the last strobed lane
  always_comb begin
    lane_next = lane_base;
    for (int k = 4; k >= 1; k--) begin
      if (live[2'(lane_base + 2'(k))]) begin
        lane_next = 2'(lane_base + 2'(k));
      end
    end
  end

  assign remaining_held = remaining == 16'd0 ? 16'd0 : remaining - 16'd1;

  // the tag that a decision in this cycle would take
  assign probe_tag = issue ? next_tag + 8'd1 : next_tag;

  // the strobe in flight holds one of the eight tags
  assign possible = allowed && live != 4'd0 && !tag_busy && ({1'b0, outstanding} + {4'd0, pending}) < 5'd8;
  assign decide = possible && remaining == 16'd0 && (!pending || step == 3'd7);
  assign issue = pending && step == 3'd7 && allowed;

  // a decision at edge d selects the tap, whose reading at d+6 shows the beat of cycle d+4,
  // so the strobe at d+8 names the beat four cycles back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1;
      last_lane <= 2'd3;
      next_tag <= 8'd0;
      remaining <= 16'd0;
      pending <= 1'b0;
      step <= 3'd0;
      tap_sel <= 6'd0;
      mon_strobe <= 1'b0;
      mon_strobe_tag <= 8'd0;
      mon_strobe_lane <= 2'd0;
      mon_strobe_symbol <= 6'd0;
      context_valid <= 1'b0;
    end else begin
      // A pause restarts the wait as if strobing had just become possible, but never
      // shortens the spacing from the previous strobe.
      if (!possible) begin
        remaining <= remaining_held > interval - 16'd8 ? remaining_held : interval - 16'd8;
      end else if (decide) begin
        remaining <= interval - 16'd1;
      end else if (remaining != 16'd0) begin
        remaining <= remaining - 16'd1;
      end

      if (decide) begin
        pending <= 1'b1;
        step <= 3'd0;
        tap_sel <= symbol_next;
        pick_lane <= lane_next;
        pick_symbol <= symbol_next;
      end else if (pending) begin
        step <= step + 3'd1;
        if (step == 3'd7) begin
          pending <= 1'b0;
        end
      end

      mon_strobe <= issue;
      if (issue) begin
        mon_strobe_tag <= next_tag;
        mon_strobe_lane <= pick_lane;
        mon_strobe_symbol <= pick_symbol;
        next_tag <= next_tag + 8'd1;
        lfsr <= lfsr_base;
        last_lane <= pick_lane;
        context_tag <= next_tag;
      end

      if (issue) begin
        context_valid <= 1'b1;
      end else if (context_taken) begin
        context_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending && step == 3'd6) begin
      context_data <= {pick_lane, pick_symbol, tap_level[pick_lane], tap_prev_level[pick_lane], tap_code[pick_lane]};
    end
  end

endmodule
