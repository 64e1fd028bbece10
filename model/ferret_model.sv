// ---------------------------------------------------------------------------
// ferret_model.sv  transaction-level reference model and scoreboard
// ---------------------------------------------------------------------------

package ferret_model;

  // =========================================================================
  // Constants
  // =========================================================================

  localparam int              TENANTS      = 48;
  localparam int              QUEUES       = 2048;
  localparam int              UPPER_FIRST  = 1024;
  localparam longint unsigned LENGTH_MAX   = 64'hFFFF_FFFF;
  localparam longint unsigned DEFICIT_MAX  = 64'hF_FFFF;
  localparam int              EXTRA_MAX    = 15;
  localparam int              CONFIG_DELAY = 4;

  localparam bit [3:0] OP_DOORBELL    = 4'h1;
  localparam bit [3:0] OP_SET_QUANTUM = 4'h2;
  localparam bit [3:0] OP_SET_WEIGHT  = 4'h3;
  localparam bit [3:0] OP_SET_MRRS    = 4'h4;
  localparam bit [3:0] OP_SET_UPPER   = 4'h5;

  localparam int KIND_REQUEUED  = 0;
  localparam int KIND_DRAINED   = 1;
  localparam int KIND_FLUSHED   = 2;
  localparam int KIND_REFUSED   = 3;
  localparam int KIND_UPPER_OFF = 4;
  localparam int KIND_UPPER_ON  = 5;

  localparam int REASON_UPPER    = 1;
  localparam int REASON_OVERFLOW = 2;
  localparam int REASON_TENANT   = 3;
  localparam int REASON_LENGTH   = 4;

  // Slack added to the ports' pipeline depths when bounding event times
  localparam int REQUEST_SLACK = 32;
  localparam int STATUS_SLACK  = 32;
  localparam int APPEND_SLACK  = 64;

  typedef enum int {UPPER_OFF, UPPER_UP, UPPER_ON, UPPER_DOWN} upper_state_t;

  // =========================================================================
  // Error reporting
  // =========================================================================

  int          error_count = 0;
  int unsigned now_cycle   = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR cycle %0d: %s", now_cycle, message);
  endfunction

  // =========================================================================
  // Beat encoding
  // =========================================================================

  function automatic bit [127:0] doorbell_beat(int queue, int tenant, int class_index,
                                                longint unsigned length,
                                                longint unsigned address);
    bit [127:0] beat;
    beat            = '0;
    beat[127:124]   = OP_DOORBELL;
    beat[123:113]   = 11'(queue);
    beat[112:106]   = 7'(tenant);
    beat[105:103]   = 3'(class_index);
    beat[95:64]     = 32'(length);
    beat[63:0]      = address;
    return beat;
  endfunction

  function automatic bit [127:0] config_beat(bit [3:0] opcode, int index, int value);
    bit [127:0] beat;
    beat          = '0;
    beat[127:124] = opcode;
    beat[70:64]   = 7'(index);
    beat[19:0]    = 20'(value);
    return beat;
  endfunction

  function automatic int mrrs_bytes(int code);
    if (code >= 5)
      return 4096;
    return 128 << code;
  endfunction

  function automatic longint unsigned min3(longint unsigned a, longint unsigned b,
                                           longint unsigned c);
    longint unsigned m;
    m = a;
    if (b < m)
      m = b;
    if (c < m)
      m = c;
    return m;
  endfunction

  // =========================================================================
  // Macro models: supply and injected faults
  // =========================================================================
  // The netlist carries no supply pins, so the regulator model keeps the
  // state of VDD_Q here for the macro models of the partition. Instance
  // paths are matched in parts, because flattened netlists prefix and rejoin
  // the hierarchical names. A macro comes back from a loss with random words,
  // or with unknown ones where a four-state check sets vdd_q_loss_unknown.

  bit          vdd_q_modelled     = 1'b0;
  bit          vdd_q_up           = 1'b0;
  int unsigned vdd_q_losses       = 0;
  bit          vdd_q_loss_unknown = 1'b0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // The power intent puts the partition instance u_upper on VDD_Q
  function automatic bit on_vdd_q(string path);
    return contains(path, "u_upper.");
  endfunction

  // Bank of a macro instance, L0 to L7 or C0 to C3 (specification, section 4.1)
  function automatic string bank_name(string path);
    int upper;
    upper = int'(on_vdd_q(path));
    for (int index = 0; index < 4; index++) begin
      if (contains(path, $sformatf("g_link[%0d].", index)))
        return $sformatf("L%0d", 4 * upper + index);
      if (index < 2 && contains(path, $sformatf("g_cursor[%0d].", index)))
        return $sformatf("C%0d", 2 * upper + index);
    end
    return "";
  endfunction

  function automatic bit bank_on_vdd_q(string bank);
    int index;
    index = bank.substr(1, bank.len() - 1).atoi();
    return (bank[0] == "L") ? index >= 4 : index >= 2;
  endfunction

  // +sram_fault=BANK,ROW,BIT,VALUE holds one cell of a bank stuck at VALUE
  function automatic bit sram_fault(output string bank, output int row, output int bit_index,
                                    output bit value);
    string text;
    byte   kind;
    int    index;
    int    stuck;
    bank      = "";
    row       = 0;
    bit_index = 0;
    value     = 1'b0;
    if (!$value$plusargs("sram_fault=%s", text))
      return 1'b0;
    if ($sscanf(text, "%c%d,%d,%d,%d", kind, index, row, bit_index, stuck) != 5 ||
        !(kind inside {"L", "C"})) begin
      fail($sformatf("+sram_fault=%s is not BANK,ROW,BIT,VALUE", text));
      return 1'b0;
    end
    bank  = $sformatf("%c%0d", kind, index);
    value = stuck != 0;
    return 1'b1;
  endfunction

  // =========================================================================
  // Records
  // =========================================================================

  typedef struct {
    longint unsigned length;
    longint unsigned address;
    int unsigned     cycle;
  } add_t;

  typedef struct {
    int unsigned cycle;
    int          value;
  } setting_t;

  typedef struct {
    int          queue;
    int          tenant;
    int          reasons;
    int unsigned cycle;
  } refusal_t;

  typedef struct {
    bit [31:0]   word;
    int unsigned cycle;
  } status_t;

  class queue_state;
    bit              active;
    int              tenant;
    int              class_index;
    longint unsigned address;
    longint unsigned remaining;
    // Every deficit that the visits so far can have left
    longint unsigned deficits[$];
    longint unsigned posted_end;
    add_t            adds[$];
    // List entry: earliest cycle it can have been made, and the latest
    // (appends keep their acceptance cycle and are widened by ingress stalls)
    int unsigned     entry_lo;
    int unsigned     entry_hi;
    bit              entry_is_append;
    int unsigned     visits;
    longint unsigned bytes;
  endclass

  class request_group;
    int              queue;
    int              tenant;
    longint unsigned address[$];
    longint unsigned length[$];
    int unsigned     cycle[$];
    int unsigned     first_cycle;
    int unsigned     last_cycle;
  endclass

  // =========================================================================
  // Model
  // =========================================================================

  class drs_model;

    // Queue and list state
    queue_state   queues[QUEUES];
    // Sized to the 7-bit tenant field, not TENANTS: Verilator 5.046 was
    // seen to lose entries of this array of queues at 48 elements.
    int           lists[128][$];

    // Configuration
    setting_t     quantum_history[8][$];
    setting_t     mrrs_history[$];
    bit           upper_enable;
    upper_state_t upper_state;
    int unsigned  upper_down_cycle;

    // Outputs waiting to be matched
    request_group open_group;
    request_group done_groups[int][$];
    status_t      pending_status[$];
    refusal_t     refusals[$];

    // Per-cycle stall history for the timing windows
    int unsigned  starved_total[$];
    int unsigned  status_stall_total[$];
    int unsigned  ingress_stall_total[$];

    // Checks switched by the tests
    int unsigned  pop_window;
    bit           order_check;
    int unsigned  extra_zero_from[TENANTS];
    int unsigned  extra_min_from[TENANTS];
    int           extra_min[TENANTS];

    // Statistics
    longint unsigned tenant_bytes[TENANTS];
    int unsigned     tenant_visits[TENANTS];
    int unsigned     tenant_extra_last[TENANTS];
    longint unsigned total_requests;
    longint unsigned total_visits;
    int unsigned     upper_words;
    int              active_queues;

    function new();
      foreach (queues[q]) begin
        queues[q] = new();
        queues[q].visits = 0;
        queues[q].bytes  = 0;
      end
      foreach (tenant_bytes[t]) begin
        tenant_bytes[t]      = 0;
        tenant_visits[t]     = 0;
        tenant_extra_last[t] = 0;
      end
      total_requests   = 0;
      total_visits     = 0;
      upper_words      = 0;
      upper_down_cycle = 0;
      open_group = null;
      pop_window = 32'hFFFF_FFFF;
      order_check = 1;
      foreach (extra_zero_from[t]) begin
        extra_zero_from[t] = 32'hFFFF_FFFF;
        extra_min_from[t]  = 32'hFFFF_FFFF;
        extra_min[t]       = 0;
      end
      reset_core(0, 0);
    endfunction

    // -----------------------------------------------------------------------
    // Core reset: every queue idle, configuration at its reset values
    // -----------------------------------------------------------------------

    function void reset_core(int unsigned cycle, bit power_request);
      active_queues = 0;
      foreach (queues[q]) begin
        queues[q].active     = 0;
        queues[q].adds.delete();
        queues[q].posted_end = 0;
      end
      foreach (lists[t])
        lists[t].delete();
      for (int c = 0; c < 8; c++) begin
        quantum_history[c].delete();
        quantum_history[c].push_back('{cycle: cycle, value: 4096});
      end
      mrrs_history.delete();
      mrrs_history.push_back('{cycle: cycle, value: 2});
      open_group = null;
      done_groups.delete();
      pending_status.delete();
      refusals.delete();
      upper_enable = power_request;
      upper_state  = power_request ? UPPER_UP : UPPER_OFF;
    endfunction

    // -----------------------------------------------------------------------
    // Stall history
    // -----------------------------------------------------------------------

    function void tick(int unsigned cycle, bit starved, bit status_stalled, bit ingress_stalled);
      int unsigned s;
      int unsigned t;
      int unsigned i;
      s = (starved_total.size() > 0) ? starved_total[$] : 0;
      t = (status_stall_total.size() > 0) ? status_stall_total[$] : 0;
      i = (ingress_stall_total.size() > 0) ? ingress_stall_total[$] : 0;
      while (starved_total.size() <= cycle) begin
        starved_total.push_back(s + starved);
        status_stall_total.push_back(t + status_stalled);
        ingress_stall_total.push_back(i + ingress_stalled);
      end
    endfunction

    function int unsigned count_between(ref int unsigned total[$], input int unsigned from,
                                       input int unsigned to);
      int unsigned last;
      if (total.size() == 0 || to <= from)
        return 0;
      last = total.size() - 1;
      if (to > last)
        to = last;
      if (from > last)
        return 0;
      return total[to] - total[from];
    endfunction

    // Earliest cycle at which an event seen at a port in cycle seen can have
    // happened inside, given a pipeline of slack cycles that stops in every
    // stalled cycle of the history
    function int unsigned earliest(ref int unsigned total[$], input int unsigned seen,
                                   input int unsigned slack);
      int unsigned lo;
      int unsigned next;
      lo = (seen > slack) ? seen - slack : 0;
      for (int k = 0; k < 64; k++) begin
        int unsigned stalls;
        stalls = count_between(total, lo, seen);
        next = (seen > slack + stalls) ? seen - slack - stalls : 0;
        if (next >= lo)
          break;
        lo = next;
      end
      return lo;
    endfunction

    function int unsigned entry_hi_now(queue_state s);
      if (!s.entry_is_append)
        return s.entry_hi;
      return s.entry_lo + APPEND_SLACK + count_between(ingress_stall_total, s.entry_lo, now_cycle);
    endfunction

    // -----------------------------------------------------------------------
    // Configuration candidates for a visit that was popped no earlier than lo
    // and cut its last request no later than hi
    // -----------------------------------------------------------------------

    function void candidates(ref setting_t history[$], input int unsigned lo,
                             input int unsigned hi, ref int values[$]);
      values.delete();
      for (int i = 0; i < history.size(); i++) begin
        bit superseded;
        if (history[i].cycle > hi && i > 0)
          continue;
        superseded = (i + 1 < history.size()) && (history[i + 1].cycle + CONFIG_DELAY < lo);
        if (!superseded) begin
          bit seen;
          seen = 0;
          foreach (values[k])
            if (values[k] == history[i].value)
              seen = 1;
          if (!seen)
            values.push_back(history[i].value);
        end
      end
    endfunction

    function int current_quantum(int class_index);
      return quantum_history[class_index][$].value;
    endfunction

    function int current_mrrs();
      return mrrs_bytes(mrrs_history[$].value);
    endfunction

    // Bytes not yet requested for a queue, as far as the ports show
    function longint unsigned unissued(int queue);
      queue_state s;
      longint unsigned total;
      s = queues[queue];
      total = s.remaining;
      foreach (s.adds[i])
        total += s.adds[i].length;
      if (done_groups.exists(queue)) begin
        request_group groups[$];
        groups = done_groups[queue];
        foreach (groups[g])
          foreach (groups[g].length[r])
            total -= groups[g].length[r];
      end
      if (open_group != null && open_group.queue == queue)
        foreach (open_group.length[r])
          total -= open_group.length[r];
      return total;
    endfunction

    // Bytes a visit under way can have cut without showing them yet
    function longint unsigned in_flight_bound(int queue);
      queue_state s;
      int values[$];
      int maximum;
      longint unsigned bound;
      s = queues[queue];
      candidates(quantum_history[s.class_index], s.entry_lo, now_cycle, values);
      maximum = 0;
      foreach (values[k])
        if (values[k] > maximum)
          maximum = values[k];
      bound = longint'(maximum) * (EXTRA_MAX + 1);
      foreach (s.deficits[i])
        if (s.deficits[i] + longint'(maximum) * (EXTRA_MAX + 1) > bound)
          bound = s.deficits[i] + longint'(maximum) * (EXTRA_MAX + 1);
      if (bound > DEFICIT_MAX)
        bound = DEFICIT_MAX;
      return bound;
    endfunction

    // -----------------------------------------------------------------------
    // Ingress beat, in the cycle it is accepted
    // -----------------------------------------------------------------------

    function void beat(int unsigned cycle, bit [127:0] data);
      bit [3:0] opcode;
      opcode = data[127:124];
      case (opcode)
        OP_DOORBELL:
          doorbell(cycle, int'(data[123:113]), int'(data[112:106]), int'(data[105:103]),
                   longint'(data[95:64]), data[63:0]);
        OP_SET_QUANTUM:
          quantum_history[int'(data[66:64])].push_back('{cycle: cycle, value: int'(data[19:0])});
        // Weights shape only the interleaving, which the tests measure
        OP_SET_WEIGHT: ;
        OP_SET_MRRS:
          mrrs_history.push_back('{cycle: cycle, value: int'(data[2:0])});
        OP_SET_UPPER:
          set_upper(cycle, data[0]);
        default: ;
      endcase
    endfunction

    // A power request that was on its way when the core reset came has
    // reached pm_q_on_req, and the block takes it as its own
    function void request_arrived(bit power_request);
      upper_enable = power_request;
      upper_state  = power_request ? UPPER_UP : UPPER_OFF;
    endfunction

    function void set_upper(int unsigned cycle, bit enable);
      upper_enable = enable;
      if (upper_state == UPPER_ON && !enable) begin
        upper_state      = UPPER_DOWN;
        upper_down_cycle = cycle;
      end
      else if (upper_state == UPPER_OFF && enable)
        upper_state = UPPER_UP;
    endfunction

    function void doorbell(int unsigned cycle, int queue, int tenant, int class_index,
                           longint unsigned length, longint unsigned address);
      queue_state s;
      int reasons;
      s = queues[queue];
      reasons = 0;
      if (queue >= UPPER_FIRST && upper_state != UPPER_ON)
        reasons |= 1 << REASON_UPPER;
      if (length == 0)
        reasons |= 1 << REASON_LENGTH;
      if (!s.active && tenant >= TENANTS)
        reasons |= 1 << REASON_TENANT;
      if (s.active && length != 0) begin
        longint unsigned high;
        longint unsigned low;
        longint unsigned flight;
        high   = unissued(queue) + length;
        flight = in_flight_bound(queue);
        low    = (high > flight) ? high - flight : 0;
        if (low > LENGTH_MAX)
          reasons |= 1 << REASON_OVERFLOW;
        else if (high > LENGTH_MAX && reasons == 0)
          fail($sformatf("bench: overflow of queue %0d is undecided (%0d to %0d bytes)",
                         queue, low, high));
      end

      if (reasons != 0) begin
        refusals.push_back('{queue: queue, tenant: tenant, reasons: reasons, cycle: cycle});
        return;
      end

      if (!s.active) begin
        activate(queue, cycle, tenant, class_index, length, address);
        s.posted_end = address + length;
        return;
      end

      // Firmware rings an active queue only for the bytes that follow
      if (address != s.posted_end || tenant != s.tenant || class_index != s.class_index)
        fail($sformatf("bench: doorbell on active queue %0d does not continue it", queue));
      s.adds.push_back('{length: length, address: address, cycle: cycle});
      s.posted_end = address + length;
    endfunction

    function void activate(int queue, int unsigned cycle, int tenant, int class_index,
                           longint unsigned length, longint unsigned address);
      queue_state s;
      s = queues[queue];
      if (!s.active)
        active_queues++;
      s.active          = 1;
      s.tenant          = tenant;
      s.class_index     = class_index;
      s.address         = address;
      s.remaining       = length;
      s.deficits        = '{0};
      s.entry_lo        = cycle;
      s.entry_is_append = 1;
      lists[tenant].push_back(queue);
    endfunction

    // -----------------------------------------------------------------------
    // Request record, in the cycle dma_req_valid is high
    // -----------------------------------------------------------------------

    function void request(int unsigned cycle, bit [95:0] data);
      int              queue;
      int              tenant;
      longint unsigned length;
      longint unsigned address;
      bit              last;
      last    = data[95];
      tenant  = int'(data[94:88]);
      queue   = int'(data[87:77]);
      length  = longint'(data[76:64]);
      address = data[63:0];
      total_requests++;

      if (length == 0 || length > 4096)
        fail($sformatf("request of queue %0d has length %0d", queue, length));
      if ((address & 64'hFFF) + length > 4096)
        fail($sformatf("request of queue %0d at %h, %0d bytes, crosses a 4 KB page",
                       queue, address, length));

      if (open_group == null) begin
        open_group = new();
        open_group.queue       = queue;
        open_group.tenant      = tenant;
        open_group.first_cycle = cycle;
      end
      else if (open_group.queue != queue || open_group.tenant != tenant) begin
        fail($sformatf("request of queue %0d tenant %0d inside a visit of queue %0d tenant %0d (no last flag)",
                       queue, tenant, open_group.queue, open_group.tenant));
        close_group();
        open_group = new();
        open_group.queue       = queue;
        open_group.tenant      = tenant;
        open_group.first_cycle = cycle;
      end
      else begin
        longint unsigned expected;
        expected = open_group.address[$] + open_group.length[$];
        if (address != expected)
          fail($sformatf("request of queue %0d at %h, expected %h after the previous one",
                         queue, address, expected));
      end
      open_group.address.push_back(address);
      open_group.length.push_back(length);
      open_group.cycle.push_back(cycle);
      open_group.last_cycle = cycle;
      if (last) begin
        close_group();
        process();
      end
    endfunction

    function void close_group();
      done_groups[open_group.queue].push_back(open_group);
      open_group = null;
    endfunction

    // -----------------------------------------------------------------------
    // Status word, in the cycle it is taken
    // -----------------------------------------------------------------------

    function void status(int unsigned cycle, bit [31:0] word);
      int kind;
      kind = int'(word[31:29]);
      case (kind)
        KIND_REQUEUED, KIND_DRAINED, KIND_FLUSHED: begin
          pending_status.push_back('{word: word, cycle: cycle});
          process();
        end
        KIND_REFUSED:
          refused(word);
        KIND_UPPER_OFF, KIND_UPPER_ON: begin
          if (word[28:0] != 0)
            fail($sformatf("status %h has bits set that its kind does not use", word));
          upper_word(kind);
          pending_status.push_back('{word: word, cycle: cycle});
          process();
        end
        default:
          fail($sformatf("status %h has unknown kind %0d", word, kind));
      endcase
    endfunction

    function void refused(bit [31:0] word);
      int queue;
      int tenant;
      int reason;
      queue  = int'(word[28:18]);
      tenant = int'(word[17:11]);
      reason = int'(word[3:0]);
      if (word[10:4] != 0)
        fail($sformatf("REFUSED %h has bits set that its kind does not use", word));
      foreach (refusals[i]) begin
        if (refusals[i].queue == queue && refusals[i].tenant == tenant &&
            reason < 16 && refusals[i].reasons[reason]) begin
          refusals.delete(i);
          return;
        end
      end
      fail($sformatf("unexpected REFUSED: queue %0d tenant %0d reason %0d%s", queue, tenant,
                     reason, expected_refusal_text()));
    endfunction

    function string expected_refusal_text();
      if (refusals.size() == 0)
        return " (none expected)";
      return $sformatf(" (next expected: queue %0d tenant %0d reasons %b)",
                       refusals[0].queue, refusals[0].tenant, refusals[0].reasons);
    endfunction

    // Power words change the state at once, so that doorbells taken after
    // them are judged by it; their checks wait for the visits ahead of them
    function void upper_word(int kind);
      upper_words++;
      if (kind == KIND_UPPER_ON) begin
        if (upper_state != UPPER_UP)
          fail($sformatf("UPPER_ON without a power-up (state %s)", upper_state.name()));
        upper_state = UPPER_ON;
        if (!upper_enable) begin
          upper_state      = UPPER_DOWN;
          upper_down_cycle = now_cycle;
        end
      end
      else begin
        if (upper_state != UPPER_DOWN)
          fail($sformatf("UPPER_OFF without a power-down (state %s)", upper_state.name()));
        upper_state = upper_enable ? UPPER_UP : UPPER_OFF;
      end
    endfunction

    // -----------------------------------------------------------------------
    // Visits, in the order in which they end
    // -----------------------------------------------------------------------

    function void process();
      while (pending_status.size() > 0) begin
        status_t      entry;
        int           kind;
        int           count;
        int           queue;
        request_group group;
        entry = pending_status[0];
        kind  = int'(entry.word[31:29]);
        if (kind == KIND_UPPER_OFF) begin
          for (int q = UPPER_FIRST; q < QUEUES; q++)
            if (queues[q].active)
              fail($sformatf("UPPER_OFF while upper queue %0d holds %0d bytes", q,
                             unissued(q)));
          void'(pending_status.pop_front());
          continue;
        end
        if (kind == KIND_UPPER_ON) begin
          void'(pending_status.pop_front());
          continue;
        end
        count = int'(entry.word[13:0]);
        queue = int'(entry.word[28:18]);
        group = null;
        if (count > 0) begin
          if (!done_groups.exists(queue) || done_groups[queue].size() == 0)
            return;
          group = done_groups[queue].pop_front();
        end
        void'(pending_status.pop_front());
        visit(entry, group);
      end
    endfunction

    function void visit(status_t entry, request_group group);
      int              kind;
      int              queue;
      int              extra;
      int              count;
      int              tenant;
      int unsigned     first_seen;
      int unsigned     last_seen;
      int unsigned     pop_lo;
      int unsigned     requeue_lo;
      queue_state      s;
      int              quanta[$];
      int              mrrs[$];
      bit              matched;
      int              matched_adds;
      longint unsigned deficit_after;
      longint unsigned deficits_after[$];
      int              adds_after;
      string           reason;

      kind  = int'(entry.word[31:29]);
      queue = int'(entry.word[28:18]);
      extra = int'(entry.word[17:14]);
      count = int'(entry.word[13:0]);
      s     = queues[queue];
      total_visits++;

      if (!s.active) begin
        fail($sformatf("visit of idle queue %0d (status %h)", queue, entry.word));
        return;
      end
      tenant = s.tenant;
      if (group != null) begin
        if (group.tenant != tenant)
          fail($sformatf("requests of queue %0d carry tenant %0d, expected %0d", queue,
                         group.tenant, tenant));
        if (group.length.size() != count)
          fail($sformatf("visit of queue %0d: status counts %0d requests, %0d seen", queue,
                         count, group.length.size()));
        first_seen = group.first_cycle;
        last_seen  = group.last_cycle;
      end
      else begin
        first_seen = entry.cycle;
        last_seen  = entry.cycle;
      end

      // Extra quanta as the tests expect them
      if (entry.cycle >= extra_zero_from[tenant] && extra != 0)
        fail($sformatf("visit of queue %0d (tenant %0d) reports %0d extra quanta, expected 0",
                       queue, tenant, extra));
      if (entry.cycle >= extra_min_from[tenant] && extra < extra_min[tenant])
        fail($sformatf("visit of queue %0d (tenant %0d) reports %0d extra quanta, expected at least %0d",
                       queue, tenant, extra, extra_min[tenant]));
      tenant_extra_last[tenant] = extra;

      // DRR order: an entry that was certainly in the list ahead of this
      // queue's entry must have been visited first
      pop_lo = s.entry_lo;
      if (first_seen > pop_window && first_seen - pop_window > pop_lo)
        pop_lo = first_seen - pop_window;
      if (order_check && kind != KIND_FLUSHED) begin
        foreach (lists[tenant][i]) begin
          int ahead;
          ahead = lists[tenant][i];
          if (ahead == queue)
            break;
          if (entry_hi_now(queues[ahead]) < s.entry_lo) begin
            fail($sformatf("DRR order: queue %0d visited before queue %0d of tenant %0d (entries at %0d and %0d)",
                           queue, ahead, tenant, s.entry_lo, entry_hi_now(queues[ahead])));
            break;
          end
        end
      end
      begin
        int position[$];
        position = lists[tenant].find_first_index(x) with (x == queue);
        if (position.size() == 0)
          fail($sformatf("visit of queue %0d, which is not in the list of tenant %0d", queue, tenant));
        else
          lists[tenant].delete(position[0]);
      end

      // Requeue time bound from both ports
      requeue_lo = earliest(status_stall_total, entry.cycle, STATUS_SLACK);
      if (group != null) begin
        int unsigned from_requests;
        from_requests = earliest(starved_total, last_seen, REQUEST_SLACK);
        if (from_requests > requeue_lo)
          requeue_lo = from_requests;
      end
      if (requeue_lo < pop_lo)
        requeue_lo = pop_lo;

      // Flushed visit of an upper queue
      if (kind == KIND_FLUSHED) begin
        if (queue < UPPER_FIRST)
          fail($sformatf("FLUSHED word for lower queue %0d", queue));
        else if (upper_state != UPPER_DOWN && upper_state != UPPER_OFF)
          fail($sformatf("FLUSHED word for queue %0d with the upper half %s", queue,
                         upper_state.name()));
        else if (entry.cycle < upper_down_cycle)
          fail($sformatf("FLUSHED word for queue %0d before the upper half was disabled", queue));
        if (count != 0)
          fail($sformatf("FLUSHED visit of queue %0d issued %0d requests", queue, count));
        s.active = 0;
        active_queues--;
        s.adds.delete();
        s.visits++;
        tenant_visits[tenant]++;
        return;
      end
      if (queue >= UPPER_FIRST && (upper_state == UPPER_DOWN || upper_state == UPPER_OFF) &&
          pop_lo > upper_down_cycle + CONFIG_DELAY)
        fail($sformatf("queue %0d visited (kind %0d) after the upper half was disabled in cycle %0d, expected FLUSHED",
                       queue, kind, upper_down_cycle));

      // Prediction over the settings the visit can have seen
      candidates(quantum_history[s.class_index], pop_lo, last_seen, quanta);
      candidates(mrrs_history, pop_lo, last_seen, mrrs);
      matched = 0;
      reason  = "";
      matched_adds = s.adds.size();
      foreach (s.deficits[d])
        foreach (quanta[k]) begin
          longint unsigned deficit;
          string           why;
          deficit = s.deficits[d] + longint'(quanta[k]) * (extra + 1);
          if (deficit > DEFICIT_MAX)
            deficit = DEFICIT_MAX;
          why = replay(s, deficit, mrrs, kind, group, entry.cycle, adds_after, deficit_after);
          if (why == "") begin
            matched = 1;
            if (adds_after < matched_adds)
              matched_adds = adds_after;
            if (!(deficit_after inside {deficits_after}))
              deficits_after.push_back(deficit_after);
          end
          else if (reason == "")
            reason = $sformatf("%s (quantum %0d, extra %0d, deficit %0d, remaining %0d, %0d adds pending, MRRS %s)",
                               why, quanta[k], extra, deficit, s.remaining, s.adds.size(),
                               mrrs_bytes_list(mrrs));
        end
      if (!matched) begin
        fail($sformatf("visit of queue %0d (kind %0d, %0d requests) at cycle %0d: %s", queue,
                       kind, count, entry.cycle, reason));
        s.active = 0;
        active_queues--;
        s.adds.delete();
        return;
      end

      // State after the visit
      begin
        longint unsigned issued;
        issued = 0;
        if (group != null)
          foreach (group.length[r])
            issued += group.length[r];
        for (int i = 0; i < matched_adds; i++)
          s.remaining += s.adds[i].length;
        for (int i = 0; i < matched_adds; i++)
          void'(s.adds.pop_front());
        s.remaining -= issued;
        s.address   += issued;
        s.deficits   = deficits_after;
        s.visits++;
        s.bytes += issued;
        tenant_bytes[tenant]  += issued;
        tenant_visits[tenant] += 1;
      end

      if (kind == KIND_REQUEUED) begin
        s.entry_lo        = requeue_lo;
        s.entry_hi        = entry.cycle;
        s.entry_is_append = 0;
        lists[tenant].push_back(queue);
        return;
      end

      // Drained: the first add that missed the drop activates the queue
      // again, and later ones may reach it or miss its own drop
      s.active  = 0;
      active_queues--;
      if (s.adds.size() > 0) begin
        add_t first;
        first = s.adds.pop_front();
        if (first.address != s.address)
          fail($sformatf("bench: add to queue %0d at %h does not follow %h", queue,
                         first.address, s.address));
        activate(queue, first.cycle, s.tenant, s.class_index, first.length, s.address);
      end
    endfunction

    function string mrrs_bytes_list(int codes[$]);
      string text;
      text = "";
      foreach (codes[i])
        text = {text, (i == 0) ? "" : "/", $sformatf("%0d", mrrs_bytes(codes[i]))};
      return text;
    endfunction

    // Replays one visit from its cursor. Each request is the smallest of
    // MRRS, the bytes to the next 4 KB page and the remaining length, and is
    // issued while the deficit covers it. Adds taken before a request was
    // seen may have reached the visit's count by then, and adds taken
    // before the status word by the drop decision, so the replay takes the
    // fewest adds that explain each request.
    function longint unsigned absorbed(queue_state s, int adds);
      longint unsigned total;
      total = s.remaining;
      for (int i = 0; i < adds; i++)
        total += s.adds[i].length;
      return total;
    endfunction

    function int adds_before(queue_state s, int unsigned cycle);
      int n;
      n = 0;
      foreach (s.adds[i])
        if (s.adds[i].cycle <= cycle)
          n = i + 1;
      return n;
    endfunction

    function string replay(queue_state s, longint unsigned deficit, int mrrs_codes[$], int kind,
                           request_group group, int unsigned end_cycle, output int adds_used,
                           output longint unsigned deficit_left);
      longint unsigned address;
      longint unsigned issued;
      int              adds;
      int              requests;
      int              limit;
      address   = s.address;
      issued    = 0;
      adds      = 0;
      adds_used = 0;
      deficit_left = deficit;
      requests  = (group == null) ? 0 : group.length.size();
      for (int r = 0; r < requests; r++) begin
        longint unsigned page_left;
        bit              fits;
        if (group.address[r] != address)
          return $sformatf("request %0d at %h, expected %h", r, group.address[r], address);
        page_left = 4096 - (address & 64'hFFF);
        limit = adds_before(s, group.cycle[r]);
        fits  = 0;
        for (int j = adds; j <= limit && !fits; j++) begin
          longint unsigned total;
          total = absorbed(s, j);
          if (total <= issued)
            continue;
          foreach (mrrs_codes[k])
            if (group.length[r] == min3(mrrs_bytes(mrrs_codes[k]), page_left, total - issued)) begin
              fits = 1;
              adds = j;
            end
        end
        if (!fits) begin
          longint unsigned left;
          left = (absorbed(s, adds) > issued) ? absorbed(s, adds) - issued : 0;
          return $sformatf("request %0d at %h has length %0d, expected %0d", r, address,
                           group.length[r], min3(mrrs_bytes(mrrs_codes[0]), page_left, left));
        end
        if (deficit < group.length[r])
          return $sformatf("request %0d of %0d bytes issued with a deficit of %0d", r,
                           group.length[r], deficit);
        deficit -= group.length[r];
        issued  += group.length[r];
        address += group.length[r];
      end
      deficit_left = deficit;

      limit = adds_before(s, end_cycle);
      if (kind == KIND_DRAINED) begin
        if (absorbed(s, adds) != issued)
          return $sformatf("DRAINED with %0d bytes left", absorbed(s, adds) - issued);
        adds_used    = adds;
        deficit_left = 0;
        return "";
      end
      begin
        longint unsigned page_left;
        bit              stops;
        int              kept;
        page_left = 4096 - (address & 64'hFFF);
        stops = 0;
        kept  = -1;
        for (int j = adds; j <= limit; j++) begin
          longint unsigned left;
          left = absorbed(s, j) - issued;
          if (left > 0 && kept < 0)
            kept = j;
          if (left == 0)
            stops = 1;
          else
            foreach (mrrs_codes[k])
              if (deficit < min3(mrrs_bytes(mrrs_codes[k]), page_left, left))
                stops = 1;
        end
        if (kept < 0)
          return $sformatf("visit ended with no bytes left but kind %0d, expected DRAINED", kind);
        if (!stops)
          return $sformatf("visit stopped after %0d requests with a deficit of %0d covering the next %0d bytes",
                           requests, deficit,
                           min3(mrrs_bytes(mrrs_codes[0]), page_left, absorbed(s, adds) - issued));
        adds_used = kept;
      end
      return "";
    endfunction

    // -----------------------------------------------------------------------
    // Queries for the tests
    // -----------------------------------------------------------------------

    function bit is_active(int queue);
      return queues[queue].active;
    endfunction

    function longint unsigned next_address(int queue);
      return queues[queue].posted_end;
    endfunction

    function int active_count();
      return active_queues;
    endfunction

    function bit quiet();
      return active_count() == 0 && pending_status.size() == 0 && refusals.size() == 0 &&
             open_group == null && done_groups_empty();
    endfunction

    function bit done_groups_empty();
      foreach (done_groups[q])
        if (done_groups[q].size() > 0)
          return 0;
      return 1;
    endfunction

    // -----------------------------------------------------------------------
    // End of a run
    // -----------------------------------------------------------------------

    function void final_check(bit drained, int slack_visits);
      int open_visits;
      foreach (refusals[i])
        fail($sformatf("REFUSED word for queue %0d tenant %0d (accepted in cycle %0d) never came",
                       refusals[i].queue, refusals[i].tenant, refusals[i].cycle));
      if (upper_state == UPPER_UP || upper_state == UPPER_DOWN)
        fail($sformatf("upper half still in its %s sequence at the end", upper_state.name()));
      open_visits = pending_status.size() + (open_group != null);
      foreach (done_groups[q])
        open_visits += done_groups[q].size();
      if (drained) begin
        foreach (pending_status[i])
          fail($sformatf("status %h of queue %0d has no requests", pending_status[i].word,
                         int'(pending_status[i].word[28:18])));
        foreach (done_groups[q]) begin
          request_group groups[$];
          groups = done_groups[q];
          foreach (groups[g])
            fail($sformatf("%0d requests of queue %0d from cycle %0d have no status word",
                           groups[g].length.size(), q, groups[g].first_cycle));
        end
        if (open_group != null)
          fail($sformatf("visit of queue %0d has no last request", open_group.queue));
        foreach (queues[q])
          if (queues[q].active)
            fail($sformatf("queue %0d still holds %0d bytes at the end", q, unissued(q)));
      end
      else if (open_visits > slack_visits)
        fail($sformatf("%0d visits unmatched at the end", open_visits));
    endfunction

  endclass

endpackage
