// ---------------------------------------------------------------------------
// flat_slew_top.v  top with one long wire into the partition
// ---------------------------------------------------------------------------

module ferret_drs (core_clk, row_in, data_out);
  input  core_clk;
  input  row_in;
  output data_out;

  wire row_q;
  wire row_far;
  wire data_q;

  DFFHQNx1_ASAP7_75t_R row_reg (.CLK(core_clk), .D(row_in), .QN(row_q));
  BUFx4_ASAP7_75t_R    row_drv (.A(row_q), .Y(row_far));
  ferret_upper u_upper (.core_clk(core_clk), .link_read_enable(row_far), .link_read_row(row_far),
                        .link_read_data(data_q));
  BUFx2_ASAP7_75t_R    data_buf (.A(data_q), .Y(data_out));
endmodule
