// ----------------------------------------------------------------------------
// scan_capture_small.v : 22 scan flip-flops with logic, gate and macro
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
  wire clk_gated;
  wire one;
  wire gate_enable;
  wire [63:0] rdata;
  wire [6:0] address;
  wire [2:0] chain_0;
  wire [2:0] chain_1;
  wire [1:0] chain_2;
  wire [1:0] chain_3;
  wire [15:4] single;
  wire [15:0] d;
  wire [3:0] sum;
  wire [3:0] carry;
  wire chain_0_buffered;
  wire chain_0_inverted;
  wire chain_2_buffered;
  wire scan_out_1_inverted;
  wire rst_n_inverted;
  wire ren;
  wire wen;
  wire d_0_1;
  wire d_0_2;
  wire d_1_0;
  wire d_1_1;
  wire d_1_2;
  wire d_2_0;
  wire d_2_1;
  wire d_3_0;
  wire d_3_1;

  // clock buffer, clock gate and ties
  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_late));
  OR2x2_ASAP7_75t_L gate_or (.A(single[4]), .B(single[5]), .Y(gate_enable));
  ICGx1_ASAP7_75t_L clock_gate (.CLK(clk_late), .ENA(gate_enable), .SE(scan_en), .GCLK(clk_gated));
  TIEHIx1_ASAP7_75t_L tie (.H(one));
  assign address[6:3] = 4'b0101;

  // macro: written from the data input, read into chains 0 to 3
  BUFx2_ASAP7_75t_L ren_buffer (.A(chain_2[0]), .Y(ren));
  INVx1_ASAP7_75t_L wen_inverter (.A(single[6]), .Y(wen));
  fakeregfile_128x64 u_macro (.rdata_out(rdata), .rclk(clk_gated), .wclk(clk_gated), .ren_in(ren),
      .wen_in(wen), .raddr_in(address), .waddr_in({address[6:3], chain_0[0], address[1:0]}),
      .wdata_in(s_axis_tdata[63:0]), .wmask_in({64{one}}));
  assign address[0] = chain_0[1];
  assign address[1] = chain_2[1];
  assign address[2] = single[8];

  // logic ahead of chains 0 to 3
  XOR2x2_ASAP7_75t_L d_0_0_xor (.A(s_axis_tdata[0]), .B(rdata[0]), .Y(d[0]));
  FAx1_ASAP7_75t_L adder_0 (.A(chain_0[0]), .B(chain_1[0]), .CI(s_axis_tvalid), .SN(sum[0]), .CON(carry[0]));
  INVx1_ASAP7_75t_L d_0_1_inverter (.A(sum[0]), .Y(d_0_1));
  INVx1_ASAP7_75t_L d_0_2_inverter (.A(carry[0]), .Y(d_0_2));
  AND2x2_ASAP7_75t_L d_1_0_and (.A(chain_0[2]), .B(rdata[1]), .Y(d_1_0));
  AO21x1_ASAP7_75t_L d_1_1_ao (.A1(chain_1[0]), .A2(m_axis_tready), .B(chain_0[1]), .Y(d_1_1));
  NAND2xp5_ASAP7_75t_L d_1_2_nand (.A(chain_1[1]), .B(rdata[63]), .Y(d_1_2));
  NAND2xp5_ASAP7_75t_L d_2_0_nand (.A(chain_2[1]), .B(s_axis_tuser), .Y(d_2_0));
  MAJx2_ASAP7_75t_L d_2_1_majority (.A(chain_0[0]), .B(chain_1[1]), .C(rdata[2]), .Y(d_2_1));
  XNOR2xp5_ASAP7_75t_L d_3_0_xnor (.A(rdata[62]), .B(s_axis_tlast), .Y(d_3_0));
  OA21x2_ASAP7_75t_L d_3_1_oa (.A1(chain_3[0]), .A2(single[9]), .B(s_axis_tdata[255]), .Y(d_3_1));

  // chain 0: three flip-flops, a buffer and an inverter
  SDFHx1_ASAP7_75t_L chain_0_0 (.CLK(clk), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0[0]));
  BUFx2_ASAP7_75t_L chain_0_buffer (.A(chain_0[0]), .Y(chain_0_buffered));
  SDFHx1_ASAP7_75t_L chain_0_1 (.CLK(clk_late), .D(d_0_1), .SE(scan_en), .SI(chain_0_buffered), .QN(chain_0[1]));
  INVx1_ASAP7_75t_L chain_0_inverter (.A(chain_0[1]), .Y(chain_0_inverted));
  SDFHx2_ASAP7_75t_L chain_0_2 (.CLK(clk), .D(d_0_2), .SE(scan_en), .SI(chain_0_inverted), .QN(chain_0[2]));
  assign scan_out[0] = chain_0[2];

  // chain 1: three gated flip-flops, direct links
  SDFHx1_ASAP7_75t_L chain_1_0 (.CLK(clk_gated), .D(d_1_0), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1[0]));
  SDFHx1_ASAP7_75t_L chain_1_1 (.CLK(clk_gated), .D(d_1_1), .SE(scan_en), .SI(chain_1[0]), .QN(chain_1[1]));
  SDFHx1_ASAP7_75t_L chain_1_2 (.CLK(clk_gated), .D(d_1_2), .SE(scan_en), .SI(chain_1[1]), .QN(chain_1[2]));
  INVx1_ASAP7_75t_L scan_out_1_inverter (.A(chain_1[2]), .Y(scan_out_1_inverted));
  BUFx2_ASAP7_75t_L scan_out_1_buffer (.A(scan_out_1_inverted), .Y(scan_out[1]));

  // chain 2: two flip-flops, one gated
  SDFHx1_ASAP7_75t_L chain_2_0 (.CLK(clk), .D(d_2_0), .SE(scan_en), .SI(scan_in[2]), .QN(chain_2[0]));
  BUFx2_ASAP7_75t_L chain_2_buffer (.A(chain_2[0]), .Y(chain_2_buffered));
  SDFHx1_ASAP7_75t_L chain_2_1 (.CLK(clk_gated), .D(d_2_1), .SE(scan_en), .SI(chain_2_buffered), .QN(chain_2[1]));
  assign scan_out[2] = chain_2[1];

  // chain 3: two flip-flops
  SDFHx1_ASAP7_75t_L chain_3_0 (.CLK(clk_late), .D(d_3_0), .SE(scan_en), .SI(scan_in[3]), .QN(chain_3[0]));
  SDFHx3_ASAP7_75t_L chain_3_1 (.CLK(clk_gated), .D(d_3_1), .SE(scan_en), .SI(chain_3[0]), .QN(chain_3[1]));
  assign scan_out[3] = chain_3[1];

  // chains 4 to 15: one flip-flop each
  INVx1_ASAP7_75t_L rst_n_inverter (.A(rst_n), .Y(rst_n_inverted));
  OR2x2_ASAP7_75t_L d_4_or (.A(s_axis_tvalid), .B(chain_3[0]), .Y(d[4]));
  BUFx2_ASAP7_75t_L d_5_buffer (.A(rst_n_inverted), .Y(d[5]));
  AND2x2_ASAP7_75t_L d_6_and (.A(s_axis_tdata[100]), .B(chain_0[1]), .Y(d[6]));
  XOR2x2_ASAP7_75t_L d_7_xor (.A(s_axis_tdata[7]), .B(rdata[7]), .Y(d[7]));
  FAx1_ASAP7_75t_L adder_1 (.A(single[8]), .B(rdata[8]), .CI(s_axis_tdata[8]), .SN(sum[1]), .CON(carry[1]));
  INVx1_ASAP7_75t_L d_8_inverter (.A(sum[1]), .Y(d[8]));
  INVx1_ASAP7_75t_L d_9_inverter (.A(carry[1]), .Y(d[9]));
  AO21x1_ASAP7_75t_L d_10_ao (.A1(rdata[10]), .A2(single[11]), .B(s_axis_tdata[10]), .Y(d[10]));
  XOR2x2_ASAP7_75t_L d_11_xor (.A(single[10]), .B(single[12]), .Y(d[11]));
  NAND2xp5_ASAP7_75t_L d_12_nand (.A(m_axis_tready), .B(chain_2[0]), .Y(d[12]));
  XNOR2xp5_ASAP7_75t_L d_13_xnor (.A(rdata[13]), .B(single[14]), .Y(d[13]));
  MAJx2_ASAP7_75t_L d_14_majority (.A(s_axis_tdata[14]), .B(single[15]), .C(rdata[14]), .Y(d[14]));
  OR2x2_ASAP7_75t_L d_15_or (.A(s_axis_tdata[15]), .B(chain_1[2]), .Y(d[15]));

  SDFHx1_ASAP7_75t_L single_4 (.CLK(clk_late), .D(d[4]), .SE(scan_en), .SI(scan_in[4]), .QN(single[4]));
  SDFHx1_ASAP7_75t_L single_5 (.CLK(clk), .D(d[5]), .SE(scan_en), .SI(scan_in[5]), .QN(single[5]));
  SDFHx1_ASAP7_75t_L single_6 (.CLK(clk_gated), .D(d[6]), .SE(scan_en), .SI(scan_in[6]), .QN(single[6]));
  SDFHx1_ASAP7_75t_L single_7 (.CLK(clk), .D(d[7]), .SE(scan_en), .SI(scan_in[7]), .QN(single[7]));
  SDFHx1_ASAP7_75t_L single_8 (.CLK(clk_gated), .D(d[8]), .SE(scan_en), .SI(scan_in[8]), .QN(single[8]));
  SDFHx1_ASAP7_75t_L single_9 (.CLK(clk_late), .D(d[9]), .SE(scan_en), .SI(scan_in[9]), .QN(single[9]));
  SDFHx1_ASAP7_75t_L single_10 (.CLK(clk_gated), .D(d[10]), .SE(scan_en), .SI(scan_in[10]), .QN(single[10]));
  SDFHx1_ASAP7_75t_L single_11 (.CLK(clk), .D(d[11]), .SE(scan_en), .SI(scan_in[11]), .QN(single[11]));
  SDFHx1_ASAP7_75t_L single_12 (.CLK(clk_gated), .D(d[12]), .SE(scan_en), .SI(scan_in[12]), .QN(single[12]));
  SDFHx1_ASAP7_75t_L single_13 (.CLK(clk_late), .D(d[13]), .SE(scan_en), .SI(scan_in[13]), .QN(single[13]));
  SDFHx1_ASAP7_75t_L single_14 (.CLK(clk_gated), .D(d[14]), .SE(scan_en), .SI(scan_in[14]), .QN(single[14]));
  SDFHx1_ASAP7_75t_L single_15 (.CLK(clk), .D(d[15]), .SE(scan_en), .SI(scan_in[15]), .QN(single[15]));
  assign scan_out[15:4] = single[15:4];

endmodule
