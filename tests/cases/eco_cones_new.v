/* eco_cones_new.v : changed netlist of the cone finder's small case */
module eco_top(clk, clear, a, b, en, y, q);
  input clk;
  input clear;
  input a;
  input b;
  input en;
  output y;
  output [1:0] q;
  wire clk_n;
  wire clk_buf;
  wire gclk;
  wire count_qn;
  wire count_n;
  wire count_x;
  wire clear_n;
  wire count_d;
  wire a_n;
  wire b_n;
  wire flag_d;
  wire flag_qn;
  wire new_d;
  wire new_qn;
  wire zero;
  wire data_qn;
  wire [45:0] rd;
  INVx1_ASAP7_75t_L _11_ (
    .Y(clk_n),
    .A(clk)
  );
  INVx2_ASAP7_75t_L _12_ (
    .Y(clk_buf),
    .A(clk_n)
  );
  ICGx2_ASAP7_75t_L \u_stat.u_gate.u_cell  (
    .GCLK(gclk),
    .CLK(clk_buf),
    .ENA(en),
    .SE(b)
  );
  INVx1_ASAP7_75t_L _13_ (
    .Y(count_n),
    .A(count_qn)
  );
  XOR2x2_ASAP7_75t_L _14_ (
    .Y(count_x),
    .A(count_n),
    .B(en)
  );
  INVx1_ASAP7_75t_L _15_ (
    .Y(clear_n),
    .A(clear)
  );
  AND2x2_ASAP7_75t_L _16_ (
    .Y(count_d),
    .A(count_x),
    .B(clear_n)
  );
  DFFHQNx1_ASAP7_75t_L \u_stat.count[0]$_SDFFE_PP0P_  (
    .QN(count_qn),
    .CLK(clk_buf),
    .D(count_d)
  );
  INVx1_ASAP7_75t_L _17_ (
    .Y(a_n),
    .A(a)
  );
  INVx1_ASAP7_75t_L _18_ (
    .Y(b_n),
    .A(b)
  );
  OR2x2_ASAP7_75t_L _19_ (
    .Y(flag_d),
    .A(a_n),
    .B(b_n)
  );
  DFFHQNx1_ASAP7_75t_L \u_stat.flag$_DFF_P_  (
    .QN(flag_qn),
    .CLK(clk),
    .D(flag_d)
  );
  TIELOx1_ASAP7_75t_L _20_ (
    .L(zero)
  );
  AO21x1_ASAP7_75t_L _21_ (
    .Y(new_d),
    .A1(a),
    .A2(clear),
    .B(zero)
  );
  DFFHQNx1_ASAP7_75t_L \u_stat.new_reg$_DFF_P_  (
    .QN(new_qn),
    .CLK(gclk),
    .D(new_d)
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
  BUFx2_ASAP7_75t_L _22_ (
    .Y(y),
    .A(count_n)
  );
  INVx1_ASAP7_75t_L _23_ (
    .Y(q[1]),
    .A(new_qn)
  );
  INVx1_ASAP7_75t_L _24_ (
    .Y(q[0]),
    .A(data_qn)
  );
endmodule
