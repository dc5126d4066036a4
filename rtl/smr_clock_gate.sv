// ----------------------------------------------------------------------------
// smr_clock_gate.sv : integrated clock gate, open during reset
// ----------------------------------------------------------------------------

module smr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic rst,
  input  logic test_enable,
  output logic gated_clock
);

  // Reset opens the gate so that registers behind it take their reset values.
  logic cell_enable;

  assign cell_enable = enable | rst;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
