// ---------------------------------------------------------------------------
// ferret_doorbell.sv  doorbell decode, queue state bitmap and refusals
// ---------------------------------------------------------------------------

module ferret_doorbell
  import ferret_pkg::*;
#(
  parameter int TENANTS = 64
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          pop_phase,

  // Doorbell at the head of the ingress buffer
  input  logic                          beat_valid,
  input  logic [QUEUE_BITS-1:0]         queue,
  input  logic [63:0]                   queue_word,
  input  logic [31:0]                   queue_bit,
  input  logic [TENANT_BITS-1:0]        tenant,
  input  logic [CLASS_BITS-1:0]         class_index,
  input  logic [LENGTH_BITS-1:0]        length,
  input  logic [ADDRESS_BITS-1:0]       address,
  output logic                          beat_taken,

  input  logic                          upper_enable,
  input  logic                          upper_on,
  input  logic                          upper_blocked,

  // Pop of this cycle (P1)
  input  logic                          pop_valid,
  input  logic [QUEUE_BITS-1:0]         pop_queue,
  input  logic                          pop_bank_hit,

  // Visits in flight
  input  logic [SLOTS-1:0]              slot_valid,
  input  logic [SLOTS*QUEUE_BITS-1:0]   slot_queue,
  input  logic [SLOTS-1:0]              slot_own_arrived,
  input  logic [SLOTS-1:0]              slot_row_arrived,
  input  logic [SLOTS-1:0]              slot_closed,
  input  logic [SLOTS*LENGTH_BITS-1:0]  slot_added,
  input  logic [SLOTS*LENGTH_BITS-1:0]  slot_remaining,
  input  logic [SLOTS*LENGTH_BITS-1:0]  slot_other_remaining,
  input  logic [3:0]                    writeback_busy,
  input  logic                          closing,
  input  logic [1:0]                    close_bank,

  // Length added to a visit
  output logic                          add_valid,
  output logic [SLOTS-1:0]              add_slot,
  output logic [LENGTH_BITS-1:0]        add_length,

  // Other half of a row held by a visit
  output logic                          other_valid,
  output logic [SLOTS-1:0]              other_slot,
  output logic                          other_load,
  output logic [HALF_BITS-1:0]          other_data,

  // Cursor update, issued in a pop cycle
  output logic                          update_valid,
  output logic [1:0]                    update_bank,
  output logic                          update_load,
  output logic                          update_half,
  output logic [ROW_BITS-1:0]           update_row,
  output logic [HALF_BITS-1:0]          update_data,
  input  logic                          update_carry,

  // Cursor of the queue loaded last, for a visit that pops it soon after
  output logic                          forward_valid,
  output logic [QUEUE_BITS-1:0]         forward_queue,
  output logic [HALF_BITS-1:0]          forward_data,

  // List append
  output logic                          append_valid,
  output logic [TENANT_BITS-1:0]        append_tenant,
  output logic [QUEUE_BITS-1:0]         append_queue,
  output logic [CLASS_BITS-1:0]         append_class,
  input  logic                          link_room,

  // Status words
  output logic                          refuse_valid,
  output logic                          carry_valid,
  output logic [31:0]                   refuse_word,
  output logic [31:0]                   carry_word,
  output logic [2:0]                    reserved,
  input  logic [2:0]                    status_free,
  input  logic                          event_waiting,

  // Queue state
  input  logic                          drop_valid,
  input  logic [QUEUE_BITS-1:0]         drop_queue,
  output logic                          busy,
  output logic                          upper_active,
  output logic                          hold_visit
);

  logic [1:0] bank;

  assign bank = {queue[10], queue[1]};

  // ==========================================================================
  // Queue state bitmap
  // ==========================================================================

  logic [2047:0]         active;
  logic                  queue_active;
  logic                  load_now;
  logic                  clear_pending;
  logic [QUEUE_BITS-1:0] clear_queue;
  logic [QUEUE_BITS-1:0] write_queue;

  // Bitmap read
  logic [31:0] active_word;

  always_comb begin
    active_word = '0;
    for (int word = 0; word < 64; word++) begin
      active_word = active_word | ({32{queue_word[word]}} & active[word*32 +: 32]);
    end
  end

  assign queue_active = |(queue_bit & active_word);

  // Drops come in pop cycles and are written in the next cycle, so the
  // bitmap has a single write port. The slot of the dropped queue still holds
  // its doorbells off in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else begin
      clear_pending <= drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    clear_queue <= drop_queue;
  end

  assign write_queue = clear_pending ? clear_queue : queue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else if (clear_pending || load_now) begin
      active[write_queue] <= !clear_pending;
    end
  end

  // Active queues, counted for the BIST start and the upper power-down
  logic [11:0] active_count;
  logic [10:0] upper_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_count <= '0;
      upper_count  <= '0;
    end else if (clear_pending) begin
      active_count <= active_count - 12'd1;
      upper_count  <= upper_count - 11'(clear_queue[10]);
    end else if (load_now) begin
      active_count <= active_count + 12'd1;
      upper_count  <= upper_count + 11'(queue[10]);
    end
  end

  // ==========================================================================
  // Visits of this queue and of its row
  // ==========================================================================

  logic [SLOTS-1:0]       same_queue;
  logic [SLOTS-1:0]       other_half;
  logic [SLOTS-1:0]       own_carry;
  logic [SLOTS-1:0]       other_carry;
  logic                   in_visit;
  logic                   row_waiting;
  logic                   visit_ready;
  logic                   visit_carry;
  logic                   other_held;
  logic                   held_carry;

  // The length check runs on every slot beside the queue compare, which
  // then only picks the result.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [QUEUE_BITS-1:0] slot_q;
    logic [LENGTH_BITS:0]  own_sum;
    logic [LENGTH_BITS:0]  other_sum;

    assign slot_q           = slot_queue[slot*QUEUE_BITS +: QUEUE_BITS];
    assign same_queue[slot] = slot_valid[slot] && slot_q == queue;
    assign other_half[slot] = slot_valid[slot] && slot_q[10:1] == queue[10:1] && slot_q[0] != queue[0];

    assign own_sum           = {1'b0, slot_remaining[slot*LENGTH_BITS +: LENGTH_BITS]} +
                               {1'b0, slot_added[slot*LENGTH_BITS +: LENGTH_BITS]} + {1'b0, length};
    assign other_sum         = {1'b0, slot_other_remaining[slot*LENGTH_BITS +: LENGTH_BITS]} + {1'b0, length};
    assign own_carry[slot]   = own_sum[LENGTH_BITS];
    assign other_carry[slot] = other_sum[LENGTH_BITS];
  end

  assign in_visit    = |same_queue;
  assign visit_ready = |(same_queue & slot_own_arrived & ~slot_closed);
  assign visit_carry = |(same_queue & own_carry);
  assign other_held  = |other_half;
  assign held_carry  = |(other_half & other_carry);
  assign row_waiting = |(other_half & ~slot_row_arrived);

  // ==========================================================================
  // Decision
  // ==========================================================================
  // Refusals and adds to a visit take effect at once. Cursor loads and adds
  // in the bank are decided in the cycle before a pop cycle and carried out
  // in the pop cycle, unless that pop goes to the same cursor bank.

  logic [LENGTH_BITS:0] forward_sum;
  logic                 forward_hit;
  logic                 refuse_upper;
  logic                 refuse_length;
  logic                 refuse_tenant;
  logic                 refuse_overflow;
  logic [3:0]           reason;
  logic                 exact_carry;
  logic                 bank_op;
  logic                 status_room;
  logic                 armed;
  logic                 armed_load;
  logic                 armed_async;
  logic                 conflict;

  assign forward_hit = forward_valid && forward_queue == queue;
  assign forward_sum = {1'b0, forward_data[HALF_BITS-1:ADDRESS_BITS]} + {1'b0, length};

  assign refuse_upper  = queue[10] && !(upper_enable && upper_on && !upper_blocked);
  assign refuse_length = length == '0;
  assign refuse_tenant = !queue_active && int'(tenant) >= TENANTS;

  // The remaining length of a queue outside a visit is exact here when a visit
  // holds its row or the forward register holds its cursor.
  assign exact_carry = other_held ? held_carry : forward_hit && forward_sum[LENGTH_BITS];

  assign refuse_overflow = queue_active && !refuse_length &&
                           (in_visit ? visit_ready && visit_carry : !row_waiting && exact_carry);

  always_comb begin
    if (refuse_upper) begin
      reason = REASON_UPPER;
    end else if (refuse_overflow) begin
      reason = REASON_OVERFLOW;
    end else if (refuse_tenant) begin
      reason = REASON_TENANT;
    end else begin
      reason = REASON_LENGTH;
    end
  end

  assign status_room = status_free > reserved;
  assign bank_op     = !in_visit && !row_waiting && !writeback_busy[bank] && status_room &&
                       (queue_active || link_room);

  logic refuse_now;
  logic add_now;
  logic arm_now;

  // A power event word goes ahead of a refusal, so the event does not wait
  // for the refusal decision
  assign refuse_now = beat_valid && !armed && !pop_phase && status_room && !carry_valid && !event_waiting &&
                      (refuse_upper || refuse_length || refuse_tenant || refuse_overflow);
  assign add_now    = beat_valid && !armed && !refuse_upper && !refuse_length && !refuse_overflow &&
                      in_visit && visit_ready;
  assign arm_now    = beat_valid && !armed && !pop_phase && !refuse_upper && !refuse_length &&
                      !refuse_tenant && !refuse_overflow && bank_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= arm_now;
    end
  end

  always_ff @(posedge clk) begin
    if (arm_now) begin
      armed_load  <= !queue_active;
      armed_async <= queue_active && !other_held && !forward_hit;
    end
  end

  assign conflict = pop_bank_hit || (closing && close_bank == bank);

  logic execute;

  assign execute    = armed && !conflict;

  // Memory BIST may start once busy is low, and the upper half may power
  // down once upper_active is low
  assign busy         = active_count != '0 || armed;
  assign upper_active = upper_count != '0 || (armed && queue[10]);

  assign load_now   = execute && armed_load;
  assign beat_taken = refuse_now || add_now || execute;

  // ==========================================================================
  // Effects
  // ==========================================================================

  assign add_valid  = add_now;
  assign add_slot   = same_queue;
  assign add_length = length;

  assign other_valid = execute && other_held;
  assign other_slot  = other_half;
  assign other_load  = armed_load;
  assign other_data  = {length, address};

  assign update_valid = execute;
  assign update_bank  = bank;
  assign update_load  = armed_load;
  assign update_half  = queue[0];
  assign update_row   = queue[9:2];
  assign update_data  = {length, address};

  assign append_valid  = load_now;
  assign append_tenant = tenant;
  assign append_queue  = queue;
  assign append_class  = class_index;

  assign refuse_valid = refuse_now;
  assign refuse_word  = {KIND_REFUSED, queue, tenant, 7'd0, reason};

  // Forward register
  // A pop of the queue consumes it, because the visit owns the cursor from
  // then on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else if (load_now) begin
      forward_valid <= 1'b1;
    end else if (pop_valid && pop_queue == forward_queue) begin
      forward_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_now) begin
      forward_queue <= queue;
      forward_data  <= {length, address};
    end else if (execute && forward_hit) begin
      forward_data[HALF_BITS-1:ADDRESS_BITS] <= forward_sum[LENGTH_BITS-1:0];
    end
  end

  // ==========================================================================
  // Carry of an add in the bank
  // ==========================================================================
  // The bank reports a carry four cycles after the update is issued. A status
  // entry is reserved for it from the decision on.

  logic [3:0]             track_valid;
  logic [QUEUE_BITS-1:0]  track_queue  [4];
  logic [TENANT_BITS-1:0] track_tenant [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_valid <= '0;
    end else begin
      track_valid <= {track_valid[2:0], execute && armed_async};
    end
  end

  always_ff @(posedge clk) begin
    track_queue[0]  <= queue;
    track_tenant[0] <= tenant;
    for (int stage = 1; stage < 4; stage++) begin
      track_queue[stage]  <= track_queue[stage-1];
      track_tenant[stage] <= track_tenant[stage-1];
    end
  end

  assign carry_valid = track_valid[3] && update_carry;
  assign carry_word  = {KIND_REFUSED, track_queue[3], track_tenant[3], 7'd0, REASON_OVERFLOW};
  assign reserved    = 3'(armed && armed_async) + 3'(track_valid[0]) + 3'(track_valid[1]) +
                       3'(track_valid[2]) + 3'(track_valid[3]);

  // ==========================================================================
  // Waiting doorbell
  // ==========================================================================
  // After 16 cycles the next visit start is held off by two cycles, which
  // frees the bank cycles the doorbell needs.

  logic [4:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (!beat_valid || beat_taken) begin
      wait_count <= '0;
    end else if (wait_count != 5'd16) begin
      wait_count <= wait_count + 5'd1;
    end
  end

  assign hold_visit = wait_count == 5'd16;

endmodule
