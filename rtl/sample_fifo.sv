module sample_fifo #(
  parameter int WIDTH = 18
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop,
  output logic             full_drop
);

  logic [WIDTH-1:0] entry [8];
  logic [3:0]       write_ptr;
  logic [3:0]       write_ptr_next;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray_synced;
  logic             full;
  logic             push;
  logic [3:0]       drop_count;
  logic [3:0]       drop_count_next;
  logic [3:0]       drop_gray;
  logic [3:0]       read_ptr;
  logic [3:0]       read_ptr_next;
  logic [3:0]       read_gray;
  logic [3:0]       write_gray_synced;
  logic             empty;
  logic             load;
  logic [3:0]       drop_gray_synced;
  logic [3:0]       drop_synced;
  logic [3:0]       drop_seen;

  // write side
  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign push = write_valid && !full;
  assign write_ptr_next = write_ptr + 4'd1;
  assign drop_count_next = drop_count + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
      drop_count <= '0;
      drop_gray <= '0;
    end else if (push) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end else if (write_valid) begin
      drop_count <= drop_count_next;
      drop_gray <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_rst_n && push) begin
      entry[write_ptr[2:0]] <= write_data;
    end
  end

  sync_cell #(
    .WIDTH(4)
  ) u_read_sync (
    .clk(write_clk),
    .d  (read_gray),
    .q  (read_gray_synced)
  );

  // read side
  sync_cell #(
    .WIDTH(4)
  ) u_write_sync (
    .clk(read_clk),
    .d  (write_gray),
    .q  (write_gray_synced)
  );

  // the head is a copy of the oldest entry, whose slot is freed only by the pop,
  // so the FIFO holds exactly 8 samples
  assign empty = read_gray == write_gray_synced;
  assign load = !empty && !read_valid;
  assign read_ptr_next = read_ptr + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else if (read_pop) begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
      read_valid <= 1'b0;
    end else if (load) begin
      read_valid <= 1'b1;
    end
  end

  // an entry is stable from its write until the write pointer shows it here
  always_ff @(posedge read_clk) begin
    if (load) begin
      read_data <= entry[read_ptr[2:0]];
    end
  end

  // full drops, counted in gray code and taken over one at a time
  sync_cell #(
    .WIDTH(4)
  ) u_drop_sync (
    .clk(read_clk),
    .d  (drop_gray),
    .q  (drop_gray_synced)
  );

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      drop_synced[i] = ^(drop_gray_synced >> i);
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      drop_seen <= '0;
      full_drop <= 1'b0;
    end else begin
      full_drop <= drop_synced != drop_seen;
      if (drop_synced != drop_seen) begin
        drop_seen <= drop_seen + 4'd1;
      end
    end
  end

endmodule
