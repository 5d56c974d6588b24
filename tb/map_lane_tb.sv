`timescale 1ns/1ps

module map_lane_tb;
  import gondel_pkg::*;

  localparam int RESET_CYCLES = 32;
  localparam int CHECK_AFTER_RESET = 16;
  localparam int DRAIN_CYCLES = 12;
  localparam int STROBE_GAP = 8;
  localparam int READ_LATENCY = 4;
  localparam int TAP_SETTLE = 4;
  localparam int TABLES = 3;
  localparam int VALID_PERCENT = 70;
  localparam int LIVE_CYCLES = 2400;
  localparam int READS = 24;
  localparam int MAX_CYCLES = 40000;

  // least compared samples for a pass
  localparam int MIN_LIVE_TAPS = 1000;
  localparam int MIN_LIVE_TAPS_PER_LANE = 3;
  localparam int MIN_DEAD_TAPS = 100;
  localparam int MIN_LIVE_BEATS = 3000;

  int seed;
  real period_ns;
  int error_limit;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic host_valid = 1'b0;
  logic host_ready;
  logic [HOST_BITS-1:0] host_data = '0;
  logic dac_valid;
  logic [DAC_BITS-1:0] dac_code;
  logic cfg_enable = 1'b0;
  logic cfg_cb_we = 1'b0;
  logic cfg_cb_re = 1'b0;
  logic [7:0] cfg_cb_addr = '0;
  logic [2:0] cfg_cb_sel = '0;
  logic [31:0] cfg_cb_wdata = '0;
  logic [31:0] cfg_cb_rdata;
  logic cfg_cb_rvalid;
  logic cfg_amp_we = 1'b0;
  logic [2:0] cfg_amp_level = '0;
  logic [7:0] cfg_amp_code = '0;
  logic cfg_amp_commit = 1'b0;
  logic [5:0] tap_sel = '0;
  logic [2:0] tap_level;
  logic [2:0] tap_prev_level;
  logic [7:0] tap_code;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [LANE_CHAINS-1:0] scan_in = '0;
  logic [LANE_CHAINS-1:0] scan_out;

  map_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_valid     (host_valid),
    .host_ready     (host_ready),
    .host_data      (host_data),
    .dac_valid      (dac_valid),
    .dac_code       (dac_code),
    .cfg_enable     (cfg_enable),
    .cfg_cb_we      (cfg_cb_we),
    .cfg_cb_re      (cfg_cb_re),
    .cfg_cb_addr    (cfg_cb_addr),
    .cfg_cb_sel     (cfg_cb_sel),
    .cfg_cb_wdata   (cfg_cb_wdata),
    .cfg_cb_rdata   (cfg_cb_rdata),
    .cfg_cb_rvalid  (cfg_cb_rvalid),
    .cfg_amp_we     (cfg_amp_we),
    .cfg_amp_level  (cfg_amp_level),
    .cfg_amp_code   (cfg_amp_code),
    .cfg_amp_commit (cfg_amp_commit),
    .tap_sel        (tap_sel),
    .tap_level      (tap_level),
    .tap_prev_level (tap_prev_level),
    .tap_code       (tap_code),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // error reporting
  int errors;
  longint cyc;

  function automatic void fail(string what);
    errors++;
    if (errors <= error_limit) $display("ERROR cycle %0d: %s", cyc, what);
  endfunction

  // clock
  event tick;

  task automatic clock_loop();
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      cyc = cyc + 1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  // stimulus state
  logic [31:0] codebook [GROUPS][256];
  logic [7:0] codes [TABLES][8];
  longint commit_edge [TABLES];
  int committed;
  longint release_edge;
  int reads_issued;

  // history, indexed by cycle
  localparam int DEPTH = 16;
  logic ready_seen [DEPTH];
  logic valid_sampled [DEPTH];
  logic enable_sampled [DEPTH];
  logic [DAC_BITS-1:0] dac_seen [DEPTH];
  int table_seen [DEPTH];

  function automatic int slot(longint cycle);
    return int'(cycle % DEPTH);
  endfunction

  // level of a code in one table, -1 if absent
  function automatic int level_of(int index, logic [7:0] code);
    if (index < 0) return -1;
    for (int level = 0; level < 8; level++)
      if (codes[index][level] === code) return level;
    return -1;
  endfunction

  // dac_code and dac_valid
  int live_beats;
  int dead_beats;
  int transfers;
  int last_table;
  bit table_used [TABLES];

  function automatic void check_dac();
    logic live;
    logic transfer;
    int index;

    live = ready_seen[slot(cyc - 8)];
    transfer = live && valid_sampled[slot(cyc - 7)];
    if (!live) begin
      dead_beats++;
      if (dac_code !== '0 || dac_valid !== 1'b0)
        fail($sformatf("dead beat leaves with dac_valid %b and dac_code not 0", dac_valid));
      return;
    end
    live_beats++;
    if (transfer) transfers++;
    if (dac_valid !== transfer)
      fail($sformatf("dac_valid %b for a live beat, transfer %b", dac_valid, transfer));

    index = -1;
    for (int t = 0; t < committed; t++)
      if (commit_edge[t] < cyc && level_of(t, dac_code[7:0]) >= 0) index = t;
    if (index < 0) begin
      fail($sformatf("symbol 0 code %02h of a live beat is in no committed table", dac_code[7:0]));
      return;
    end
    for (int i = 1; i < LANES; i++)
      if (level_of(index, dac_code[8*i +: 8]) < 0) begin
        fail($sformatf("symbol %0d code %02h is not in table %0d, which symbol 0 uses", i, dac_code[8*i +: 8], index));
        return;
      end
    if (index < last_table)
      fail($sformatf("live beat mapped with table %0d after table %0d", index, last_table));
    last_table = index;
    table_used[index] = 1'b1;
    table_seen[slot(cyc)] = index;
  endfunction

  // host_ready follows cfg_enable by 2 cycles
  function automatic void check_ready();
    if (host_ready !== enable_sampled[slot(cyc - 1)])
      fail($sformatf("host_ready %b, cfg_enable sampled %b one edge before", host_ready, enable_sampled[slot(cyc - 1)]));
  endfunction

  // codebook read-back
  typedef struct {
    longint due;
    logic [31:0] word;
  } read_t;
  read_t reads [$];
  bit read_seen;
  logic [31:0] rdata_before;
  int reads_checked;

  function automatic void check_read();
    if (cfg_cb_re === 1'b1) reads.push_back('{cyc + READ_LATENCY, codebook[cfg_cb_sel][cfg_cb_addr]});
    if (reads.size() > 0 && reads[0].due == cyc) begin
      if (cfg_cb_rvalid !== 1'b1) fail("cfg_cb_rvalid not 1 four cycles after the read strobe");
      if (cfg_cb_rdata !== reads[0].word)
        fail($sformatf("cfg_cb_rdata %08h, the word written is %08h", cfg_cb_rdata, reads[0].word));
      void'(reads.pop_front());
      reads_checked++;
      read_seen = 1'b1;
    end else begin
      if (cfg_cb_rvalid !== 1'b0) fail("cfg_cb_rvalid outside the cycle of a read");
      if (read_seen && cfg_cb_rdata !== rdata_before)
        fail($sformatf("cfg_cb_rdata changed from %08h to %08h between reads", rdata_before, cfg_cb_rdata));
    end
    rdata_before = cfg_cb_rdata;
  endfunction

  // monitor tap
  // The tap in cycle n names the beat on dac_code in cycle n-1. For symbol lane 0 the preceding
  // level is the precoder state, the last level of the beat before when that one was live and 0
  // after a dead beat.
  logic [5:0] tap_sel_before;
  int tap_sel_held;
  int live_taps;
  int dead_taps;
  int live_taps_of [LANES];
  int state_taps;

  function automatic void check_tap();
    int symbol;
    int index;
    logic [DAC_BITS-1:0] beat;
    logic [7:0] want_code;
    int want_level;
    int want_prev;

    if ($isunknown(tap_sel) || tap_sel !== tap_sel_before) tap_sel_held = 0;
    else if (tap_sel_held < 1000) tap_sel_held++;
    tap_sel_before = tap_sel;
    if (tap_sel_held < TAP_SETTLE) return;

    symbol = int'(tap_sel);
    if (!ready_seen[slot(cyc - 9)]) begin
      dead_taps++;
      if (tap_code !== 8'h00 || tap_level !== 3'd0 || tap_prev_level !== 3'd0)
        fail($sformatf("tap of symbol %0d not 0 for a dead beat: level %0d, previous %0d, code %02h",
                       symbol, tap_level, tap_prev_level, tap_code));
      return;
    end

    beat = dac_seen[slot(cyc - 1)];
    index = table_seen[slot(cyc - 1)];
    live_taps++;
    live_taps_of[symbol]++;
    want_code = beat[8*symbol +: 8];
    if (tap_code !== want_code)
      fail($sformatf("tap_code %02h for symbol %0d, dac_code had %02h the cycle before", tap_code, symbol, want_code));
    want_level = level_of(index, want_code);
    if (symbol > 0) begin
      want_prev = level_of(index, beat[8*(symbol-1) +: 8]);
    end else if (ready_seen[slot(cyc - 10)]) begin
      want_prev = level_of(table_seen[slot(cyc - 2)], dac_seen[slot(cyc - 2)][8*(LANES-1) +: 8]);
      state_taps++;
    end else begin
      want_prev = 0;
    end
    if (want_level < 0 || want_prev < 0) return;
    if (tap_level !== 3'(want_level) || tap_prev_level !== 3'(want_prev))
      fail($sformatf("tap levels %0d, previous %0d for symbol %0d, expected %0d, %0d",
                     tap_level, tap_prev_level, symbol, want_level, want_prev));
  endfunction

  // sampling and checks, before the stimulus of the next edge
  always @(negedge clk) begin
    ready_seen[slot(cyc)] = host_ready;
    valid_sampled[slot(cyc)] = host_valid;
    enable_sampled[slot(cyc)] = cfg_enable;
    dac_seen[slot(cyc)] = dac_code;
    table_seen[slot(cyc)] = -1;
    if (release_edge > 0 && cyc >= release_edge + CHECK_AFTER_RESET) begin
      check_ready();
      check_dac();
      check_read();
      check_tap();
    end
    -> tick;
  end

  // stimulus
  int tap_order [$];
  int tap_next;
  int tap_hold;

  function automatic void step_tap();
    if (tap_hold > 0) begin
      tap_hold--;
      return;
    end
    if (tap_next == 0) begin
      tap_order.delete();
      for (int i = 0; i < LANES; i++) tap_order.push_back(i);
      tap_order.shuffle();
    end
    tap_sel = 6'(tap_order[tap_next]);
    tap_next = (tap_next + 1) % LANES;
    tap_hold = TAP_SETTLE + 1 + $urandom_range(6);
  endfunction

  task automatic next_cycle();
    @(tick);
    cfg_cb_we = 1'b0;
    cfg_cb_re = 1'b0;
    cfg_amp_we = 1'b0;
    cfg_amp_commit = 1'b0;
    host_valid = $urandom_range(99) < VALID_PERCENT;
    for (int g = 0; g < GROUPS; g++) host_data[22*g +: 22] = 22'($urandom());
    step_tap();
  endtask

  task automatic cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic write_codebook();
    for (int group = 0; group < GROUPS; group++)
      for (int word = 0; word < 256; word++) begin
        next_cycle();
        cfg_cb_we = 1'b1;
        cfg_cb_sel = 3'(group);
        cfg_cb_addr = 8'(word);
        cfg_cb_wdata = codebook[group][word];
        cycles(STROBE_GAP - 1);
      end
  endtask

  task automatic read_codebook(int count);
    repeat (count) begin
      next_cycle();
      cfg_cb_re = 1'b1;
      cfg_cb_sel = 3'($urandom_range(GROUPS - 1));
      cfg_cb_addr = 8'($urandom());
      reads_issued++;
      cycles(STROBE_GAP - 1 + $urandom_range(4));
    end
  endtask

  // eight writes on consecutive cycles, then the commit
  task automatic push_table(int index);
    for (int level = 0; level < 8; level++) begin
      next_cycle();
      cfg_amp_we = 1'b1;
      cfg_amp_level = 3'(level);
      cfg_amp_code = codes[index][level];
    end
    next_cycle();
    cfg_amp_commit = 1'b1;
    commit_edge[index] = cyc + 1;
    committed = index + 1;
  endtask

  // Drained 12 cycles after cfg_enable is sampled 0, and the codebook port may then be used.
  task automatic disable_lane();
    next_cycle();
    cfg_enable = 1'b0;
    cycles(DRAIN_CYCLES + 4);
  endtask

  // distinct codes over all tables, none 0, so that every live byte names one table and level
  function automatic void draw_tables();
    bit used [256];
    used[0] = 1'b1;
    for (int t = 0; t < TABLES; t++)
      for (int level = 0; level < 8; level++) begin
        int code;
        do code = $urandom_range(255); while (used[code]);
        used[code] = 1'b1;
        codes[t][level] = 8'(code);
      end
  endfunction

  function automatic void finish_run();
    int thin;
    thin = 0;
    for (int i = 0; i < LANES; i++)
      if (live_taps_of[i] < MIN_LIVE_TAPS_PER_LANE) thin++;
    if (live_taps < MIN_LIVE_TAPS) fail($sformatf("only %0d tap samples of live beats compared", live_taps));
    if (thin > 0) fail($sformatf("%0d symbol lanes have fewer than %0d tap samples of live beats", thin, MIN_LIVE_TAPS_PER_LANE));
    if (state_taps == 0) fail("no tap of symbol 0 compared against a precoder state carried from the beat before");
    if (dead_taps < MIN_DEAD_TAPS) fail($sformatf("only %0d tap samples of dead beats compared", dead_taps));
    if (live_beats < MIN_LIVE_BEATS) fail($sformatf("only %0d live beats compared", live_beats));
    if (reads_checked != reads_issued || reads_issued == 0)
      fail($sformatf("%0d codebook reads issued, %0d checked", reads_issued, reads_checked));
    for (int t = 0; t < TABLES; t++)
      if (!table_used[t]) fail($sformatf("table %0d was never seen on dac_code", t));
    $display("checked %0d live beats (%0d transfers), %0d dead, %0d live tap samples (%0d of symbol 0 with a carried state), %0d dead, %0d reads",
             live_beats, transfers, dead_beats, live_taps, state_taps, dead_taps, reads_checked);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d checks failed", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  task automatic watchdog();
    #(real'(MAX_CYCLES) * period_ns);
    fail($sformatf("watchdog: the run did not end within %0d cycles", MAX_CYCLES));
    finish_run();
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 25;
    void'($urandom(seed * 7919 + 17));
    last_table = 0;
    foreach (codebook[g, a]) codebook[g][a] = $urandom();
    draw_tables();
    fork
      clock_loop();
      watchdog();
    join_none

    // reset
    cycles(RESET_CYCLES);
    next_cycle();
    rst_n = 1'b1;
    release_edge = cyc + 1;

    // tables while drained
    write_codebook();
    read_codebook(READS / 2);
    push_table(0);

    // live traffic, with a push in the middle
    next_cycle();
    cfg_enable = 1'b1;
    cycles(LIVE_CYCLES / 2);
    push_table(1);
    cycles(LIVE_CYCLES / 2);

    // drained, a new table, enabled again
    disable_lane();
    read_codebook(READS / 2);
    push_table(2);
    next_cycle();
    cfg_enable = 1'b1;
    cycles(LIVE_CYCLES);

    disable_lane();
    cycles(20);
    finish_run();
  end

endmodule
