package gondel_pkg;

  // symbol lanes per partition, set from the first synthesis
  localparam int LANES = 64;
  localparam int GROUPS = LANES / 8;
  localparam int GROUP_BITS = 22;
  localparam int HOST_BITS = GROUP_BITS * GROUPS;
  localparam int DAC_BITS = 8 * LANES;
  localparam int OPTICAL_LANES = 4;
  localparam int LANE_CHAINS = 8;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = OPTICAL_LANES * LANE_CHAINS + TOP_CHAINS;

  // coset label masks, one per label bit
  localparam logic [13:0] LABEL_MASK [24] = '{
    14'h0001, 14'h0002, 14'h0004, 14'h0008, 14'h0010, 14'h0020,
    14'h0040, 14'h0080, 14'h0100, 14'h0200, 14'h0400, 14'h0800,
    14'h1000, 14'h2000, 14'h1F03, 14'h2C6A, 14'h0B9D, 14'h3471,
    14'h19C6, 14'h26B8, 14'h0E5B, 14'h31AD, 14'h1A77, 14'h2F1C
  };

endpackage
