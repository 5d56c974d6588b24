module adapt_tags (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue,
  input  logic [2:0]  issue_slot,
  input  logic [7:0]  next_tag,
  input  logic [7:0]  check_tag,
  output logic        check_hit,
  input  logic        retire,
  input  logic [15:0] timeout,
  output logic [3:0]  count,
  output logic [3:0]  timed_out
);

  logic [7:0]       valid;
  logic [7:0][15:0] deadline;
  logic [15:0]      now;
  logic [7:0]       distance;
  logic [7:0]       expired;
  logic [3:0]       expired_count;

  // at most eight tags are out, all among the last eight issued, so the low bits name the slot
  assign distance = next_tag - check_tag;
  assign check_hit = valid[check_tag[2:0]] && distance != 8'd0 && distance <= 8'd8;

  // now advances every cycle while a tag is out, so it meets each deadline exactly once
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      expired[s] = valid[s] && now == deadline[s] && !(retire && check_tag[2:0] == 3'(s));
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
        if (issue && issue_slot == 3'(s)) begin
          valid[s] <= 1'b1;
        end else if ((retire && check_tag[2:0] == 3'(s)) || expired[s]) begin
          valid[s] <= 1'b0;
        end
      end
    end
  end

  // a tag issued at edge t retires at edge t + timeout
  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (issue && issue_slot == 3'(s)) begin
        deadline[s] <= now + timeout;
      end
    end
  end

endmodule
