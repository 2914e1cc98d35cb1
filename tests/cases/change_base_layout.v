/* change_base_layout.v : base layout netlist of the change's small case */
module change_top (clk,
    rst,
    a,
    b,
    c,
    d,
    scan_en,
    scan_in,
    scan_out,
    y);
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

 wire clknet_0_clk;
 wire ack1_d;
 wire ack1_qn;
 wire ack2_d;
 wire ack2_qn;
 wire idle_d;
 wire idle_qn;
 wire spare_0_tie;
 wire spare_0_sdfh_0_scan;

 BUFx4f_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 AND2x2_ASAP7_75t_L _01_ (.A(a),
    .B(b),
    .Y(ack1_d));
 OR2x2_ASAP7_75t_L _02_ (.A(b),
    .B(c),
    .Y(ack2_d));
 NOR2x1_ASAP7_75t_L _03_ (.A(c),
    .B(d),
    .Y(idle_d));
 SDFHx1_ASAP7_75t_L \u_stat.ack[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(ack1_qn),
    .D(ack1_d),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L spare_0_sdfh_0 (.CLK(clknet_0_clk),
    .QN(spare_0_sdfh_0_scan),
    .D(spare_0_tie),
    .SE(scan_en),
    .SI(ack1_qn));
 SDFHx1_ASAP7_75t_L \u_stat.ack[2]$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(ack2_qn),
    .D(ack2_d),
    .SE(scan_en),
    .SI(spare_0_sdfh_0_scan));
 SDFHx1_ASAP7_75t_L \u_stat.idle$_DFF_P_  (.CLK(clknet_0_clk),
    .QN(idle_qn),
    .D(idle_d),
    .SE(scan_en),
    .SI(ack2_qn));
 TIELOx1_ASAP7_75t_L spare_0_tielo (.L(spare_0_tie));
 INVx1_ASAP7_75t_L _04_ (.A(ack1_qn),
    .Y(y[0]));
 INVx1_ASAP7_75t_L _05_ (.A(ack2_qn),
    .Y(y[1]));
 BUFx2_ASAP7_75t_L _06_ (.A(idle_qn),
    .Y(scan_out));
endmodule
