module adapt_tags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic [7:0]  next_tag,
  input  logic [7:0]  check_tag,
  output logic        check_hit,
  input  logic [7:0]  probe_tag,
  output logic        probe_busy,
  input  logic        retire,
  input  logic [15:0] timeout,
  output logic [3:0]  count,
  output logic [3:0]  timed_out
);

  logic [7:0]       valid;
  logic [7:0][7:0]  slot_tag;
  logic [7:0][15:0] deadline;
  logic [15:0]      now;
  logic [7:0]       hit;
  logic [7:0]       expired;
  logic [3:0]       expired_count;
  logic [2:0]       free_slot;

  // Tags retire out of order, so a slot holds its own tag rather than following the tag's low bits.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      hit[s] = valid[s] && slot_tag[s] == check_tag;
    end
  end

  assign check_hit = |hit;

  // A tag is issued again only once its slot has retired, so that no two strobes share a tag.
  always_comb begin
    probe_busy = 1'b0;
    for (int s = 0; s < 8; s++) begin
      probe_busy |= valid[s] && slot_tag[s] == probe_tag;
    end
  end

  always_comb begin
    free_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (!valid[s]) begin
        free_slot = 3'(s);
      end
    end
  end

  // now advances every cycle while a tag is out, so it meets each deadline exactly once
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      expired[s] = valid[s] && now == deadline[s] && !(retire && hit[s]);
    end
  end

  always_comb begin
    count = 4'd0;
    expired_count = 4'd0;
    for (int s = 0; s < 8; s++) begin
      count = count + {3'd0, valid[s]};
      expired_count = expired_count + {3'd0, expired[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 8'd0;
      now <= 16'd0;
      timed_out <= 4'd0;
    end else begin
      now <= now + 16'd1;
      timed_out <= expired_count;
      for (int s = 0; s < 8; s++) begin
        if (issue && free_slot == 3'(s)) begin
          valid[s] <= 1'b1;
        end else if ((retire && hit[s]) || expired[s]) begin
          valid[s] <= 1'b0;
        end
      end
    end
  end

  // a tag issued at edge t retires at edge t + timeout
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (issue && free_slot == 3'(s)) begin
        deadline[s] <= now + timeout;
        slot_tag[s] <= next_tag;
      end
    end
  end

endmodule
