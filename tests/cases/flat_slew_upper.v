// ---------------------------------------------------------------------------
// flat_slew_upper.v  partition whose first cells take the long wire
// ---------------------------------------------------------------------------

module ferret_upper (core_clk, link_read_enable, link_read_row, link_read_data);
  input  core_clk;
  input  link_read_enable;
  input  link_read_row;
  output link_read_data;

  wire enable;
  wire row;
  wire match;
  wire match_q;

  BUFx2_ASAP7_75t_R    input1 (.A(link_read_enable), .Y(enable));
  BUFx2_ASAP7_75t_R    input2 (.A(link_read_row), .Y(row));
  AND2x2_ASAP7_75t_R   compare (.A(enable), .B(row), .Y(match));
  DFFHQNx1_ASAP7_75t_R match_reg (.CLK(core_clk), .D(match), .QN(match_q));
  BUFx2_ASAP7_75t_R    output1 (.A(match_q), .Y(link_read_data));
endmodule
