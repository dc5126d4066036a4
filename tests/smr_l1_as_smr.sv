// ----------------------------------------------------------------------------
// smr_l1_as_smr.sv : smr_l1 netlist behind the ports of smr
// ----------------------------------------------------------------------------

`timescale 1ns / 10ps

// The scan benches instantiate smr. This module takes that name so that they
// drive a netlist of smr_l1 unchanged: the upper half of the cost stream is
// dropped and the upper half of the label stream reads zero.
module smr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [31:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         sts_busy,
  output logic         err_cfg,
  output logic         err_row,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  assign m_axis_tdata[31:16] = '0;

  smr_l1 u_l1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata[127:0]),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata[15:0]),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .sts_busy      (sts_busy),
    .err_cfg       (err_cfg),
    .err_row       (err_row),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
