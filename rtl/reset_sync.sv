module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic synced_n;

  // assertion and release both pass the three stages, so no flop sees the pin edge
  sync_cell #(
    .WIDTH (1),
    .STAGES(3)
  ) u_sync (
    .clk(clk),
    .d  (reset_in_n),
    .q  (synced_n)
  );

  // The bypass is kept as a net of its own, so that synthesis cannot fold the pin into the
  // logic behind it, where functional mode no longer cuts the pin off.
  (* keep *) logic bypassed_n;

  assign bypassed_n = scan_mode ? reset_in_n : synced_n;
  assign reset_out_n = bypassed_n;

endmodule
