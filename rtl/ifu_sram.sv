// One 256 x 32 SRAM macro used through its read-write port only.
module ifu_sram (
  input  logic        clk,
  input  logic        csb,      // active low
  input  logic        web,      // active low
  input  logic [3:0]  wmask,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout      // valid after the falling edge of the cycle after the read
);

  // Port 1 is held deselected. Its pins lie on the far edges of the macro.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (wmask),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

endmodule
