`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  // The pattern runs this many bits past the longest chain, and every chain must show all of
  // them at its own length and polarity and at no other length.
  localparam int WINDOW = 64;
  localparam int CYCLES = MAX_LENGTH + WINDOW;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "dut.svh"

  // shift clock, 100 MHz
  initial forever #5 shift_clock = !shift_clock;

  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  // A bit applied at one falling edge must be read at scan_out exactly LENGTH falling edges
  // later.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pattern[cycle] = CHAINS'({$urandom, $urandom});
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      if (cycle > 0) seen[cycle - 1] = scan_out;
      scan_in = pattern[cycle];
    end
    @(negedge shift_clock);
    seen[CYCLES - 1] = scan_out;
    report();
  end

  function automatic bit arrives(int chain, int length, bit inverted);
    for (int cycle = length; cycle < length + WINDOW; cycle++) begin
      if (seen[cycle - 1][chain] !== (pattern[cycle - length][chain] ^ inverted)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic report();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string found;
      found = "";
      for (int length = 1; length <= MAX_LENGTH; length++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (arrives(chain, length, inverted)) begin
            found = {found, $sformatf(" %0d %s", length, inverted ? "inverted" : "not inverted")};
          end
        end
      end
      if (found == "") found = " none";
      if (arrives(chain, LENGTH[chain], INVERTED[chain]) && found == $sformatf(" %0d %s", LENGTH[chain], INVERTED[chain] ? "inverted" : "not inverted")) begin
        $display("scan_shift: chain %0d passed, %0d flops, %s", chain, LENGTH[chain], INVERTED[chain] ? "inverted" : "not inverted");
      end else begin
        failures++;
        $error("scan_shift: chain %0d failed, expected %0d flops %s, pattern found at:%s", chain, LENGTH[chain],
               INVERTED[chain] ? "inverted" : "not inverted", found);
      end
    end
    if (failures != 0) $fatal(1, "scan_shift: %0d of %0d chains failed", failures, CHAINS);
    $display("scan_shift: all %0d chains passed, %0d shift cycles", CHAINS, CYCLES);
    $finish;
  endtask

endmodule
