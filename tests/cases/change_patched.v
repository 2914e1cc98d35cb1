/* change_patched.v : patched synthesis netlist of the change's small case */
module change_top(clk, rst, a, b, c, d, scan_en, scan_in, scan_out, y);
  input clk;
  input rst;
  input a;
  input b;
  input c;
  input d;
  input scan_en;
  input scan_in;
  output scan_out;
  output [1:0] y;
  wire ack1_old;
  wire select;
  wire saturated;
  wire ack1_d;
  wire ack1_qn;
  wire ack2_old;
  wire ack2_d;
  wire ack2_qn;
  wire idle_qn;
  wire saturated_set;
  wire rst_n;
  wire saturated_d;
  wire saturated_qn;
  AND2x2_ASAP7_75t_L _101_ (
    .Y(ack1_old),
    .A(a),
    .B(b)
  );
  NOR2x1_ASAP7_75t_L _102_ (
    .Y(select),
    .A(c),
    .B(d)
  );
  INVx1_ASAP7_75t_L _103_ (
    .Y(saturated),
    .A(saturated_qn)
  );
  AO21x1_ASAP7_75t_L _104_ (
    .Y(ack1_d),
    .A1(saturated),
    .A2(select),
    .B(ack1_old)
  );
  DFFHQNx1_ASAP7_75t_L \u_stat.ack[1]$_DFF_P_  (
    .QN(ack1_qn),
    .CLK(clk),
    .D(ack1_d)
  );
  OR2x2_ASAP7_75t_L _105_ (
    .Y(ack2_old),
    .A(b),
    .B(c)
  );
  XOR2x2_ASAP7_75t_L _106_ (
    .Y(ack2_d),
    .A(ack2_old),
    .B(saturated)
  );
  DFFHQNx1_ASAP7_75t_L \u_stat.ack[2]$_DFF_P_  (
    .QN(ack2_qn),
    .CLK(clk),
    .D(ack2_d)
  );
  DFFHQNx1_ASAP7_75t_L \u_stat.idle$_DFF_P_  (
    .QN(idle_qn),
    .CLK(clk),
    .D(select)
  );
  AO21x1_ASAP7_75t_L _107_ (
    .Y(saturated_set),
    .A1(a),
    .A2(d),
    .B(saturated)
  );
  INVx1_ASAP7_75t_L _108_ (
    .Y(rst_n),
    .A(rst)
  );
  AND2x2_ASAP7_75t_L _109_ (
    .Y(saturated_d),
    .A(saturated_set),
    .B(rst_n)
  );
  DFFHQNx1_ASAP7_75t_L \u_stat.saturated$_DFF_P_  (
    .QN(saturated_qn),
    .CLK(clk),
    .D(saturated_d)
  );
  INVx1_ASAP7_75t_L _110_ (
    .Y(y[0]),
    .A(ack1_qn)
  );
  INVx1_ASAP7_75t_L _111_ (
    .Y(y[1]),
    .A(ack2_qn)
  );
  BUFx2_ASAP7_75t_L _112_ (
    .Y(scan_out),
    .A(idle_qn)
  );
endmodule
