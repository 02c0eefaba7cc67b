// Small case of the flat chip-level timing's self-test (checks/flat_timing.py --self-test): two clocks
// with their port buffers, a register gated by a clock gate, inner paths, and one input and one output
// of each clock. Cells of the ASAP7 library.
module flat_mini (clk, reg_clk, scan_en, scan_mode, din, dout, rin, rout);
  input clk;
  input reg_clk;
  input scan_en;
  input scan_mode;
  input din;
  output dout;
  input rin;
  output rout;
  wire ck, rck, gck, din_b, q1n, q1d, q2n, q3n, en, q4n, rin_b;
  BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(ck));
  BUFx4_ASAP7_75t_L clkbuf_0_reg_clk (.A(reg_clk), .Y(rck));
  BUFx4_ASAP7_75t_L in_buf (.A(din), .Y(din_b));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(ck), .D(din_b), .QN(q1n));
  INVx1_ASAP7_75t_R d12 (.A(q1n), .Y(q1d));
  ICGx1_ASAP7_75t_R gate (.CLK(ck), .ENA(en), .SE(scan_en), .GCLK(gck));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(gck), .D(q1d), .QN(q2n));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(ck), .D(q2n), .QN(q3n));
  INVx1_ASAP7_75t_R en_inv (.A(q3n), .Y(en));
  INVx1_ASAP7_75t_R out_inv (.A(q3n), .Y(dout));
  BUFx4_ASAP7_75t_L rin_buf (.A(rin), .Y(rin_b));
  DFFHQNx1_ASAP7_75t_R r4 (.CLK(rck), .D(rin_b), .QN(q4n));
  INVx1_ASAP7_75t_R rout_inv (.A(q4n), .Y(rout));
endmodule
