// ----------------------------------------------------------------------------
// scan_small.v : 19 scan flip-flops in 16 stitched chains
// ----------------------------------------------------------------------------

module smr (clk, rst_n, s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tvalid, s_axis_tready,
    m_axis_tdata, m_axis_tlast, m_axis_tvalid, m_axis_tready, sts_busy, err_cfg, err_row,
    scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input [255:0] s_axis_tdata;
  input s_axis_tuser;
  input s_axis_tlast;
  input s_axis_tvalid;
  output s_axis_tready;
  output [31:0] m_axis_tdata;
  output m_axis_tlast;
  output m_axis_tvalid;
  input m_axis_tready;
  output sts_busy;
  output err_cfg;
  output err_row;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire clk_late;
  wire zero;
  wire [2:0] chain_0;
  wire [1:0] chain_1;
  wire chain_0_buffered;
  wire chain_1_buffered;
  wire chain_2_inverted;

  // a clock buffer ahead of half the flip-flops
  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_late));
  TIELOx1_ASAP7_75t_L tie (.L(zero));

  // chain 0: three flip-flops and a buffer
  SDFHx1_ASAP7_75t_L chain_0_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0[0]));
  BUFx2_ASAP7_75t_L chain_0_buffer (.A(chain_0[0]), .Y(chain_0_buffered));
  SDFHx1_ASAP7_75t_L chain_0_1 (.CLK(clk_late), .D(zero), .SE(scan_en), .SI(chain_0_buffered), .QN(chain_0[1]));
  SDFHx1_ASAP7_75t_L chain_0_2 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain_0[1]), .QN(chain_0[2]));
  assign scan_out[0] = chain_0[2];

  // chain 1: two flip-flops and a buffer
  SDFHx1_ASAP7_75t_L chain_1_0 (.CLK(clk_late), .D(zero), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1[0]));
  BUFx2_ASAP7_75t_L chain_1_buffer (.A(chain_1[0]), .Y(chain_1_buffered));
  SDFHx1_ASAP7_75t_L chain_1_1 (.CLK(clk), .D(zero), .SE(scan_en), .SI(chain_1_buffered), .QN(chain_1[1]));
  assign scan_out[1] = chain_1[1];

  // chain 2: one flip-flop and an inverter
  SDFHx1_ASAP7_75t_L chain_2_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[2]), .QN(chain_2_inverted));
  INVx1_ASAP7_75t_L chain_2_inverter (.A(chain_2_inverted), .Y(scan_out[2]));

  // chains 3 to 15: one flip-flop each
  SDFHx1_ASAP7_75t_L chain_3_0 (.CLK(clk_late), .D(zero), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_L chain_4_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_L chain_5_0 (.CLK(clk_late), .D(zero), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_L chain_6_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_L chain_7_0 (.CLK(clk_late), .D(zero), .SE(scan_en), .SI(scan_in[7]), .QN(scan_out[7]));
  SDFHx1_ASAP7_75t_L chain_8_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[8]), .QN(scan_out[8]));
  SDFHx1_ASAP7_75t_L chain_9_0 (.CLK(clk_late), .D(zero), .SE(scan_en), .SI(scan_in[9]), .QN(scan_out[9]));
  SDFHx1_ASAP7_75t_L chain_10_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[10]), .QN(scan_out[10]));
  SDFHx1_ASAP7_75t_L chain_11_0 (.CLK(clk_late), .D(zero), .SE(scan_en), .SI(scan_in[11]), .QN(scan_out[11]));
  SDFHx1_ASAP7_75t_L chain_12_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[12]), .QN(scan_out[12]));
  SDFHx1_ASAP7_75t_L chain_13_0 (.CLK(clk_late), .D(zero), .SE(scan_en), .SI(scan_in[13]), .QN(scan_out[13]));
  SDFHx1_ASAP7_75t_L chain_14_0 (.CLK(clk), .D(zero), .SE(scan_en), .SI(scan_in[14]), .QN(scan_out[14]));
  SDFHx1_ASAP7_75t_L chain_15_0 (.CLK(clk_late), .D(zero), .SE(scan_en), .SI(scan_in[15]), .QN(scan_out[15]));

endmodule
