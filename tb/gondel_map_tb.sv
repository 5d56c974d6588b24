`timescale 1ns/1ps

module gondel_map_tb;

  import gondel_model_pkg::*;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  string test_name;
  int seed;
  real period_ns;
  real mon_phase;
  longint max_cycles;

  // ports
  logic clk;
  logic axi_clk;
  logic mon_clk;
  logic rst_n;
  logic axi_rst_n;
  logic mon_rst_n;
  logic [3:0] host_valid;
  logic [4*HOST_BITS-1:0] host_data;
  logic [3:0] host_ready;
  logic [4*DAC_BITS-1:0] dac_code;
  logic [3:0] dac_valid;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0] s_axi_awprot;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0] s_axi_arprot;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic mon_strobe;
  logic [7:0] mon_strobe_tag;
  logic [1:0] mon_strobe_lane;
  logic [5:0] mon_strobe_symbol;
  logic mon_sample_valid;
  logic [9:0] mon_sample;
  logic [7:0] mon_sample_tag;
  logic scan_mode;
  logic scan_en;
  logic [SCAN_BITS-1:0] scan_in;
  logic [SCAN_BITS-1:0] scan_out;

  gondel_map dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .mon_clk          (mon_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .mon_rst_n        (mon_rst_n),
    .host_valid       (host_valid),
    .host_data        (host_data),
    .host_ready       (host_ready),
    .dac_code         (dac_code),
    .dac_valid        (dac_valid),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .mon_strobe       (mon_strobe),
    .mon_strobe_tag   (mon_strobe_tag),
    .mon_strobe_lane  (mon_strobe_lane),
    .mon_strobe_symbol(mon_strobe_symbol),
    .mon_sample_valid (mon_sample_valid),
    .mon_sample       (mon_sample),
    .mon_sample_tag   (mon_sample_tag),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // error reporting
  int errors;
  int error_limit;
  bit verbose;
  int checked_beats;
  int checked_strobes;

  function automatic void fail(string what);
    errors++;
    if (errors <= error_limit || verbose)
      $display("ERROR cycle %0d: %s", cyc, what);
  endfunction

  function automatic void note(string what);
    $display("NOTE cycle %0d: %s", cyc, what);
  endfunction

  // clocks
  longint cyc;
  bit mon_run;
  longint mon_edge_cycle;

  task automatic clock_loop();
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = ~axi_clk;
      cyc = cyc + 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  endtask

  task automatic mon_clock_loop();
    #(mon_phase * period_ns);
    forever begin
      if (mon_run) mon_clk = 1;
      #(2.5 * period_ns);
      mon_clk = 0;
      #(2.5 * period_ns);
    end
  endtask

  // The FIFO's write side leaves reset through a three-stage synchronizer, so a sample at one
  // of the first three mon_clk edges after mon_rst_n or rst_n rises is still ignored.
  always @(posedge mon_clk) begin
    mon_edge_cycle = cyc;
    mon_edge_index = mon_edges_since_release;
    mon_edge_in_reset = !mon_rst_n || mon_edges_since_release < 3;
    if (mon_edges_since_release < 1000) mon_edges_since_release++;
  end

  // reset state as seen by the checkers
  bit core_low;
  real core_fall_time;
  longint core_fall_cycle;
  longint core_release_cycle;
  bit axi_low;
  real axi_fall_time;
  longint axi_release_cycle;
  bit mon_low;
  longint mon_fall_cycle;
  longint mon_release_cycle;

  function automatic bit core_zero();
    if (core_low) return $realtime >= core_fall_time + 6.0 * period_ns;
    return cyc <= core_release_cycle + 3;
  endfunction

  function automatic bit core_skip();
    return core_low && $realtime < core_fall_time + 6.0 * period_ns;
  endfunction

  function automatic bit axi_zero();
    return axi_low && $realtime >= axi_fall_time + 10.0 * period_ns;
  endfunction

  // Edges of the last core reset at which a port must not transfer, counted from the fall of
  // rst_n. The lanes and the logic behind the AXI port take the reset at edge 6, and the release
  // has passed the synchronizer 3 edges after the rise.
  function automatic bit port_closed(longint edge_no, int first);
    return edge_no >= core_fall_cycle + first && (core_low || edge_no <= core_release_cycle + 3);
  endfunction

  // codebook model
  logic [31:0] cb_word [4][GROUPS][256];
  bit cb_known [4][GROUPS][256];
  int cb_list [4][GROUPS][$];

  function automatic void cb_forget_all();
    for (int l = 0; l < 4; l++)
      for (int g = 0; g < GROUPS; g++) begin
        for (int a = 0; a < 256; a++) cb_known[l][g][a] = 0;
        cb_list[l][g].delete();
      end
  endfunction

  function automatic void cb_learn(int lane, int sram, int word, logic [31:0] value);
    if (!cb_known[lane][sram][word]) cb_list[lane][sram].push_back(word);
    cb_known[lane][sram][word] = 1;
    cb_word[lane][sram][word] = value;
  endfunction

  function automatic void cb_forget(int lane, int sram, int word);
    cb_known[lane][sram][word] = 0;
    foreach (cb_list[lane][sram][i])
      if (cb_list[lane][sram][i] == word) begin
        cb_list[lane][sram].delete(i);
        break;
      end
  endfunction

  // host traffic
  int valid_pct [4];
  bit host_still;

  function automatic logic [HOST_BITS-1:0] random_beat(int lane, bit valid);
    logic [HOST_BITS-1:0] beat;
    for (int w = 0; w < HOST_BITS; w += 32) beat[w +: 32] = $urandom();
    if (!valid) return beat;
    for (int g = 0; g < GROUPS; g++) begin
      if (cb_list[lane][g].size() > 0)
        beat[22*g +: 8] = 8'(cb_list[lane][g][$urandom_range(cb_list[lane][g].size() - 1)]);
      else
        beat[22*g +: 8] = 0;
    end
    return beat;
  endfunction

  function automatic void drive_host();
    // long idle stretches run faster with the host pins held still
    if (host_still) begin
      host_valid = 0;
      host_data = '0;
      return;
    end
    for (int l = 0; l < 4; l++) begin
      bit valid;
      valid = (valid_pct[l] >= 100) || (valid_pct[l] > 0 && $urandom_range(99) < valid_pct[l]);
      host_valid[l] = valid;
      host_data[l*HOST_BITS +: HOST_BITS] = random_beat(l, valid);
    end
  endfunction

  // launched beats, indexed by launch edge
  typedef struct {
    longint edge_no;
    bit live;
    bit transfer;
    bit known;
    logic [2:0] state;
    levels_t p;
  } beat_t;

  beat_t ring [4][32];
  dac_t observed [4][32];
  logic [2:0] precoder_state [4];
  longint last_transfer_edge [4];
  longint transfers [4];

  function automatic void record_launch();
    longint launch;
    launch = cyc + 1;
    for (int l = 0; l < 4; l++) begin
      beat_t beat;
      levels_t x;
      beat.edge_no = launch;
      beat.live = host_ready[l];
      beat.transfer = host_ready[l] && host_valid[l];
      beat.known = 1;
      beat.state = precoder_state[l];
      beat.p = '0;
      if (beat.live) begin
        for (int g = 0; g < GROUPS; g++) begin
          logic [21:0] group;
          int word;
          group = beat.transfer ? host_data[l*HOST_BITS + 22*g +: 22] : 22'd0;
          word = int'(group[7:0]);
          if (!cb_known[l][g][word]) beat.known = 0;
          x[24*g +: 24] = group_levels(group, cb_word[l][g][word]);
        end
        beat.p = precode(x, precoder_state[l]);
        precoder_state[l] = beat.p[LEVEL_BITS-1 -: 3];
      end else begin
        precoder_state[l] = 0;
      end
      if (beat.transfer) begin
        last_transfer_edge[l] = launch;
        transfers[l]++;
        if (cyc >= 8 && port_closed(launch, 6))
          fail($sformatf("lane %0d: host beat transferred at edge %0d after the fall of rst_n, in the core reset",
                         l, launch - core_fall_cycle));
      end
      ring[l][launch & 31] = beat;
    end
  endfunction

  // admissible amplitude tables, base and offset histories per lane
  table_t base_hist [4][$];
  longint base_due [4][$];
  logic [63:0] offset_hist [4][$];
  longint offset_due [4][$];

  function automatic void tables_reset();
    for (int l = 0; l < 4; l++) begin
      base_hist[l].delete();
      base_due[l].delete();
      offset_hist[l].delete();
      offset_due[l].delete();
      base_hist[l].push_back(BASE_RESET);
      base_due[l].push_back(0);
      offset_hist[l].push_back('0);
      offset_due[l].push_back(0);
    end
  endfunction

  function automatic void base_add(int lane, table_t value);
    base_hist[lane].push_back(value);
    base_due[lane].push_back(NEVER);
  endfunction

  function automatic void offset_add(logic [63:0] value [4], longint due);
    for (int l = 0; l < 4; l++) begin
      offset_hist[l].push_back(value[l]);
      offset_due[l].push_back(due);
    end
  endfunction

  // drop entries that a due time or a matched beat has retired
  function automatic void tables_advance();
    for (int l = 0; l < 4; l++) begin
      for (int i = base_hist[l].size() - 1; i > 0; i--)
        if (base_due[l][i] <= cyc) begin
          repeat (i) begin
            void'(base_hist[l].pop_front());
            void'(base_due[l].pop_front());
          end
          break;
        end
      for (int i = offset_hist[l].size() - 1; i > 0; i--)
        if (offset_due[l][i] <= cyc) begin
          repeat (i) begin
            void'(offset_hist[l].pop_front());
            void'(offset_due[l].pop_front());
          end
          break;
        end
    end
  endfunction

  function automatic bit table_match(int lane, levels_t p, dac_t code);
    int low_base;
    int low_offset;
    bit found;
    low_base = base_hist[lane].size();
    low_offset = offset_hist[lane].size();
    found = 0;
    for (int b = 0; b < base_hist[lane].size(); b++)
      for (int o = 0; o < offset_hist[lane].size(); o++)
        if (map_codes(p, table_from(base_hist[lane][b], offset_hist[lane][o])) == code) begin
          found = 1;
          if (b < low_base) low_base = b;
          if (o < low_offset) low_offset = o;
        end
    if (!found) return 0;
    if (verbose && (low_base > 0 || low_offset > 0))
      $display("table cycle %0d lane %0d moves on by %0d bases and %0d offsets to %h + %h", cyc, lane, low_base, low_offset,
               base_hist[lane][low_base], offset_hist[lane][low_offset]);
    repeat (low_base) begin
      void'(base_hist[lane].pop_front());
      void'(base_due[lane].pop_front());
    end
    repeat (low_offset) begin
      void'(offset_hist[lane].pop_front());
      void'(offset_due[lane].pop_front());
    end
    return 1;
  endfunction

  function automatic void check_dac();
    for (int l = 0; l < 4; l++) begin
      beat_t beat;
      dac_t code;
      code = dac_code[l*DAC_BITS +: DAC_BITS];
      observed[l][cyc & 31] = code;
      beat = ring[l][(cyc - 7) & 31];
      if (core_skip() || cyc < 8) continue;
      if (core_zero()) begin
        if (code != 0 || dac_valid[l] != 0)
          fail($sformatf("lane %0d: dac_code or dac_valid not 0 during core reset", l));
        continue;
      end
      if (beat.edge_no != cyc - 7) continue;
      if (!beat.live) begin
        if (code != 0 || dac_valid[l] != 0)
          fail($sformatf("lane %0d: dead beat of edge %0d leaves with dac_valid %0b, dac_code not 0: %0b",
                         l, beat.edge_no, dac_valid[l], code != 0));
        continue;
      end
      checked_beats++;
      if (dac_valid[l] != beat.transfer)
        fail($sformatf("lane %0d: dac_valid %0b for the beat of edge %0d, expected %0b",
                       l, dac_valid[l], beat.edge_no, beat.transfer));
      if (!beat.known) begin
        fail($sformatf("lane %0d: beat of edge %0d reads a codebook word the bench does not know", l, beat.edge_no));
        continue;
      end
      if (!table_match(l, beat.p, code)) begin
        dac_t want;
        int first;
        want = map_codes(beat.p, table_from(base_hist[l][base_hist[l].size()-1],
                                            offset_hist[l][offset_hist[l].size()-1]));
        first = -1;
        for (int i = LANES - 1; i >= 0; i--)
          if (want[8*i +: 8] != code[8*i +: 8]) first = i;
        fail($sformatf("lane %0d: beat of edge %0d matches no admissible table (latest: symbol %0d level %0d code %02h, seen %02h; %0d x %0d candidates)",
                       l, beat.edge_no, first, first < 0 ? 0 : beat.p[3*first +: 3],
                       first < 0 ? 8'h0 : want[8*first +: 8], first < 0 ? 8'h0 : code[8*first +: 8],
                       base_hist[l].size(), offset_hist[l].size()));
        if (verbose) begin
          string seen;
          seen = "";
          for (int v = 7; v >= 0; v--) begin
            string entry;
            entry = "--";
            for (int i = 0; i < LANES; i++)
              if (beat.p[3*i +: 3] == v) entry = $sformatf("%02h", code[8*i +: 8]);
            seen = {seen, entry};
          end
          $display("table seen %s, candidates:", seen);
          foreach (base_hist[l][b])
            foreach (offset_hist[l][o])
              $display("  %h", table_from(base_hist[l][b], offset_hist[l][o]));
        end
      end
    end
  endfunction

  // host_ready against the lane enables
  bit lane_target [4];
  bit lane_moving [4];
  longint lane_deadline [4];
  longint disable_response [4];
  longint ready_change [4];
  logic [3:0] ready_before;

  function automatic void check_host_ready();
    for (int l = 0; l < 4; l++) begin
      if (host_ready[l] !== ready_before[l]) ready_change[l] = cyc;
      ready_before[l] = host_ready[l];
      if (core_skip() || cyc < 8) continue;
      if (core_zero()) begin
        if (host_ready[l] !== 1'b0) fail($sformatf("lane %0d: host_ready not 0 during core reset", l));
        continue;
      end
      if (lane_moving[l]) begin
        if (host_ready[l] == lane_target[l]) lane_moving[l] = 0;
        else if (cyc > lane_deadline[l])
          fail($sformatf("lane %0d: host_ready still %0b more than 16 cycles after the LANE_ENABLE response",
                         l, host_ready[l]));
      end else if (host_ready[l] !== lane_target[l]) begin
        fail($sformatf("lane %0d: host_ready %0b, lane enable is %0b", l, host_ready[l], lane_target[l]));
        lane_target[l] = host_ready[l];
      end
    end
  endfunction

  function automatic bit live_sure(int lane);
    return host_ready[lane] && cyc - ready_change[lane] > 20;
  endfunction

  function automatic bit dead_sure(int lane);
    return !host_ready[lane] && cyc - ready_change[lane] > 20;
  endfunction

  // register shadow
  logic [31:0] shadow [logic [15:0]];
  logic [31:0] shadow_alt [logic [15:0]];

  function automatic void shadow_reset();
    shadow.delete();
    shadow_alt.delete();
    shadow[A_LANE_ENABLE] = 0;
    shadow[A_ADAPT_CTRL] = 0;
    shadow[A_ADAPT_INTERVAL] = 64;
    shadow[A_ADAPT_TIMEOUT] = 1024;
    shadow[A_ADAPT_STEP] = 1;
    shadow[A_ADAPT_SAMPLES] = 256;
    for (int v = 0; v < 8; v++) shadow[a_ref(v)] = 64 + 128 * v;
    for (int l = 0; l < 4; l++) begin
      shadow[a_base(l, 0)] = BASE_RESET[31:0];
      shadow[a_base(l, 1)] = BASE_RESET[63:32];
    end
  endfunction

  function automatic logic [31:0] cfg(logic [15:0] addr);
    if (shadow_alt.exists(addr)) fail($sformatf("bench: register %04h is ambiguous where the model needs it", addr));
    return shadow[addr];
  endfunction

  // counter events, which a counter may show from their earliest cycle and must show by their latest
  typedef struct {
    int kind;
    longint earliest;
    longint latest;
    bit maybe;
    bit gone;
    int tag;
  } event_t;

  // one queue for all counters, because a queue per counter in an unpacked array loses entries in the simulator
  event_t events [$];
  localparam int E_SAMPLE = 0;
  localparam int E_STALE = 1;
  localparam int E_FULL = 2;
  localparam int E_TIMEOUT = 3;
  localparam int E_UPDATE = 4;
  string counter_name [5] = '{"SAMPLE_COUNT", "STALE_COUNT", "FULL_COUNT", "TIMEOUT_COUNT", "UPDATE_COUNT"};

  function automatic void add_event(int kind, longint earliest, longint latest, int tag = -1, bit maybe = 0);
    event_t item;
    item.kind = kind;
    item.earliest = earliest;
    item.latest = latest;
    item.maybe = maybe;
    item.gone = 0;
    item.tag = tag;
    events.push_back(item);
  endfunction

  function automatic int count_low(int kind, longint at);
    int n;
    n = 0;
    foreach (events[i])
      if (events[i].kind == kind && !events[i].gone && !events[i].maybe && events[i].latest <= at) n++;
    return n > 16'hFFFF ? 16'hFFFF : n;
  endfunction

  function automatic int count_high(int kind, longint at);
    int n;
    n = 0;
    foreach (events[i])
      if (events[i].kind == kind && !events[i].gone && events[i].earliest <= at) n++;
    return n > 16'hFFFF ? 16'hFFFF : n;
  endfunction

  function automatic int count_sure(int kind);
    return count_low(kind, NEVER);
  endfunction

  // adaptation model
  typedef struct {
    bit outstanding;
    bit ambiguous;
    longint strobe_cycle;
    longint timeout_cycle;
    longint sent_cycle;
    int lane;
    int symbol;
    logic [2:0] level;
    logic [2:0] previous;
    logic [7:0] code;
    int contribution;
  } tag_t;

  tag_t tags [256];
  int outstanding_list [$];
  int next_tag;
  logic [15:0] lfsr;
  int rr_previous;
  longint last_strobe;
  bit spacing_valid;
  bit cadence_broken;
  logic [7:0] held_tag;
  logic [1:0] held_lane;
  logic [5:0] held_symbol;
  bit held_valid;
  int strobes;

  bit adapt_on;
  bit adapt_stopping;
  bit clear_after_update;
  bit offset_clear_after_update;
  longint adapt_on_cycle;
  longint adapt_off_response;
  longint config_change;
  longint err_sum [256];
  longint err_count [256];
  int group_samples [4][GROUPS];
  int epoch_count;
  bit threshold_hit;
  longint threshold_cycle;
  longint closure_cycle;
  int closures;
  logic [63:0] offsets [4];

  // monitor model
  typedef struct {
    int tag;
    logic [9:0] value;
    longint not_before;
    bit extra;
    bit in_reset;
    bit at_release;
  } mon_item_t;

  // samples of chosen strobes, by strobe number, are lost or come back after their time-out
  localparam int MON_LOST = 1;
  localparam int MON_LATE = 2;
  int mon_plan [int];
  int late_tag;
  longint late_strobe;
  longint late_sent;

  mon_item_t mon_queue [$];
  mon_item_t mon_force [$];
  mon_item_t mon_current;
  int mon_delay_min;
  int mon_delay_max;
  int mon_lost_pct;
  int mon_repeat_pct;
  int mon_late_pct;
  int mon_noise;
  bit mon_answer;
  longint mon_hold_until;
  longint last_transfer_cycle;
  bit fifo_blocked;
  int blocked_count;
  int blocked_events [$];
  bit scan_window;
  longint blocked_until;
  bit mon_edge_in_reset;
  int mon_edge_index;
  int mon_edges_since_release;
  bit mon_stop_request;
  int mon_flood;
  longint last_push_cause;

  function automatic void adapt_reset();
    for (int t = 0; t < 256; t++) begin
      tags[t].outstanding = 0;
      tags[t].ambiguous = 0;
      tags[t].strobe_cycle = -NEVER;
      tags[t].timeout_cycle = -NEVER;
      tags[t].sent_cycle = -NEVER;
    end
    outstanding_list.delete();
    next_tag = 0;
    lfsr = LFSR_SEED;
    rr_previous = 3;
    last_strobe = -NEVER;
    spacing_valid = 0;
    cadence_broken = 1;
    held_valid = 0;
    adapt_on = 0;
    adapt_stopping = 0;
    clear_after_update = 0;
    offset_clear_after_update = 0;
    adapt_on_cycle = -NEVER;
    adapt_off_response = -NEVER;
    config_change = cyc;
    entries_clear();
    epoch_count = 0;
    threshold_hit = 0;
    closure_cycle = -NEVER;
    for (int l = 0; l < 4; l++) offsets[l] = '0;
    events.delete();
    mon_queue.delete();
    mon_force.delete();
    fifo_blocked = 0;
    blocked_count = 0;
    blocked_events.delete();
    blocked_until = -NEVER;
    scan_window = 0;
  endfunction

  function automatic void entries_clear();
    for (int e = 0; e < 256; e++) begin
      err_sum[e] = 0;
      err_count[e] = 0;
    end
    for (int l = 0; l < 4; l++)
      for (int g = 0; g < GROUPS; g++) group_samples[l][g] = 0;
  endfunction

  function automatic void retire(int tag);
    tags[tag].outstanding = 0;
    foreach (outstanding_list[i])
      if (outstanding_list[i] == tag) begin
        outstanding_list.delete(i);
        break;
      end
  endfunction

  function automatic void accumulate(int tag, logic [9:0] value, longint at);
    int entry;
    int error;
    entry = int'(error_entry(2'(tags[tag].lane), tags[tag].level, tags[tag].previous));
    error = sample_error(value, 10'(cfg(a_ref(tags[tag].level))));
    err_sum[entry] += error;
    err_count[entry] += 1;
    group_samples[tags[tag].lane][tags[tag].symbol / 8]++;
    epoch_count++;
    if (adapt_on && !threshold_hit && epoch_count >= samples_of(cfg(A_ADAPT_SAMPLES))) begin
      threshold_hit = 1;
      threshold_cycle = at;
    end
  endfunction

  function automatic void close_epoch();
    logic [63:0] next [4];
    for (int l = 0; l < 4; l++) begin
      next[l] = offsets[l];
      for (int v = 0; v < 8; v++) begin
        longint level_sum;
        level_sum = 0;
        for (int q = 0; q < 8; q++) level_sum += longint'($signed(32'(err_sum[(l << 6) | (v << 3) | q])));
        next[l][8*v +: 8] = offset_step(offsets[l][8*v +: 8], level_sum, 4'(cfg(A_ADAPT_STEP)));
      end
      offsets[l] = next[l];
    end
    offset_add(next, cyc + 2500);
    entries_clear();
    epoch_count = 0;
    threshold_hit = 0;
    closure_cycle = cyc;
    closures++;
    if (verbose) $display("update cycle %0d offsets %h %h %h %h", cyc, offsets[0], offsets[1], offsets[2], offsets[3]);

    // a disable or an enable that met the update takes effect after it
    if (offset_clear_after_update) begin
      logic [63:0] zero [4];
      for (int l = 0; l < 4; l++) begin
        zero[l] = '0;
        offsets[l] = '0;
      end
      offset_add(zero, cyc + 2500);
      offset_clear_after_update = 0;
    end
    if (clear_after_update) begin
      adapt_on_cycle = cyc;
      spacing_valid = 0;
      clear_after_update = 0;
    end
    scan_window = 1;
    last_push_cause = cyc + 1000;
    add_event(E_UPDATE, cyc, cyc + 1500);
  endfunction

  // tags that the unit surely holds from before 'from' until 'to'
  function automatic int outstanding_low(longint from, longint to);
    int n;
    n = 0;
    foreach (outstanding_list[i]) begin
      int t;
      t = outstanding_list[i];
      if (!tags[t].ambiguous && tags[t].strobe_cycle < from && tags[t].timeout_cycle > to + 1) n++;
    end
    return n;
  endfunction

  // whether the unit may hold tag t at some cycle from 'from' to 'to'. A sample is taken to retire its tag within 30 cycles.
  function automatic bit tag_may_be_held(int t, longint from, longint to);
    if (tags[t].strobe_cycle > to || tags[t].strobe_cycle < to - 70000) return 0;
    if (tags[t].timeout_cycle < from - 2) return 0;
    if (!tags[t].outstanding && tags[t].sent_cycle >= tags[t].strobe_cycle && tags[t].sent_cycle < from - 30) return 0;
    return 1;
  endfunction

  function automatic int outstanding_high(longint from, longint to);
    int n;
    n = 0;
    for (int t = 0; t < 256; t++)
      if (tag_may_be_held(t, from, to)) n++;
    return n;
  endfunction

  function automatic void adapt_tick();
    int expired [$];
    foreach (outstanding_list[i]) begin
      int t;
      t = outstanding_list[i];
      if (cyc >= tags[t].timeout_cycle) expired.push_back(t);
    end
    foreach (expired[i]) begin
      int t;
      t = expired[i];
      if (verbose) $display("timeout cycle %0d tag %0d strobe %0d", cyc, t, tags[t].strobe_cycle);
      add_event(E_TIMEOUT, tags[t].timeout_cycle - 1, tags[t].timeout_cycle + 2, t, tags[t].ambiguous);
      retire(t);
    end
    if (threshold_hit && outstanding_list.size() == 0) close_epoch();
    if (scan_window && closure_cycle + 1500 < cyc) scan_window = 0;
  endfunction

  // strobes
  function automatic void check_strobe();
    bit allowed;
    bit due;
    int interval;
    interval = interval_of(cfg(A_ADAPT_INTERVAL));

    if (core_skip() || cyc < 8) return;
    if (core_zero()) begin
      if (mon_strobe !== 1'b0) fail("mon_strobe during core reset");
      held_valid = 0;
      return;
    end

    // cadence, a strobe is due when nothing can have held it back
    if (!(adapt_on && !adapt_stopping && !threshold_hit && outstanding_high(cyc, cyc) < 8 && !tag_may_be_held(next_tag, cyc, cyc)
          && cyc - config_change > 64
          && (live_sure(0) || live_sure(1) || live_sure(2) || live_sure(3))
          && (live_sure(0) || dead_sure(0)) && (live_sure(1) || dead_sure(1))
          && (live_sure(2) || dead_sure(2)) && (live_sure(3) || dead_sure(3))))
      cadence_broken = 1;
    due = spacing_valid && !cadence_broken && cyc == last_strobe + interval;

    if (mon_strobe !== 1'b1) begin
      if (mon_strobe !== 1'b0) fail("mon_strobe unknown");
      if (due) fail($sformatf("no strobe %0d cycles after the previous one", interval));
      if (held_valid && (mon_strobe_tag !== held_tag || mon_strobe_lane !== held_lane || mon_strobe_symbol !== held_symbol))
        fail("mon_strobe_tag, mon_strobe_lane or mon_strobe_symbol changed without a strobe");
      held_tag = mon_strobe_tag;
      held_lane = mon_strobe_lane;
      held_symbol = mon_strobe_symbol;
      held_valid = cyc > core_release_cycle + 4;
      return;
    end

    // a strobe
    if (verbose)
      $display("strobe cycle %0d tag %0d lane %0d symbol %0d", cyc, mon_strobe_tag, mon_strobe_lane, mon_strobe_symbol);
    strobes++;
    checked_strobes++;
    allowed = adapt_on || (adapt_stopping && cyc <= adapt_off_response + 4);
    if (!allowed) fail("strobe while adaptation is off");
    if (threshold_hit && cyc > threshold_cycle + 40)
      fail($sformatf("strobe %0d cycles after the sample that completed ADAPT_SAMPLES was sent", cyc - threshold_cycle));
    if (cyc < closure_cycle + 200) fail("strobe during the update scan");
    if (spacing_valid && cyc - last_strobe < interval)
      fail($sformatf("strobe %0d cycles after the previous one, interval %0d", cyc - last_strobe, interval));
    if (outstanding_low(cyc, cyc) >= 8) fail("strobe with 8 tags outstanding");
    if (mon_strobe_tag != 8'(next_tag))
      fail($sformatf("mon_strobe_tag %0d, expected %0d", mon_strobe_tag, next_tag));

    begin
      logic [15:0] r;
      int lane;
      bit lane_ok;
      r = lfsr_next(lfsr);
      if (mon_strobe_symbol != strobe_symbol(r))
        fail($sformatf("mon_strobe_symbol %0d, expected %0d (lfsr %04h)", mon_strobe_symbol, strobe_symbol(r), r));
      lfsr = r;
      lane = int'(mon_strobe_lane);
      lane_ok = 0;
      for (int k = 1; k <= 4; k++) begin
        int candidate;
        candidate = (rr_previous + k) % 4;
        if (candidate == lane) begin
          lane_ok = !dead_sure(lane);
          break;
        end
        if (live_sure(candidate)) break;
      end
      if (!lane_ok)
        fail($sformatf("mon_strobe_lane %0d after lane %0d, live lanes %04b", lane, rr_previous, host_ready));
      rr_previous = lane;
    end

    begin
      int t;
      int lane;
      int symbol;
      beat_t beat;
      t = int'(mon_strobe_tag);
      lane = int'(mon_strobe_lane);
      symbol = int'(mon_strobe_symbol) % LANES;
      beat = ring[lane][(cyc - 11) & 31];
      if (tags[t].outstanding)
        fail($sformatf("tag %0d strobed while still outstanding from its strobe at cycle %0d (time-out at cycle %0d)",
                       t, tags[t].strobe_cycle, tags[t].timeout_cycle));
      tags[t].outstanding = 1;
      tags[t].ambiguous = 0;
      tags[t].strobe_cycle = cyc;
      tags[t].timeout_cycle = cyc + timeout_of(cfg(A_ADAPT_TIMEOUT));
      tags[t].sent_cycle = -NEVER;
      tags[t].lane = lane;
      tags[t].symbol = symbol;
      if (beat.edge_no == cyc - 11 && beat.live) begin
        tags[t].level = beat.p[3*symbol +: 3];
        tags[t].previous = symbol == 0 ? beat.state : beat.p[3*(symbol-1) +: 3];
        tags[t].code = observed[lane][(cyc - 4) & 31][8*symbol +: 8];
        if (verbose) $display("context tag %0d lane %0d level %0d previous %0d code %02h", t, lane, tags[t].level, tags[t].previous, tags[t].code);
      end else begin
        tags[t].level = 0;
        tags[t].previous = 0;
        tags[t].code = 0;
      end
      outstanding_list.push_back(t);
      next_tag = (next_tag + 1) % 256;
      schedule_sample(t);
    end

    held_tag = mon_strobe_tag;
    held_lane = mon_strobe_lane;
    held_symbol = mon_strobe_symbol;
    held_valid = 1;
    scan_window = 0;
    last_strobe = cyc;
    spacing_valid = 1;
    cadence_broken = 0;
  endfunction

  function automatic void schedule_sample(int t);
    mon_item_t item;
    int roll;
    int value;
    if (!mon_answer) return;
    value = int'(monitor_curve(tags[t].code));
    if (mon_noise > 0) value += $urandom_range(2 * mon_noise) - mon_noise;
    if (value < 0) value = 0;
    if (value > 1023) value = 1023;
    item.tag = t;
    item.value = 10'(value);
    item.extra = 0;
    item.in_reset = 0;
    item.at_release = 0;
    item.not_before = cyc + $urandom_range(mon_delay_max, mon_delay_min);
    if (mon_plan.exists(strobes)) begin
      if (mon_plan[strobes] == MON_LATE) begin
        item.not_before = tags[t].timeout_cycle + 100;
        item.extra = 1;
        mon_queue.push_back(item);
      end
      return;
    end
    roll = $urandom_range(99);
    if (roll < mon_lost_pct) return;
    if (roll < mon_lost_pct + mon_late_pct) begin
      item.not_before = tags[t].timeout_cycle + 80 + $urandom_range(100);
      item.extra = 1;
    end
    mon_queue.push_back(item);
    if (roll >= mon_lost_pct + mon_late_pct && roll < mon_lost_pct + mon_late_pct + mon_repeat_pct) begin
      item.extra = 1;
      item.not_before = item.not_before + 5 + $urandom_range(60);
      mon_queue.push_back(item);
    end
  endfunction

  // monitor side, one transfer per mon_clk edge at most
  function automatic bit send_allowed(mon_item_t item, longint at);
    tag_t t;
    t = tags[item.tag];
    if (at + 60 < t.timeout_cycle) return 1;
    if (at > t.timeout_cycle + 60) return 1;
    return 0;
  endfunction

  function automatic void process_transfer(mon_item_t item, longint at);
    int t;
    longint lag;
    t = item.tag;
    if (item.extra && t == late_tag) begin
      if (tags[t].strobe_cycle != late_strobe) fail($sformatf("bench: late sample of tag %0d sent after the tag was issued again", t));
      else if (at <= tags[t].timeout_cycle) fail($sformatf("bench: late sample of tag %0d sent before its time-out", t));
      else late_sent = at;
    end
    // a clear pass or an update scan holds samples in the FIFO for up to 600 cycles
    lag = (at < closure_cycle + 700 || at < adapt_on_cycle + 700 || at < core_release_cycle + 700) ? 800 : 60;
    last_transfer_cycle = at;
    if (verbose)
      $display("sample cycle %0d tag %0d value %0d %s", at, t, item.value,
               fifo_blocked ? "blocked" : tags[t].outstanding ? "valid" : "stale");
    if (fifo_blocked) begin
      if (tags[t].outstanding) fail("bench: sample for an outstanding tag while the sample FIFO is blocked");
      blocked_count++;
      if (blocked_count <= 8) begin
        add_event(E_STALE, at, at + 800);
        blocked_events.push_back(events.size() - 1);
      end else begin
        add_event(E_FULL, at, at + 60);
      end
      return;
    end
    if (tags[t].outstanding && !tags[t].ambiguous) begin
      tags[t].sent_cycle = at;
      tags[t].contribution = sample_error(item.value, 10'(cfg(a_ref(tags[t].level))));
      if (mon_fall_cycle >= at) begin
        // a monitor reset fell before the sample crossed, so it may be lost
        tags[t].ambiguous = 1;
        add_event(E_SAMPLE, at, at + lag, t, 1);
      end else begin
        accumulate(t, item.value, at);
        retire(t);
        add_event(E_SAMPLE, at, at + lag, t);
      end
    end else begin
      add_event(E_STALE, at, at + lag, t, mon_fall_cycle >= at);
    end
  endfunction

  always @(negedge mon_clk) begin
    if (mon_sample_valid && mon_current.at_release && mon_edge_index != 0)
      fail("bench: the sample for the first mon_clk edge after a reset went later");
    // samples that meet a reset are ignored by the unit
    if (mon_sample_valid && !mon_edge_in_reset && !core_low) process_transfer(mon_current, mon_edge_cycle);
    mon_sample_valid = 0;
    mon_sample = 10'($urandom());
    mon_sample_tag = 8'($urandom());
    if (mon_stop_request) begin
      mon_run = 0;
      mon_stop_request = 0;
    end else if (!mon_rst_n) begin
      if (mon_force.size() > 0 && mon_force[0].in_reset && cyc >= mon_fall_cycle + 20) begin
        mon_current = mon_force.pop_front();
        mon_sample_valid = 1;
      end
    end else if (mon_force.size() > 0 && mon_force[0].at_release) begin
      mon_current = mon_force.pop_front();
      mon_sample_valid = 1;
      mon_sample = mon_current.value;
      mon_sample_tag = 8'(mon_current.tag);
    end else if (!core_low && cyc > core_release_cycle + 30) begin
      if (mon_force.size() > 0) begin
        if (!mon_force[0].in_reset && mon_force[0].not_before <= cyc) begin
          mon_current = mon_force.pop_front();
          mon_sample_valid = 1;
        end
      end else if (cyc >= mon_hold_until) begin
        foreach (mon_queue[i]) begin
          if (mon_queue[i].not_before > cyc) continue;
          if (mon_queue[i].extra && (scan_window || cyc < adapt_on_cycle + 700) && !fifo_blocked) continue;
          if (!send_allowed(mon_queue[i], cyc + 3)) continue;
          mon_current = mon_queue[i];
          mon_queue.delete(i);
          mon_sample_valid = 1;
          break;
        end
      end
      if (!mon_sample_valid && mon_flood > 0 && mon_force.size() == 0 && cyc >= mon_hold_until) begin
        mon_current.tag = (next_tag + 128) % 256;
        mon_current.value = 10'($urandom());
        mon_current.extra = 0;
        mon_current.at_release = 0;
        mon_flood--;
        mon_sample_valid = 1;
      end
      if (mon_sample_valid) begin
        mon_sample = mon_current.value;
        mon_sample_tag = 8'(mon_current.tag);
      end
    end
  end

  // AXI master
  class axi_op;
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0] strb;
    int aw_wait;
    int w_wait;
    int ready_wait;
    bit done;
    bit aborted;
    bit pre_reset;
    int expect_resp;
    logic [1:0] resp;
    logic [31:0] rdata;
    longint accept_cycle;
    longint response_cycle;
    longint present_cycle;
    longint sample_cycle;
    int valid_seen;
    bit aw_done;
    bit w_done;
    bit presented;
    function new();
      done = 0;
      aborted = 0;
      pre_reset = 0;
      expect_resp = -1;
      aw_wait = 0;
      w_wait = 0;
      ready_wait = 0;
      valid_seen = 0;
      aw_done = 0;
      w_done = 0;
      presented = 0;
      strb = 4'hF;
      data = 0;
      present_cycle = NEVER;
      sample_cycle = NEVER;
    endfunction
  endclass

  axi_op write_queue [$];
  axi_op read_queue [$];
  axi_op write_op;
  axi_op read_op;
  int write_state;
  int read_state;

  // outputs sampled in the cycle before each axi_clk edge
  logic pre_awready;
  logic pre_wready;
  logic pre_bvalid;
  logic [1:0] pre_bresp;
  logic pre_arready;
  logic pre_rvalid;
  logic [31:0] pre_rdata;
  logic [1:0] pre_rresp;
  logic [38:0] post_sample;
  bit last_b_pending;
  bit last_r_pending;
  logic [1:0] last_bresp;
  logic [1:0] last_rresp;
  logic [31:0] last_rdata;
  longint txn_busy_since;
  longint write_wait_since;
  longint read_wait_since;

  function automatic logic [38:0] axi_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata};
  endfunction

  function automatic void axi_drive();
    s_axi_awvalid = write_state == 1 && !write_op.aw_done && write_op.aw_wait <= 0;
    s_axi_wvalid = write_state == 1 && !write_op.w_done && write_op.w_wait <= 0;
    s_axi_bready = write_state == 2 && write_op.valid_seen >= write_op.ready_wait;
    s_axi_arvalid = read_state == 1;
    s_axi_rready = read_state == 2 && read_op.valid_seen >= read_op.ready_wait;
    if (write_state != 0) begin
      s_axi_awaddr = write_op.addr;
      s_axi_wdata = write_op.data;
      s_axi_wstrb = write_op.strb;
    end
    if (read_state != 0) s_axi_araddr = read_op.addr;
    if (!s_axi_awvalid) s_axi_awaddr = 16'($urandom());
    if (!s_axi_wvalid) begin
      s_axi_wdata = $urandom();
      s_axi_wstrb = 4'($urandom());
    end
    if (!s_axi_arvalid) s_axi_araddr = 16'($urandom());
    s_axi_awprot = 3'($urandom());
    s_axi_arprot = 3'($urandom());
    // a write that waits through a core reset can act only after it
    if (s_axi_awvalid && s_axi_wvalid) begin
      if (write_wait_since == NEVER) write_wait_since = cyc;
      if (!write_op.presented && !core_low) op_presented(write_op);
    end else write_wait_since = NEVER;
    if (s_axi_arvalid) begin
      if (read_wait_since == NEVER) read_wait_since = cyc;
    end else read_wait_since = NEVER;
  endfunction

  function automatic void axi_start();
    if (axi_low) return;
    if (write_state == 0 && write_queue.size() > 0) begin
      write_op = write_queue.pop_front();
      write_state = 1;
    end
    if (read_state == 0 && read_queue.size() > 0) begin
      read_op = read_queue.pop_front();
      read_state = 1;
    end
    axi_drive();
  endfunction

  // after an axi_clk edge, take the handshakes of that edge and drive the next cycle
  function automatic void axi_post_edge();
    bit aw_hs;
    bit w_hs;
    bit b_hs;
    bit ar_hs;
    bit r_hs;
    post_sample = axi_outputs();
    if (axi_low) return;
    if (write_state == 1 && s_axi_awvalid && s_axi_wvalid && write_op.sample_cycle == NEVER)
      write_op.sample_cycle = cyc;
    if (read_state == 1 && s_axi_arvalid && read_op.sample_cycle == NEVER)
      read_op.sample_cycle = cyc;
    aw_hs = s_axi_awvalid && pre_awready;
    w_hs = s_axi_wvalid && pre_wready;
    b_hs = s_axi_bready && pre_bvalid;
    ar_hs = s_axi_arvalid && pre_arready;
    r_hs = s_axi_rready && pre_rvalid;

    if (write_state == 1) begin
      if (aw_hs) write_op.aw_done = 1;
      if (w_hs) write_op.w_done = 1;
      if (write_op.aw_done && write_op.w_done) begin
        write_state = 2;
        op_accepted(write_op);
      end else begin
        write_op.aw_wait--;
        write_op.w_wait--;
      end
    end else if (write_state == 2) begin
      if (pre_bvalid) write_op.valid_seen++;
      if (b_hs) begin
        write_op.resp = pre_bresp;
        op_completed(write_op);
        write_state = 0;
      end else if (cyc - write_op.accept_cycle > 700) begin
        fail($sformatf("no write response %0d cycles after the write to %04h was accepted", cyc - write_op.accept_cycle, write_op.addr));
        write_op.aborted = 1;
        write_op.done = 1;
        write_state = 0;
      end
    end

    if (read_state == 1) begin
      if (ar_hs) begin
        read_state = 2;
        op_accepted(read_op);
      end
    end else if (read_state == 2) begin
      if (pre_rvalid) read_op.valid_seen++;
      if (r_hs) begin
        read_op.resp = pre_rresp;
        read_op.rdata = pre_rdata;
        op_completed(read_op);
        read_state = 0;
      end else if (cyc - read_op.accept_cycle > 700) begin
        fail($sformatf("no read response %0d cycles after the read of %04h was accepted", cyc - read_op.accept_cycle, read_op.addr));
        read_op.aborted = 1;
        read_op.done = 1;
        read_state = 0;
      end
    end

    // a request queued while the other channel is busy waits, so that one pair can be made to meet
    axi_start();
  endfunction

  // before an axi_clk edge, sample and judge the slave's outputs
  function automatic void axi_pre_edge();
    bit write_busy;
    bit read_busy;
    pre_awready = s_axi_awready;
    pre_wready = s_axi_wready;
    pre_bvalid = s_axi_bvalid;
    pre_bresp = s_axi_bresp;
    pre_arready = s_axi_arready;
    pre_rvalid = s_axi_rvalid;
    pre_rdata = s_axi_rdata;
    pre_rresp = s_axi_rresp;

    if (cyc < 12) return;
    if (axi_low) begin
      if (axi_zero() && (pre_awready || pre_wready || pre_arready || pre_bvalid || pre_rvalid))
        fail("AXI ready or response valid not 0 during AXI reset");
      last_b_pending = 0;
      last_r_pending = 0;
      return;
    end
    if (axi_outputs() !== post_sample && cyc > axi_release_cycle + 2)
      fail("AXI outputs changed between two axi_clk edges");
    // A ready raised at edge 3 after the fall of rst_n is still taken at edge 5, so the port
    // must be closed from edge 6.
    if (core_low && cyc + 1 >= core_fall_cycle + 6 && (pre_awready || pre_wready || pre_arready))
      fail("AXI ready output raised while the core domain is in reset");
    if (port_closed(cyc + 1, 6)) begin
      if (pre_awready && s_axi_awvalid || pre_wready && s_axi_wvalid)
        fail($sformatf("write accepted at edge %0d after the fall of rst_n, in the core reset", cyc + 1 - core_fall_cycle));
      if (pre_arready && s_axi_arvalid)
        fail($sformatf("read accepted at edge %0d after the fall of rst_n, in the core reset", cyc + 1 - core_fall_cycle));
    end
    if ($isunknown({pre_awready, pre_wready, pre_arready, pre_bvalid, pre_rvalid}))
      fail("AXI handshake output unknown");

    write_busy = write_state == 2;
    read_busy = read_state == 2;
    if (pre_awready !== pre_wready) fail("s_axi_awready and s_axi_wready differ");
    if (pre_awready && !(s_axi_awvalid && s_axi_wvalid))
      fail("s_axi_awready raised without both s_axi_awvalid and s_axi_wvalid");
    if ((pre_awready && s_axi_awvalid && s_axi_wvalid || pre_arready && s_axi_arvalid)
        && (write_busy && !(pre_bvalid && s_axi_bready) || read_busy && !(pre_rvalid && s_axi_rready)))
      fail("a request accepted while another transaction is open");
    if (pre_arready && s_axi_arvalid && s_axi_awvalid && s_axi_wvalid && write_wait_since <= read_wait_since)
      fail("read accepted ahead of a waiting write");
    if (pre_arready && s_axi_arvalid && pre_awready && s_axi_awvalid && s_axi_wvalid)
      fail("a write and a read accepted at one edge");
    if (pre_bvalid && !write_busy) fail("s_axi_bvalid without an accepted write");
    if (pre_rvalid && !read_busy) fail("s_axi_rvalid without an accepted read");
    if (pre_bvalid && pre_bresp != 2'b00 && pre_bresp != 2'b10) fail($sformatf("s_axi_bresp %0d", pre_bresp));
    if (pre_rvalid && pre_rresp != 2'b00 && pre_rresp != 2'b10) fail($sformatf("s_axi_rresp %0d", pre_rresp));
    if (pre_rvalid && pre_rresp == 2'b10 && pre_rdata != 0) fail("read data not 0 with SLVERR");
    if (last_b_pending && !(pre_bvalid && pre_bresp == last_bresp)) fail("write response dropped or changed before s_axi_bready");
    if (last_r_pending && !(pre_rvalid && pre_rresp == last_rresp && pre_rdata == last_rdata))
      fail("read response dropped or changed before s_axi_rready");
    last_b_pending = pre_bvalid && !s_axi_bready;
    last_r_pending = pre_rvalid && !s_axi_rready;
    last_bresp = pre_bresp;
    last_rresp = pre_rresp;
    last_rdata = pre_rdata;
  endfunction

  // the expected response of an access, decided when it is accepted: 0 OKAY, 1 SLVERR, 2 either
  function automatic int expected_response(axi_op op);
    reg_info_t info;
    info = decode(op.addr);
    // one accepted before the core reset landed may end either way, and a later one is an error of its own
    if (core_low) return 2;
    if (cyc <= core_release_cycle + 16) return 2;
    if (access_error(op.addr, op.write, op.strb)) return 1;
    if (info.kind == R_CODEBOOK) begin
      int l;
      l = info.lane;
      if (lane_target[l]) return lane_moving[l] ? 2 : 1;
      if (lane_moving[l] || disable_response[l] == NEVER) return 2;
      if (cyc >= disable_response[l] + 40) return 0;
      return 2;
    end
    return 0;
  endfunction

  function automatic void op_accepted(axi_op op);
    op.accept_cycle = cyc;
    op.expect_resp = expected_response(op);
    if (core_low) op.pre_reset = 1;
  endfunction

  // a slave may act on a write from the first cycle that offers both its address and its data
  function automatic void op_presented(axi_op op);
    reg_info_t info;
    op.presented = 1;
    if (expected_response(op) == 1) return;
    info = decode(op.addr);
    case (info.kind)
      R_LANE_ENABLE: begin
        for (int l = 0; l < 4; l++)
          if (op.data[l] != lane_target[l]) begin
            lane_target[l] = op.data[l];
            lane_moving[l] = 1;
            lane_deadline[l] = NEVER;
            if (op.data[l]) disable_response[l] = NEVER;
          end
      end
      R_BASE: begin
        table_t value;
        value = base_hist[info.lane][base_hist[info.lane].size() - 1];
        for (int b = 0; b < 4; b++)
          if (op.strb[b]) value[32*info.index + 8*b +: 8] = op.data[8*b +: 8];
        base_add(info.lane, value);
        last_push_cause = cyc;
      end
      R_ADAPT_CTRL: begin
        if (op.data[0] && !adapt_on) begin
          adapt_on = 1;
          adapt_stopping = 0;
          adapt_on_cycle = cyc;
          spacing_valid = 0;
          // An update still waiting for its tags ends first and takes their samples, and
          // the clear pass follows it.
          if (threshold_hit) begin
            clear_after_update = 1;
          end else begin
            entries_clear();
            epoch_count = 0;
            if (outstanding_list.size() > 0) fail("bench: adaptation enabled with tags outstanding");
          end
        end else if (!op.data[0] && adapt_on) begin
          logic [63:0] zero [4];
          adapt_on = 0;
          adapt_stopping = 1;
          adapt_off_response = NEVER;
          last_push_cause = cyc + 700;
          // a running update steps the offsets it started from, which are cleared after it
          if (threshold_hit) begin
            offset_clear_after_update = 1;
          end else begin
            for (int l = 0; l < 4; l++) begin
              zero[l] = '0;
              offsets[l] = '0;
            end
            offset_add(zero, NEVER);
          end
        end
      end
      R_INTERVAL, R_TIMEOUT, R_STEP, R_SAMPLES, R_REF: begin
        config_change = cyc;
        if (info.kind == R_INTERVAL) spacing_valid = 0;
        // samples already taken count against a lowered threshold at once
        if (info.kind == R_SAMPLES && adapt_on && !threshold_hit && epoch_count >= samples_of(op.data)) begin
          threshold_hit = 1;
          threshold_cycle = cyc;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void op_completed(axi_op op);
    reg_info_t info;
    bit okay;
    op.response_cycle = cyc;
    op.done = 1;
    if (verbose)
      $display("axi cycle %0d %s %04h data %08h strb %h accepted %0d resp %0d rdata %08h", cyc, op.write ? "write" : "read",
               op.addr, op.data, op.strb, op.accept_cycle, op.resp, op.rdata);
    info = decode(op.addr);
    okay = op.resp == 2'b00;
    if (op.expect_resp == 0 && !okay)
      fail($sformatf("%s %04h accepted at %0d ended with SLVERR, expected OKAY", op.write ? "write to" : "read of",
                     op.addr, op.accept_cycle));
    if (op.expect_resp == 1 && okay)
      fail($sformatf("%s %04h accepted at %0d ended with OKAY, expected SLVERR", op.write ? "write to" : "read of",
                     op.addr, op.accept_cycle));
    if (op.pre_reset) return;

    if (op.write) begin
      if (info.kind == R_LANE_ENABLE)
        for (int l = 0; l < 4; l++)
          if (lane_moving[l] && lane_deadline[l] == NEVER) begin
            if (okay) begin
              lane_deadline[l] = cyc + 16;
              if (!lane_target[l]) disable_response[l] = cyc;
            end else begin
              lane_target[l] = !lane_target[l];
              lane_moving[l] = 0;
            end
          end
      if (info.kind == R_BASE && op.expect_resp != 1) begin
        int last;
        last = base_hist[info.lane].size() - 1;
        if (okay) base_due[info.lane][last] = cyc + 64;
      end
      if (info.kind == R_INTERVAL) spacing_valid = 0;
      if (info.kind == R_ADAPT_CTRL && adapt_stopping && adapt_off_response == NEVER) begin
        adapt_off_response = cyc;
        if (!offset_clear_after_update) begin
          offset_due[0][offset_due[0].size() - 1] = cyc + 700;
          for (int l = 1; l < 4; l++) offset_due[l][offset_due[l].size() - 1] = cyc + 700;
        end
      end
      if (!okay) return;
      if (shadow.exists(op.addr)) begin
        shadow[op.addr] = write_merge(info, shadow[op.addr], op.data, op.strb);
        if (shadow_alt.exists(op.addr)) shadow_alt.delete(op.addr);
      end
      if (info.kind == R_CODEBOOK) begin
        if (cyc <= last_transfer_edge[info.lane] + 8)
          fail($sformatf("codebook write to lane %0d performed while a beat is in the partition", info.lane));
        cb_learn(info.lane, info.index, info.word, op.data);
      end
      return;
    end

    if (!okay) return;
    case (info.kind)
      R_ID: if (op.rdata != ID_VALUE) fail($sformatf("ID reads %08h", op.rdata));
      R_LANE_ENABLE, R_ADAPT_CTRL, R_INTERVAL, R_TIMEOUT, R_STEP, R_SAMPLES, R_REF, R_BASE: begin
        if (shadow_alt.exists(op.addr) && op.rdata == shadow_alt[op.addr]) begin
          shadow[op.addr] = shadow_alt[op.addr];
          shadow_alt.delete(op.addr);
        end else if (shadow_alt.exists(op.addr) && op.rdata == shadow[op.addr]) begin
          shadow_alt.delete(op.addr);
        end else if (op.rdata != shadow[op.addr]) begin
          fail($sformatf("register %04h reads %08h, expected %08h", op.addr, op.rdata, shadow[op.addr]));
        end
      end
      R_LANE_STATUS: check_lane_status(op);
      R_ADAPT_STATUS: check_adapt_status(op);
      R_COUNTER: begin
        int low;
        int high;
        low = count_low(info.index, op.accept_cycle - 4);
        high = count_high(info.index, op.response_cycle);
        if (op.rdata[31:16] != 0 || int'(op.rdata) < low || int'(op.rdata) > high)
          fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name[info.index], op.rdata, low, high));
      end
      R_OFFSET: begin
        bit found;
        found = 0;
        foreach (offset_hist[info.lane][i])
          if (offset_hist[info.lane][i][32*info.index +: 32] == op.rdata) found = 1;
        if (offsets[info.lane][32*info.index +: 32] == op.rdata) found = 1;
        if (!found)
          fail($sformatf("OFFSET %04h reads %08h, model %08h", op.addr, op.rdata, offsets[info.lane][32*info.index +: 32]));
      end
      R_ERR: check_error_entry(op, info);
      R_CODEBOOK: begin
        if (cb_known[info.lane][info.index][info.word]) begin
          if (op.rdata != cb_word[info.lane][info.index][info.word])
            fail($sformatf("codebook lane %0d sram %0d word %0d reads %08h, expected %08h", info.lane, info.index,
                           info.word, op.rdata, cb_word[info.lane][info.index][info.word]));
        end else begin
          cb_learn(info.lane, info.index, info.word, op.rdata);
        end
        if (cyc <= last_transfer_edge[info.lane] + 8)
          fail($sformatf("codebook read of lane %0d performed while a beat is in the partition", info.lane));
      end
      default: ;
    endcase
  endfunction

  function automatic void check_lane_status(axi_op op);
    if (op.rdata[31:9] != 0) fail($sformatf("LANE_STATUS reads %08h", op.rdata));
    for (int l = 0; l < 4; l++) begin
      bit drained;
      drained = op.rdata[4 + l];
      if (ready_change[l] < op.accept_cycle - 4 && op.rdata[l] != host_ready[l])
        fail($sformatf("LANE_STATUS[%0d] reads %0b, host_ready %0b", l, op.rdata[l], host_ready[l]));
      if (drained && op.response_cycle <= last_transfer_edge[l] + 8)
        fail($sformatf("lane %0d shown drained with a beat in the partition", l));
      if (drained && lane_target[l] && !lane_moving[l] && ready_change[l] < op.accept_cycle - 4)
        fail($sformatf("enabled lane %0d shown drained", l));
      if (!drained && !lane_target[l] && !lane_moving[l] && disable_response[l] != NEVER
          && op.accept_cycle >= disable_response[l] + 40)
        fail($sformatf("lane %0d not drained 40 cycles after it was disabled", l));
    end
    if (op.rdata[8] && op.accept_cycle > last_push_cause + 400 && !threshold_hit && closure_cycle + 1500 < op.accept_cycle)
      fail("LANE_STATUS shows a table push long after the last cause of one");
  endfunction

  function automatic void check_adapt_status(axi_op op);
    int tags_out;
    tags_out = int'(op.rdata[3:0]);
    if (op.rdata[31:16] != 0 || op.rdata[7:6] != 0) fail($sformatf("ADAPT_STATUS reads %08h", op.rdata));
    if (tags_out > 8 || tags_out < outstanding_low(op.accept_cycle, op.response_cycle)
        || tags_out > outstanding_high(op.accept_cycle, op.response_cycle))
      fail($sformatf("ADAPT_STATUS shows %0d tags outstanding, expected %0d to %0d", tags_out,
                     outstanding_low(op.accept_cycle, op.response_cycle), outstanding_high(op.accept_cycle, op.response_cycle)));
    if (last_strobe < op.accept_cycle - 2 && op.rdata[15:8] != 8'(next_tag))
      fail($sformatf("ADAPT_STATUS shows next tag %0d, expected %0d", op.rdata[15:8], next_tag));
    // a clear pass and an update scan each take at least 256 cycles
    if (op.accept_cycle > core_release_cycle + 30 && op.response_cycle < core_release_cycle + 250 && !op.rdata[4])
      fail("ADAPT_STATUS shows no clear pass right after a core reset");
    if (op.accept_cycle > closure_cycle + 60 && op.response_cycle < closure_cycle + 250 && !op.rdata[5])
      fail("ADAPT_STATUS shows no update during the update scan");
    if (!adapt_on && op.accept_cycle > adapt_off_response + 1500 && op.accept_cycle > core_release_cycle + 2000
        && op.rdata[5:4] != 0)
      fail("ADAPT_STATUS shows a clear pass or an update while adaptation is off");
  endfunction

  function automatic void check_error_entry(axi_op op, reg_info_t info);
    longint want;
    if (last_transfer_cycle > op.accept_cycle - 60) return;
    if (threshold_hit || closure_cycle + 1500 > op.accept_cycle) return;
    if (fifo_blocked || cyc < blocked_until) return;
    want = info.word ? err_count[info.index] : err_sum[info.index];
    if (tags_ambiguous()) return;
    if (op.rdata != 32'(want))
      fail($sformatf("%s(%0d) reads %08h, model %08h", info.word ? "ERR_COUNT" : "ERR_SUM", info.index, op.rdata, 32'(want)));
  endfunction

  function automatic bit tags_ambiguous();
    for (int t = 0; t < 256; t++)
      if (tags[t].ambiguous) return 1;
    return 0;
  endfunction

  // reset events
  function automatic void on_core_fall();
    core_low = 1;
    core_fall_time = $realtime;
    core_fall_cycle = cyc;
    if (write_state == 1) write_op.presented = 0;
    if (write_state == 2) begin
      write_op.pre_reset = 1;
      write_op.expect_resp = 2;
    end
    if (read_state == 2) begin
      read_op.pre_reset = 1;
      read_op.expect_resp = 2;
    end
    for (int l = 0; l < 4; l++) begin
      lane_target[l] = 0;
      lane_moving[l] = 0;
      disable_response[l] = NEVER;
      precoder_state[l] = 0;
    end
    shadow_reset();
    tables_reset();
    adapt_reset();
    cb_forget_all();
    held_valid = 0;
  endfunction

  function automatic void on_core_release();
    core_low = 0;
    core_release_cycle = cyc;
    mon_edges_since_release = 0;
    for (int l = 0; l < 4; l++) disable_response[l] = cyc - 100;
    last_push_cause = cyc;
  endfunction

  function automatic void on_axi_fall();
    axi_low = 1;
    axi_fall_time = $realtime;
    if (write_state != 0) begin
      if (write_state == 2 && write_op.valid_seen > 0) begin
        // the response was on the port, so the write was performed
        write_op.resp = pre_bresp;
        op_completed(write_op);
      end else if (write_op.presented) begin
        reg_info_t info;
        info = decode(write_op.addr);
        if (expected_response(write_op) != 1) begin
          if (info.kind == R_CODEBOOK) cb_forget(info.lane, info.index, info.word);
          else if (info.kind == R_REF || info.kind == R_INTERVAL || info.kind == R_STEP || info.kind == R_SAMPLES
                   || info.kind == R_TIMEOUT)
            shadow_alt[write_op.addr] = write_merge(info, shadow[write_op.addr], write_op.data, write_op.strb);
          else if (info.kind != R_NONE && info.writable)
            fail("bench: AXI reset cuts a write the model cannot leave open");
        end
      end
      write_op.aborted = 1;
      write_op.done = 1;
      write_state = 0;
    end
    if (read_state != 0) begin
      read_op.aborted = 1;
      read_op.done = 1;
      read_state = 0;
    end
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    last_b_pending = 0;
    last_r_pending = 0;
  endfunction

  function automatic void on_axi_release();
    axi_low = 0;
    axi_release_cycle = cyc;
    axi_start();
  endfunction

  function automatic void on_mon_fall();
    mon_low = 1;
    mon_fall_cycle = cyc;
    // samples that the update scan holds in the FIFO are lost
    if (blocked_events.size() > 0 && cyc < closure_cycle + 250) begin
      foreach (blocked_events[i]) events[blocked_events[i]].gone = 1;
    end else begin
      foreach (blocked_events[i]) events[blocked_events[i]].maybe = 1;
    end
    blocked_events.delete();
    blocked_count = 0;
    // a sample sent just before the fall may or may not have been taken
    for (int t = 0; t < 256; t++)
      if (tags[t].sent_cycle > cyc - 60 && !tags[t].outstanding && tags[t].strobe_cycle > cyc - 2000
          && tags[t].timeout_cycle > cyc) begin
        int entry;
        entry = int'(error_entry(2'(tags[t].lane), tags[t].level, tags[t].previous));
        err_sum[entry] -= tags[t].contribution;
        err_count[entry] -= 1;
        group_samples[tags[t].lane][tags[t].symbol / 8]--;
        epoch_count--;
        tags[t].ambiguous = 1;
        tags[t].outstanding = 1;
        outstanding_list.push_back(t);
        foreach (events[i])
          if (events[i].kind == E_SAMPLE && events[i].tag == t && events[i].earliest >= cyc - 60) events[i].maybe = 1;
      end
    foreach (events[i])
      if (events[i].kind == E_STALE && events[i].earliest >= cyc - 60) events[i].maybe = 1;
  endfunction

  function automatic void on_mon_release();
    mon_low = 0;
    mon_edges_since_release = 0;
    for (int i = mon_force.size() - 1; i >= 0; i--)
      if (mon_force[i].in_reset) mon_force.delete(i);
    mon_release_cycle = cyc;
    if (mon_hold_until < cyc + 60) mon_hold_until = cyc + 60;
  endfunction

  // main clock engine
  event tick;

  always @(negedge clk) begin
    check_dac();
    check_host_ready();
    check_strobe();
    adapt_tick();
    tables_advance();
    drive_host();
    record_launch();
    if (axi_clk) axi_post_edge();
    else axi_pre_edge();
    -> tick;
  end

  // run control
  function automatic void finish_run();
    $display("FIGURE cycles %0d", cyc);
    $display("checked %0d live beats, %0d strobes", checked_beats, checked_strobes);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d checks failed", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  always @(negedge clk)
    if (errors >= error_limit) begin
      $display("too many errors, stopping");
      finish_run();
    end

  task automatic watchdog();
    #(real'(max_cycles) * period_ns);
    fail($sformatf("watchdog: the run did not end within %0d cycles", max_cycles));
    finish_run();
  endtask

  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  function automatic axi_op new_op(bit write, logic [15:0] addr, logic [31:0] data = 0, logic [3:0] strb = 4'hF);
    axi_op op;
    op = new();
    op.write = write;
    op.addr = addr;
    op.data = data;
    op.strb = strb;
    return op;
  endfunction

  task automatic issue(axi_op op);
    if (op.write) write_queue.push_back(op);
    else read_queue.push_back(op);
  endtask

  task automatic finish_op(axi_op op);
    longint limit;
    limit = cyc + 3000;
    while (!op.done && cyc < limit) @(tick);
    if (!op.done) fail($sformatf("bench: access to %04h never finished", op.addr));
  endtask

  axi_op last_op;

  task automatic wr(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    last_op = new_op(1, addr, data, strb);
    issue(last_op);
    finish_op(last_op);
  endtask

  task automatic rd(logic [15:0] addr);
    last_op = new_op(0, addr);
    issue(last_op);
    finish_op(last_op);
  endtask

  function automatic void want_resp(int want, string what);
    if (last_op.aborted) fail($sformatf("%s: access cut short", what));
    else if (last_op.resp != 2'(want == 1 ? 2 : 0))
      fail($sformatf("%s: response %0d, expected %s (accepted at %0d, response at %0d)", what, last_op.resp,
                     want == 1 ? "SLVERR" : "OKAY", last_op.accept_cycle, last_op.response_cycle));
  endfunction

  function automatic void want_data(logic [31:0] value, string what);
    if (last_op.rdata != value) fail($sformatf("%s reads %08h, expected %08h", what, last_op.rdata, value));
  endfunction

  task automatic wait_until_accepted(axi_op op);
    longint limit;
    limit = cyc + 3000;
    while (op.accept_cycle == 0 && !op.done && cyc < limit) @(tick);
  endtask

  // resets
  function automatic real phase_in_cycle();
    return period_ns * (0.1 + 0.3 * real'($urandom_range(100)) / 100.0);
  endfunction

  task automatic core_reset_pulse(int length = 32, bit sample_at_release = 0);
    #(phase_in_cycle());
    rst_n = 0;
    on_core_fall();
    #(period_ns * length);
    // release just after a mon_clk edge, with a stale sample ready for the next one
    if (sample_at_release) begin
      @(posedge mon_clk);
      #(0.5 * period_ns);
    end
    rst_n = 1;
    on_core_release();
    if (sample_at_release) force_sample($urandom_range(255), 10'($urandom()), 0, 0, 1);
    if (verbose) $display("core reset from cycle %0d to %0d", core_fall_cycle, core_release_cycle);
  endtask

  // fall after an axi_clk edge has been taken, so that no handshake is left unseen
  task automatic axi_reset_pulse(int length = 8, axi_op after = null, bit late = 0);
    do @(tick); while (!axi_clk);
    #(phase_in_cycle() + (late ? period_ns : 0.0));
    axi_rst_n = 0;
    on_axi_fall();
    #(2.0 * period_ns * length);
    axi_rst_n = 1;
    if (after != null) issue(after);
    on_axi_release();
  endtask

  // a reset a given number of cycles after the next sample transfer
  task automatic reset_after_transfer(int which, int offset);
    do @(posedge mon_clk); while (!mon_sample_valid);
    #(period_ns * offset);
    if (which == 0) core_reset_pulse(32);
    else mon_reset_pulse(8);
  endtask

  task automatic mon_reset_pulse(int length = 8);
    #(phase_in_cycle());
    mon_rst_n = 0;
    on_mon_fall();
    #(5.0 * period_ns * length);
    mon_rst_n = 1;
    on_mon_release();
  endtask

  task automatic all_resets_pulse();
    do @(tick); while (!axi_clk);
    #(phase_in_cycle());
    rst_n = 0;
    axi_rst_n = 0;
    mon_rst_n = 0;
    on_core_fall();
    on_axi_fall();
    on_mon_fall();
    #(16.0 * period_ns);
    axi_rst_n = 1;
    on_axi_release();
    #(16.0 * period_ns);
    rst_n = 1;
    on_core_release();
    #(8.0 * period_ns);
    mon_rst_n = 1;
    on_mon_release();
  endtask

  // wait for the reset push and the clear pass
  task automatic settle();
    bit ready;
    cycles(24);
    ready = 0;
    repeat (60) begin
      rd(A_LANE_STATUS);
      if (last_op.resp == 0 && !last_op.rdata[8]) begin
        ready = 1;
        break;
      end
      cycles(8);
    end
    if (!ready) fail("table push after the core reset never finished");
    ready = 0;
    repeat (100) begin
      rd(A_ADAPT_STATUS);
      if (last_op.resp == 0 && !last_op.rdata[4]) begin
        ready = 1;
        break;
      end
      cycles(16);
    end
    if (!ready) fail("clear pass after the core reset never finished");
  endtask

  task automatic power_on();
    cycles(44);
    #(phase_in_cycle());
    axi_rst_n = 1;
    on_axi_release();
    rst_n = 1;
    on_core_release();
    mon_rst_n = 1;
    on_mon_release();
    settle();
  endtask

  // power-on with each reset low for its minimum length, from whatever state the design starts in
  task automatic power_on_shortest();
    cycles(16);
    #(phase_in_cycle());
    axi_rst_n = 1;
    on_axi_release();
    #(16.0 * period_ns);
    rst_n = 1;
    on_core_release();
    #(8.0 * period_ns);
    mon_rst_n = 1;
    on_mon_release();
    settle();
  endtask

  // codebooks, word 0 and further random words in every SRAM
  task automatic load_codebooks(int words, bit same, logic [3:0] lanes = 4'hF);
    axi_op op;
    op = null;
    for (int l = 0; l < 4; l++) begin
      int list [$];
      logic [31:0] value [256];
      if (!lanes[l]) continue;
      list.push_back(0);
      while (list.size() < words) begin
        int w;
        bit seen;
        w = $urandom_range(255);
        seen = 0;
        foreach (list[i]) if (list[i] == w) seen = 1;
        if (!seen) list.push_back(w);
      end
      foreach (list[i]) value[list[i]] = $urandom();
      for (int g = 0; g < GROUPS; g++)
        foreach (list[i]) begin
          op = new_op(1, a_codebook(l, g, list[i]), same ? value[list[i]] : $urandom());
          issue(op);
        end
    end
    if (op != null) finish_op(op);
  endtask

  task automatic set_lanes(logic [3:0] mask);
    wr(A_LANE_ENABLE, {28'd0, mask});
    cycles(20);
  endtask

  task automatic set_traffic(int p0, int p1, int p2, int p3);
    valid_pct[0] = p0;
    valid_pct[1] = p1;
    valid_pct[2] = p2;
    valid_pct[3] = p3;
  endtask

  task automatic set_monitor(int delay_min, int delay_max, int lost, int repeated, int late, int noise);
    mon_delay_min = delay_min;
    mon_delay_max = delay_max;
    mon_lost_pct = lost;
    mon_repeat_pct = repeated;
    mon_late_pct = late;
    mon_noise = noise;
    mon_answer = 1;
  endtask

  // a setting that samples read is changed while no sample can be in flight
  task automatic config_write(logic [15:0] addr, logic [31:0] data);
    mon_hold_until = NEVER;
    cycles(60);
    wr(addr, data);
    mon_hold_until = cyc;
  endtask

  task automatic adapt_start(int interval, int samples, int step, int timeout);
    wr_back(A_ADAPT_INTERVAL, interval);
    wr_back(A_ADAPT_SAMPLES, samples);
    wr_back(A_ADAPT_STEP, step);
    wr_back(A_ADAPT_TIMEOUT, timeout);
    wr_back(A_ADAPT_CTRL, 1);
  endtask

  task automatic wait_no_update();
    longint limit;
    limit = cyc + 8000;
    while (threshold_hit && cyc < limit) @(tick);
    if (threshold_hit) fail("update never started");
  endtask

  task automatic adapt_stop();
    config_write(A_ADAPT_SAMPLES, 32'hFFFF);
    wait_no_update();
    wr(A_ADAPT_CTRL, 0);
  endtask

  task automatic wait_closures(int count);
    longint limit;
    int target;
    target = closures + count;
    limit = cyc + 4000 * count + 4000;
    while (closures < target && cyc < limit) @(tick);
    if (closures < target) fail($sformatf("only %0d of %0d updates happened", closures - target + count, count));
  endtask

  task automatic wait_quiet();
    longint limit;
    limit = cyc + 8000;
    while (cyc < limit) begin
      if (!adapt_on && outstanding_list.size() == 0 && mon_queue.size() == 0 && mon_force.size() == 0
          && cyc > last_transfer_cycle + 100 && cyc > closure_cycle + 1600 && cyc > adapt_off_response + 800
          && cyc > blocked_until && !tags_ambiguous())
        break;
      @(tick);
    end
    if (cyc >= limit) fail("bench: adaptation never became quiet");
  endtask

  task automatic check_counters();
    for (int k = 0; k < 5; k++) begin
      rd(16'(A_SAMPLE_COUNT + 4 * k));
      want_resp(0, counter_name[k]);
      if (count_low(k, last_op.accept_cycle - 4) != count_high(k, last_op.response_cycle))
        fail($sformatf("bench: %s read while not settled", counter_name[k]));
    end
  endtask

  int entries_compared;

  task automatic check_error_entries(int first = 0, int last = 255);
    for (int e = first; e <= last; e++) begin
      rd(a_err(e, 0));
      want_resp(0, "ERR_SUM");
      if (last_op.rdata != 32'(err_sum[e])) fail($sformatf("ERR_SUM(%0d) reads %08h, model %08h", e, last_op.rdata, 32'(err_sum[e])));
      rd(a_err(e, 1));
      want_resp(0, "ERR_COUNT");
      if (last_op.rdata != 32'(err_count[e])) fail($sformatf("ERR_COUNT(%0d) reads %08h, model %08h", e, last_op.rdata, 32'(err_count[e])));
      entries_compared++;
    end
  endtask

  // the entries compared hold samples from every group of symbol lanes of every lane
  task automatic check_sample_spread(int least);
    for (int l = 0; l < 4; l++)
      for (int g = 0; g < GROUPS; g++)
        if (group_samples[l][g] < least)
          fail($sformatf("bench: %0d samples of lane %0d symbols %0d to %0d in the error entries, at least %0d needed",
                         group_samples[l][g], l, 8 * g, 8 * g + 7, least));
  endtask

  // once adaptation is off, the offsets read 0, the pushes end and every lane runs on its base codes alone
  task automatic wait_tables_cleared();
    bit cleared;
    longint limit;
    limit = cyc + 2000;
    cleared = 0;
    while (!cleared && cyc < limit) begin
      cleared = 1;
      for (int l = 0; l < 4; l++)
        for (int h = 0; h < 2; h++) begin
          rd(a_offset(l, h));
          want_resp(0, "OFFSET");
          if (last_op.rdata != 0) cleared = 0;
        end
      if (!cleared) cycles(20);
    end
    if (!cleared) fail("offsets not cleared 2000 cycles after adaptation was turned off");
    cleared = 0;
    while (!cleared && cyc < limit + 200) begin
      rd(A_LANE_STATUS);
      cleared = last_op.resp == 0 && !last_op.rdata[8];
    end
    if (!cleared) fail("table pushes still pending after the offsets were cleared");
    cycles(30);
    for (int l = 0; l < 4; l++) begin
      if (offsets[l] != 0 || offset_hist[l][offset_hist[l].size() - 1] != 0)
        fail($sformatf("bench: lane %0d offsets not cleared in the model", l));
      base_due[l][base_due[l].size() - 1] = cyc;
      offset_due[l][offset_due[l].size() - 1] = cyc;
    end
  endtask

  function automatic bit every_lane_offset();
    for (int l = 0; l < 4; l++)
      if (offsets[l] == 0) return 0;
    return 1;
  endfunction

  task automatic want_offsets();
    for (int l = 0; l < 4; l++)
      if (offsets[l] == 0) fail($sformatf("bench: lane %0d has no offsets to clear", l));
  endtask

  // adaptation off in the middle of an update scan
  task automatic disable_in_scan();
    int updates;
    longint limit;
    config_write(A_ADAPT_SAMPLES, 64);
    wait_scan();
    want_offsets();
    rd(A_UPDATE_COUNT);
    updates = int'(last_op.rdata);
    rd(A_ADAPT_STATUS);
    if (!last_op.rdata[5]) fail("ADAPT_STATUS shows no update running during the update scan");
    wr(A_ADAPT_CTRL, 0);
    want_resp(0, "ADAPT_CTRL write during the update scan");

    // the update goes on to its end and is counted
    limit = cyc + 1500;
    do begin
      rd(A_ADAPT_STATUS);
      if (last_op.rdata[5]) cycles(20);
    end while (last_op.rdata[5] && cyc < limit);
    if (last_op.rdata[5]) fail("update scan still running 1500 cycles after adaptation was turned off");
    rd(A_UPDATE_COUNT);
    if (int'(last_op.rdata) != updates + 1)
      fail($sformatf("UPDATE_COUNT reads %0d after the update that adaptation off met, expected %0d",
                     last_op.rdata, updates + 1));

    // then only base codes
    wait_tables_cleared();
    cycles(400);
    wait_quiet();
    wait_tables_cleared();
  endtask

  // adaptation off while base writes to the same and to other lanes keep coming
  task automatic disable_in_base_writes(int delay, bit after_scan);
    axi_op ops [$];
    axi_op op;
    int lane;
    longint limit;
    if (!adapt_on) begin
      wr_back(A_ADAPT_SAMPLES, 8);
      wr_back(A_ADAPT_CTRL, 1);
    end
    wait_closures(1);
    // eight samples an update can leave a lane without offsets: more updates until each has some
    for (int extra = 0; extra < 6 && !every_lane_offset(); extra++) wait_closures(1);
    config_write(A_ADAPT_SAMPLES, 32'hFFFF);
    wait_no_update();
    want_offsets();
    // right after the scan its four pushes are still pending
    if (after_scan) begin
      limit = cyc + 1500;
      do rd(A_ADAPT_STATUS); while (last_op.rdata[5] && cyc < limit);
      if (last_op.rdata[5]) fail("update scan never ended");
    end else begin
      while (cyc < closure_cycle + 1000) @(tick);
    end

    lane = $urandom_range(3);
    for (int i = 0; i < (after_scan ? delay % 3 : 3); i++) begin
      op = new_op(1, a_base((lane + i) % 4, $urandom_range(1)), $urandom(), 4'($urandom()));
      issue(op);
      ops.push_back(op);
    end
    cycles(delay);
    op = new_op(1, A_ADAPT_CTRL, 0);
    issue(op);
    ops.push_back(op);
    for (int i = 0; i < 3; i++) begin
      op = new_op(1, a_base((lane + 3 * i) % 4, $urandom_range(1)), $urandom(), 4'($urandom()));
      issue(op);
      ops.push_back(op);
    end
    foreach (ops[i]) begin
      finish_op(ops[i]);
      if (ops[i].aborted || ops[i].resp != 0)
        fail($sformatf("write to %04h around adaptation off: response %0d", ops[i].addr, ops[i].resp));
    end
    wait_tables_cleared();
    wait_quiet();
  endtask

  // a flood of stale samples, one at every mon_clk edge
  task automatic stale_flood(int count);
    longint limit;
    mon_flood = count;
    limit = cyc + 6 * longint'(count) + 1000;
    while (mon_flood > 0 && cyc < limit) @(tick);
    if (mon_flood > 0) fail($sformatf("bench: %0d stale samples never sent", mon_flood));
    mon_flood = 0;
    cycles(100);
  endtask

  // settle a sample that a monitor reset may have lost
  task automatic resolve_ambiguous();
    int pending [$];
    int sure;
    for (int t = 0; t < 256; t++) if (tags[t].ambiguous) pending.push_back(t);
    if (pending.size() == 0) return;
    if (pending.size() > 1) fail("bench: more than one sample left open by a monitor reset");
    while (tags[pending[0]].outstanding) @(tick);
    mon_hold_until = NEVER;
    cycles(70);
    sure = count_sure(E_SAMPLE);
    rd(A_SAMPLE_COUNT);
    mon_hold_until = cyc;
    begin
      int t;
      bit taken;
      t = pending[0];
      taken = int'(last_op.rdata) == sure + 1;
      if (!taken && int'(last_op.rdata) != sure)
        fail($sformatf("SAMPLE_COUNT reads %0d after a monitor reset, expected %0d or %0d", last_op.rdata, sure, sure + 1));
      foreach (events[i])
        if (events[i].kind == E_SAMPLE && events[i].tag == t && events[i].maybe && !events[i].gone) begin
          events[i].maybe = 0;
          events[i].gone = !taken;
        end
      foreach (events[i])
        if (events[i].kind == E_TIMEOUT && events[i].tag == t && events[i].maybe && !events[i].gone) begin
          events[i].maybe = 0;
          events[i].gone = taken;
        end
      if (taken) begin
        int entry;
        entry = int'(error_entry(2'(tags[t].lane), tags[t].level, tags[t].previous));
        err_sum[entry] += tags[t].contribution;
        err_count[entry] += 1;
        group_samples[tags[t].lane][tags[t].symbol / 8]++;
        epoch_count++;
      end
      tags[t].ambiguous = 0;
      note($sformatf("sample of tag %0d %s the monitor reset", t, taken ? "was taken before" : "was lost in"));
    end
    resolve_stale();
  endtask

  task automatic resolve_stale();
    int sure;
    int seen;
    int open;
    open = 0;
    foreach (events[i]) if (events[i].kind == E_STALE && events[i].maybe && !events[i].gone) open++;
    if (open == 0) return;
    mon_hold_until = NEVER;
    cycles(70);
    sure = count_sure(E_STALE);
    rd(A_STALE_COUNT);
    mon_hold_until = cyc;
    seen = int'(last_op.rdata);
    if (seen < sure || seen > sure + open)
      fail($sformatf("STALE_COUNT reads %0d after a monitor reset, expected %0d to %0d", seen, sure, sure + open));
    foreach (events[i])
      if (events[i].kind == E_STALE && events[i].maybe && !events[i].gone) begin
        events[i].maybe = 0;
        if (seen > sure) seen--;
        else events[i].gone = 1;
      end
  endtask

  // the update scan holds samples in the FIFO, so stale ones fill it
  task automatic wait_scan();
    int target;
    target = closures + 1;
    while (closures < target) @(tick);
    while (cyc < closure_cycle + 60) @(tick);
  endtask

  task automatic fill_fifo(int count);
    blocked_count = 0;
    blocked_events.delete();
    fifo_blocked = 1;
    for (int i = 0; i < count; i++) begin
      mon_item_t item;
      item.tag = (next_tag + 128) % 256;
      item.value = 10'($urandom());
      item.not_before = 0;
      item.extra = 1;
      item.in_reset = 0;
      item.at_release = 0;
      mon_force.push_back(item);
    end
    // the queue waits as well: the FIFO stays full until the scan ends and the unit drains it
    mon_hold_until = NEVER;
    while (mon_force.size() > 0) @(tick);
    cycles(8);
    fifo_blocked = 0;
    begin
      longint strobe_before;
      longint limit;
      strobe_before = last_strobe;
      limit = cyc + 5000;
      while (last_strobe == strobe_before && cyc < limit) @(tick);
      if (cyc >= limit) fail("bench: no strobe after the update scan that held the full FIFO");
    end
    cycles(60);
    mon_hold_until = cyc;
    blocked_until = cyc + 800;
  endtask

  task automatic force_sample(int tag, logic [9:0] value, bit in_reset = 0, longint not_before = 0, bit at_release = 0);
    mon_item_t item;
    item.tag = tag;
    item.value = value;
    item.not_before = not_before;
    item.extra = 0;
    item.in_reset = in_reset;
    item.at_release = at_release;
    mon_force.push_back(item);
  endtask

  task automatic wait_transfer();
    longint prior;
    prior = last_transfer_cycle;
    while (mon_force.size() > 0 || last_transfer_cycle == prior) @(tick);
  endtask

  task automatic stop_mon_clk(int length);
    mon_stop_request = 1;
    while (mon_run) @(tick);
    cycles(length);
    mon_run = 1;
  endtask

  // every read-write register, each read compared with the model in op_completed
  task automatic check_rw_registers();
    foreach (shadow[addr]) begin
      rd(addr);
      want_resp(0, $sformatf("register %04h", addr));
    end
  endtask

  task automatic wr_back(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    wr(addr, data, strb);
    want_resp(0, $sformatf("write to %04h", addr));
    rd(addr);
    want_resp(0, $sformatf("read back of %04h", addr));
  endtask

  // reset values of the whole register map
  task automatic check_reset_values();
    rd(A_ID);
    want_resp(0, "ID");
    want_data(ID_VALUE, "ID");
    rd(A_LANE_STATUS);
    want_data(32'hF0, "LANE_STATUS");
    rd(A_ADAPT_STATUS);
    want_data(32'h0, "ADAPT_STATUS");
    check_rw_registers();
    for (int l = 0; l < 4; l++)
      for (int h = 0; h < 2; h++) begin
        rd(a_offset(l, h));
        want_data(0, "OFFSET");
      end
    check_counters();
  endtask

  // tests
  task automatic test_workload();
    longint start;
    longint start_transfers [4];
    longint window;
    longint moved;
    real bits;
    power_on();
    load_codebooks(4, 1);
    set_monitor(8, 40, 0, 0, 0, 0);
    set_traffic(100, 100, 100, 100);
    set_lanes(4'hF);
    adapt_start(8, 32, 1, 1024);
    cycles(100);
    start = cyc;
    for (int l = 0; l < 4; l++) start_transfers[l] = transfers[l];
    cycles(workload_cycles);
    window = cyc - start;
    moved = 0;
    for (int l = 0; l < 4; l++) moved += transfers[l] - start_transfers[l];
    bits = real'(moved) * 22.0 * GROUPS / (real'(window) * 4.0);
    if (bits == real'(int'(bits))) $display("FIGURE lane_bits_per_cycle %0d", int'(bits));
    else $display("FIGURE lane_bits_per_cycle %0.3f", bits);
    if (moved != 4 * window) fail($sformatf("%0d of %0d beats accepted at full rate", moved, 4 * window));
    adapt_stop();
    wait_quiet();
    check_counters();
    if (closures < 2) fail($sformatf("only %0d updates in the workload", closures));
  endtask

  task automatic random_base_write();
    int lane;
    logic [3:0] strb;
    lane = $urandom_range(3);
    case ($urandom_range(4))
      0: strb = 4'h0;
      1, 2: strb = 4'hF;
      default: strb = 4'($urandom());
    endcase
    wr(a_base(lane, $urandom_range(1)), $urandom(), strb);
    want_resp(0, "BASE write");
  endtask

  task automatic random_reads();
    logic [15:0] list [8];
    list = '{A_LANE_STATUS, A_ADAPT_STATUS, A_SAMPLE_COUNT, A_STALE_COUNT, A_TIMEOUT_COUNT, A_UPDATE_COUNT,
             a_offset($urandom_range(3), $urandom_range(1)), a_base($urandom_range(3), $urandom_range(1))};
    repeat (3) rd(list[$urandom_range(7)]);
  endtask

  task automatic toggle_lane();
    int lane;
    logic [3:0] mask;
    lane = $urandom_range(3);
    mask = 4'(shadow[A_LANE_ENABLE]);
    if (mask[lane]) begin
      if (mask == (4'b1 << lane)) return;
      mask[lane] = 0;
      wr(A_LANE_ENABLE, mask);
      cycles(45);
      // new words while the lane is drained
      repeat (3) begin
        int g;
        int w;
        g = $urandom_range(GROUPS - 1);
        w = $urandom_range(1) ? 0 : $urandom_range(255);
        wr(a_codebook(lane, g, w), $urandom());
        want_resp(0, "codebook write to a drained lane");
        rd(a_codebook(lane, g, w));
      end
    end else begin
      mask[lane] = 1;
      wr(A_LANE_ENABLE, mask);
    end
  endtask

  task automatic random_traffic(int phases);
    int pct [5] = '{0, 25, 60, 90, 100};
    for (int i = 0; i < phases; i++) begin
      cycles($urandom_range(150, 500));
      case ($urandom_range(5))
        0: set_traffic(pct[$urandom_range(4)], pct[$urandom_range(4)], pct[$urandom_range(4)], pct[$urandom_range(4)]);
        1, 2: repeat ($urandom_range(1, 4)) random_base_write();
        3: toggle_lane();
        default: random_reads();
      endcase
    end
  endtask

  task automatic random_setup();
    load_codebooks(6, 0);
    for (int l = 0; l < 4; l++) begin
      wr(a_base(l, 0), $urandom(), 4'($urandom()));
      wr(a_base(l, 1), $urandom(), 4'($urandom()));
    end
    // the outer levels are driven into clamping
    wr_back(a_ref(0), 0);
    wr_back(a_ref(7), 1023);
    for (int v = 1; v < 7; v++) wr_back(a_ref(v), $urandom_range(1023));
    check_rw_registers();
    set_monitor(5, 120, 5, 5, 4, 30);
    set_traffic(100, 60, 90, 25);
    set_lanes(4'($urandom_range(15, 1)));
    adapt_start($urandom_range(8, 16), 16, $urandom_range(15), 500);
  endtask

  task automatic test_traffic();
    power_on();
    random_setup();
    random_traffic(traffic_phases);
    adapt_stop();
    wait_quiet();
    check_counters();
    check_rw_registers();
    set_lanes(4'h0);
    cycles(50);
    if (checked_beats < 4000) fail("too few beats checked");
  endtask

  task automatic test_enable();
    logic [31:0] old_word;
    axi_op op;
    power_on();
    load_codebooks(4, 1);
    set_traffic(100, 100, 100, 100);
    set_lanes(4'hF);
    cycles(100);

    // disable in full traffic, with a codebook write while the lane drains
    wr(A_LANE_ENABLE, 4'b1101);
    op = new_op(1, a_codebook(1, 0, 0), $urandom());
    issue(op);
    finish_op(op);
    note($sformatf("codebook write right after the disable: %s", op.resp == 0 ? "OKAY" : "SLVERR"));
    rd(A_LANE_STATUS);
    rd(a_codebook(1, 0, 0));
    cycles(40);
    rd(A_LANE_STATUS);
    if (!last_op.rdata[5]) fail("lane 1 not drained 40 cycles after its disable");

    // write and read back while drained
    for (int g = 0; g < GROUPS; g++) begin
      wr(a_codebook(1, g, 0), $urandom());
      want_resp(0, "codebook write");
      wr(a_codebook(1, g, 200), $urandom());
      rd(a_codebook(1, g, 0));
      want_resp(0, "codebook read");
      rd(a_codebook(1, g, 200));
    end

    // an enabled lane refuses codebook access and keeps its word
    old_word = cb_word[2][3][0];
    wr(a_codebook(2, 3, 0), ~old_word);
    want_resp(1, "codebook write to an enabled lane");
    rd(a_codebook(2, 3, 0));
    want_resp(1, "codebook read of an enabled lane");

    // the new words from the first live beat, state from 0
    wr(A_LANE_ENABLE, 4'hF);
    cycles(60);
    wr(A_LANE_ENABLE, 4'b1011);
    cycles(45);
    rd(a_codebook(2, 3, 0));
    want_resp(0, "codebook read after disable");
    want_data(old_word, "codebook word written while enabled");

    // idle gaps, quick re-enables and all lanes off
    set_traffic(100, 30, 70, 100);
    wr(A_LANE_ENABLE, 4'hF);
    for (int i = 0; i < 12; i++) begin
      int lane;
      longint limit;
      lane = $urandom_range(3);
      wr(A_LANE_ENABLE, 4'hF & ~(4'b1 << lane));
      limit = cyc + 40;
      while (host_ready[lane] && cyc < limit) @(tick);
      cycles($urandom_range(6));
      if ($urandom_range(1)) rd(A_LANE_STATUS);
      wr(A_LANE_ENABLE, 4'hF);
      cycles($urandom_range(10, 60));
    end
    wr(A_LANE_ENABLE, 0);
    repeat (6) begin
      rd(A_LANE_STATUS);
    end
    cycles(40);
    rd(A_LANE_STATUS);
    want_data(32'hF0, "LANE_STATUS with all lanes drained");
    wr(A_LANE_ENABLE, 4'b0101);
    cycles(50);
    wr(A_LANE_ENABLE, 4'b1010);
    cycles(50);
    wr(A_LANE_ENABLE, 4'hF);
    cycles(100);
    if (checked_beats < 2000) fail("too few beats checked");
  endtask

  task automatic test_tables();
    power_on();
    load_codebooks(4, 1);
    for (int v = 0; v < 8; v++) wr_back(a_ref(v), v % 2 ? 1023 : 0);
    set_monitor(5, 30, 0, 0, 0, 0);
    set_traffic(100, 100, 100, 100);
    set_lanes(4'hF);
    adapt_start(8, 8, 7, 400);
    for (int i = 0; i < table_writes; i++) begin
      random_base_write();
      if ($urandom_range(7) == 0) rd(a_base($urandom_range(3), $urandom_range(1)));
      if ($urandom_range(15) == 0) rd(a_offset($urandom_range(3), $urandom_range(1)));
      cycles($urandom_range(40));
    end

    // adaptation off at many distances from the pushes of base writes
    for (int k = 0; k < 10; k++) disable_in_base_writes(k < 5 ? 6 * k : k - 5, k >= 5);
    adapt_stop();
    wait_quiet();
    check_counters();
    cycles(400);
    rd(A_LANE_STATUS);
    if (last_op.rdata[8]) fail("table push still pending when idle");
    if (closures < 3) fail($sformatf("only %0d updates raced the base writes", closures));
    check_rw_registers();
  endtask

  // Adaptation turned off and on again while an update waits for its tags. The samples of
  // those tags are taken, the update ends on the last of them, and the clear pass and
  // strobing follow it.
  task automatic enable_in_update();
    int pending [$];
    int first;
    int samples;
    int stale;
    int timeouts;
    int updates;
    longint limit;
    longint update_end;
    rd(A_SAMPLE_COUNT);
    samples = int'(last_op.rdata);
    rd(A_STALE_COUNT);
    stale = int'(last_op.rdata);
    rd(A_TIMEOUT_COUNT);
    timeouts = int'(last_op.rdata);
    rd(A_UPDATE_COUNT);
    updates = int'(last_op.rdata);

    // no sample comes back unless the test sends it
    mon_answer = 0;
    wr_back(A_ADAPT_INTERVAL, 8);
    wr_back(A_ADAPT_TIMEOUT, 2000);
    wr_back(A_ADAPT_SAMPLES, 1);
    wr_back(A_ADAPT_STEP, 1);
    wr_back(A_ADAPT_CTRL, 1);
    first = strobes;
    limit = cyc + 2000;
    while (strobes < first + 5 && cyc < limit) @(tick);
    if (strobes < first + 5) fail("bench: fewer than 5 strobes after adaptation was turned on");

    // the sample of the third tag starts an update
    pending = outstanding_list;
    force_sample(pending[2], monitor_curve(tags[pending[2]].code));
    wait_transfer();
    cycles(40);
    if (!threshold_hit) fail("bench: the sample did not start an update");
    samples++;
    rd(A_ADAPT_STATUS);
    if (last_op.rdata[5:4] != 2'b10 || int'(last_op.rdata[3:0]) != outstanding_list.size())
      fail($sformatf("ADAPT_STATUS reads %08h while an update waits for %0d tags", last_op.rdata,
                     outstanding_list.size()));

    wr(A_ADAPT_CTRL, 0);
    want_resp(0, "ADAPT_CTRL write of 0 while an update waits");
    wr(A_ADAPT_CTRL, 1);
    want_resp(0, "ADAPT_CTRL write of 1 while an update waits");
    rd(A_ADAPT_STATUS);
    if (last_op.rdata[5:4] != 2'b11)
      fail($sformatf("ADAPT_STATUS reads %08h after adaptation was turned on while an update waits", last_op.rdata));

    // each outstanding tag answered in turn, each sample taken at once
    pending = outstanding_list;
    if (pending.size() < 2) fail("bench: fewer than 2 tags outstanding in the update");
    foreach (pending[i]) begin
      int t;
      int entry;
      t = pending[i];
      entry = int'(error_entry(2'(tags[t].lane), tags[t].level, tags[t].previous));
      force_sample(t, monitor_curve(tags[t].code));
      wait_transfer();
      cycles(40);
      samples++;
      if (i == pending.size() - 1) break;
      want_count(A_SAMPLE_COUNT, samples, "SAMPLE_COUNT after a sample taken while the update waits");
      want_count(A_STALE_COUNT, stale, "STALE_COUNT after a sample taken while the update waits");
      want_count(A_TIMEOUT_COUNT, timeouts, "TIMEOUT_COUNT after a sample taken while the update waits");
      rd(A_ADAPT_STATUS);
      if (last_op.rdata[5:4] != 2'b11 || int'(last_op.rdata[3:0]) != pending.size() - 1 - i)
        fail($sformatf("ADAPT_STATUS reads %08h after %0d of %0d tags of the update were answered", last_op.rdata,
                       i + 1, pending.size()));
      check_error_entries(entry, entry);
    end

    // the update ends on its last tag, long before the time-outs, and the clear pass follows
    limit = cyc + 1000;
    do rd(A_ADAPT_STATUS); while (last_op.rdata[5] && cyc < limit);
    if (last_op.rdata[5]) fail("update still running 1000 cycles after its last tag was answered");
    else if (!last_op.rdata[4]) fail("no clear pass after the update that adaptation turned on met");
    update_end = cyc;
    set_monitor(5, 20, 0, 0, 0, 0);
    want_count(A_UPDATE_COUNT, updates + 1, "UPDATE_COUNT after the update");
    want_count(A_SAMPLE_COUNT, samples, "SAMPLE_COUNT after the update");
    want_count(A_STALE_COUNT, stale, "STALE_COUNT after the update");
    want_count(A_TIMEOUT_COUNT, timeouts, "TIMEOUT_COUNT after the update");
    limit = cyc + 1500;
    while (last_strobe < update_end && cyc < limit) @(tick);
    if (last_strobe < update_end) fail("no strobe after the clear pass that followed the update");

    // the disable that met the update clears the offsets after it
    adapt_stop();
    wait_tables_cleared();
    wait_quiet();
    wr_back(A_ADAPT_TIMEOUT, 300);
  endtask

  // target offsets of the adaptation run
  int target [8] = '{5, -3, 4, -6, 3, -4, 6, -5};

  task automatic test_adapt();
    int step;
    int lanes_seen [4];
    power_on();
    // the clear pass after reset has erased whatever the error SRAM held
    check_error_entries();
    load_codebooks(4, 1);
    for (int v = 0; v < 8; v++)
      wr_back(a_ref(v), {22'd0, monitor_curve(8'(int'(BASE_RESET[8*v +: 8]) + target[v]))});
    step = 2;
    set_monitor(10, 70, 3, 3, 3, 0);
    set_traffic(100, 100, 100, 100);
    set_lanes(4'hF);
    adapt_start(8, 64, step, 300);
    wait_closures(2);

    // a full FIFO during an update scan
    wait_scan();
    fill_fifo(12);
    wait_closures(1);

    // monitor clock stopped, tags time out and strobes pause at 8 outstanding
    cycles(200);
    mon_stop_request = 1;
    while (mon_run) @(tick);
    cycles(600);
    rd(A_ADAPT_STATUS);
    if (last_op.rdata[3:0] < 7) fail($sformatf("%0d tags outstanding while the monitor is stopped", last_op.rdata[3:0]));
    cycles(600);
    mon_run = 1;
    wait_closures(1);

    // round robin over a subset of lanes, interval below its minimum, then a long one
    set_lanes(4'b1010);
    cycles(700);
    set_lanes(4'hF);
    set_monitor(5, 20, 0, 0, 0, 0);
    config_write(A_ADAPT_INTERVAL, 3);
    cycles(500);
    config_write(A_ADAPT_INTERVAL, 20);
    cycles(600);
    config_write(A_ADAPT_INTERVAL, 8);
    set_monitor(10, 70, 3, 3, 3, 0);

    // context, accumulate without an update, stop and compare every entry
    config_write(A_ADAPT_SAMPLES, 32'hFFFF);
    wait_no_update();
    cycles(800);
    // one live lane at a time, so that every symbol group of every lane collects samples
    for (int l = 0; l < 4; l++) begin
      set_lanes(4'b1 << l);
      cycles(1600);
    end
    set_lanes(4'hF);
    wr(A_ADAPT_CTRL, 0);
    wait_quiet();
    entries_compared = 0;
    check_sample_spread(10);
    check_error_entries();
    check_counters();

    // restart, the clear pass empties the entries again
    wr(A_ADAPT_SAMPLES, 64);
    // no sample is sent while the cleared entries are read, so that none races a read
    mon_hold_until = NEVER;
    wr(A_ADAPT_CTRL, 1);
    check_error_entries(0, 15);
    mon_hold_until = cyc;
    wait_closures(adapt_updates);
    // Samples strobed before a push carry the old codes, so a level can step once past its
    // target or draw no sample in an update; up to six more updates bring every level in.
    for (int extra = 0; extra < 6; extra++) begin
      bit near;
      near = 1;
      for (int l = 0; l < 4; l++)
        for (int v = 0; v < 8; v++) begin
          int value;
          value = int'($signed(offsets[l][8*v +: 8]));
          if (value > target[v] + step || value < target[v] - step) near = 0;
        end
      if (near) break;
      wait_closures(1);
    end

    // convergence, no further update, then the offsets against the targets
    config_write(A_ADAPT_SAMPLES, 32'hFFFF);
    wait_no_update();
    cycles(1600);
    for (int l = 0; l < 4; l++)
      for (int h = 0; h < 2; h++) begin
        rd(a_offset(l, h));
        want_data(offsets[l][32*h +: 32], "OFFSET");
      end
    for (int l = 0; l < 4; l++)
      for (int v = 0; v < 8; v++) begin
        int value;
        value = int'($signed(offsets[l][8*v +: 8]));
        if (value > target[v] + step || value < target[v] - step)
          fail($sformatf("lane %0d level %0d offset %0d, target %0d", l, v, value, target[v]));
      end
    disable_in_scan();
    enable_in_update();
    check_counters();
    check_rw_registers();
    if (count_sure(E_FULL) != 4) fail("bench: the FIFO burst did not overflow by 4");
    if (count_sure(E_TIMEOUT) < 8) fail("bench: too few time-outs");
    if (entries_compared < 256) fail("bench: error entries not compared");
  endtask

  task automatic want_adapt_status(int outstanding, int next, string what);
    rd(A_ADAPT_STATUS);
    want_resp(0, what);
    want_data({16'd0, 8'(next), 4'd0, 4'(outstanding)}, what);
  endtask

  task automatic want_count(logic [15:0] addr, int value, string what);
    rd(addr);
    want_resp(0, what);
    want_data(value, what);
  endtask

  // A tag lost in the first round is still outstanding when the counter comes round to it,
  // so strobing waits for its time-out. A tag answered after its time-out counts as stale.
  task automatic test_tag_reuse();
    int lost_tag;
    int lost_again;
    int first;
    int interval;
    longint lost_timeout;
    longint late_timeout;
    longint wait_start;
    longint limit;
    // The late tag's time-out falls after every lane is off, and the second lost tag's after
    // the counters are read with lanes off.
    lost_tag = $urandom_range(60);
    late_tag = lost_tag + $urandom_range(20, 80);
    lost_again = late_tag + $urandom_range(60, 90);
    interval = 8;

    power_on();
    load_codebooks(3, 1);
    set_monitor(10, 40, 0, 0, 0, 0);
    set_traffic(100, 100, 100, 100);
    set_lanes(4'hF);
    // the first strobe after the reset takes tag 0
    first = strobes;
    mon_plan[first + 1 + lost_tag] = MON_LOST;
    mon_plan[first + 1 + late_tag] = MON_LATE;
    mon_plan[first + 1 + lost_again] = MON_LOST;
    adapt_start(interval, 32'hFFFF, 1, 32'hFFFF);
    note($sformatf("tags %0d and %0d lost, tag %0d answered after its time-out", lost_tag, lost_again, late_tag));

    // the first round and the free tags of the second
    limit = cyc + 4000;
    while (strobes < first + 256 + lost_tag && cyc < limit) @(tick);
    if (strobes < first + 256 + lost_tag) fail($sformatf("bench: only %0d strobes in the first round", strobes - first));
    wait_start = last_strobe;
    late_strobe = tags[late_tag].strobe_cycle;
    late_timeout = tags[late_tag].timeout_cycle;
    lost_timeout = tags[lost_tag].timeout_cycle;
    if (next_tag != lost_tag || !tags[lost_tag].outstanding) fail("bench: the lost tag is not the next one");

    // strobing waits on the lost tag
    cycles(100);
    want_adapt_status(3, lost_tag, "ADAPT_STATUS while the next tag is outstanding");
    want_count(A_SAMPLE_COUNT, 256 + lost_tag - 3, "SAMPLE_COUNT while strobing waits");
    want_count(A_STALE_COUNT, 0, "STALE_COUNT while strobing waits");
    want_count(A_TIMEOUT_COUNT, 0, "TIMEOUT_COUNT while strobing waits");
    while (cyc < lost_timeout - 300) @(tick);
    want_adapt_status(3, lost_tag, "ADAPT_STATUS before the lost tag times out");
    want_count(A_TIMEOUT_COUNT, 0, "TIMEOUT_COUNT before the lost tag times out");

    // strobing resumes once the lost tag has timed out
    while (last_strobe == wait_start && cyc < lost_timeout + 200) @(tick);
    if (last_strobe == wait_start)
      fail($sformatf("no strobe in the 200 cycles after tag %0d timed out at cycle %0d", lost_tag, lost_timeout));
    // the unit may take the time-out 2 cycles late and decides a strobe 8 cycles ahead
    else if (last_strobe > lost_timeout + 2 + interval + 8)
      fail($sformatf("strobing resumed at cycle %0d, %0d cycles after tag %0d timed out", last_strobe,
                     last_strobe - lost_timeout, lost_tag));
    else
      note($sformatf("strobing waited %0d cycles on tag %0d and resumed %0d cycles after its time-out",
                     last_strobe - wait_start, lost_tag, last_strobe - lost_timeout));

    // every lane off while the late tag times out and its sample comes back stale
    set_lanes(4'h0);
    limit = late_timeout + 1000;
    while (late_sent == -NEVER && cyc < limit) @(tick);
    if (late_sent == -NEVER) fail($sformatf("bench: the late sample of tag %0d was never sent", late_tag));
    cycles(100);
    want_count(A_STALE_COUNT, 1, "STALE_COUNT after the late sample");
    want_count(A_TIMEOUT_COUNT, 2, "TIMEOUT_COUNT after the late tag timed out");
    want_adapt_status(1, next_tag, "ADAPT_STATUS after the late tag timed out");
    check_counters();
    set_lanes(4'hF);

    // the second round goes on past both tags that timed out
    limit = cyc + 4000;
    while (strobes < first + 256 + lost_again + 10 && cyc < limit) @(tick);
    if (strobes < first + 256 + lost_again + 10) fail("bench: the second round stopped");
    adapt_stop();
    wait_quiet();
    check_counters();
    want_count(A_SAMPLE_COUNT, strobes - first - 3, "SAMPLE_COUNT at the end");
    want_count(A_STALE_COUNT, 1, "STALE_COUNT at the end");
    want_count(A_TIMEOUT_COUNT, 3, "TIMEOUT_COUNT at the end");
    want_adapt_status(0, next_tag, "ADAPT_STATUS at the end");
    check_error_entries();
    check_rw_registers();
    timeout_at_strobe();
  endtask

  // Only the first 'answered' tags of a round are answered, each after tag 'answered' is strobed. At a
  // time-out of 4 + answered intervals, tag 'answered' then times out in the cycle of the strobe that
  // finds 4 + answered tags outstanding. Once the round has timed out no tag may be left outstanding.
  task automatic timeout_at_strobe();
    int interval;
    int first;
    int first_tag;
    int held;
    longint limit;
    interval = 32;
    wr_back(A_ADAPT_INTERVAL, interval);
    for (int answered = 0; answered < 4; answered++) begin
      held = 4 + answered;
      wr_back(A_ADAPT_TIMEOUT, held * interval);
      set_monitor(answered * interval + 16, answered * interval + 40, 0, 0, 0, 0);
      first = strobes;
      first_tag = next_tag;
      for (int k = answered; k <= held + answered; k++) mon_plan[first + 1 + k] = MON_LOST;
      wr_back(A_ADAPT_CTRL, 1);
      limit = cyc + 2000;
      while (strobes < first + held + answered + 1 && cyc < limit) @(tick);
      if (strobes < first + held + answered + 1)
        fail($sformatf("bench: only %0d strobes with %0d tags answered", strobes - first, answered));
      wr(A_ADAPT_CTRL, 0);

      // the time-out must meet the strobe exactly, or the round proves nothing
      if (tags[(first_tag + held + answered) % 256].strobe_cycle - tags[(first_tag + answered) % 256].strobe_cycle
          != held * interval)
        fail($sformatf("bench: tag %0d did not time out at a strobe", (first_tag + answered) % 256));
      wait_quiet();
      want_adapt_status(0, next_tag, $sformatf("ADAPT_STATUS after a time-out at a strobe, %0d outstanding", held));
    end
    check_counters();
  endtask

  // accesses presented 12 cycles after the fall of a core reset and kept until it ends
  task automatic core_reset_with_access(axi_op write_access, axi_op read_access, bit sample_at_release = 0);
    fork
      core_reset_pulse(32, sample_at_release);
      begin
        while (!core_low) @(tick);
        while (cyc < core_fall_cycle + 12) @(tick);
        if (write_access != null) issue(write_access);
        if (read_access != null) issue(read_access);
      end
    join
    if (write_access != null && write_access.accept_cycle == 0 && !(write_state == 1 && write_op == write_access))
      fail("bench: the write was not presented in the core reset");
    if (read_access != null && read_access.accept_cycle == 0 && !(read_state == 1 && read_op == read_access))
      fail("bench: the read was not presented in the core reset");
  endtask

  task automatic want_served_after_reset(axi_op op, string what);
    finish_op(op);
    if (op.aborted)
      fail($sformatf("%s: access cut short", what));
    else if (op.accept_cycle <= core_release_cycle)
      fail($sformatf("%s accepted at cycle %0d, in the core reset that ended at cycle %0d", what, op.accept_cycle,
                     core_release_cycle));
    else if (op.resp != 2'b00)
      fail($sformatf("%s: response %0d, expected OKAY (accepted at %0d, response at %0d)", what, op.resp,
                     op.accept_cycle, op.response_cycle));
  endtask

  task automatic test_reset_core();
    axi_op op;
    axi_op held_write;
    axi_op held_read;
    power_on();
    load_codebooks(3, 1);
    set_monitor(10, 40, 0, 0, 0, 0);
    set_traffic(100, 100, 60, 100);
    set_lanes(4'hF);
    adapt_start(8, 32'hFFFF, 1, 1024);
    cycles(700);

    // core reset in traffic with a write open and a write presented during the reset
    op = new_op(1, a_ref(2), 32'h155);
    issue(op);
    wait_until_accepted(op);
    held_write = new_op(1, a_ref(1), 32'h2AA);
    core_reset_with_access(held_write, null, 1);
    finish_op(op);
    // an access, host beats and a sample in the first cycle after the reset, the sample ignored
    op = new_op(0, A_ID);
    issue(op);
    finish_op(op);
    if (op.resp != 2'b00 || op.rdata != ID_VALUE)
      fail($sformatf("read of ID right after the core reset: response %0d, data %08h, expected OKAY with %08h",
                     op.resp, op.rdata, ID_VALUE));
    want_served_after_reset(held_write, "write to REF(1) presented in the core reset");
    rd(a_ref(1));
    want_data(32'h2AA, "REF(1) written in the core reset");
    settle();
    check_reset_values();
    check_error_entries();

    // samples held in the FIFO by an update scan must not come back after a core reset
    load_codebooks(3, 1);
    set_lanes(4'hF);
    adapt_start(8, 16, 1, 1024);
    wait_scan();
    fill_fifo(5);
    held_read = new_op(0, a_codebook(0, 0, 0));
    core_reset_with_access(null, held_read);
    want_served_after_reset(held_read, "codebook read presented in the core reset");
    settle();
    cycles(600);
    check_counters();

    // every lane disabled through a core reset
    load_codebooks(3, 1);
    set_lanes(4'hF);
    cycles(100);
    set_lanes(4'h0);
    cycles(60);
    // a read of ID and a write presented in the reset are served once it has ended
    held_write = new_op(1, A_ADAPT_INTERVAL, 32'h0000_0123);
    held_read = new_op(0, A_ID);
    core_reset_with_access(held_write, held_read);
    want_served_after_reset(held_write, "write to ADAPT_INTERVAL presented in the core reset");
    want_served_after_reset(held_read, "read of ID presented in the core reset");
    if (held_read.rdata != ID_VALUE)
      fail($sformatf("read of ID presented in the core reset returns %08h", held_read.rdata));
    rd(A_ADAPT_INTERVAL);
    want_resp(0, "read of ADAPT_INTERVAL after the core reset");
    want_data(32'h123, "ADAPT_INTERVAL written in the core reset");
    settle();
    check_reset_values();
    load_codebooks(3, 1);
    set_lanes(4'hF);
    adapt_start(8, 32, 1, 1024);
    wait_closures(1);
    cycles(300);
    adapt_stop();
    wait_quiet();
    check_counters();

    // accesses presented around the fall of rst_n
    reset_offset_sweep();
  endtask

  // an access taken at edge 4 or 5 after the fall of rst_n, in the core reset
  task automatic want_refused(axi_op op, longint fall, string what);
    if (op.aborted)
      fail($sformatf("%s: access cut short", what));
    else if (op.resp != 2'b10)
      fail($sformatf("%s accepted at edge %0d after the fall of rst_n: response %0d, expected SLVERR", what,
                     op.accept_cycle - fall, op.resp));
  endtask

  // An access first seen by the slave at edge 4 or later must wait for the end of the reset, and
  // one that the slave takes after the reset is an ordinary access.
  function automatic bit served_late(axi_op op, longint fall);
    return op.sample_cycle >= fall + 4 || op.accept_cycle > core_release_cycle;
  endfunction

  // A write and a read whose valid signals rise in cycle 'offset' after the fall of rst_n
  // (before it when negative), and one lane live with host_valid held at 1 through the fall.
  // In the odd phase axi_clk rises at the odd edges after the fall, in the even phase at the even
  // ones, so the valid signals rise half-way through an axi_clk cycle in one of the two phases.
  task automatic reset_at_offset(int offset, bit odd, int lane);
    axi_op held_write;
    axi_op held_read;
    logic [31:0] interval;
    logic [31:0] interval_after;
    bit interval_known;
    int lead;
    longint fall;
    string what;

    load_codebooks(2, 1, 4'b1 << lane);
    set_traffic(lane == 0 ? 100 : 0, lane == 1 ? 100 : 0, lane == 2 ? 100 : 0, lane == 3 ? 100 : 0);
    set_lanes(4'b1 << lane);
    interval = 32'h0000_0200 + 2 * (offset + 4) + odd;
    held_write = new_op(1, A_ADAPT_INTERVAL, interval);
    held_read = new_op(0, A_ID);
    what = $sformatf("offset %0d, even phase", offset);
    if (odd) what = $sformatf("offset %0d, odd phase", offset);

    // cycle of the fall, reached 'lead' cycles after the accesses are presented
    lead = offset < 0 ? -offset : 0;
    do @(tick); while (axi_clk != (!odd ^ lead[0]));
    if (offset < 0) begin
      issue(held_write);
      issue(held_read);
      axi_start();
      cycles(lead);
    end
    if (host_ready[lane] !== 1'b1 || host_valid[lane] !== 1'b1)
      fail($sformatf("bench: lane %0d not taking beats when rst_n falls (%s)", lane, what));

    fork
      core_reset_pulse(32);
      if (offset >= 0) begin
        cycles(offset);
        issue(held_write);
        issue(held_read);
        axi_start();
      end
    join
    fall = core_fall_cycle;
    finish_op(held_write);
    finish_op(held_read);
    note($sformatf("%s: write seen at edge %0d, accepted at %0d, read seen at edge %0d, accepted at %0d, last beat of lane %0d at %0d",
                   what, held_write.sample_cycle - fall, held_write.accept_cycle - fall, held_read.sample_cycle - fall,
                   held_read.accept_cycle - fall, lane, last_transfer_edge[lane] - fall));

    // An access taken before edge 4 may end either way and is undone by the reset at edge 6.
    if (served_late(held_read, fall)) begin
      want_served_after_reset(held_read, $sformatf("read of ID presented at %s", what));
      if (held_read.resp == 2'b00 && held_read.rdata != ID_VALUE)
        fail($sformatf("read of ID presented at %s returns %08h", what, held_read.rdata));
    end else if (held_read.accept_cycle >= fall + 4 && held_read.accept_cycle <= fall + 5) begin
      want_refused(held_read, fall, $sformatf("read of ID presented at %s", what));
    end

    interval_known = 1;
    interval_after = 64;
    if (served_late(held_write, fall)) begin
      want_served_after_reset(held_write, $sformatf("write to ADAPT_INTERVAL presented at %s", what));
      interval_after = interval;
    end else if (held_write.accept_cycle >= fall + 4 && held_write.accept_cycle <= fall + 5) begin
      want_refused(held_write, fall, $sformatf("write to ADAPT_INTERVAL presented at %s", what));
    end else if (held_write.accept_cycle > fall + 5) begin
      interval_known = 0;
    end

    settle();
    rd(A_ADAPT_INTERVAL);
    want_resp(0, "read of ADAPT_INTERVAL after the core reset");
    if (interval_known) want_data(interval_after, $sformatf("ADAPT_INTERVAL after the write presented at %s", what));
  endtask

  // core resets against accesses presented from 4 cycles before the fall of rst_n to 6 after it
  task automatic reset_offset_sweep();
    int count;
    count = 0;
    for (int odd = 0; odd < 2; odd++)
      for (int offset = -4; offset <= 6; offset++) begin
        reset_at_offset(offset, odd, count % 4);
        count++;
      end
    check_reset_values();
  endtask

  task automatic test_reset_axi();
    axi_op op;
    power_on();
    load_codebooks(3, 1);
    set_monitor(10, 40, 0, 0, 0, 0);
    set_traffic(100, 80, 100, 100);
    set_lanes(4'hF);
    adapt_start(8, 24, 1, 1024);
    cycles(200);

    // AXI reset in traffic with a read open
    op = new_op(0, A_ADAPT_STATUS);
    issue(op);
    wait_until_accepted(op);
    axi_reset_pulse(8);
    rd(A_LANE_ENABLE);
    want_resp(0, "read after the AXI reset");
    want_data(32'hF, "LANE_ENABLE after the AXI reset");

    // a read held off by the update scan, cut by an AXI reset, then a read of its own
    wait_scan();
    op = new_op(0, a_err(5, 0));
    issue(op);
    wait_until_accepted(op);
    cycles(16);
    if (op.done) note("error entry read was not held off by the update scan");
    last_op = new_op(0, A_ID);
    axi_reset_pulse(8, last_op);
    finish_op(last_op);
    want_resp(0, "first read after the AXI reset");
    want_data(ID_VALUE, "first read after the AXI reset");
    cycles(700);

    // a write whose response was on the port keeps its effect
    adapt_stop();
    wait_quiet();
    op = new_op(1, a_ref(1), 32'h155);
    op.ready_wait = 1000;
    issue(op);
    while (op.valid_seen == 0) @(tick);
    axi_reset_pulse(8);
    rd(a_ref(1));
    want_data(32'h155, "REF(1) written before the AXI reset");

    // a write cut before its response, then a write in the first cycle
    op = new_op(1, a_ref(3), 32'h2A5);
    issue(op);
    wait_until_accepted(op);
    last_op = new_op(1, a_ref(4), 32'h1C3);
    axi_reset_pulse(8, last_op);
    finish_op(last_op);
    want_resp(0, "first write after the AXI reset");
    rd(a_ref(3));
    rd(a_ref(4));
    want_data(32'h1C3, "REF(4)");

    // AXI reset while idle, then more traffic and updates
    axi_reset_pulse(8);
    rd(A_ID);
    want_data(ID_VALUE, "ID");
    wr(a_ref(1), 64 + 128);
    wr(a_ref(3), 64 + 3 * 128);
    wr(a_ref(4), 64 + 4 * 128);
    wr(A_ADAPT_SAMPLES, 24);
    wr(A_ADAPT_CTRL, 1);
    wait_closures(1);
    adapt_stop();
    wait_quiet();
    check_counters();
  endtask

  // one sample in flight when the monitor reset falls
  task automatic sample_then_mon_reset(int offset, bit in_reset_extra);
    int t;
    int prior;
    mon_hold_until = NEVER;
    cycles(60);
    prior = strobes;
    while (strobes == prior) @(tick);
    t = (next_tag + 255) % 256;
    force_sample(t, monitor_curve(tags[t].code));
    if (in_reset_extra) begin
      // samples during the reset are ignored, the stale one too
      force_sample((t + 100) % 256, 10'h155, 1, cyc + 30);
      force_sample((t + 101) % 256, 10'h0AA, 1, cyc + 30);
    end
    reset_after_transfer(1, offset);
    resolve_ambiguous();
    mon_hold_until = cyc;
  endtask

  // A sample at the first mon_clk edge after a monitor reset is ignored and its tag stays
  // outstanding. Sent again later, it is taken.
  task automatic sample_at_mon_release();
    int t;
    int prior;
    logic [9:0] value;
    mon_hold_until = NEVER;
    cycles(60);
    prior = strobes;
    while (strobes == prior) @(tick);
    t = (next_tag + 255) % 256;
    value = monitor_curve(tags[t].code);
    for (int i = mon_queue.size() - 1; i >= 0; i--)
      if (mon_queue[i].tag == t) mon_queue.delete(i);

    #(phase_in_cycle());
    mon_rst_n = 0;
    on_mon_fall();
    #(5.0 * period_ns * 8);
    @(posedge mon_clk);
    #(0.5 * period_ns);
    mon_rst_n = 1;
    on_mon_release();
    force_sample(t, value, 0, 0, 1);
    while (mon_force.size() > 0) @(tick);
    cycles(40);
    if (!tags[t].outstanding) fail("bench: the sample at the monitor release was taken in the model");
    check_counters();

    force_sample(t, value, 0, cyc + 30);
    wait_transfer();
    cycles(60);
    if (tags[t].outstanding) fail("bench: the sample sent again was not taken in the model");
    check_counters();
    mon_hold_until = cyc;
  endtask

  task automatic test_reset_mon();
    power_on();
    load_codebooks(3, 1);
    set_monitor(10, 40, 0, 0, 0, 0);
    set_traffic(100, 100, 100, 100);
    set_lanes(4'hF);
    adapt_start(8, 24, 1, 1024);
    wait_closures(1);

    // samples in the FIFO during an update scan are emptied by a monitor reset
    wait_scan();
    fill_fifo(5);
    mon_reset_pulse(8);
    wait_closures(1);

    // samples in flight
    config_write(A_ADAPT_TIMEOUT, 200);
    config_write(A_ADAPT_INTERVAL, 64);
    config_write(A_ADAPT_SAMPLES, 32'hFFFF);
    wait_no_update();
    for (int k = 0; k < 8; k++) sample_then_mon_reset(2 * k, k == 3);

    // a sample at the first mon_clk edge after the reset
    config_write(A_ADAPT_TIMEOUT, 1024);
    sample_at_mon_release();
    adapt_stop();
    wait_quiet();
    check_counters();
    check_error_entries(0, 63);

    // STALE_COUNT stops at 0xFFFF, keeps it through monitor and AXI resets, and a core reset clears it
    set_lanes(4'h0);
    host_still = 1;
    stale_flood(16'hFFFF - count_sure(E_STALE) + 4);
    check_counters();
    rd(A_STALE_COUNT);
    want_data(32'hFFFF, "STALE_COUNT after more than 0xFFFF stale samples");
    stale_flood(3);
    rd(A_STALE_COUNT);
    want_data(32'hFFFF, "saturated STALE_COUNT after three more stale samples");
    mon_reset_pulse(8);
    cycles(100);
    axi_reset_pulse(8);
    check_counters();
    rd(A_STALE_COUNT);
    want_data(32'hFFFF, "saturated STALE_COUNT after a monitor and an AXI reset");
    core_reset_pulse(32);
    settle();
    rd(A_STALE_COUNT);
    want_data(0, "STALE_COUNT after a core reset");
    check_counters();
  endtask

  task automatic test_reset_all();
    axi_op op;
    power_on_shortest();
    random_setup();
    random_traffic(6);

    // all three resets together from a random state
    op = new_op($urandom_range(1), A_ADAPT_STATUS, 0);
    issue(op);
    all_resets_pulse();
    finish_op(op);
    settle();
    check_reset_values();
    check_error_entries(0, 31);
    load_codebooks(3, 0);
    set_traffic(100, 50, 100, 80);
    set_lanes(4'hF);
    set_monitor(10, 40, 0, 0, 0, 0);
    adapt_start(8, 16, 3, 600);
    wait_closures(1);
    adapt_stop();
    wait_quiet();
    check_counters();
    set_lanes(4'h0);

    // core reset at each cycle of an AXI transfer
    for (int k = 0; k < 12; k++) begin
      op = new_op(k % 2 == 0, a_ref(2), 32'h100 + k);
      issue(op);
      wait_until_accepted(op);
      cycles(k);
      core_reset_pulse(32);
      finish_op(op);
      cycles(18);
      rd(a_ref(2));
      want_resp(0, "read after the core reset");
      want_data(64 + 256, "REF(2) after the core reset");
    end
    settle();

    // AXI reset at each cycle of an AXI transfer
    for (int k = 0; k < 12; k++) begin
      op = new_op(k % 2 == 0, a_ref(3), 32'h200 + k);
      issue(op);
      wait_until_accepted(op);
      cycles(k / 2);
      last_op = new_op(0, a_ref(5));
      axi_reset_pulse(8, last_op, k % 2);
      finish_op(last_op);
      want_resp(0, "read after the AXI reset");
      want_data(64 + 5 * 128, "REF(5) after the AXI reset");
      rd(a_ref(3));
    end

    // Core reset at each cycle of a sample transfer, with no replay after it. Twenty cycles
    // cover the sample's crossing, its read and the return of the read pointer to mon_clk.
    for (int k = 0; k < 20; k++) begin
      force_sample($urandom_range(255), 10'($urandom()));
      reset_after_transfer(0, k);
      settle();
      cycles(40);
      rd(A_STALE_COUNT);
      want_data(0, "STALE_COUNT after a core reset");
      rd(A_SAMPLE_COUNT);
      want_data(0, "SAMPLE_COUNT after a core reset");
    end

    // monitor reset at each cycle of a sample transfer
    load_codebooks(2, 1);
    set_lanes(4'hF);
    adapt_start(64, 32'hFFFF, 1, 200);
    for (int k = 0; k < 20; k++) sample_then_mon_reset(k, 0);
    adapt_stop();
    wait_quiet();
    check_counters();
  endtask

  task automatic test_axi_errors();
    logic [15:0] unmapped [$];
    logic [15:0] read_only [$];
    logic [15:0] writable [$];
    axi_op write_op_pair;
    axi_op read_op_pair;
    power_on();
    check_reset_values();

    // unmapped, unaligned and read-only
    unmapped = '{16'h000C, 16'h003C, 16'h0040, 16'h00FC, 16'h0120, 16'h01FC, 16'h0220, 16'h02FC,
                 16'h0320, 16'h03FC, 16'h1000, 16'h3FFC, 16'h4800, 16'h7FFC, 16'h0001, 16'h0006,
                 16'h0103, 16'h0302, 16'h4001, 16'h8002};
    if (GROUPS < 8) unmapped.push_back(a_codebook(0, GROUPS, 0));
    foreach (unmapped[i]) begin
      rd(unmapped[i]);
      want_resp(1, $sformatf("read of %04h", unmapped[i]));
      wr(unmapped[i], 32'hFFFF_FFFF);
      want_resp(1, $sformatf("write to %04h", unmapped[i]));
    end
    read_only = '{A_ID, A_LANE_STATUS, A_ADAPT_STATUS, A_SAMPLE_COUNT, A_STALE_COUNT, A_FULL_COUNT,
                  A_TIMEOUT_COUNT, A_UPDATE_COUNT, a_offset(0, 0), a_offset(3, 1), a_err(0, 0), a_err(255, 1)};
    foreach (read_only[i]) begin
      wr(read_only[i], 32'h0000_0101);
      want_resp(1, $sformatf("write to read-only %04h", read_only[i]));
      rd(read_only[i]);
      want_resp(0, $sformatf("read of %04h", read_only[i]));
    end
    check_reset_values();

    // strobes
    wr(A_LANE_ENABLE, 32'h1, 4'h1);
    want_resp(1, "LANE_ENABLE with WSTRB 1");
    wr(A_LANE_ENABLE, 32'h1, 4'h0);
    want_resp(1, "LANE_ENABLE with WSTRB 0");
    wr(a_ref(2), 32'h3FF, 4'h3);
    want_resp(1, "REF with WSTRB 3");
    wr(A_ADAPT_INTERVAL, 32'h20, 4'hE);
    want_resp(1, "ADAPT_INTERVAL with WSTRB E");
    wr(a_codebook(1, 0, 7), 32'h12345678, 4'h8);
    want_resp(1, "codebook with WSTRB 8");
    wr(a_base(2, 0), 32'h11223344, 4'h5);
    want_resp(0, "BASE_LO with WSTRB 5");
    rd(a_base(2, 0));
    wr(a_base(3, 1), 32'h55667788, 4'h0);
    want_resp(0, "BASE_HI with WSTRB 0");
    rd(a_base(3, 1));
    wr(a_base(1, 1), 32'h99AABBCC, 4'hA);
    rd(a_base(1, 1));
    rd(A_LANE_ENABLE);
    rd(a_ref(2));

    // writable bits
    writable = '{A_ADAPT_INTERVAL, A_ADAPT_TIMEOUT, A_ADAPT_STEP, A_ADAPT_SAMPLES, a_ref(0), a_ref(7), a_base(0, 0), a_base(3, 1)};
    foreach (writable[i]) begin
      wr(writable[i], 32'hFFFF_FFFF);
      rd(writable[i]);
      wr(writable[i], 32'h0);
      rd(writable[i]);
    end
    wr(A_LANE_ENABLE, 32'hFFFF_FFF0);
    rd(A_LANE_ENABLE);
    wr(A_ADAPT_CTRL, 32'hFFFF_FFFE);
    rd(A_ADAPT_CTRL);

    // neighbours of the holes
    rd(16'h0038);
    rd(a_ref(7));
    rd(a_err(255, 1));
    rd(a_err(0, 0));
    wr(a_codebook(3, GROUPS - 1, 255), 32'hCAFE_F00D);
    want_resp(0, "last codebook word");
    rd(a_codebook(3, GROUPS - 1, 255));
    want_data(32'hCAFE_F00D, "last codebook word");
    wr(a_codebook(0, 0, 0), 32'h0);

    // every SRAM of every lane returns its own word
    for (int l = 0; l < 4; l++)
      for (int g = 0; g < GROUPS; g++) begin
        wr(a_codebook(l, g, 16 * l + g), {8'(l), 8'(g), 16'($urandom())});
        want_resp(0, "codebook write to a drained lane");
      end
    for (int l = 0; l < 4; l++)
      for (int g = 0; g < GROUPS; g++) begin
        rd(a_codebook(l, g, 16 * l + g));
        want_resp(0, "codebook read of a drained lane");
      end

    // codebook of an enabled lane
    load_codebooks(1, 1);
    set_traffic(0, 40, 0, 0);
    set_lanes(4'b0010);
    wr(a_codebook(1, 2, 0), 32'h1);
    want_resp(1, "codebook write to an enabled lane");
    rd(a_codebook(1, 2, 0));
    want_resp(1, "codebook read of an enabled lane");
    set_lanes(4'b0000);
    cycles(40);
    rd(a_codebook(1, 2, 0));
    want_resp(0, "codebook read of a drained lane");

    // AW and W apart, in both orders
    last_op = new_op(1, a_ref(4), 32'h123);
    last_op.aw_wait = 3;
    issue(last_op);
    finish_op(last_op);
    want_resp(0, "write with W before AW");
    last_op = new_op(1, a_ref(5), 32'h234);
    last_op.w_wait = 4;
    issue(last_op);
    finish_op(last_op);
    want_resp(0, "write with AW before W");
    rd(a_ref(4));
    rd(a_ref(5));

    // a write and a read waiting together, the write goes first
    write_op_pair = new_op(1, a_ref(6), 32'h345);
    read_op_pair = new_op(0, a_ref(6));
    issue(write_op_pair);
    issue(read_op_pair);
    finish_op(read_op_pair);
    finish_op(write_op_pair);
    if (!(read_op_pair.accept_cycle > write_op_pair.accept_cycle)) fail("read served before the waiting write");
    if (read_op_pair.rdata != 32'h345) fail("read waiting beside a write does not see it");

    // back-pressure on both responses
    for (int i = 0; i < 4; i++) begin
      last_op = new_op(1, a_ref(i), 32'h50 + i);
      last_op.ready_wait = 1 + 2 * i;
      issue(last_op);
      finish_op(last_op);
      want_resp(0, "write with back-pressure");
      last_op = new_op(0, a_ref(i));
      last_op.ready_wait = 2 + 3 * i;
      issue(last_op);
      finish_op(last_op);
      want_data(32'h50 + i, "read with back-pressure");
      last_op = new_op(0, 16'h0044);
      last_op.ready_wait = 3;
      issue(last_op);
      finish_op(last_op);
      want_resp(1, "unmapped read with back-pressure");
    end
    check_rw_registers();

    // a write changes its own register and no other
    foreach (shadow[addr]) begin
      logic [31:0] value;
      value = $urandom();
      if (addr == A_LANE_ENABLE) value[3:0] = 0;
      if (addr == A_ADAPT_CTRL) value[0] = 0;
      wr(addr, value);
      want_resp(0, $sformatf("write to %04h", addr));
      check_rw_registers();
    end
  endtask

  // run lengths
  int workload_cycles;
  int traffic_phases;
  int table_writes;
  int adapt_updates;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 25;
    mon_phase = 0.37;
    if (test_name == "reset_all") mon_phase = seed % 2 ? 0.71 : 0.13;
    // every test draws its own stream for a given seed
    begin
      int mix;
      mix = seed;
      foreach (test_name[i]) mix = mix * 31 + int'(test_name[i]);
      void'($urandom(mix));
    end
    workload_cycles = 8000;
    traffic_phases = 40;
    table_writes = 120;
    adapt_updates = 6;

    errors = 0;
    cyc = 0;
    clk = 0;
    axi_clk = 0;
    mon_clk = 0;
    mon_run = 1;
    mon_stop_request = 0;
    mon_flood = 0;
    host_still = 0;
    rst_n = 0;
    axi_rst_n = 0;
    mon_rst_n = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = '0;
    host_valid = 0;
    host_data = '0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    s_axi_awaddr = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_araddr = 0;
    s_axi_awprot = 0;
    s_axi_arprot = 0;
    mon_sample_valid = 0;
    mon_sample = 0;
    mon_sample_tag = 0;
    write_state = 0;
    read_state = 0;
    write_wait_since = NEVER;
    read_wait_since = NEVER;
    mon_hold_until = 0;
    mon_edges_since_release = 0;
    late_tag = -1;
    late_sent = -NEVER;
    last_transfer_cycle = -NEVER;
    mon_answer = 0;
    closures = 0;
    strobes = 0;
    checked_beats = 0;
    checked_strobes = 0;
    entries_compared = 0;
    ready_before = 0;
    last_push_cause = 0;
    axi_release_cycle = 0;
    core_release_cycle = 0;
    for (int l = 0; l < 4; l++) begin
      valid_pct[l] = 0;
      last_transfer_edge[l] = -NEVER;
      transfers[l] = 0;
      ready_change[l] = 0;
      for (int i = 0; i < 32; i++) ring[l][i].edge_no = -1;
    end
    on_core_fall();
    on_axi_fall();
    on_mon_fall();

    case (test_name)
      "workload", "reset_axi": max_cycles = 40000;
      "reset_mon": max_cycles = 400000;
      "enable", "axi_errors": max_cycles = 20000;
      "adapt": max_cycles = 120000;
      "tag_reuse": max_cycles = 90000;
      default: max_cycles = 80000;
    endcase

    fork
      clock_loop();
      mon_clock_loop();
      watchdog();
    join_none

    case (test_name)
      "workload": test_workload();
      "traffic": test_traffic();
      "enable": test_enable();
      "tables": test_tables();
      "adapt": test_adapt();
      "tag_reuse": test_tag_reuse();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_mon": test_reset_mon();
      "reset_all": test_reset_all();
      "axi_errors": test_axi_errors();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    finish_run();
  end

endmodule
