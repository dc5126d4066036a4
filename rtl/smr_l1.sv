// ----------------------------------------------------------------------------
// smr_l1.sv : one-lane derivative of the regularizer, with the narrower streams
// ----------------------------------------------------------------------------

module smr_l1 (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [15:0]  m_axis_tdata,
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

  logic [31:0] core_tdata;

  // Lane 1's input half is ignored at one lane, and its output half is zero.
  smr #(.LANES(1)) u_core (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  ({128'd0, s_axis_tdata}),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (core_tdata),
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

  assign m_axis_tdata = core_tdata[15:0];

endmodule
