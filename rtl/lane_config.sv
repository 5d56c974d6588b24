module lane_config
  import gondel_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_active,
  input  logic                  scan_mode,
  input  logic                  cfg_cb_we,
  input  logic                  cfg_cb_re,
  input  logic [7:0]            cfg_cb_addr,
  input  logic [2:0]            cfg_cb_sel,
  input  logic [31:0]           cfg_cb_wdata,
  output logic [31:0]           cfg_cb_rdata,
  output logic                  cfg_cb_rvalid,
  input  logic                  read_live,
  input  logic [8*GROUPS-1:0]   read_address,
  input  logic [32*GROUPS-1:0]  word,
  output logic                  sram_clk,
  output logic                  capture_clk,
  output logic                  sram_enable,
  output logic [GROUPS-1:0]     sram_write,
  output logic [8*GROUPS-1:0]   sram_address,
  output logic [31:0]           sram_data
);

  logic write_q;
  logic read_q;
  logic [7:0] address_q;
  logic [2:0] select_q;
  logic [31:0] data_q;
  logic read_done_q;
  logic [3:1] readback_q;
  logic [2:0] readback_group_q;
  logic [31:0] readback_word;
  logic [31:0] rdata_q;
  logic rvalid_q;

  // boundary registers
  always_ff @(posedge clk) begin
    if (reset_active) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      write_q <= cfg_cb_we;
      read_q <= cfg_cb_re;
    end
    address_q <= cfg_cb_addr;
    select_q <= cfg_cb_sel;
    data_q <= cfg_cb_wdata;
  end

  // sram port, pipeline reads first
  assign sram_enable = !reset_active && (read_live || write_q || read_q);

  for (genvar g = 0; g < GROUPS; g++) begin : u_group
    assign sram_address[8*g +: 8] = read_live ? read_address[8*g +: 8] : address_q;
    assign sram_write[g] = write_q && !read_live && select_q == 3'(g);
  end

  assign sram_data = data_q;

  clock_gate u_sram_gate (
    .clk        (clk),
    .enable     (sram_enable),
    .test_enable(scan_mode),
    .gated_clk  (sram_clk)
  );

  // capture only in the cycle after a read, because the macro output is unknown after a cycle without one
  always_ff @(posedge clk) begin
    read_done_q <= sram_enable;
  end

  clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_done_q),
    .test_enable(scan_mode),
    .gated_clk  (capture_clk)
  );

  // read-back
  always_ff @(posedge clk) begin
    if (reset_active) begin
      readback_q <= '0;
      rvalid_q <= 1'b0;
    end else begin
      readback_q <= {readback_q[2:1], read_q};
      rvalid_q <= readback_q[3];
    end
    if (read_q) begin
      readback_group_q <= select_q;
    end
  end

  always_comb begin
    readback_word = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (readback_group_q == 3'(g)) begin
        readback_word = word[32*g +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (readback_q[3]) begin
      rdata_q <= readback_word;
    end
  end

  assign cfg_cb_rdata = rdata_q;
  assign cfg_cb_rvalid = rvalid_q;

endmodule
