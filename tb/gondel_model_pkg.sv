package gondel_model_pkg;

  // sizes
  localparam int LANES = gondel_pkg::LANES;
  localparam int GROUPS = LANES / 8;
  localparam int HOST_BITS = 22 * GROUPS;
  localparam int DAC_BITS = 8 * LANES;
  localparam int LEVEL_BITS = 3 * LANES;
  localparam int OPTICAL = 4;
  localparam int SCAN_BITS = 40;

  typedef logic [HOST_BITS-1:0] host_t;
  typedef logic [DAC_BITS-1:0] dac_t;
  typedef logic [LEVEL_BITS-1:0] levels_t;
  // byte v holds the entry of level v
  typedef logic [63:0] table_t;

  // coset label masks
  localparam logic [13:0] MASK [24] = '{
    14'h0001, 14'h0002, 14'h0004, 14'h0008, 14'h0010, 14'h0020, 14'h0040, 14'h0080,
    14'h0100, 14'h0200, 14'h0400, 14'h0800, 14'h1000, 14'h2000, 14'h1F03, 14'h2C6A,
    14'h0B9D, 14'h3471, 14'h19C6, 14'h26B8, 14'h0E5B, 14'h31AD, 14'h1A77, 14'h2F1C
  };

  function automatic logic [23:0] coset_labels(logic [13:0] coset);
    logic [23:0] label;
    for (int n = 0; n < 24; n++)
      label[n] = ^(coset & MASK[n]);
    return label;
  endfunction

  function automatic logic [2:0] level_index(logic [3:0] field, logic [2:0] label);
    logic [2:0] x0;
    x0 = field[2:0] + label;
    return field[3] ? 3'd7 - x0 : x0;
  endfunction

  // eight level indices of one group, symbol lane 8g+k in bits 3k+2 to 3k
  function automatic logic [23:0] group_levels(logic [21:0] group, logic [31:0] word);
    logic [23:0] label;
    logic [23:0] x;
    label = coset_labels(group[21:8]);
    for (int k = 0; k < 8; k++)
      x[3*k +: 3] = level_index(word[4*k +: 4], label[3*k +: 3]);
    return x;
  endfunction

  function automatic levels_t precode(levels_t x, logic [2:0] state);
    levels_t p;
    logic [2:0] sum;
    sum = state;
    for (int i = 0; i < LANES; i++) begin
      sum = sum + x[3*i +: 3];
      p[3*i +: 3] = sum;
    end
    return p;
  endfunction

  function automatic dac_t map_codes(levels_t p, table_t amp);
    dac_t code;
    for (int i = 0; i < LANES; i++)
      code[8*i +: 8] = amp[8*p[3*i +: 3] +: 8];
    return code;
  endfunction

  // expected amplitude table
  function automatic table_t table_from(table_t base, logic [63:0] offset);
    table_t amp;
    int value;
    for (int v = 0; v < 8; v++) begin
      value = int'(base[8*v +: 8]) + int'($signed(offset[8*v +: 8]));
      if (value < 0) value = 0;
      if (value > 255) value = 255;
      amp[8*v +: 8] = 8'(value);
    end
    return amp;
  endfunction

  localparam table_t BASE_RESET = {8'hFF, 8'hDB, 8'hB6, 8'h92, 8'h6D, 8'h49, 8'h24, 8'h00};

  // adaptation arithmetic
  function automatic int sample_error(logic [9:0] sample, logic [9:0] reference);
    return int'(sample) - int'(reference);
  endfunction

  function automatic logic [7:0] offset_step(logic [7:0] offset, longint level_sum, logic [3:0] step);
    int value;
    int amount;
    amount = (step == 0) ? 1 : int'(step);
    value = int'($signed(offset));
    if (level_sum > 0) value = value - amount;
    else if (level_sum < 0) value = value + amount;
    if (value < -128) value = -128;
    if (value > 127) value = 127;
    return 8'(value);
  endfunction

  function automatic logic [7:0] error_entry(logic [1:0] lane, logic [2:0] level, logic [2:0] previous);
    return {lane, level, previous};
  endfunction

  function automatic int interval_of(logic [31:0] value);
    return (value[15:0] < 8) ? 8 : int'(value[15:0]);
  endfunction

  function automatic int timeout_of(logic [31:0] value);
    return (value[15:0] < 16) ? 16 : int'(value[15:0]);
  endfunction

  function automatic int samples_of(logic [31:0] value);
    return (value[15:0] == 0) ? 1 : int'(value[15:0]);
  endfunction

  // strobe selection
  localparam logic [15:0] LFSR_SEED = 16'hACE1;

  function automatic logic [15:0] lfsr_next(logic [15:0] r);
    return {r[14:0], r[15] ^ r[13] ^ r[12] ^ r[10]};
  endfunction

  function automatic logic [5:0] strobe_symbol(logic [15:0] r);
    int symbol;
    symbol = int'(r[5:0]);
    if (symbol >= LANES) symbol = symbol - LANES;
    return 6'(symbol);
  endfunction

  // next live lane after the previous one, -1 when none is live
  function automatic int round_robin(int previous, logic [3:0] live);
    int lane;
    for (int k = 1; k <= 4; k++) begin
      lane = (previous + k) % 4;
      if (live[lane]) return lane;
    end
    return -1;
  endfunction

  // register map
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_LANE_ENABLE = 16'h0004;
  localparam logic [15:0] A_LANE_STATUS = 16'h0008;
  localparam logic [15:0] A_ADAPT_CTRL = 16'h0010;
  localparam logic [15:0] A_ADAPT_INTERVAL = 16'h0014;
  localparam logic [15:0] A_ADAPT_TIMEOUT = 16'h0018;
  localparam logic [15:0] A_ADAPT_STEP = 16'h001C;
  localparam logic [15:0] A_ADAPT_SAMPLES = 16'h0020;
  localparam logic [15:0] A_ADAPT_STATUS = 16'h0024;
  localparam logic [15:0] A_SAMPLE_COUNT = 16'h0028;
  localparam logic [15:0] A_STALE_COUNT = 16'h002C;
  localparam logic [15:0] A_FULL_COUNT = 16'h0030;
  localparam logic [15:0] A_TIMEOUT_COUNT = 16'h0034;
  localparam logic [15:0] A_UPDATE_COUNT = 16'h0038;

  function automatic logic [15:0] a_base(int lane, int high);
    return 16'(16'h0100 + 8 * lane + 4 * high);
  endfunction

  function automatic logic [15:0] a_offset(int lane, int high);
    return 16'(16'h0200 + 8 * lane + 4 * high);
  endfunction

  function automatic logic [15:0] a_ref(int level);
    return 16'(16'h0300 + 4 * level);
  endfunction

  function automatic logic [15:0] a_err(int entry, int high);
    return 16'(16'h4000 + 8 * entry + 4 * high);
  endfunction

  function automatic logic [15:0] a_codebook(int lane, int sram, int word);
    return 16'(16'h8000 + 16'h2000 * lane + 16'h400 * sram + 4 * word);
  endfunction

  localparam logic [31:0] ID_VALUE = {24'h474D01, 8'(LANES)};

  typedef enum int {
    R_NONE, R_ID, R_LANE_ENABLE, R_LANE_STATUS, R_ADAPT_CTRL, R_INTERVAL, R_TIMEOUT,
    R_STEP, R_SAMPLES, R_ADAPT_STATUS, R_COUNTER, R_BASE, R_OFFSET, R_REF, R_ERR, R_CODEBOOK
  } reg_kind_t;

  typedef struct {
    reg_kind_t kind;
    bit writable;
    logic [31:0] mask;
    logic [31:0] reset;
    int lane;
    int index;
    int word;
  } reg_info_t;

  function automatic reg_info_t decode(logic [15:0] addr);
    reg_info_t info;
    info.kind = R_NONE;
    info.writable = 0;
    info.mask = 0;
    info.reset = 0;
    info.lane = 0;
    info.index = 0;
    info.word = 0;
    if (addr[1:0] != 0) return info;
    case (addr)
      A_ID: begin info.kind = R_ID; info.reset = ID_VALUE; info.mask = '1; end
      A_LANE_ENABLE: begin info.kind = R_LANE_ENABLE; info.writable = 1; info.mask = 32'hF; end
      A_LANE_STATUS: begin info.kind = R_LANE_STATUS; info.mask = 32'h1FF; info.reset = 32'hF0; end
      A_ADAPT_CTRL: begin info.kind = R_ADAPT_CTRL; info.writable = 1; info.mask = 32'h1; end
      A_ADAPT_INTERVAL: begin info.kind = R_INTERVAL; info.writable = 1; info.mask = 32'hFFFF; info.reset = 64; end
      A_ADAPT_TIMEOUT: begin info.kind = R_TIMEOUT; info.writable = 1; info.mask = 32'hFFFF; info.reset = 1024; end
      A_ADAPT_STEP: begin info.kind = R_STEP; info.writable = 1; info.mask = 32'hF; info.reset = 1; end
      A_ADAPT_SAMPLES: begin info.kind = R_SAMPLES; info.writable = 1; info.mask = 32'hFFFF; info.reset = 256; end
      A_ADAPT_STATUS: begin info.kind = R_ADAPT_STATUS; info.mask = 32'hFF3F; end
      A_SAMPLE_COUNT, A_STALE_COUNT, A_FULL_COUNT, A_TIMEOUT_COUNT, A_UPDATE_COUNT: begin
        info.kind = R_COUNTER;
        info.mask = 32'hFFFF;
        info.index = int'((addr - A_SAMPLE_COUNT) >> 2);
      end
      default: ;
    endcase
    if (addr >= 16'h0100 && addr < 16'h0120) begin
      info.kind = R_BASE;
      info.writable = 1;
      info.mask = '1;
      info.lane = int'((addr - 16'h0100) >> 3);
      info.index = int'(addr[2]);
      info.reset = addr[2] ? BASE_RESET[63:32] : BASE_RESET[31:0];
    end
    if (addr >= 16'h0200 && addr < 16'h0220) begin
      info.kind = R_OFFSET;
      info.mask = '1;
      info.lane = int'((addr - 16'h0200) >> 3);
      info.index = int'(addr[2]);
    end
    if (addr >= 16'h0300 && addr < 16'h0320) begin
      info.kind = R_REF;
      info.writable = 1;
      info.mask = 32'h3FF;
      info.index = int'((addr - 16'h0300) >> 2);
      info.reset = 64 + 128 * info.index;
    end
    if (addr >= 16'h4000 && addr < 16'h4800) begin
      info.kind = R_ERR;
      info.mask = '1;
      info.index = int'((addr - 16'h4000) >> 3);
      info.word = int'(addr[2]);
    end
    if (addr >= 16'h8000) begin
      info.lane = int'((addr - 16'h8000) >> 13);
      info.index = int'(addr[12:10]);
      info.word = int'(addr[9:2]);
      if (info.index < GROUPS) begin
        info.kind = R_CODEBOOK;
        info.writable = 1;
        info.mask = '1;
      end
    end
    return info;
  endfunction

  // SLVERR cases that follow from the address and the strobes alone
  function automatic bit access_error(logic [15:0] addr, bit write, logic [3:0] strb);
    reg_info_t info;
    info = decode(addr);
    if (info.kind == R_NONE) return 1;
    if (write && !info.writable) return 1;
    if (write && info.kind != R_BASE && strb != 4'hF) return 1;
    return 0;
  endfunction

  // register value after an OKAY write
  function automatic logic [31:0] write_merge(reg_info_t info, logic [31:0] old, logic [31:0] data, logic [3:0] strb);
    logic [31:0] value;
    value = old;
    if (info.kind == R_BASE) begin
      for (int b = 0; b < 4; b++)
        if (strb[b]) value[8*b +: 8] = data[8*b +: 8];
    end else begin
      value = data & info.mask;
    end
    return value;
  endfunction

  // monitor front end, a compressive curve from DAC code to a 10-bit sample
  function automatic logic [9:0] monitor_curve(logic [7:0] code);
    int value;
    value = 4 * int'(code) - (int'(code) * int'(code)) / 256;
    return 10'(value);
  endfunction

endpackage
