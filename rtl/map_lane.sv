module map_lane
  import gondel_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    host_valid,
  output logic                    host_ready,
  input  logic [HOST_BITS-1:0]    host_data,
  output logic                    dac_valid,
  output logic [DAC_BITS-1:0]     dac_code,
  input  logic                    cfg_enable,
  input  logic                    cfg_cb_we,
  input  logic                    cfg_cb_re,
  input  logic [7:0]              cfg_cb_addr,
  input  logic [2:0]              cfg_cb_sel,
  input  logic [31:0]             cfg_cb_wdata,
  output logic [31:0]             cfg_cb_rdata,
  output logic                    cfg_cb_rvalid,
  input  logic                    cfg_amp_we,
  input  logic [2:0]              cfg_amp_level,
  input  logic [7:0]              cfg_amp_code,
  input  logic                    cfg_amp_commit,
  input  logic [5:0]              tap_sel,
  output logic [2:0]              tap_level,
  output logic [2:0]              tap_prev_level,
  output logic [7:0]              tap_code,
  input  logic                    scan_mode,
  // stitched in layout
  input  logic                    scan_en,
  input  logic [LANE_CHAINS-1:0]  scan_in,
  output logic [LANE_CHAINS-1:0]  scan_out
);

  logic reset_active;
  logic stripe_enable;
  logic [GROUPS-1:0] stripe_clk;
  logic read_live;
  logic [8*GROUPS-1:0] read_address;
  logic [14*GROUPS-1:0] coset;
  logic state_advance;
  logic dac_load;
  logic sram_clk;
  logic capture_clk;
  logic sram_enable;
  logic [GROUPS-1:0] sram_write;
  logic [8*GROUPS-1:0] sram_address;
  logic [31:0] sram_data;
  logic [31:0] word_read [GROUPS];
  logic [32*GROUPS-1:0] word;
  logic [3*LANES-1:0] level;
  logic [3*LANES-1:0] position;
  logic [2:0] entry_state;

  lane_input u_input (
    .clk          (clk),
    .stripe_clk   (stripe_clk),
    .rst_n        (rst_n),
    .cfg_enable   (cfg_enable),
    .host_valid   (host_valid),
    .host_data    (host_data),
    .host_ready   (host_ready),
    .dac_valid    (dac_valid),
    .reset_active (reset_active),
    .stripe_enable(stripe_enable),
    .read_live    (read_live),
    .read_address (read_address),
    .coset        (coset),
    .state_advance(state_advance),
    .dac_load     (dac_load)
  );

  lane_config u_config (
    .clk          (clk),
    .reset_active (reset_active),
    .scan_mode    (scan_mode),
    .cfg_cb_we    (cfg_cb_we),
    .cfg_cb_re    (cfg_cb_re),
    .cfg_cb_addr  (cfg_cb_addr),
    .cfg_cb_sel   (cfg_cb_sel),
    .cfg_cb_wdata (cfg_cb_wdata),
    .cfg_cb_rdata (cfg_cb_rdata),
    .cfg_cb_rvalid(cfg_cb_rvalid),
    .read_live    (read_live),
    .read_address (read_address),
    .word         (word),
    .sram_clk     (sram_clk),
    .capture_clk  (capture_clk),
    .sram_enable  (sram_enable),
    .sram_write   (sram_write),
    .sram_address (sram_address),
    .sram_data    (sram_data)
  );

  // one stripe per group
  for (genvar g = 0; g < GROUPS; g++) begin : u_stripe
    clock_gate u_gate (
      .clk        (clk),
      .enable     (stripe_enable),
      .test_enable(scan_mode),
      .gated_clk  (stripe_clk[g])
    );

    codebook_ram u_codebook (
      .clk       (sram_clk),
      .enable    (sram_enable),
      .write     (sram_write[g]),
      .address   (sram_address[8*g +: 8]),
      .write_data(sram_data),
      .read_data (word_read[g])
    );

    lattice_encoder u_encoder (
      .stripe_clk (stripe_clk[g]),
      .capture_clk(capture_clk),
      .coset      (coset[14*g +: 14]),
      .read_data  (word_read[g]),
      .word       (word[32*g +: 32]),
      .level      (level[24*g +: 24])
    );
  end

  precoder u_precoder (
    .clk          (clk),
    .stripe_clk   (stripe_clk),
    .reset_active (reset_active),
    .state_advance(state_advance),
    .level        (level),
    .position     (position),
    .entry_state  (entry_state)
  );

  amplitude_map u_amplitude (
    .clk           (clk),
    .stripe_clk    (stripe_clk),
    .reset_active  (reset_active),
    .scan_mode     (scan_mode),
    .cfg_amp_we    (cfg_amp_we),
    .cfg_amp_level (cfg_amp_level),
    .cfg_amp_code  (cfg_amp_code),
    .cfg_amp_commit(cfg_amp_commit),
    .dac_load      (dac_load),
    .position      (position),
    .dac_code      (dac_code)
  );

  monitor_tap u_tap (
    .clk           (clk),
    .reset_active  (reset_active),
    .tap_sel       (tap_sel),
    .dac_load      (dac_load),
    .position      (position),
    .entry_state   (entry_state),
    .dac_code      (dac_code),
    .tap_level     (tap_level),
    .tap_prev_level(tap_prev_level),
    .tap_code      (tap_code)
  );

  assign scan_out = '0;

endmodule
