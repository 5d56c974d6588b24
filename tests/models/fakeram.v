// A write stores the word. The platform's model ORs it into the old contents, so a word
// that starts unknown would stay unknown after the codebook write that the reset run makes.
module sram_macro_model #(
  parameter WIDTH = 32
) (
  input                  clk,
  input                  ce_in,
  input                  we_in,
  input      [7:0]       addr_in,
  input      [WIDTH-1:0] wd_in,
  output reg [WIDTH-1:0] rd_out
);

  reg [WIDTH-1:0] memory [0:255];
  integer word;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {WIDTH{1'bx}};
    end else if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
      // unknown control may have written any word
      if (we_in !== 1'b0) begin
        for (word = 0; word < 256; word = word + 1) begin
          memory[word] <= {WIDTH{1'bx}};
        end
      end
      rd_out <= {WIDTH{1'bx}};
    end else begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule

module fakeram7_256x32 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [31:0] wd_in,
  output [31:0] rd_out
);

  sram_macro_model #(.WIDTH(32)) u_model (
    .clk    (clk),
    .ce_in  (ce_in),
    .we_in  (we_in),
    .addr_in(addr_in),
    .wd_in  (wd_in),
    .rd_out (rd_out)
  );

endmodule

module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  sram_macro_model #(.WIDTH(64)) u_model (
    .clk    (clk),
    .ce_in  (ce_in),
    .we_in  (we_in),
    .addr_in(addr_in),
    .wd_in  (wd_in),
    .rd_out (rd_out)
  );

endmodule
