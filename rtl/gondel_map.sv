module gondel_map
  import gondel_pkg::*;
(
  input  logic                               clk,
  input  logic                               axi_clk,
  input  logic                               mon_clk,
  input  logic                               rst_n,
  input  logic                               axi_rst_n,
  input  logic                               mon_rst_n,

  input  logic [OPTICAL_LANES-1:0]           host_valid,
  input  logic [OPTICAL_LANES*HOST_BITS-1:0] host_data,
  output logic [OPTICAL_LANES-1:0]           host_ready,
  output logic [OPTICAL_LANES*DAC_BITS-1:0]  dac_code,
  output logic [OPTICAL_LANES-1:0]           dac_valid,

  input  logic                               s_axi_awvalid,
  output logic                               s_axi_awready,
  input  logic [15:0]                        s_axi_awaddr,
  input  logic [2:0]                         s_axi_awprot,
  input  logic                               s_axi_wvalid,
  output logic                               s_axi_wready,
  input  logic [31:0]                        s_axi_wdata,
  input  logic [3:0]                         s_axi_wstrb,
  output logic                               s_axi_bvalid,
  input  logic                               s_axi_bready,
  output logic [1:0]                         s_axi_bresp,
  input  logic                               s_axi_arvalid,
  output logic                               s_axi_arready,
  input  logic [15:0]                        s_axi_araddr,
  input  logic [2:0]                         s_axi_arprot,
  output logic                               s_axi_rvalid,
  input  logic                               s_axi_rready,
  output logic [31:0]                        s_axi_rdata,
  output logic [1:0]                         s_axi_rresp,

  output logic                               mon_strobe,
  output logic [7:0]                         mon_strobe_tag,
  output logic [1:0]                         mon_strobe_lane,
  output logic [5:0]                         mon_strobe_symbol,
  input  logic                               mon_sample_valid,
  input  logic [9:0]                         mon_sample,
  input  logic [7:0]                         mon_sample_tag,

  input  logic                               scan_mode,
  input  logic                               scan_en,
  input  logic [SCAN_CHAINS-1:0]             scan_in,
  output logic [SCAN_CHAINS-1:0]             scan_out
);

  logic                 core_reset_n;
  logic [1:0]           core_logic_reset_q;
  (* keep *) logic      core_logic_reset_n;
  logic                 axi_reset_n;
  logic                 mon_reset_n;
  logic                 core_reset_mon_n;
  logic                 mon_reset_core_n;
  logic [3:0]           lane_reset_n;

  logic                 request;
  logic                 request_write;
  logic [15:0]          request_address;
  logic [31:0]          request_data;
  logic [3:0]           request_strobe;
  logic                 bridge_ack;
  logic                 bridge_error;
  logic [31:0]          bridge_data;
  logic                 bridge_idle;

  logic [3:0]           cfg_enable;
  logic [3:0]           cfg_cb_we;
  logic [3:0]           cfg_cb_re;
  logic [7:0]           cfg_cb_addr;
  logic [2:0]           cfg_cb_sel;
  logic [31:0]          cfg_cb_wdata;
  logic [3:0]           cfg_amp_we;
  logic [2:0]           cfg_amp_level;
  logic [7:0]           cfg_amp_code;
  logic [3:0]           cfg_amp_commit;
  logic [5:0]           tap_sel;

  logic [3:0][31:0]     lane_cb_rdata;
  logic [3:0]           lane_cb_rvalid;
  logic [3:0][2:0]      lane_tap_level;
  logic [3:0][2:0]      lane_tap_prev_level;
  logic [3:0][7:0]      lane_tap_code;
  logic [3:0][31:0]     cb_rdata;
  logic [3:0]           cb_rvalid;
  logic [3:0]           live;
  logic [3:0][2:0]      tap_level;
  logic [3:0][2:0]      tap_prev_level;
  logic [3:0][7:0]      tap_code;

  logic                 adapt_enable;
  logic [15:0]          adapt_interval;
  logic [15:0]          adapt_timeout;
  logic [3:0]           adapt_step;
  logic [15:0]          adapt_samples;
  logic [7:0][9:0]      reference;
  logic [15:0]          adapt_status;
  logic [15:0]          sample_count;
  logic [15:0]          stale_count;
  logic [15:0]          full_count;
  logic [15:0]          timeout_count;
  logic [15:0]          update_count;
  logic [3:0][7:0][7:0] offset;
  logic                 offset_hold;
  logic                 base_hold;
  logic                 push_idle;
  logic                 push_all;
  logic                 push_running;
  logic                 error_read;
  logic [7:0]           error_entry;
  logic                 error_ack;
  logic [63:0]          error_data;
  logic                 adapt_busy;
  logic                 adapt_clock_enable;
  logic                 adapt_clk;

  logic                 fifo_write_reset_n;
  logic                 fifo_read_reset_n;
  logic                 sample_valid;
  logic [17:0]          sample_entry;
  logic                 sample_pop;
  logic                 full_drop;

  // resets, each synchronized in every domain it reaches
  reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(core_reset_n)
  );

  reset_sync u_axi_reset (
    .clk        (axi_clk),
    .reset_in_n (axi_rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(axi_reset_n)
  );

  reset_sync u_mon_reset (
    .clk        (mon_clk),
    .reset_in_n (mon_rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(mon_reset_n)
  );

  reset_sync u_core_reset_mon (
    .clk        (mon_clk),
    .reset_in_n (rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(core_reset_mon_n)
  );

  reset_sync u_mon_reset_core (
    .clk        (clk),
    .reset_in_n (mon_rst_n),
    .scan_mode  (scan_mode),
    .reset_out_n(mon_reset_core_n)
  );

  // The register file, bridge and adaptation unit take the core reset two cycles after the AXI
  // port sees it, at the edge at which the partitions' registers take it, so that the port has
  // stopped accepting by then. In test mode the pin reaches them directly, as at the
  // synchronizers, and the net is kept for the same reason as theirs.
  always_ff @(posedge clk) begin
    core_logic_reset_q <= {core_logic_reset_q[0], core_reset_n};
  end

  assign core_logic_reset_n = scan_mode ? core_reset_n : core_logic_reset_q[1];

  assign fifo_write_reset_n = mon_reset_n && core_reset_mon_n;
  assign fifo_read_reset_n = core_logic_reset_n && mon_reset_core_n;

  // partition boundary
  always_ff @(posedge clk) begin
    lane_reset_n <= {4{core_reset_n}};
    live <= host_ready;
  end

  always_ff @(posedge clk) begin
    if (!core_logic_reset_n) begin
      cb_rvalid <= 4'd0;
    end else begin
      cb_rvalid <= lane_cb_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (lane_cb_rvalid[l]) begin
        cb_rdata[l] <= lane_cb_rdata[l];
      end
    end
  end

  always_ff @(posedge adapt_clk) begin
    tap_level <= lane_tap_level;
    tap_prev_level <= lane_tap_prev_level;
    tap_code <= lane_tap_code;
  end

  map_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_reset_n[0]),
    .host_valid    (host_valid[0]),
    .host_ready    (host_ready[0]),
    .host_data     (host_data[0*HOST_BITS +: HOST_BITS]),
    .dac_valid     (dac_valid[0]),
    .dac_code      (dac_code[0*DAC_BITS +: DAC_BITS]),
    .cfg_enable    (cfg_enable[0]),
    .cfg_cb_we     (cfg_cb_we[0]),
    .cfg_cb_re     (cfg_cb_re[0]),
    .cfg_cb_addr   (cfg_cb_addr),
    .cfg_cb_sel    (cfg_cb_sel),
    .cfg_cb_wdata  (cfg_cb_wdata),
    .cfg_cb_rdata  (lane_cb_rdata[0]),
    .cfg_cb_rvalid (lane_cb_rvalid[0]),
    .cfg_amp_we    (cfg_amp_we[0]),
    .cfg_amp_level (cfg_amp_level),
    .cfg_amp_code  (cfg_amp_code),
    .cfg_amp_commit(cfg_amp_commit[0]),
    .tap_sel       (tap_sel),
    .tap_level     (lane_tap_level[0]),
    .tap_prev_level(lane_tap_prev_level[0]),
    .tap_code      (lane_tap_code[0]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[0*LANE_CHAINS +: LANE_CHAINS])
  );

  map_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_reset_n[1]),
    .host_valid    (host_valid[1]),
    .host_ready    (host_ready[1]),
    .host_data     (host_data[1*HOST_BITS +: HOST_BITS]),
    .dac_valid     (dac_valid[1]),
    .dac_code      (dac_code[1*DAC_BITS +: DAC_BITS]),
    .cfg_enable    (cfg_enable[1]),
    .cfg_cb_we     (cfg_cb_we[1]),
    .cfg_cb_re     (cfg_cb_re[1]),
    .cfg_cb_addr   (cfg_cb_addr),
    .cfg_cb_sel    (cfg_cb_sel),
    .cfg_cb_wdata  (cfg_cb_wdata),
    .cfg_cb_rdata  (lane_cb_rdata[1]),
    .cfg_cb_rvalid (lane_cb_rvalid[1]),
    .cfg_amp_we    (cfg_amp_we[1]),
    .cfg_amp_level (cfg_amp_level),
    .cfg_amp_code  (cfg_amp_code),
    .cfg_amp_commit(cfg_amp_commit[1]),
    .tap_sel       (tap_sel),
    .tap_level     (lane_tap_level[1]),
    .tap_prev_level(lane_tap_prev_level[1]),
    .tap_code      (lane_tap_code[1]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[1*LANE_CHAINS +: LANE_CHAINS])
  );

  map_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_reset_n[2]),
    .host_valid    (host_valid[2]),
    .host_ready    (host_ready[2]),
    .host_data     (host_data[2*HOST_BITS +: HOST_BITS]),
    .dac_valid     (dac_valid[2]),
    .dac_code      (dac_code[2*DAC_BITS +: DAC_BITS]),
    .cfg_enable    (cfg_enable[2]),
    .cfg_cb_we     (cfg_cb_we[2]),
    .cfg_cb_re     (cfg_cb_re[2]),
    .cfg_cb_addr   (cfg_cb_addr),
    .cfg_cb_sel    (cfg_cb_sel),
    .cfg_cb_wdata  (cfg_cb_wdata),
    .cfg_cb_rdata  (lane_cb_rdata[2]),
    .cfg_cb_rvalid (lane_cb_rvalid[2]),
    .cfg_amp_we    (cfg_amp_we[2]),
    .cfg_amp_level (cfg_amp_level),
    .cfg_amp_code  (cfg_amp_code),
    .cfg_amp_commit(cfg_amp_commit[2]),
    .tap_sel       (tap_sel),
    .tap_level     (lane_tap_level[2]),
    .tap_prev_level(lane_tap_prev_level[2]),
    .tap_code      (lane_tap_code[2]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[2*LANE_CHAINS +: LANE_CHAINS])
  );

  map_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_reset_n[3]),
    .host_valid    (host_valid[3]),
    .host_ready    (host_ready[3]),
    .host_data     (host_data[3*HOST_BITS +: HOST_BITS]),
    .dac_valid     (dac_valid[3]),
    .dac_code      (dac_code[3*DAC_BITS +: DAC_BITS]),
    .cfg_enable    (cfg_enable[3]),
    .cfg_cb_we     (cfg_cb_we[3]),
    .cfg_cb_re     (cfg_cb_re[3]),
    .cfg_cb_addr   (cfg_cb_addr),
    .cfg_cb_sel    (cfg_cb_sel),
    .cfg_cb_wdata  (cfg_cb_wdata),
    .cfg_cb_rdata  (lane_cb_rdata[3]),
    .cfg_cb_rvalid (lane_cb_rvalid[3]),
    .cfg_amp_we    (cfg_amp_we[3]),
    .cfg_amp_level (cfg_amp_level),
    .cfg_amp_code  (cfg_amp_code),
    .cfg_amp_commit(cfg_amp_commit[3]),
    .tap_sel       (tap_sel),
    .tap_level     (lane_tap_level[3]),
    .tap_prev_level(lane_tap_prev_level[3]),
    .tap_code      (lane_tap_code[3]),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out      (scan_out[3*LANE_CHAINS +: LANE_CHAINS])
  );

  assign scan_out[SCAN_CHAINS-1:OPTICAL_LANES*LANE_CHAINS] = '0;

  // register port
  axi_regs u_axi_regs (
    .clk            (axi_clk),
    .rst_n          (axi_reset_n),
    .core_rst_sync_n(core_reset_n),
    .core_rst_n     (core_logic_reset_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .request_strobe (request_strobe),
    .bridge_ack     (bridge_ack),
    .bridge_error   (bridge_error),
    .bridge_data    (bridge_data),
    .bridge_idle    (bridge_idle)
  );

  cfg_bridge u_cfg_bridge (
    .clk            (clk),
    .rst_n          (core_logic_reset_n),
    .axi_rst_n      (axi_reset_n),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_data   (request_data),
    .request_strobe (request_strobe),
    .ack            (bridge_ack),
    .error          (bridge_error),
    .response_data  (bridge_data),
    .idle           (bridge_idle),
    .adapt_enable   (adapt_enable),
    .adapt_interval (adapt_interval),
    .adapt_timeout  (adapt_timeout),
    .adapt_step     (adapt_step),
    .adapt_samples  (adapt_samples),
    .reference      (reference),
    .adapt_status   (adapt_status),
    .sample_count   (sample_count),
    .stale_count    (stale_count),
    .full_count     (full_count),
    .timeout_count  (timeout_count),
    .update_count   (update_count),
    .offset         (offset),
    .offset_hold    (offset_hold),
    .base_hold      (base_hold),
    .push_all       (push_all),
    .push_running   (push_running),
    .push_idle      (push_idle),
    .error_read     (error_read),
    .error_entry    (error_entry),
    .error_ack      (error_ack),
    .error_data     (error_data),
    .host_ready     (live),
    .cfg_enable     (cfg_enable),
    .cfg_cb_we      (cfg_cb_we),
    .cfg_cb_re      (cfg_cb_re),
    .cfg_cb_addr    (cfg_cb_addr),
    .cfg_cb_sel     (cfg_cb_sel),
    .cfg_cb_wdata   (cfg_cb_wdata),
    .cb_rdata       (cb_rdata),
    .cb_rvalid      (cb_rvalid),
    .cfg_amp_we     (cfg_amp_we),
    .cfg_amp_level  (cfg_amp_level),
    .cfg_amp_code   (cfg_amp_code),
    .cfg_amp_commit (cfg_amp_commit)
  );

  // adaptation unit behind its own gate, open during reset and while anything is left to do
  assign adapt_clock_enable = !core_logic_reset_n || adapt_enable || adapt_busy || error_read || sample_valid || full_drop;

  clock_gate u_adapt_gate (
    .clk        (clk),
    .enable     (adapt_clock_enable),
    .test_enable(scan_mode),
    .gated_clk  (adapt_clk)
  );

  adapt_ctrl u_adapt_ctrl (
    .clk              (adapt_clk),
    .rst_n            (core_logic_reset_n),
    .adapt_enable     (adapt_enable),
    .interval         (adapt_interval),
    .timeout          (adapt_timeout),
    .step             (adapt_step),
    .samples          (adapt_samples),
    .reference        (reference),
    .live             (live),
    .tap_level        (tap_level),
    .tap_prev_level   (tap_prev_level),
    .tap_code         (tap_code),
    .tap_sel          (tap_sel),
    .mon_strobe       (mon_strobe),
    .mon_strobe_tag   (mon_strobe_tag),
    .mon_strobe_lane  (mon_strobe_lane),
    .mon_strobe_symbol(mon_strobe_symbol),
    .sample_valid     (sample_valid),
    .sample           (sample_entry[9:0]),
    .sample_tag       (sample_entry[17:10]),
    .sample_pop       (sample_pop),
    .full_drop        (full_drop),
    .push_running     (push_running),
    .push_idle        (push_idle),
    .offset_hold      (offset_hold),
    .base_hold        (base_hold),
    .push_all         (push_all),
    .offset           (offset),
    .error_read       (error_read),
    .error_entry      (error_entry),
    .error_ack        (error_ack),
    .error_data       (error_data),
    .status           (adapt_status),
    .sample_count     (sample_count),
    .stale_count      (stale_count),
    .full_count       (full_count),
    .timeout_count    (timeout_count),
    .update_count     (update_count),
    .busy             (adapt_busy)
  );

  sample_fifo #(
    .WIDTH(18)
  ) u_sample_fifo (
    .write_clk  (mon_clk),
    .write_rst_n(fifo_write_reset_n),
    .write_valid(mon_sample_valid),
    .write_data ({mon_sample_tag, mon_sample}),
    .read_clk   (clk),
    .read_rst_n (fifo_read_reset_n),
    .read_valid (sample_valid),
    .read_data  (sample_entry),
    .read_pop   (sample_pop),
    .full_drop  (full_drop)
  );

endmodule
