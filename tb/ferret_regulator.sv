// ---------------------------------------------------------------------------
// ferret_regulator.sv  board regulator model for VDD_Q
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module ferret_regulator (
  input  logic pm_clk,
  input  logic enable,
  input  logic pm_q_on_req,
  output logic pm_q_on_ack,
  input  int   up_cycles,
  input  int   down_cycles
);

  import ferret_model::fail;

  int count = 0;

  initial pm_q_on_ack = 1'b0;

  // Ramp timing counted in pm_clk cycles; the acknowledge moves on the
  // falling edge to stay clear of the sampling edge
  always @(negedge pm_clk) begin
    if (!enable || pm_q_on_req == pm_q_on_ack)
      count = 0;
    else begin
      count++;
      if (count >= (pm_q_on_req ? up_cycles : down_cycles)) begin
        pm_q_on_ack <= pm_q_on_req;
        count = 0;
      end
    end
  end

  // Rail state for the macro models of the partition: VDD_Q is up from the
  // acknowledge rising until the request falls
  always @(enable or pm_q_on_req or pm_q_on_ack) begin
    if (ferret_model::vdd_q_up && !(pm_q_on_req && pm_q_on_ack))
      ferret_model::vdd_q_losses++;
    ferret_model::vdd_q_up       = pm_q_on_req && pm_q_on_ack;
    ferret_model::vdd_q_modelled = enable;
  end

  // The request may rise again only once the rail is off
  always @(posedge pm_q_on_req) begin
    if (enable && pm_q_on_ack)
      fail("pm_q_on_req rose while pm_q_on_ack was still high");
  end

endmodule
