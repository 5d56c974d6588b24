module cfg_bridge
  import gondel_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  axi_rst_n,

  input  logic                  request,
  input  logic                  request_write,
  input  logic [15:0]           request_address,
  input  logic [31:0]           request_data,
  input  logic [3:0]            request_strobe,
  output logic                  ack,
  output logic                  error,
  output logic [31:0]           response_data,
  output logic                  idle,

  output logic                  adapt_enable,
  output logic [15:0]           adapt_interval,
  output logic [15:0]           adapt_timeout,
  output logic [3:0]            adapt_step,
  output logic [15:0]           adapt_samples,
  output logic [7:0][9:0]       reference,
  input  logic [15:0]           adapt_status,
  input  logic [15:0]           sample_count,
  input  logic [15:0]           stale_count,
  input  logic [15:0]           full_count,
  input  logic [15:0]           timeout_count,
  input  logic [15:0]           update_count,
  input  logic [3:0][7:0][7:0]  offset,
  input  logic                  offset_hold,
  input  logic                  base_hold,
  input  logic                  push_all,
  output logic                  push_running,
  output logic                  push_idle,
  output logic                  error_read,
  output logic [7:0]            error_entry,
  input  logic                  error_ack,
  input  logic [63:0]           error_data,

  input  logic [3:0]            host_ready,
  output logic [3:0]            cfg_enable,
  output logic [3:0]            cfg_cb_we,
  output logic [3:0]            cfg_cb_re,
  output logic [7:0]            cfg_cb_addr,
  output logic [2:0]            cfg_cb_sel,
  output logic [31:0]           cfg_cb_wdata,
  input  logic [3:0][31:0]      cb_rdata,
  input  logic [3:0]            cb_rvalid,
  output logic [3:0]            cfg_amp_we,
  output logic [2:0]            cfg_amp_level,
  output logic [7:0]            cfg_amp_code,
  output logic [3:0]            cfg_amp_commit
);

  localparam logic [3:0] GROUP_COUNT = 4'(GROUPS);
  localparam logic [31:0] ID_VALUE = {24'h474D01, 8'(LANES)};
  localparam logic [7:0][7:0] BASE_RESET = {8'hFF, 8'hDB, 8'hB6, 8'h92, 8'h6D, 8'h49, 8'h24, 8'h00};

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    WAIT_ERROR,
    WAIT_CODEBOOK,
    DONE
  } state_t;

  typedef enum logic [2:0] {
    CMD_FAULT,
    CMD_READ,
    CMD_WRITE,
    CMD_BASE,
    CMD_ERROR_READ,
    CMD_CODEBOOK
  } command_t;

  state_t              state;
  command_t            command;
  command_t            decoded;
  logic [3:0]          lane_enable;
  logic [15:0]         interval_value;
  logic [15:0]         timeout_value;
  logic [3:0]          step_value;
  logic [15:0]         samples_value;
  logic [3:0][7:0][7:0] base;
  logic [3:0]          drained;
  logic [3:0][3:0]     drain_count;
  logic [2:0]          codebook_gap;

  logic                aligned;
  logic [3:0]          register_index;
  logic                in_control;
  logic                in_base;
  logic                in_offset;
  logic                in_reference;
  logic                in_error;
  logic                in_codebook;
  logic [3:0]          word;
  logic                word_base;
  logic                word_offset;
  logic                word_reference;
  logic                control_readable;
  logic                control_writable;
  logic                full_strobe;
  logic [1:0]          table_lane;
  logic                table_high;
  logic [2:0]          reference_level;
  logic [1:0]          codebook_lane;
  logic [31:0]         read_value;
  logic                base_write;

  logic [3:0]          push_pending;
  logic                push_start;
  logic [1:0]          push_lane;
  logic [1:0]          next_lane;
  logic [1:0]          last_lane;
  logic [3:0]          push_step;
  logic                pick_valid;
  logic [2:0]          pick_level;
  logic [7:0]          pick_base;
  logic [7:0]          pick_offset;
  logic [9:0]          level_sum;
  logic [1:0]          wake;
  logic                tables_ready;

  // decode
  assign aligned = request_address[1:0] == 2'b00;
  assign in_control = request_address[15:6] == 10'd0;
  assign in_base = request_address[15:5] == 11'h008;
  assign in_offset = request_address[15:5] == 11'h010;
  assign in_reference = request_address[15:5] == 11'h018;
  assign in_error = request_address[15:11] == 5'b01000;
  assign in_codebook = request_address[15] && ({1'b0, request_address[12:10]} < GROUP_COUNT);
  assign control_readable = in_control && request_address[5:2] != 4'd3 && request_address[5:2] != 4'd15;
  assign control_writable = in_control && (request_address[5:2] == 4'd1 || (request_address[5:2] >= 4'd4 && request_address[5:2] <= 4'd8));
  assign full_strobe = request_strobe == 4'hF;

  // the decoded address is kept, so the read mux and the writes start from clk registers
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      word <= request_address[5:2];
      word_base <= in_base;
      word_offset <= in_offset;
      word_reference <= in_reference;
      codebook_lane <= request_address[14:13];
    end
  end

  assign register_index = word;
  assign table_lane = word[2:1];
  assign table_high = word[0];
  assign reference_level = word[2:0];

  always_comb begin
    decoded = CMD_FAULT;
    if (aligned && !request_write) begin
      if (control_readable || in_base || in_offset || in_reference) begin
        decoded = CMD_READ;
      end else if (in_error) begin
        decoded = CMD_ERROR_READ;
      end else if (in_codebook) begin
        decoded = CMD_CODEBOOK;
      end
    end else if (aligned) begin
      if (in_base) begin
        decoded = CMD_BASE;
      end else if ((control_writable || in_reference) && full_strobe) begin
        decoded = CMD_WRITE;
      end else if (in_codebook && full_strobe) begin
        decoded = CMD_CODEBOOK;
      end
    end
  end

  // register read
  always_comb begin
    read_value = 32'd0;
    if (word_base) begin
      read_value = base[table_lane][{table_high, 2'd0} +: 4];
    end else if (word_offset) begin
      read_value = offset[table_lane][{table_high, 2'd0} +: 4];
    end else if (word_reference) begin
      read_value = {22'd0, reference[reference_level]};
    end else begin
      case (register_index)
        4'd0: read_value = ID_VALUE;
        4'd1: read_value = {28'd0, lane_enable};
        4'd2: read_value = {23'd0, push_pending != 4'd0 || push_running, drained, host_ready};
        4'd4: read_value = {31'd0, adapt_enable};
        4'd5: read_value = {16'd0, interval_value};
        4'd6: read_value = {16'd0, timeout_value};
        4'd7: read_value = {28'd0, step_value};
        4'd8: read_value = {16'd0, samples_value};
        4'd9: read_value = {16'd0, adapt_status};
        4'd10: read_value = {16'd0, sample_count};
        4'd11: read_value = {16'd0, stale_count};
        4'd12: read_value = {16'd0, full_count};
        4'd13: read_value = {16'd0, timeout_count};
        4'd14: read_value = {16'd0, update_count};
        default: read_value = 32'd0;
      endcase
    end
  end

  // A base write goes between two pushes, never into one, and waits out an update scan,
  // whose offsets change level by level.
  assign base_write = state == EXECUTE && command == CMD_BASE && !push_running && !offset_hold && !base_hold && axi_rst_n;

  // request handling
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      command <= CMD_FAULT;
      error <= 1'b0;
      response_data <= 32'd0;
      error_read <= 1'b0;
      cfg_cb_we <= 4'd0;
      cfg_cb_re <= 4'd0;
      codebook_gap <= 3'd0;
      lane_enable <= 4'd0;
      adapt_enable <= 1'b0;
      interval_value <= 16'd64;
      timeout_value <= 16'd1024;
      step_value <= 4'd1;
      samples_value <= 16'd256;
      for (int v = 0; v < 8; v++) begin
        reference[v] <= 10'(64 + 128 * v);
      end
      for (int l = 0; l < 4; l++) begin
        base[l] <= BASE_RESET;
      end
    end else begin
      cfg_cb_we <= 4'd0;
      cfg_cb_re <= 4'd0;
      if (codebook_gap != 3'd0) begin
        codebook_gap <= codebook_gap - 3'd1;
      end

      case (state)
        // axi_rst_n is an axi_clk register, read here on the shared edge
        IDLE: begin
          if (request && axi_rst_n) begin
            command <= decoded;
            cfg_cb_addr <= request_address[9:2];
            cfg_cb_sel <= request_address[12:10];
            cfg_cb_wdata <= request_data;
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          error <= 1'b0;
          response_data <= 32'd0;
          if (!axi_rst_n) begin
            state <= IDLE;
          end else begin
            case (command)
              CMD_READ: begin
                response_data <= read_value;
                state <= DONE;
              end

              CMD_WRITE: begin
                if (word_reference) begin
                  reference[reference_level] <= request_data[9:0];
                end else begin
                  case (register_index)
                    4'd1: lane_enable <= request_data[3:0];
                    4'd4: adapt_enable <= request_data[0];
                    4'd5: interval_value <= request_data[15:0];
                    4'd6: timeout_value <= request_data[15:0];
                    4'd7: step_value <= request_data[3:0];
                    4'd8: samples_value <= request_data[15:0];
                    default: ;
                  endcase
                end
                state <= DONE;
              end

              CMD_BASE: begin
                if (base_write) begin
                  for (int b = 0; b < 4; b++) begin
                    if (request_strobe[b]) begin
                      base[table_lane][{table_high, 2'(b)}] <= request_data[8*b +: 8];
                    end
                  end
                  state <= DONE;
                end
              end

              CMD_ERROR_READ: begin
                error_read <= 1'b1;
                error_entry <= request_address[10:3];
                state <= WAIT_ERROR;
              end

              CMD_CODEBOOK: begin
                if (lane_enable[codebook_lane] || !drained[codebook_lane]) begin
                  error <= 1'b1;
                  state <= DONE;
                end else if (codebook_gap == 3'd0) begin
                  cfg_cb_we[codebook_lane] <= request_write;
                  cfg_cb_re[codebook_lane] <= !request_write;
                  codebook_gap <= 3'd7;
                  state <= request_write ? DONE : WAIT_CODEBOOK;
                end
              end

              default: begin
                error <= 1'b1;
                state <= DONE;
              end
            endcase
          end
        end

        WAIT_ERROR: begin
          if (error_ack) begin
            response_data <= request_address[2] ? error_data[63:32] : error_data[31:0];
            error_read <= 1'b0;
            state <= DONE;
          end else if (!axi_rst_n) begin
            error_read <= 1'b0;
            state <= IDLE;
          end
        end

        // a read already sent to the lane is finished, its data dropped if the request is gone
        WAIT_CODEBOOK: begin
          if (cb_rvalid[codebook_lane]) begin
            response_data <= cb_rdata[codebook_lane];
            state <= DONE;
          end
        end

        DONE: begin
          if (!request) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign ack = state == DONE;
  assign idle = state == IDLE;

  assign adapt_interval = interval_value < 16'd8 ? 16'd8 : interval_value;
  assign adapt_timeout = timeout_value < 16'd16 ? 16'd16 : timeout_value;
  assign adapt_step = step_value == 4'd0 ? 4'd1 : step_value;
  assign adapt_samples = samples_value == 16'd0 ? 16'd1 : samples_value;

  // table push
  always_comb begin
    next_lane = last_lane;
    for (int k = 4; k >= 1; k--) begin
      if (push_pending[2'(last_lane + 2'(k))]) begin
        next_lane = 2'(last_lane + 2'(k));
      end
    end
  end

  // a base write lands between pushes, then at most three other lanes go first,
  // so its own commit leaves about 48 cycles later and stays inside the 64 promised
  assign push_idle = push_pending == 4'd0 && !push_running;

  assign push_start = !push_running && push_pending != 4'd0 && !offset_hold && !base_write && wake == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pending <= 4'hF;
      push_running <= 1'b0;
      push_step <= 4'd0;
      push_lane <= 2'd0;
      last_lane <= 2'd3;
      pick_valid <= 1'b0;
      cfg_amp_we <= 4'd0;
      cfg_amp_commit <= 4'd0;
      wake <= 2'd0;
      tables_ready <= 1'b0;
    end else begin
      if (wake != 2'd3) begin
        wake <= wake + 2'd1;
      end

      if (push_all) begin
        push_pending <= 4'hF;
      end else begin
        for (int l = 0; l < 4; l++) begin
          if (base_write && table_lane == 2'(l)) begin
            push_pending[l] <= 1'b1;
          end else if (push_start && next_lane == 2'(l)) begin
            push_pending[l] <= 1'b0;
          end
        end
      end

      if (push_start) begin
        push_running <= 1'b1;
        push_lane <= next_lane;
        last_lane <= next_lane;
        push_step <= 4'd0;
      end else if (push_running) begin
        push_step <= push_step + 4'd1;
        if (push_step == 4'd9) begin
          push_running <= 1'b0;
        end
      end

      // eight level writes on consecutive cycles, then the commit
      pick_valid <= push_running && !push_step[3];
      cfg_amp_we <= pick_valid ? 4'd1 << push_lane : 4'd0;
      cfg_amp_commit <= push_running && push_step == 4'd9 ? 4'd1 << push_lane : 4'd0;

      if (wake == 2'd3 && push_pending == 4'd0 && !push_running) begin
        tables_ready <= 1'b1;
      end
    end
  end

  assign level_sum = {2'b00, pick_base} + {{2{pick_offset[7]}}, pick_offset};

  always_ff @(posedge clk) begin
    pick_level <= push_step[2:0];
    pick_base <= base[push_lane][push_step[2:0]];
    pick_offset <= offset[push_lane][push_step[2:0]];
    cfg_amp_level <= pick_level;
    if (level_sum[9]) begin
      cfg_amp_code <= 8'h00;
    end else if (level_sum[8]) begin
      cfg_amp_code <= 8'hFF;
    end else begin
      cfg_amp_code <= level_sum[7:0];
    end
  end

  // lane enables and drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 4'd0;
      for (int l = 0; l < 4; l++) begin
        drain_count[l] <= 4'd15;
      end
    end else begin
      cfg_enable <= lane_enable & {4{tables_ready}};
      for (int l = 0; l < 4; l++) begin
        if (cfg_enable[l]) begin
          drain_count[l] <= 4'd0;
        end else if (drain_count[l] != 4'd15) begin
          drain_count[l] <= drain_count[l] + 4'd1;
        end
      end
    end
  end

  // drained 15 cycles after cfg_enable falls, the partition needs 13
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      drained[l] = drain_count[l] == 4'd15;
    end
  end

endmodule
