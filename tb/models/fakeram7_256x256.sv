// ---------------------------------------------------------------------------
// fakeram7_256x256.sv  simulation model of the 256x256 SRAM macro
// ---------------------------------------------------------------------------

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import ferret_model::fail;

  logic [255:0] memory [256];
  logic [255:0] read_word;
  logic         read_valid;
  logic [7:0]   noise;

  // Supply and injected fault
  bit          switched;
  int unsigned losses_seen;
  logic        lost;
  bit          faulty;
  int          fault_row;
  int          fault_bit;
  bit          fault_value;

  initial begin
    string path;
    string bank;
    path     = $sformatf("%m");
    switched = ferret_model::on_vdd_q(path);
    faulty   = ferret_model::sram_fault(bank, fault_row, fault_bit, fault_value) &&
               bank == ferret_model::bank_name(path);
    if (faulty && !(fault_row >= 0 && fault_row <= 255 && fault_bit >= 0 && fault_bit <= 255))
      fail($sformatf("%m: no cell at row %0d, bit %0d", fault_row, fault_bit));
  end

  function automatic logic [255:0] random_word();
    for (int part = 0; part < 8; part++)
      random_word[part*32 +: 32] = $urandom;
  endfunction

  // Word as the cells hold it
  function automatic logic [255:0] stored(input logic [7:0] row);
    stored = memory[row];
    if (faulty && int'(row) == fault_row)
      stored[fault_bit] = fault_value;
  endfunction

  // Rows that an address with unknown bits may select
  function automatic bit reachable(input int row);
    for (int index = 0; index < 8; index++)
      if (!$isunknown(addr_in[index]) && addr_in[index] != row[index])
        return 1'b0;
    return 1'b1;
  endfunction

  // Write
  // A macro on VDD_Q comes back from a loss of the rail with random
  // contents, which the model applies at its first clock edge after it.
  // Four-state checks ask for unknown contents instead, shown at the output
  // from the loss itself. A write that may or may not happen, or whose row
  // is unknown, leaves every row that it may reach unknown.
  assign lost = switched && ferret_model::vdd_q_loss_unknown && losses_seen != ferret_model::vdd_q_losses;

  always_ff @(posedge clk) begin
    if (switched && losses_seen != ferret_model::vdd_q_losses) begin
      losses_seen <= ferret_model::vdd_q_losses;
      for (int row = 0; row < 256; row++)
        if (ferret_model::vdd_q_loss_unknown)
          memory[row] <= 'x;
        else
          memory[row] <= random_word();
    end
    if (ce_in !== 1'b0 && we_in !== 1'b0 && ($isunknown(ce_in) || $isunknown(we_in) || $isunknown(addr_in))) begin
      for (int row = 0; row < 256; row++)
        if (reachable(row))
          memory[row] <= 'x;
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // Read
  always_ff @(posedge clk) begin
    read_valid <= ce_in && !we_in;
    noise      <= noise + 8'd1;
    if (lost) begin
      read_word <= 'x;
    end else if (ce_in && !we_in) begin
      read_word <= stored(addr_in);
    end
  end

  // Clock with the rail down, reported once
  // The partition clock stops before the power request falls and starts
  // only once the rail is reported on (interface datasheet, section 7.2).
  bit clocked_down;

  always_ff @(posedge clk) begin
    if (switched && ferret_model::vdd_q_modelled && !ferret_model::vdd_q_up && !clocked_down) begin
      fail($sformatf("%m clocked with VDD_Q down"));
      clocked_down <= 1'b1;
    end
  end

  // Outside the cycle after a read, the last word is shown XOR a pattern that
  // is never zero and changes every cycle, so a late sample reads wrong data.
  assign rd_out = lost ? 'x : read_valid ? read_word : read_word ^ {16{~noise, noise}};

endmodule
