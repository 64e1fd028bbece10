// ---------------------------------------------------------------------------
// sram_supply.sv  supply state for the macro models in own checks
// ---------------------------------------------------------------------------

// The macro models take the VDD_Q state and injected faults from the bench's
// reference model package. The own checks inject no fault, and only the
// domain-off run drives the rail, through set_rail. Until a run does, every
// macro stays powered with its contents, as the scan and xprop runs need.
// A macro of the partition comes back from a loss of VDD_Q with unknown
// words.
package ferret_model;

  bit          vdd_q_modelled     = 1'b0;
  bit          vdd_q_up           = 1'b1;
  int unsigned vdd_q_losses       = 0;
  bit          vdd_q_loss_unknown = 1'b1;
  int unsigned failures           = 0;

  function automatic void fail(string message);
    failures++;
    $display("FAIL macro model: %s", message);
  endfunction

  // Icarus takes no assignment to a package variable from a module
  function automatic void set_rail(bit modelled, bit up);
    if (vdd_q_up && !up)
      vdd_q_losses++;
    vdd_q_up       = up;
    vdd_q_modelled = modelled;
  endfunction

  // The power intent puts the partition instance u_upper on VDD_Q
  function automatic bit on_vdd_q(string path);
    for (int i = 0; i + 8 <= path.len(); i++)
      if (path.substr(i, i + 7) == "u_upper.")
        return 1'b1;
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
