module adapt_accum (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 sample_valid,
  input  logic [7:0]           sample_entry,
  input  logic [10:0]          sample_error,

  input  logic                 clear_start,
  input  logic                 scan_start,
  output logic                 clear_active,
  output logic                 scan_done,
  output logic                 idle,

  input  logic [3:0]           step,
  input  logic                 offset_clear,
  input  logic                 push_running,
  output logic                 offset_pending,
  output logic                 offset_cleared,
  output logic [3:0][7:0][7:0] offset,

  input  logic                 read_request,
  input  logic [7:0]           read_entry,
  output logic                 read_ack,
  output logic [63:0]          read_data
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_SAMPLE = 2'd1;
  localparam logic [1:0] KIND_SCAN = 2'd2;
  localparam logic [1:0] KIND_READ = 2'd3;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic [1:0]  request_kind;
  logic [1:0]  read_kind;
  logic [7:0]  rmw_entry;
  logic [10:0] rmw_error;
  logic        rmw_ready;
  logic [31:0] rmw_sum;
  logic [31:0] rmw_count;
  logic        read_busy;
  logic        scan_active;
  logic [7:0]  clear_index;
  logic        scan_issuing;
  logic [8:0]  scan_step;
  logic        scan_data_valid;
  logic [31:0] scan_data;
  logic [8:0]  scan_collected;
  logic [34:0] level_sum;
  logic [34:0] level_sum_next;
  logic        level_done;
  logic [4:0]  level_id;
  logic [4:0]  pending_id;
  logic        pending_up;
  logic        pending_down;
  logic [7:0]  current_offset;
  logic [8:0]  moved_offset;
  logic [7:0]  saturated_offset;

  sram_256x64 u_error_ram (
    .clk       (clk),
    .enable    (ram_enable),
    .write     (ram_write),
    .address   (ram_address),
    .write_data(ram_write_data),
    .read_data (ram_read_data)
  );

  // read-modify-write of a sample: read at edge r, sum registered at r+2, write at r+3,
  // and the next sample reads at r+4
  always_ff @(posedge clk) begin
    if (read_kind == KIND_SAMPLE) begin
      rmw_sum <= ram_read_data[31:0];
      rmw_count <= ram_read_data[63:32];
    end
  end

  // port arbitration: sample write, sample read, clear pass, update scan, register read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      request_kind <= KIND_NONE;
      read_kind <= KIND_NONE;
      rmw_ready <= 1'b0;
      read_busy <= 1'b0;
      read_ack <= 1'b0;
      clear_active <= 1'b0;
      scan_issuing <= 1'b0;
    end else begin
      read_kind <= ram_enable && !ram_write ? request_kind : KIND_NONE;
      rmw_ready <= read_kind == KIND_SAMPLE;
      ram_enable <= 1'b1;
      ram_write <= 1'b0;
      request_kind <= KIND_NONE;

      if (rmw_ready) begin
        ram_write <= 1'b1;
        ram_address <= rmw_entry;
        ram_write_data <= {rmw_count + 32'd1, rmw_sum + {{21{rmw_error[10]}}, rmw_error}};
      end else if (sample_valid) begin
        ram_address <= sample_entry;
        request_kind <= KIND_SAMPLE;
        rmw_entry <= sample_entry;
        rmw_error <= sample_error;
      end else if (clear_active) begin
        ram_write <= 1'b1;
        ram_address <= clear_index;
        ram_write_data <= 64'd0;
        clear_index <= clear_index + 8'd1;
        if (clear_index == 8'd255) begin
          clear_active <= 1'b0;
        end
      end else if (scan_issuing) begin
        ram_write <= scan_step[0];
        ram_address <= scan_step[8:1];
        ram_write_data <= 64'd0;
        request_kind <= KIND_SCAN;
        scan_step <= scan_step + 9'd1;
        if (scan_step == 9'd511) begin
          scan_issuing <= 1'b0;
        end
      end else if (read_request && !read_busy && !read_ack) begin
        ram_address <= read_entry;
        request_kind <= KIND_READ;
        read_busy <= 1'b1;
      end else begin
        ram_enable <= 1'b0;
      end

      if (clear_start) begin
        clear_active <= 1'b1;
        clear_index <= 8'd0;
      end

      if (scan_start) begin
        scan_issuing <= 1'b1;
        scan_step <= 9'd0;
      end

      // the ack is given only while the request stands, so a cancelled read returns nothing
      read_ack <= read_kind == KIND_READ && read_request;
      if (read_kind == KIND_READ) begin
        read_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_kind == KIND_READ) begin
      read_data <= ram_read_data;
    end
  end

  // update scan: sum the eight entries of each level
  assign level_sum_next = (scan_collected[2:0] == 3'd0 ? 35'd0 : level_sum) + {{3{scan_data[31]}}, scan_data};
  assign current_offset = offset[pending_id[4:3]][pending_id[2:0]];
  assign moved_offset = pending_up ? {current_offset[7], current_offset} + {5'd0, step} : {current_offset[7], current_offset} - {5'd0, step};

  always_comb begin
    if (moved_offset[8] != moved_offset[7]) begin
      saturated_offset = pending_up ? 8'h7F : 8'h80;
    end else begin
      saturated_offset = moved_offset[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_done <= 1'b0;
      scan_data_valid <= 1'b0;
      scan_collected <= 9'd0;
      level_done <= 1'b0;
      offset_pending <= 1'b0;
      offset_cleared <= 1'b0;
      offset <= '0;
    end else begin
      scan_data_valid <= read_kind == KIND_SCAN;
      scan_done <= 1'b0;
      offset_cleared <= 1'b0;

      if (scan_start) begin
        scan_active <= 1'b1;
        scan_collected <= 9'd0;
      end else if (scan_active && scan_collected == 9'd256 && !level_done && !offset_pending) begin
        scan_active <= 1'b0;
        scan_done <= 1'b1;
      end

      level_done <= 1'b0;
      if (scan_data_valid) begin
        level_sum <= level_sum_next;
        scan_collected <= scan_collected + 9'd1;
        if (scan_collected[2:0] == 3'd7) begin
          level_done <= 1'b1;
          level_id <= scan_collected[7:3];
        end
      end

      // levels finish 16 cycles apart and a push lasts 11, so one pending move is enough
      if (level_done) begin
        offset_pending <= 1'b1;
        pending_id <= level_id;
        pending_up <= level_sum[34];
        pending_down <= !level_sum[34] && level_sum != 35'd0;
      end else if (offset_pending && !push_running) begin
        offset_pending <= 1'b0;
        if (pending_up || pending_down) begin
          offset[pending_id[4:3]][pending_id[2:0]] <= saturated_offset;
        end
      end else if (offset_clear && !offset_pending && !push_running) begin
        offset <= '0;
        offset_cleared <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_kind == KIND_SCAN) begin
      scan_data <= ram_read_data[31:0];
    end
  end

  assign idle = !ram_enable && read_kind == KIND_NONE && !rmw_ready && !read_busy && !read_ack && !scan_active && !clear_active;

endmodule
