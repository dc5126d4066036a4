// ----------------------------------------------------------------------------
// copy_other_enable.v : a clock gate copy on another enable
// ----------------------------------------------------------------------------
module gate_copy (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input d;
  output q;
  wire clk_sram;
  wire clk_regs;
  wire enable_buffered;
  wire gated_sram;
  wire gated_regs;
  wire regs_leaf;

  BUFx24_ASAP7_75t_L clktrunk_sram (.A(clk), .Y(clk_sram));
  BUFx24_ASAP7_75t_L clktrunk_root (.A(clk), .Y(clk_regs));
  BUFx2_ASAP7_75t_L enable_buffer (.A(enable), .Y(enable_buffered));
  ICGx8DC_ASAP7_75t_SL \u_gate.u_cell  (.GCLK(gated_sram), .CLK(clk_sram), .ENA(enable), .SE(scan_en));
  ICGx6p67DC_ASAP7_75t_SL clkgate_u_gate_u_cell (.GCLK(gated_regs), .CLK(clk_regs), .ENA(d), .SE(scan_en));
  BUFx12f_ASAP7_75t_SL clkbuf_leaf (.A(gated_regs), .Y(regs_leaf));
  DFFHQNx1_ASAP7_75t_L q_reg (.CLK(regs_leaf), .D(d), .QN(q));
endmodule
