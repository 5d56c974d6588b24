module adapt_ctrl
  import gondel_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 adapt_enable,
  input  logic [15:0]          interval,
  input  logic [15:0]          timeout,
  input  logic [3:0]           step,
  input  logic [15:0]          samples,
  input  logic [7:0][9:0]      reference,

  input  logic [3:0]           live,
  input  logic [3:0][2:0]      tap_level,
  input  logic [3:0][2:0]      tap_prev_level,
  input  logic [3:0][7:0]      tap_code,
  output logic [5:0]           tap_sel,

  output logic                 mon_strobe,
  output logic [7:0]           mon_strobe_tag,
  output logic [1:0]           mon_strobe_lane,
  output logic [5:0]           mon_strobe_symbol,

  input  logic                 sample_valid,
  input  logic [9:0]           sample,
  input  logic [7:0]           sample_tag,
  output logic                 sample_pop,
  input  logic                 full_drop,

  input  logic                 push_running,
  input  logic                 push_idle,
  output logic                 offset_hold,
  output logic                 base_hold,
  output logic                 push_all,
  output logic [3:0][7:0][7:0] offset,
  input  logic                 error_read,
  input  logic [7:0]           error_entry,
  output logic                 error_ack,
  output logic [63:0]          error_data,

  output logic [15:0]          status,
  output logic [15:0]          sample_count,
  output logic [15:0]          stale_count,
  output logic [15:0]          full_count,
  output logic [15:0]          timeout_count,
  output logic [15:0]          update_count,
  output logic                 busy
);

  typedef enum logic [1:0] {
    NORMAL,
    WAIT,
    START,
    SCAN
  } phase_t;

  phase_t      phase;
  logic        enable_seen;
  logic        clear_request;
  logic        clear_go;
  logic        offset_clear_request;
  logic        offset_clear;
  logic        scan_go;
  logic [15:0] update_samples;
  logic        strobe_allowed;
  logic [3:0]  outstanding;
  logic [7:0]  next_tag;
  logic [7:0]  probe_tag;
  logic        strobe_pending;
  logic        strobe_issue;
  logic        context_valid;
  logic [7:0]  context_tag;
  logic [21:0] context_data;
  logic        context_taken;
  logic        check_hit;
  logic        tag_busy;
  logic [3:0]  timed_out;
  logic [16:0] timeout_sum;
  logic        hold;
  logic [1:0]  pop_gap;
  logic        accept;
  logic        context_enable;
  logic        context_write;
  logic [7:0]  context_address;
  logic [63:0] context_read_data;
  logic        context_read;
  logic [9:0]  sample_held;
  logic [2:0]  sample_level;
  logic [10:0] sample_error;
  logic        accum_idle;
  logic        clear_active;
  logic        scan_done;
  logic        offset_pending;
  logic        offset_cleared;

  // clear pass and offset clear requests
  assign clear_go = clear_request && phase == NORMAL && accum_idle && !context_read && !(context_enable && !context_write);
  assign offset_clear = offset_clear_request && phase == NORMAL;
  assign offset_hold = offset_pending || offset_clear || phase == SCAN;

  // A scan starts only once every push has been committed, and base writes wait from then
  // until it ends, so that no push is held back for a whole scan.
  assign base_hold = phase == START || phase == SCAN;
  assign push_all = scan_done || offset_cleared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      clear_request <= 1'b1;
      offset_clear_request <= 1'b0;
    end else begin
      enable_seen <= adapt_enable;
      if (adapt_enable && !enable_seen) begin
        clear_request <= 1'b1;
      end else if (clear_go) begin
        clear_request <= 1'b0;
      end
      if (!adapt_enable && enable_seen) begin
        offset_clear_request <= 1'b1;
      end else if (offset_cleared) begin
        offset_clear_request <= 1'b0;
      end
    end
  end

  // update: stop strobing, wait for every tag, hold samples, then scan
  assign scan_go = phase == START && push_idle && accum_idle && !context_read && !(context_enable && !context_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= NORMAL;
    end else begin
      case (phase)
        NORMAL: begin
          // enable_seen keeps the first cycle after an enable, whose clear request is not
          // yet raised, from starting an update on samples from before
          if (adapt_enable && enable_seen && !clear_request && !clear_active && update_samples >= samples) begin
            phase <= WAIT;
          end
        end
        WAIT: begin
          if (outstanding == 4'd0 && !strobe_pending) begin
            phase <= START;
          end
        end
        START: begin
          if (scan_go) begin
            phase <= SCAN;
          end
        end
        SCAN: begin
          if (scan_done) begin
            phase <= NORMAL;
          end
        end
      endcase
    end
  end

  assign strobe_allowed = adapt_enable && !clear_request && !clear_active && phase == NORMAL;

  adapt_strobe u_strobe (
    .clk              (clk),
    .rst_n            (rst_n),
    .allowed          (strobe_allowed),
    .outstanding      (outstanding),
    .tag_busy         (tag_busy),
    .live             (live),
    .interval         (interval),
    .tap_level        (tap_level),
    .tap_prev_level   (tap_prev_level),
    .tap_code         (tap_code),
    .tap_sel          (tap_sel),
    .mon_strobe       (mon_strobe),
    .mon_strobe_tag   (mon_strobe_tag),
    .mon_strobe_lane  (mon_strobe_lane),
    .mon_strobe_symbol(mon_strobe_symbol),
    .next_tag         (next_tag),
    .probe_tag        (probe_tag),
    .pending          (strobe_pending),
    .issue            (strobe_issue),
    .context_valid    (context_valid),
    .context_tag      (context_tag),
    .context_data     (context_data),
    .context_taken    (context_taken)
  );

  adapt_tags u_tags (
    .clk      (clk),
    .rst_n    (rst_n),
    .issue    (strobe_issue),
    .next_tag (next_tag),
    .check_tag(sample_tag),
    .check_hit(check_hit),
    .probe_tag(probe_tag),
    .probe_busy(tag_busy),
    .retire   (accept),
    .timeout  (timeout),
    .count    (outstanding),
    .timed_out(timed_out)
  );

  // samples: one accepted every fourth cycle, stale ones dropped at once
  // A clear pass requested during an update starts only when the update ends, and the update
  // waits in WAIT for its tags, so a requested clear pass holds samples off only in NORMAL.
  assign hold = (clear_request && phase == NORMAL) || clear_active || phase == START || phase == SCAN;
  assign sample_pop = sample_valid && !hold && pop_gap == 2'd0;
  assign accept = sample_pop && check_hit;

  // a sample read goes ahead of a strobe write, which waits one cycle
  assign context_taken = context_valid && !accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_gap <= 2'd0;
      context_enable <= 1'b0;
      context_read <= 1'b0;
    end else begin
      context_read <= context_enable && !context_write;
      if (accept) begin
        pop_gap <= 2'd3;
      end else if (pop_gap != 2'd0) begin
        pop_gap <= pop_gap - 2'd1;
      end
      context_enable <= accept || context_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      context_write <= 1'b0;
      context_address <= sample_tag;
      sample_held <= sample;
    end else begin
      context_write <= 1'b1;
      context_address <= context_tag;
    end
  end

  sram_256x64 u_context_ram (
    .clk       (clk),
    .enable    (context_enable),
    .write     (context_write),
    .address   (context_address),
    .write_data({42'd0, context_data}),
    .read_data (context_read_data)
  );

  // context word: lane, symbol, level, preceding level, code
  assign sample_level = context_read_data[13:11];
  assign sample_error = {1'b0, sample_held} - {1'b0, reference[sample_level]};

  adapt_accum u_accum (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_valid  (context_read),
    .sample_entry  ({context_read_data[21:20], context_read_data[13:8]}),
    .sample_error  (sample_error),
    .clear_start   (clear_go),
    .scan_start    (scan_go),
    .clear_active  (clear_active),
    .scan_done     (scan_done),
    .idle          (accum_idle),
    .step          (step),
    .offset_clear  (offset_clear),
    .push_running  (push_running),
    .offset_pending(offset_pending),
    .offset_cleared(offset_cleared),
    .offset        (offset),
    .read_request  (error_read),
    .read_entry    (error_entry),
    .read_ack      (error_ack),
    .read_data     (error_data)
  );

  // counters
  assign timeout_sum = {1'b0, timeout_count} + {13'd0, timed_out};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_samples <= 16'd0;
      sample_count <= 16'd0;
      stale_count <= 16'd0;
      full_count <= 16'd0;
      timeout_count <= 16'd0;
      update_count <= 16'd0;
    end else begin
      if (scan_go || clear_go) begin
        update_samples <= 16'd0;
      end else if (accept && update_samples != 16'hFFFF) begin
        update_samples <= update_samples + 16'd1;
      end
      if (accept && sample_count != 16'hFFFF) begin
        sample_count <= sample_count + 16'd1;
      end
      if (sample_pop && !check_hit && stale_count != 16'hFFFF) begin
        stale_count <= stale_count + 16'd1;
      end
      if (full_drop && full_count != 16'hFFFF) begin
        full_count <= full_count + 16'd1;
      end
      if (timeout_sum[16]) begin
        timeout_count <= 16'hFFFF;
      end else begin
        timeout_count <= timeout_sum[15:0];
      end
      if (scan_done && update_count != 16'hFFFF) begin
        update_count <= update_count + 16'd1;
      end
    end
  end

  assign status = {next_tag, 2'd0, phase != NORMAL, clear_request || clear_active, outstanding};

  // the clock gate stays open until every request, pulse and counter step has landed
  assign busy = enable_seen || clear_request || clear_active || offset_clear_request || phase != NORMAL
             || outstanding != 4'd0 || strobe_pending || mon_strobe || context_valid || context_enable
             || context_read || !accum_idle || offset_pending || scan_done || offset_cleared || timed_out != 4'd0;

endmodule
