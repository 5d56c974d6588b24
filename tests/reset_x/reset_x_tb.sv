`timescale 1ns/1ps

module reset_x_tb;
  import gondel_pkg::*;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int MON_RESET_CYCLES = 8;
  localparam int RESET_TO_QUIET = 6;
  localparam int ENABLE_LIMIT = 16;
  localparam int REPORT_LIMIT = 20;

  localparam logic [15:0] LANE_ENABLE = 16'h0004;
  localparam logic [15:0] LANE_STATUS = 16'h0008;
  localparam logic [15:0] ADAPT_STATUS = 16'h0024;
  localparam logic [15:0] CODEBOOK = 16'h8000;

  logic                               clk = 1'b0;
  logic                               axi_clk = 1'b0;
  logic                               mon_clk = 1'b0;
  logic                               rst_n = 1'b1;
  logic                               axi_rst_n = 1'b1;
  logic                               mon_rst_n = 1'b1;

  logic [OPTICAL_LANES-1:0]           host_valid = '0;
  logic [OPTICAL_LANES*HOST_BITS-1:0] host_data = '0;
  logic [OPTICAL_LANES-1:0]           host_ready;
  logic [OPTICAL_LANES*DAC_BITS-1:0]  dac_code;
  logic [OPTICAL_LANES-1:0]           dac_valid;

  logic                               s_axi_awvalid = 1'b0;
  logic                               s_axi_awready;
  logic [15:0]                        s_axi_awaddr = '0;
  logic [2:0]                         s_axi_awprot = '0;
  logic                               s_axi_wvalid = 1'b0;
  logic                               s_axi_wready;
  logic [31:0]                        s_axi_wdata = '0;
  logic [3:0]                         s_axi_wstrb = '0;
  logic                               s_axi_bvalid;
  logic                               s_axi_bready = 1'b0;
  logic [1:0]                         s_axi_bresp;
  logic                               s_axi_arvalid = 1'b0;
  logic                               s_axi_arready;
  logic [15:0]                        s_axi_araddr = '0;
  logic [2:0]                         s_axi_arprot = '0;
  logic                               s_axi_rvalid;
  logic                               s_axi_rready = 1'b0;
  logic [31:0]                        s_axi_rdata;
  logic [1:0]                         s_axi_rresp;

  logic                               mon_strobe;
  logic [7:0]                         mon_strobe_tag;
  logic [1:0]                         mon_strobe_lane;
  logic [5:0]                         mon_strobe_symbol;
  logic                               mon_sample_valid = 1'b0;
  logic [9:0]                         mon_sample = '0;
  logic [7:0]                         mon_sample_tag = '0;

  logic                               scan_mode = 1'b0;
  logic                               scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0]             scan_in = '0;
  logic [SCAN_CHAINS-1:0]             scan_out;

  gondel_map dut (.*);

  // clocks
  // axi_clk rises with every other clk edge. mon_clk gets a phase of its own from the seed.
  initial forever #0.5 clk = !clk;

  initial begin
    #0.5;
    forever begin
      axi_clk = 1'b1;
      #1.0;
      axi_clk = 1'b0;
      #1.0;
    end
  end

  int mon_phase_ps;

  initial begin
    mon_phase_ps = $urandom_range(4950, 50);
    #(mon_phase_ps * 1ps);
    forever #2.5 mon_clk = !mon_clk;
  end

  // failures
  int failures = 0;
  int checked_cycles = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $error("reset_x: %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic int unknown_bits(logic [DAC_BITS-1:0] value);
    int count = 0;
    for (int i = 0; i < $bits(value); i++) begin
      count += $isunknown(value[i]);
    end
    return count;
  endfunction

  // output checks
  // Lanes in quiet_lanes must show host_ready, dac_valid and dac_code at 0. Every lane is
  // quiet from the sixth clk edge after a core reset falls until the test enables it.
  logic core_checked = 1'b0;
  logic axi_checked = 1'b0;
  logic [OPTICAL_LANES-1:0] quiet_lanes = '0;

  always @(negedge rst_n) begin
    repeat (RESET_TO_QUIET) @(posedge clk);
    core_checked = 1'b1;
    quiet_lanes = '1;
  end

  always @(posedge axi_rst_n) begin
    axi_checked = 1'b1;
  end

  always @(negedge clk) begin
    if (core_checked) begin
      checked_cycles++;
      for (int l = 0; l < OPTICAL_LANES; l++) begin
        logic [DAC_BITS-1:0] code;
        code = dac_code[l*DAC_BITS +: DAC_BITS];
        if ($isunknown(host_ready[l])) fail($sformatf("host_ready[%0d] unknown", l));
        if ($isunknown(dac_valid[l])) fail($sformatf("dac_valid[%0d] unknown", l));
        if ($isunknown(code)) fail($sformatf("dac_code of lane %0d has %0d unknown bits", l, unknown_bits(code)));
        if (quiet_lanes[l] && host_ready[l] !== 1'b0) fail($sformatf("host_ready[%0d] is %b in a quiet lane", l, host_ready[l]));
        if (quiet_lanes[l] && dac_valid[l] !== 1'b0) fail($sformatf("dac_valid[%0d] is %b in a quiet lane", l, dac_valid[l]));
        if (quiet_lanes[l] && code !== '0 && !$isunknown(code)) fail($sformatf("dac_code of quiet lane %0d is not 0", l));
      end
      if ($isunknown(mon_strobe)) fail("mon_strobe unknown");
      if ($isunknown(mon_strobe_tag)) fail("mon_strobe_tag unknown");
      if ($isunknown(mon_strobe_lane)) fail("mon_strobe_lane unknown");
      if ($isunknown(mon_strobe_symbol)) fail("mon_strobe_symbol unknown");
      if ($isunknown(scan_out)) fail("scan_out unknown");
    end
    if (axi_checked) begin
      if ($isunknown(s_axi_awready)) fail("s_axi_awready unknown");
      if ($isunknown(s_axi_wready)) fail("s_axi_wready unknown");
      if ($isunknown(s_axi_arready)) fail("s_axi_arready unknown");
      if ($isunknown(s_axi_bvalid)) fail("s_axi_bvalid unknown");
      if ($isunknown(s_axi_rvalid)) fail("s_axi_rvalid unknown");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) fail("s_axi_bresp unknown while bvalid");
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) fail("s_axi_rresp unknown while rvalid");
    end
  end

  // resets
  // Each pin falls at a random point of its clock's cycle and stays low for exactly its
  // minimum length.
  task automatic pulse_reset(ref logic pin, input realtime low_time);
    #($urandom_range(999, 1) * 1ps);
    pin = 1'b0;
    #(low_time);
    pin = 1'b1;
  endtask

  task automatic reset_all();
    fork
      pulse_reset(rst_n, CORE_RESET_CYCLES * 1.0ns);
      pulse_reset(axi_rst_n, AXI_RESET_CYCLES * 2.0ns);
      pulse_reset(mon_rst_n, MON_RESET_CYCLES * 5.0ns);
    join
  endtask

  // register port
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    do @(posedge axi_clk); while (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b1;
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
    s_axi_bready <= 1'b0;
    if (s_axi_bresp !== 2'b00) fail($sformatf("write to 0x%04h ended with response %b", address, s_axi_bresp));
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    @(posedge axi_clk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b1;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    s_axi_rready <= 1'b0;
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00) fail($sformatf("read of 0x%04h ended with response %b", address, s_axi_rresp));
    if ($isunknown(data)) fail($sformatf("read of 0x%04h returned %h", address, data));
  endtask

  // wait for the reset push and the clear pass
  task automatic wait_reset_work();
    logic [31:0] lane_status;
    logic [31:0] adapt_status;
    repeat (12) @(posedge clk);
    for (int poll = 0; poll < 50; poll++) begin
      axi_read(LANE_STATUS, lane_status);
      axi_read(ADAPT_STATUS, adapt_status);
      if (lane_status[8] === 1'b0 && adapt_status[4] === 1'b0) begin
        if (lane_status !== 32'h0000_00F0) fail($sformatf("LANE_STATUS is %h after reset", lane_status));
        return;
      end
      repeat (20) @(posedge clk);
    end
    fail("table push or clear pass still running");
  endtask

  // host traffic
  // Every group reads codebook word 0, the only word written, so dac_code stays known.
  logic traffic = 1'b0;

  always @(posedge clk) begin
    if (traffic) begin
      host_valid <= OPTICAL_LANES'($urandom);
      for (int group = 0; group < OPTICAL_LANES * GROUPS; group++) begin
        host_data[group*GROUP_BITS +: GROUP_BITS] <= {14'($urandom), 8'd0};
      end
    end else begin
      host_valid <= '0;
    end
  end

  task automatic write_codebooks();
    for (int l = 0; l < OPTICAL_LANES; l++) begin
      for (int s = 0; s < GROUPS; s++) begin
        axi_write(CODEBOOK + 16'(l * 16'h2000) + 16'(s * 16'h0400), $urandom);
      end
    end
  endtask

  // The enable takes effect no later than ENABLE_LIMIT cycles after its response.
  task automatic enable_lanes(input logic [OPTICAL_LANES-1:0] lanes);
    int cycles = 0;
    quiet_lanes = quiet_lanes & ~lanes;
    axi_write(LANE_ENABLE, 32'(lanes));
    while ((host_ready & lanes) !== lanes && cycles < ENABLE_LIMIT) begin
      @(posedge clk);
      cycles++;
    end
    if ((host_ready & lanes) !== lanes) begin
      fail($sformatf("host_ready is %b %0d cycles after enabling %b", host_ready, ENABLE_LIMIT, lanes));
    end else begin
      $display("reset_x: %0.3f ns: host_ready %b %0d cycles after the response", $realtime, host_ready, cycles);
    end
  endtask

  // lanes powered up disabled
  // The flags that make each lane's stripe gate enable, and the top registers that feed them,
  // start as in a disabled lane, so the gates are closed while every other register is
  // unknown. They are held until the core reset synchronizer has filled with the inactive
  // rst_n, and from then on they reload the same values by themselves.
  `define LANE_FLAGS(command, lane, value) \
    command dut.lane.u_input.reset_q value; \
    command dut.lane.u_input.enable_q value; \
    command dut.lane.u_input.ready_q value; \
    command dut.lane.u_input.live_q value; \
    command dut.lane.u_input.dac_live_q value;

  task automatic power_up_disabled();
    force dut.lane_reset_n = '1;
    force dut.u_cfg_bridge.lane_enable = '0;
    force dut.u_cfg_bridge.cfg_enable = '0;
    `LANE_FLAGS(force, u_lane0, = '0)
    `LANE_FLAGS(force, u_lane1, = '0)
    `LANE_FLAGS(force, u_lane2, = '0)
    `LANE_FLAGS(force, u_lane3, = '0)
    repeat (4) @(posedge clk);
    #0.25;
    release dut.lane_reset_n;
    release dut.u_cfg_bridge.lane_enable;
    release dut.u_cfg_bridge.cfg_enable;
    `LANE_FLAGS(release, u_lane0, )
    `LANE_FLAGS(release, u_lane1, )
    `LANE_FLAGS(release, u_lane2, )
    `LANE_FLAGS(release, u_lane3, )
  endtask

  // sequence
  string variant;

  initial begin
    logic [31:0] enables;

    if (!$value$plusargs("variant=%s", variant)) variant = "disabled";
    if (!(variant inside {"disabled", "closed", "enabled"})) $fatal(1, "reset_x: no variant %s", variant);
    #0;
    $display("reset_x: variant %s, mon_clk phase %0d ps", variant, mon_phase_ps);

    // a few cycles from the unknown start before the resets
    if (variant == "closed") begin
      power_up_disabled();
    end else begin
      repeat (4) @(posedge clk);
    end
    reset_all();
    wait_reset_work();
    write_codebooks();

    if (variant != "enabled") begin
      traffic = 1'b1;
      enable_lanes(4'b0001);
      repeat (100) @(posedge clk);
    end else begin
      traffic = 1'b1;
      enable_lanes(4'b1111);
      repeat (40) @(posedge clk);
      pulse_reset(rst_n, CORE_RESET_CYCLES * 1.0ns);
      $display("reset_x: %0.3f ns: second core reset released in traffic", $realtime);
      wait_reset_work();
      axi_read(LANE_ENABLE, enables);
      if (enables !== 32'd0) fail($sformatf("LANE_ENABLE is %h after the core reset", enables));
      enable_lanes(4'b1111);
      repeat (100) @(posedge clk);
    end

    if (failures != 0) begin
      $fatal(1, "reset_x: variant %s failed, %0d findings", variant, failures);
    end
    $display("reset_x: variant %s passed, %0d cycles checked", variant, checked_cycles);
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "reset_x: time-out");
  end

endmodule
