// ---------------------------------------------------------------------------
// ferret_power_ctrl.sv  upper half power sequencer and rail handshake
// ---------------------------------------------------------------------------

module ferret_power_ctrl (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic pm_clk,
  input  logic pm_rst_n,
  input  logic test_mode,
  input  logic cfg_upper_valid,
  input  logic cfg_upper_enable,
  input  logic hold,
  output logic upper_enable,
  output logic upper_settled,
  output logic upper_on,
  input  logic upper_idle,
  output logic iso_pass,
  output logic upper_clk_enable,
  output logic upper_rst_n,
  output logic event_valid,
  output logic event_on,
  input  logic event_ready,
  output logic pm_q_on_req,
  input  logic pm_q_on_ack
);

  // ==========================================================================
  // Rail handshake (pm_clk)
  // ==========================================================================

  logic       core_request;
  logic       core_running_pm;
  logic       request_pm;
  logic       ack_pm;
  logic       pm_request;
  logic       rail_on_pm;
  logic       rail_off_pm;
  logic       cleared_pm;
  logic [3:0] settle_count;

  // Crossings into pm_clk
  // No synchronizer here or in the core has a reset. Their outputs are needed
  // while either reset is asserted, and a reset value would fake a state.
  ferret_sync u_core_reset_sync (
    .clk   (pm_clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running_pm)
  );

  ferret_sync u_request_sync (
    .clk   (pm_clk),
    .rst_n (1'b1),
    .d     (core_request),
    .q     (request_pm)
  );

  ferret_sync u_ack_sync (
    .clk   (pm_clk),
    .rst_n (1'b1),
    .d     (pm_q_on_ack),
    .q     (ack_pm)
  );

  // Request register
  // Cleared only while both resets are asserted, so a reset of one domain
  // never switches VDD_Q. It changes only while the synchronized acknowledge
  // equals it, so every change runs a full four-phase handshake with the
  // regulator, and it holds while the core is in reset, because the request
  // synchronizer can still carry a request from before both resets cleared
  // it. Keep it out of scan chains, so no scan pattern is left to switch the
  // rail when test_mode falls.
  always_ff @(posedge pm_clk) begin
    if (!pm_rst_n && !core_running_pm) begin
      pm_request <= 1'b0;
    end else if (core_running_pm && pm_request == ack_pm) begin
      pm_request <= request_pm;
    end
  end

  // Reported rail state
  always_ff @(posedge pm_clk) begin
    if (!pm_rst_n) begin
      rail_on_pm   <= 1'b0;
      rail_off_pm  <= 1'b0;
      settle_count <= 4'd0;
    end else if (!ack_pm) begin
      rail_on_pm   <= 1'b0;
      rail_off_pm  <= 1'b1;
      settle_count <= 4'd0;
    end else begin
      rail_off_pm <= 1'b0;
      if (!pm_request) begin
        rail_on_pm   <= 1'b0;
        settle_count <= 4'd0;
      end else if (settle_count == 4'd15) begin
        rail_on_pm <= 1'b1;
      end else begin
        settle_count <= settle_count + 4'd1;
      end
    end
  end

  // Request cleared by both resets, for the core's reload
  always_ff @(posedge pm_clk) begin
    cleared_pm <= !pm_rst_n && !core_running_pm;
  end

  assign pm_q_on_req = pm_request | test_mode;

  // ==========================================================================
  // Power sequencer (core_clk)
  // ==========================================================================

  typedef enum logic [3:0] {
    OFF,
    UP_WAIT_OFF,
    UP_WAIT_ON,
    UP_RESET,
    UP_ISOLATE,
    UP_EVENT,
    ON,
    DOWN_DRAIN,
    DOWN_CLOCK,
    DOWN_RESET,
    DOWN_REQUEST,
    DOWN_WAIT_OFF,
    DOWN_EVENT
  } state_t;

  state_t     state;
  logic       request_cleared;
  logic       rail_on;
  logic       rail_off;
  logic       rail_kept;
  logic       enable_written;
  logic       iso_pass_q;
  logic       upper_rst_q;
  logic [1:0] hold_count;

  // Crossings into core_clk
  ferret_sync u_request_cleared_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (cleared_pm),
    .q     (request_cleared)
  );

  ferret_sync u_rail_on_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (rail_on_pm),
    .q     (rail_on)
  );

  ferret_sync u_rail_off_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (rail_off_pm),
    .q     (rail_off)
  );

  // Request kept through a core reset
  // A core reset alone keeps the request, so that a rise or a drop still on
  // its way to the pm_q_on_req register completes its handshake. It clears
  // only once the pm domain reports that both resets cleared that register,
  // which at a cold start also replaces the undefined power-on value.
  assign rail_kept = core_request && !request_cleared;

  // Firmware setting, taken between sequences
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enable_written <= rail_kept;
    end else if (cfg_upper_valid) begin
      enable_written <= cfg_upper_enable;
    end
  end

  // Sequence
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (rail_kept) begin
        state <= UP_WAIT_ON;
      end else begin
        state <= OFF;
      end
      core_request     <= rail_kept;
      upper_enable     <= rail_kept;
      upper_on         <= 1'b0;
      iso_pass_q       <= 1'b0;
      upper_clk_enable <= 1'b0;
      upper_rst_q      <= 1'b0;
      event_valid      <= 1'b0;
    end else begin
      case (state)
        OFF: begin
          if (enable_written && !hold) begin
            upper_enable <= 1'b1;
            state        <= UP_WAIT_OFF;
          end
        end

        UP_WAIT_OFF: begin
          if (rail_off) begin
            core_request <= 1'b1;
            state        <= UP_WAIT_ON;
          end
        end

        UP_WAIT_ON: begin
          if (rail_on) begin
            upper_clk_enable <= 1'b1;
            state            <= UP_RESET;
          end
        end

        UP_RESET: begin
          if (hold_count == 2'd3) begin
            upper_rst_q <= 1'b1;
            state       <= UP_ISOLATE;
          end
        end

        UP_ISOLATE: begin
          iso_pass_q  <= 1'b1;
          event_valid <= 1'b1;
          state       <= UP_EVENT;
        end

        UP_EVENT: begin
          if (event_ready) begin
            event_valid <= 1'b0;
            upper_on    <= 1'b1;
            state       <= ON;
          end
        end

        ON: begin
          if (!enable_written && !hold) begin
            upper_enable <= 1'b0;
            upper_on     <= 1'b0;
            state        <= DOWN_DRAIN;
          end
        end

        DOWN_DRAIN: begin
          if (upper_idle) begin
            iso_pass_q <= 1'b0;
            state      <= DOWN_CLOCK;
          end
        end

        DOWN_CLOCK: begin
          upper_clk_enable <= 1'b0;
          state            <= DOWN_RESET;
        end

        DOWN_RESET: begin
          upper_rst_q <= 1'b0;
          state       <= DOWN_REQUEST;
        end

        DOWN_REQUEST: begin
          core_request <= 1'b0;
          state        <= DOWN_WAIT_OFF;
        end

        DOWN_WAIT_OFF: begin
          if (rail_off) begin
            event_valid <= 1'b1;
            state       <= DOWN_EVENT;
          end
        end

        DOWN_EVENT: begin
          if (event_ready) begin
            event_valid <= 1'b0;
            state       <= OFF;
          end
        end

        default: begin
          state <= OFF;
        end
      endcase
    end
  end

  // Partition reset hold
  // Four clock edges reach the partition with its reset asserted.
  always_ff @(posedge core_clk) begin
    if (state == UP_RESET) begin
      hold_count <= hold_count + 2'd1;
    end else begin
      hold_count <= 2'd0;
    end
  end

  // Settled state
  // No sequence runs. A memory BIST starts only here, and hold keeps the
  // state until mbist_start falls, so that the upper half's controller is
  // out of reset at the start edge if the upper half takes part, and the
  // test's done does not wait for a half that is off. A SET_UPPER written
  // before the start runs its sequence after that.
  assign upper_settled = state == ON || state == OFF;

  // Event kind
  assign event_on = upper_enable;

  // Test mode overrides
  // Scan and memory BIST run with the rail on, the clamps open and the
  // partition reset taken straight from core_rst_n.
  assign iso_pass    = iso_pass_q | test_mode;
  assign upper_rst_n = test_mode ? core_rst_n : upper_rst_q;

endmodule
