// ---------------------------------------------------------------------------
// ferret_visit.sv  visit slots, cursor fetch, charge and visit end
// ---------------------------------------------------------------------------

module ferret_visit
  import ferret_pkg::*;
#(
  parameter int TENANTS = 64
) (
  input  logic                          clk,
  input  logic                          rst_n,
  output logic                          pop_phase,

  input  logic [8*DEFICIT_BITS-1:0]     quantum,
  input  logic [2:0]                    mrrs_code,
  input  logic                          upper_enable,

  // Pop (P1)
  input  logic                          pop_valid,
  input  logic [TENANT_BITS-1:0]        pop_tenant,
  input  logic [QUEUE_BITS-1:0]         pop_queue,
  input  logic [DEFICIT_BITS-1:0]       pop_deficit,
  input  logic [CLASS_BITS-1:0]         pop_class,
  input  logic [EXTRA_BITS-1:0]         pop_extra,
  output logic                          pop_allowed,
  output logic [TENANTS-1:0]            tenant_in_visit,

  // Cursor of a freshly loaded queue
  input  logic                          forward_valid,
  input  logic [QUEUE_BITS-1:0]         forward_queue,
  input  logic [HALF_BITS-1:0]          forward_data,

  // Cursor banks: read data of C0, C1 and the registered data of C2, C3
  input  logic [CURSOR_BITS-1:0]        lower_read_data0,
  input  logic [CURSOR_BITS-1:0]        lower_read_data1,
  input  logic [CURSOR_BITS-1:0]        upper_read_data,
  output logic [3:0]                    cursor_read_enable,
  output logic [ROW_BITS-1:0]           cursor_read_row,
  output logic [3:0]                    cursor_write_enable,
  output logic [3:0]                    cursor_update_enable,
  output logic                          cursor_update_load,
  output logic                          cursor_update_half,
  output logic [ROW_BITS-1:0]           cursor_write_row,
  output logic [CURSOR_BITS-1:0]        cursor_write_data,

  // Doorbell requests
  input  logic                          update_valid,
  input  logic [1:0]                    update_bank,
  input  logic                          update_load,
  input  logic                          update_half,
  input  logic [ROW_BITS-1:0]           update_row,
  input  logic [HALF_BITS-1:0]          update_data,
  input  logic                          add_valid,
  input  logic [SLOTS-1:0]              add_slot,
  input  logic [LENGTH_BITS-1:0]        add_length,
  input  logic                          other_valid,
  input  logic [SLOTS-1:0]              other_slot,
  input  logic                          other_load,
  input  logic [HALF_BITS-1:0]          other_data,

  // Slot state for the doorbell
  output logic [SLOTS-1:0]              slot_valid,
  output logic [SLOTS*QUEUE_BITS-1:0]   slot_queue,
  output logic [SLOTS-1:0]              slot_own_arrived,
  output logic [SLOTS-1:0]              slot_row_arrived,
  output logic [SLOTS-1:0]              slot_closed,
  output logic [SLOTS*LENGTH_BITS-1:0]  slot_added,
  output logic [SLOTS*LENGTH_BITS-1:0]  slot_remaining,
  output logic [SLOTS*LENGTH_BITS-1:0]  slot_other_remaining,
  output logic [3:0]                    writeback_busy,
  output logic                          closing,
  output logic [1:0]                    close_bank,
  output logic                          upper_busy,

  // Requests
  input  logic                          request_room,
  output logic                          request_valid,
  output logic [95:0]                   request_data,

  // Visit end
  output logic                          requeue_valid,
  output logic [TENANT_BITS-1:0]        requeue_tenant,
  output logic [QUEUE_BITS-1:0]         requeue_queue,
  output logic [DEFICIT_BITS-1:0]       requeue_deficit,
  output logic [CLASS_BITS-1:0]         requeue_class,
  input  logic                          link_room,
  output logic                          drop_valid,
  output logic [QUEUE_BITS-1:0]         drop_queue,
  output logic                          status_valid,
  output logic [31:0]                   status_word,
  input  logic                          status_room
);

  // ==========================================================================
  // Cycle parity
  // ==========================================================================
  // Pops, visit ends and doorbell updates happen in pop cycles, cursor
  // write-backs in the others. Visit reads therefore reach the banks in the
  // cycles after pop cycles and write-backs in pop cycles, an odd number of
  // cycles apart, and an update takes one cycle of each kind.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_phase <= 1'b0;
    end else begin
      pop_phase <= !pop_phase;
    end
  end

  // ==========================================================================
  // Slots
  // ==========================================================================
  // A slot holds one visit from its pop to its cursor write-back. Slots are
  // allocated, loaded into the splitter, ended and written back in pop order.

  logic [QUEUE_BITS-1:0]   queue        [SLOTS];
  logic [TENANT_BITS-1:0]  tenant       [SLOTS];
  logic [CLASS_BITS-1:0]   class_index  [SLOTS];
  logic [EXTRA_BITS-1:0]   extra        [SLOTS];
  logic [DEFICIT_BITS-1:0] deficit      [SLOTS];
  logic [HALF_BITS-1:0]    own          [SLOTS];
  logic [HALF_BITS-1:0]    other        [SLOTS];
  logic [LENGTH_BITS-1:0]  pending      [SLOTS];
  logic [COUNT_BITS-1:0]   requests     [SLOTS];
  logic [SLOTS-1:0]        valid;
  logic [SLOTS-1:0]        flush;
  logic [SLOTS-1:0]        own_arrived;
  logic [SLOTS-1:0]        row_arrived;
  logic [SLOTS-1:0]        other_fixed;
  logic [SLOTS-1:0]        charged;
  logic [SLOTS-1:0]        loaded;
  logic [SLOTS-1:0]        ended;
  logic [SLOTS-1:0]        finished;
  logic [SLOTS-1:0]        remaining_left;
  logic [SLOTS-1:0]        pending_valid;

  logic [SLOT_BITS-1:0]    alloc_pointer;
  logic [SLOT_BITS-1:0]    load_pointer;
  logic [SLOT_BITS-1:0]    head_pointer;
  logic [SLOTS-1:0]        head_select;

  // ==========================================================================
  // Pop (P1)
  // ==========================================================================

  logic shortcut;

  assign shortcut = forward_valid && forward_queue == pop_queue;

  // Charge (P2): the class and extra quanta are taken at the pop, and the
  // quantum is looked up, multiplied and added in the next cycle.
  logic                    charge_valid;
  logic [SLOT_BITS-1:0]    charge_slot;
  logic [CLASS_BITS-1:0]   charge_class;
  logic [EXTRA_BITS-1:0]   charge_extra;
  logic [DEFICIT_BITS-1:0] charge_quantum;
  logic [4:0]              charge_factor;
  logic [24:0]             charge_amount;
  logic [25:0]             charged_sum;
  logic [DEFICIT_BITS-1:0] charged_deficit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      charge_valid <= 1'b0;
    end else begin
      charge_valid <= pop_valid;
    end
  end

  always_ff @(posedge clk) begin
    charge_slot  <= alloc_pointer;
    charge_class <= pop_class;
    charge_extra <= pop_extra;
  end

  always_comb begin
    charge_quantum = '0;
    for (int index = 0; index < 8; index++) begin
      if (charge_class == 3'(index)) begin
        charge_quantum = quantum[index*DEFICIT_BITS +: DEFICIT_BITS];
      end
    end
  end

  assign charge_factor   = {1'b0, charge_extra} + 5'd1;
  assign charge_amount   = charge_quantum * charge_factor;
  assign charged_sum     = {6'd0, deficit[charge_slot]} + {1'b0, charge_amount};
  assign charged_deficit = charged_sum[25:DEFICIT_BITS] != '0 ? '1 : charged_sum[DEFICIT_BITS-1:0];

  // ==========================================================================
  // Cursor read (P2 to P4)
  // ==========================================================================
  // The read leaves the command register in P2, the bank data is registered
  // in P3 on the bank's side of the partition boundary, and it reaches the
  // slot in P4.

  logic                   read_valid  [3];
  logic [SLOT_BITS-1:0]   read_slot   [3];
  logic [1:0]             read_bank   [3];
  logic [CURSOR_BITS-1:0] lower_read;
  logic [CURSOR_BITS-1:0] arrived_row;
  logic [HALF_BITS-1:0]   arrived_own;
  logic [HALF_BITS-1:0]   arrived_other;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      read_valid[2] <= 1'b0;
    end else begin
      read_valid[0] <= pop_valid;
      read_valid[1] <= read_valid[0];
      read_valid[2] <= read_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    read_slot[0] <= alloc_pointer;
    read_bank[0] <= {pop_queue[10], pop_queue[1]};
    read_slot[1] <= read_slot[0];
    read_bank[1] <= read_bank[0];
    read_slot[2] <= read_slot[1];
    read_bank[2] <= read_bank[1];
  end

  // Captured in every cycle and used only in the cycle after a read
  logic [1:0] lower_was_read;

  always_ff @(posedge clk) begin
    lower_was_read <= cursor_read_enable[1:0];
  end

  always_ff @(posedge clk) begin
    lower_read <= ({CURSOR_BITS{lower_was_read[1]}} & lower_read_data1) |
                  ({CURSOR_BITS{lower_was_read[0]}} & lower_read_data0);
  end

  assign arrived_row   = read_bank[2][1] ? upper_read_data : lower_read;
  assign arrived_own   = queue[read_slot[2]][0] ? arrived_row[CURSOR_BITS-1:HALF_BITS] : arrived_row[HALF_BITS-1:0];
  assign arrived_other = queue[read_slot[2]][0] ? arrived_row[HALF_BITS-1:0] : arrived_row[CURSOR_BITS-1:HALF_BITS];

  // ==========================================================================
  // Splitter
  // ==========================================================================

  logic                    load;
  logic                    busy;
  logic [SLOTS-1:0]        current_select;
  logic                    current_pending;
  logic [LENGTH_BITS-1:0]  current_added;
  logic [LENGTH_BITS-1:0]  current_remaining;
  logic                    fold;
  logic                    end_valid;
  logic [HALF_BITS-1:0]    end_cursor;
  logic [DEFICIT_BITS-1:0] end_deficit;
  logic [COUNT_BITS-1:0]   end_requests;
  logic                    end_remaining;
  logic                    next_ready;

  assign next_ready = valid[load_pointer] && charged[load_pointer] && own_arrived[load_pointer] &&
                      !loaded[load_pointer];

  // Slot in the splitter, one-hot so that its pending add is picked by one
  // AND-OR level in the request loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_select <= '0;
    end else if (load) begin
      current_select <= SLOTS'(1) << load_pointer;
    end
  end

  always_comb begin
    current_pending = 1'b0;
    current_added   = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      current_pending = current_pending | (current_select[slot] && pending_valid[slot]);
      current_added   = current_added | ({LENGTH_BITS{current_select[slot]}} & pending[slot]);
    end
  end

  ferret_splitter u_splitter (
    .clk               (clk),
    .rst_n             (rst_n),
    .mrrs_code         (mrrs_code),
    .next_valid        (next_ready),
    .next_cursor       (own[load_pointer]),
    .next_deficit      (deficit[load_pointer]),
    .next_flush        (flush[load_pointer]),
    .next_queue        (queue[load_pointer]),
    .next_tenant       (tenant[load_pointer]),
    .load              (load),
    .busy              (busy),
    .current_remaining (current_remaining),
    .pending_valid     (current_pending),
    .pending_length    (current_added),
    .fold              (fold),
    .end_valid         (end_valid),
    .end_cursor        (end_cursor),
    .end_deficit       (end_deficit),
    .end_requests      (end_requests),
    .end_remaining     (end_remaining),
    .room              (request_room),
    .request_valid     (request_valid),
    .request_data      (request_data)
  );

  // ==========================================================================
  // Visit end (E, pop cycles)
  // ==========================================================================
  // A length added in the cycle the visit ended is still pending here and
  // keeps the queue.

  logic                   head_valid;
  logic                   head_ended;
  logic                   head_finished;
  logic                   head_flush;
  logic                   head_left;
  logic                   head_pending;
  logic [LENGTH_BITS-1:0] head_own_length;
  logic [LENGTH_BITS-1:0] head_added;
  logic                   close;
  logic                   keep;
  logic [2:0]             kind;
  logic [LENGTH_BITS-1:0] closed_remaining;

  // Head slot flags and lengths through the one-hot select, which keeps the
  // high-fanout head pointer out of the visit end
  always_comb begin
    head_valid      = 1'b0;
    head_ended      = 1'b0;
    head_finished   = 1'b0;
    head_flush      = 1'b0;
    head_left       = 1'b0;
    head_pending    = 1'b0;
    head_own_length = '0;
    head_added      = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_valid      = head_valid    | (head_select[slot] && valid[slot]);
      head_ended      = head_ended    | (head_select[slot] && ended[slot]);
      head_finished   = head_finished | (head_select[slot] && finished[slot]);
      head_flush      = head_flush    | (head_select[slot] && flush[slot]);
      head_left       = head_left     | (head_select[slot] && remaining_left[slot]);
      head_pending    = head_pending  | (head_select[slot] && pending_valid[slot]);
      head_own_length = head_own_length | ({LENGTH_BITS{head_select[slot]}} & own[slot][HALF_BITS-1:ADDRESS_BITS]);
      head_added      = head_added | ({LENGTH_BITS{head_select[slot] && pending_valid[slot]}} & pending[slot]);
    end
  end

  assign keep  = !head_flush && (head_left || head_pending);
  assign close = pop_phase && head_valid && head_ended && !head_finished && status_room && (!keep || link_room);

  always_comb begin
    if (head_flush) begin
      kind = KIND_FLUSHED;
    end else if (keep) begin
      kind = KIND_REQUEUED;
    end else begin
      kind = KIND_DRAINED;
    end
  end

  assign closed_remaining = head_own_length + head_added;

  // Doorbells yield to a visit end that is due, whether or not status and
  // link room let it close in this cycle, to keep the room checks out of
  // the doorbell's path
  assign closing         = pop_phase && head_valid && head_ended && !head_finished;
  assign status_valid    = close;
  assign status_word     = {kind, queue[head_pointer], extra[head_pointer], requests[head_pointer]};
  assign requeue_valid   = close && keep;
  assign requeue_tenant  = tenant[head_pointer];
  assign requeue_queue   = queue[head_pointer];
  assign requeue_deficit = deficit[head_pointer];
  assign requeue_class   = class_index[head_pointer];
  assign drop_valid      = close && !keep;
  assign drop_queue      = queue[head_pointer];

  // ==========================================================================
  // Cursor write-back (other cycles)
  // ==========================================================================
  // The write-back follows its visit end in the next cycle, always, because
  // the requeued queue can be popped in the cycle after that. Doorbell updates
  // therefore yield to a visit end on their bank.

  logic                   write_back;
  logic [1:0]             head_bank;
  logic [CURSOR_BITS-1:0] head_row;
  logic [SLOTS-1:0]       snoop;

  assign head_bank   = {queue[head_pointer][10], queue[head_pointer][1]};
  assign close_bank  = head_bank;
  assign write_back  = !pop_phase && head_valid && head_finished;
  assign head_row    = queue[head_pointer][0] ? {own[head_pointer], other[head_pointer]}
                                              : {other[head_pointer], own[head_pointer]};

  // Visits that hold the same row take the written half as their other half
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_snoop
    assign snoop[slot] = write_back && valid[slot] && SLOT_BITS'(slot) != head_pointer &&
                         queue[slot][10:1] == queue[head_pointer][10:1];
  end

  assign pop_allowed = !valid[alloc_pointer] || (write_back && head_pointer == alloc_pointer);

  // ==========================================================================
  // Command register of the cursor banks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_read_enable   <= '0;
      cursor_write_enable  <= '0;
      cursor_update_enable <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        cursor_read_enable[bank]   <= pop_valid && {pop_queue[10], pop_queue[1]} == 2'(bank);
        cursor_write_enable[bank]  <= write_back && head_bank == 2'(bank);
        cursor_update_enable[bank] <= update_valid && update_bank == 2'(bank);
      end
    end
  end

  always_ff @(posedge clk) begin
    cursor_read_row <= pop_queue[9:2];
    if (write_back) begin
      cursor_write_row  <= queue[head_pointer][9:2];
      cursor_write_data <= head_row;
    end else begin
      cursor_write_row  <= update_row;
      cursor_write_data <= {HALF_BITS'(0), update_data};
    end
    cursor_update_load <= update_load;
    cursor_update_half <= update_half;
  end

  // ==========================================================================
  // Slot registers
  // ==========================================================================

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    next_slot = slot == SLOT_BITS'(SLOTS - 1) ? '0 : slot + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      load_pointer  <= '0;
      head_pointer  <= '0;
      head_select   <= SLOTS'(1);
    end else begin
      if (pop_valid) begin
        alloc_pointer <= next_slot(alloc_pointer);
      end
      if (load) begin
        load_pointer <= next_slot(load_pointer);
      end
      if (write_back) begin
        head_pointer <= next_slot(head_pointer);
        head_select  <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
      end
    end
  end

  // Length added to the other half of a held row, one adder for all slots
  logic [LENGTH_BITS-1:0] other_held;
  logic [LENGTH_BITS-1:0] other_sum;

  always_comb begin
    other_held = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      other_held = other_held | ({LENGTH_BITS{other_slot[slot]}} & other[slot][HALF_BITS-1:ADDRESS_BITS]);
    end
  end

  assign other_sum = other_held + other_data[HALF_BITS-1:ADDRESS_BITS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic allocate;
    logic charge_here;
    logic arrive_here;
    logic end_here;
    logic close_here;

    assign allocate    = pop_valid && alloc_pointer == SLOT_BITS'(slot);
    assign charge_here = charge_valid && charge_slot == SLOT_BITS'(slot);
    assign arrive_here = read_valid[2] && read_slot[2] == SLOT_BITS'(slot);
    assign end_here    = end_valid && current_select[slot];
    assign close_here  = close && head_select[slot];

    // Flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[slot] <= 1'b0;
      end else if (allocate) begin
        valid[slot] <= 1'b1;
      end else if (write_back && head_select[slot]) begin
        valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate) begin
        own_arrived[slot] <= shortcut;
        row_arrived[slot] <= 1'b0;
        other_fixed[slot] <= 1'b0;
        charged[slot]     <= 1'b0;
        loaded[slot]      <= 1'b0;
        ended[slot]       <= 1'b0;
        finished[slot]    <= 1'b0;
      end else begin
        if (arrive_here) begin
          own_arrived[slot] <= 1'b1;
          row_arrived[slot] <= 1'b1;
        end
        if (snoop[slot]) begin
          other_fixed[slot] <= 1'b1;
        end
        if (charge_here) begin
          charged[slot] <= 1'b1;
        end
        if (load && load_pointer == SLOT_BITS'(slot)) begin
          loaded[slot] <= 1'b1;
        end
        if (end_here) begin
          ended[slot] <= 1'b1;
        end
        if (close_here) begin
          finished[slot] <= 1'b1;
        end
      end
    end

    // Visit identity
    always_ff @(posedge clk) begin
      if (allocate) begin
        queue[slot]       <= pop_queue;
        tenant[slot]      <= pop_tenant;
        class_index[slot] <= pop_class;
        extra[slot]       <= pop_extra;
        flush[slot]       <= pop_queue[10] && !upper_enable;
      end
    end

    // Deficit
    always_ff @(posedge clk) begin
      if (allocate) begin
        deficit[slot] <= pop_deficit;
      end else if (charge_here) begin
        deficit[slot] <= charged_deficit;
      end else if (end_here) begin
        deficit[slot] <= end_deficit;
      end
    end

    // Own cursor half
    always_ff @(posedge clk) begin
      if (allocate) begin
        own[slot] <= forward_data;
      end else if (arrive_here && !own_arrived[slot]) begin
        own[slot] <= arrived_own;
      end else if (end_here) begin
        own[slot] <= end_cursor;
      end else if (close_here) begin
        own[slot][HALF_BITS-1:ADDRESS_BITS] <= closed_remaining;
      end
    end

    // Other cursor half, kept current for the write-back
    always_ff @(posedge clk) begin
      if (snoop[slot]) begin
        other[slot] <= own[head_pointer];
      end else if (arrive_here && !other_fixed[slot]) begin
        other[slot] <= arrived_other;
      end else if (other_valid && other_slot[slot]) begin
        if (other_load) begin
          other[slot] <= other_data;
        end else begin
          other[slot][HALF_BITS-1:ADDRESS_BITS] <= other_sum;
        end
      end
    end

    // Length added while the visit runs
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_valid[slot] <= 1'b0;
      end else if (add_valid && add_slot[slot]) begin
        pending_valid[slot] <= 1'b1;
      end else if ((fold && current_select[slot]) || close_here || allocate) begin
        pending_valid[slot] <= 1'b0;
      end
    end

    // Adds are summed until the slot folds them. The doorbell's carry check
    // keeps the sum and the remaining length within LENGTH_BITS together.
    logic [LENGTH_BITS-1:0] pending_kept;

    assign pending_kept = pending_valid[slot] && !(fold && current_select[slot]) ? pending[slot] : '0;

    always_ff @(posedge clk) begin
      if (add_valid && add_slot[slot]) begin
        pending[slot] <= pending_kept + add_length;
      end
    end

    // Result of the splitter
    always_ff @(posedge clk) begin
      if (end_here) begin
        requests[slot]       <= end_requests;
        remaining_left[slot] <= end_remaining;
      end
    end

    // Doorbell view
    assign slot_queue[slot*QUEUE_BITS +: QUEUE_BITS]                = queue[slot];
    assign slot_remaining[slot*LENGTH_BITS +: LENGTH_BITS]          = busy && current_select[slot] ?
                                                                      current_remaining :
                                                                      own[slot][HALF_BITS-1:ADDRESS_BITS];
    assign slot_other_remaining[slot*LENGTH_BITS +: LENGTH_BITS]    = other[slot][HALF_BITS-1:ADDRESS_BITS];
    assign slot_added[slot*LENGTH_BITS +: LENGTH_BITS]              = pending_valid[slot] ? pending[slot] : '0;
  end

  assign slot_valid       = valid;
  assign slot_own_arrived = own_arrived & valid;
  assign slot_row_arrived = row_arrived & valid;
  assign slot_closed      = (ended | finished) & valid;

  // Banks with a write-back on its way, which doorbell updates leave alone
  always_comb begin
    writeback_busy = '0;
    upper_busy     = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (valid[slot] && ended[slot]) begin
        writeback_busy[{queue[slot][10], queue[slot][1]}] = 1'b1;
      end
      if (valid[slot] && queue[slot][10]) begin
        upper_busy = 1'b1;
      end
    end
  end

  // Tenants with a queue in a visit
  always_comb begin
    tenant_in_visit = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      tenant_in_visit = tenant_in_visit | (TENANTS'(valid[slot]) << tenant[slot]);
    end
  end

endmodule
