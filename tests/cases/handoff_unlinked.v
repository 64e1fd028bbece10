// ---------------------------------------------------------------------------
// handoff_unlinked.v  partition netlist with a cell no view defines
// ---------------------------------------------------------------------------

module ferret_upper (core_clk, test_mode);
  input core_clk;
  input test_mode;

  ferret_missing_cell u_missing (.A(core_clk), .B(test_mode));
endmodule
