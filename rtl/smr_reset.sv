// ----------------------------------------------------------------------------
// smr_reset.sv : reset input register and registered distribution
// ----------------------------------------------------------------------------

module smr_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rst_port
);

  // rst_n is synchronous to clk, so the first register is an input register
  // and not a synchroniser.
  logic rst_input;

  always_ff @(posedge clk) begin
    rst_input <= !rst_n;
    rst       <= rst_input;
  end

  // The port handshake registers clear one cycle ahead of the rest and stay
  // clear until the internal reset falls.
  assign rst_port = rst_input | rst;

endmodule
