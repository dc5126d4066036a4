// ----------------------------------------------------------------------------
// abstract_top_l1.v : one smr_l1 macro with every port led out
// ----------------------------------------------------------------------------

module abstract_top (clk,
    err_cfg,
    err_row,
    m_axis_tlast,
    m_axis_tready,
    m_axis_tvalid,
    rst_n,
    s_axis_tlast,
    s_axis_tready,
    s_axis_tuser,
    s_axis_tvalid,
    scan_en,
    sts_busy,
    m_axis_tdata,
    s_axis_tdata,
    scan_in,
    scan_out);
  input            clk;
  output           err_cfg;
  output           err_row;
  output           m_axis_tlast;
  input            m_axis_tready;
  output           m_axis_tvalid;
  input            rst_n;
  input            s_axis_tlast;
  output           s_axis_tready;
  input            s_axis_tuser;
  input            s_axis_tvalid;
  input            scan_en;
  output           sts_busy;
  output [15:0]    m_axis_tdata;
  input  [127:0]   s_axis_tdata;
  input  [15:0]    scan_in;
  output [15:0]    scan_out;

  smr_l1 u_smr (
    .clk           (clk),
    .err_cfg       (err_cfg),
    .err_row       (err_row),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .m_axis_tvalid (m_axis_tvalid),
    .rst_n         (rst_n),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .scan_en       (scan_en),
    .sts_busy      (sts_busy),
    .m_axis_tdata  (m_axis_tdata),
    .s_axis_tdata  (s_axis_tdata),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
