// ---------------------------------------------------------------------------
// sram_supply.sv  supply state for the macro models in own checks
// ---------------------------------------------------------------------------

// The macro models take the VDD_Q state and injected faults from the bench's
// reference model package. The own checks drive no regulator and inject no
// fault, so this package of the same name keeps every macro powered, with
// its contents, and fault-free.
package ferret_model;

  bit          vdd_q_modelled = 1'b0;
  bit          vdd_q_up       = 1'b1;
  int unsigned vdd_q_losses   = 0;

  function automatic void fail(string message);
    $error("%s", message);
  endfunction

  function automatic bit on_vdd_q(string path);
    return 1'b0;
  endfunction

  function automatic string bank_name(string path);
    return "";
  endfunction

  // Icarus takes no output arguments of a function, so these are inputs
  // here and the model's fault settings keep their defaults
  function automatic bit sram_fault(input string bank, input int row, input int bit_index,
                                    input bit value);
    return 1'b0;
  endfunction

endpackage
