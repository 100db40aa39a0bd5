// Latch-based clock gate, held open by scan_mode.
module ifu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_mode,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_mode),
    .GCLK (gclk)
  );

endmodule
