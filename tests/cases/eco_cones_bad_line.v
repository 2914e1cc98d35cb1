/* eco_cones_bad_line.v : cone finder case with an expression in an assign */
module eco_top(clk, clear, a, b, en, y, q);
  input clk;
  input clear;
  input a;
  input b;
  input en;
  output y;
  output [1:0] q;
  wire clk_buf;
  wire gclk;
  wire count_qn;
  wire count_n;
  wire count_d;
  wire flag_d;
  wire flag_qn;
  wire old_d;
  wire old_qn;
  wire data_qn;
  wire [45:0] rd;
  BUFx2_ASAP7_75t_L _01_ (
    .Y(clk_buf),
    .A(clk)
  );
  ICGx2_ASAP7_75t_L \u_stat.u_gate.u_cell  (
    .GCLK(gclk),
    .CLK(clk_buf),
    .ENA(en),
    .SE(b)
  );
  INVx1_ASAP7_75t_L _02_ (
    .Y(count_n),
    .A(count_qn)
  );
  XOR2x2_ASAP7_75t_L _03_ (
    .Y(count_d),
    .A(count_n),
    .B(en)
  );
  DFFHQNx1_ASAP7_75t_L \u_stat.count[0]$_DFFE_PP_  (
    .QN(count_qn),
    .CLK(clk_buf),
    .D(count_d)
  );
  NAND2x1_ASAP7_75t_L _04_ (
    .Y(flag_d),
    .A(a),
    .B(b)
  );
  DFFHQNx1_ASAP7_75t_L \u_stat.flag$_DFF_P_  (
    .QN(flag_qn),
    .CLK(clk),
    .D(flag_d)
  );
  AND2x2_ASAP7_75t_L _05_ (
    .Y(old_d),
    .A(a),
    .B(en)
  );
  DFFHQNx1_ASAP7_75t_L \u_stat.old_only$_DFF_P_  (
    .QN(old_qn),
    .CLK(gclk),
    .D(old_d)
  );
  fakeram_32x46 \u_stat.u_ram.u_macro  (
    .clk(clk),
    .rd_out(rd),
    .we_in(en),
    .ce_in(1'b1),
    .addr_in({ a, b, 2'b01, flag_qn }),
    .wd_in({ 44'h0, a, b })
  );
  DFFHQNx2_ASAP7_75t_L \u_stat.data_q$_DFF_P_  (
    .QN(data_qn),
    .CLK(clk),
    .D(rd[3])
  );
  assign y = count_n & en;
  INVx1_ASAP7_75t_L _07_ (
    .Y(q[1]),
    .A(old_qn)
  );
  INVx1_ASAP7_75t_L _08_ (
    .Y(q[0]),
    .A(data_qn)
  );
endmodule
