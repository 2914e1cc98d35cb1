/* change_mapped_other_kind.v : mapped cones with a cell of no spare kind */
module change_cones(n_a, n_ack2_old, n_d, n_data_u_stat_ack_1_, n_rst, n_saturated_qn, n_start__03__Y, d_n_ack2_d,
    d_n_rect_u_stat_ack_1_, d_n_saturated_d);
  input n_a;
  input n_ack2_old;
  input n_d;
  input n_data_u_stat_ack_1_;
  input n_rst;
  input n_saturated_qn;
  input n_start__03__Y;
  output d_n_ack2_d;
  output d_n_rect_u_stat_ack_1_;
  output d_n_saturated_d;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  INVx1_ASAP7_75t_L _08_ (
    .Y(_02_),
    .A(n_saturated_qn)
  );
  AO21x1_ASAP7_75t_L _09_ (
    .Y(_03_),
    .A1(n_a),
    .A2(n_d),
    .B(_02_)
  );
  INVx1_ASAP7_75t_L _10_ (
    .Y(_04_),
    .A(_03_)
  );
  NOR2x1_ASAP7_75t_L _11_ (
    .Y(d_n_saturated_d),
    .A(n_rst),
    .B(_04_)
  );
  INVx1_ASAP7_75t_L _12_ (
    .Y(_05_),
    .A(n_data_u_stat_ack_1_)
  );
  NAND2x1_ASAP7_75t_L _13_ (
    .Y(_06_),
    .A(n_start__03__Y),
    .B(_02_)
  );
  NAND2x1_ASAP7_75t_L _14_ (
    .Y(d_n_rect_u_stat_ack_1_),
    .A(_05_),
    .B(_06_)
  );
  XOR2x2_ASAP7_75t_L _15_ (
    .Y(d_n_ack2_d),
    .A(_02_),
    .B(n_ack2_old)
  );
endmodule
