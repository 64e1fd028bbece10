// ---------------------------------------------------------------------------
// ferret_tb.sv  self-checking top-level testbench of Ferret-DRS
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module ferret_tb;

  import ferret_model::*;

  // =========================================================================
  // Clocks and resets
  // =========================================================================

  localparam real PM_PERIOD_NS = 20.0;

  // A power request on its way crosses a two-flop synchronizer and the
  // pm_q_on_req register, so it arrives within a few pm_clk cycles
  localparam real REQUEST_WINDOW_NS = 6.0 * PM_PERIOD_NS;

  real  period_ns;
  logic core_clk   = 1'b0;
  logic pm_clk     = 1'b0;
  logic core_rst_n = 1'b0;
  logic pm_rst_n   = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.3;
    forever #(PM_PERIOD_NS / 2.0) pm_clk = ~pm_clk;
  end

  // =========================================================================
  // Design under test
  // =========================================================================

  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data  = '0;
  logic         st_valid;
  logic         st_ready = 1'b1;
  logic [31:0]  st_data;
  logic         dma_req_valid;
  logic [95:0]  dma_req_data;
  logic         dma_ready;
  logic         dma_credit;
  logic         pm_q_on_req;
  logic         pm_q_on_ack;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [19:0]  scan_in     = '0;
  logic [19:0]  scan_out;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;

  ferret_drs dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_data       (st_data),
    .dma_req_valid (dma_req_valid),
    .dma_req_data  (dma_req_data),
    .dma_ready     (dma_ready),
    .dma_credit    (dma_credit),
    .pm_clk        (pm_clk),
    .pm_rst_n      (pm_rst_n),
    .pm_q_on_req   (pm_q_on_req),
    .pm_q_on_ack   (pm_q_on_ack),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // =========================================================================
  // DMA read engine and regulator
  // =========================================================================

  bit checking       = 1'b0;
  bit credit_hold    = 1'b0;
  int credit_gap     = 0;
  int credit_latency = 6;
  int credits_held;
  int ramp_up_cycles   = 25;
  int ramp_down_cycles = 20;

  ferret_dma_engine engine (
    .clk           (core_clk),
    .enable        (checking),
    .dma_ready     (dma_ready),
    .dma_req_valid (dma_req_valid),
    .dma_credit    (dma_credit),
    .hold          (credit_hold),
    .gap_percent   (credit_gap),
    .latency       (credit_latency),
    .held          (credits_held)
  );

  ferret_regulator regulator (
    .pm_clk      (pm_clk),
    .enable      (checking),
    .pm_q_on_req (pm_q_on_req),
    .pm_q_on_ack (pm_q_on_ack),
    .up_cycles   (ramp_up_cycles),
    .down_cycles (ramp_down_cycles)
  );

  // =========================================================================
  // Scoreboard state
  // =========================================================================

  drs_model    model = new();
  string       test_name;
  int unsigned cycle = 0;
  int unsigned watchdog_cycles = 30000;

  // Ingress driver
  bit [127:0]  tx_queue[$];
  int          in_gap_percent = 0;
  int          st_stall_percent = 0;
  bit          st_block = 1'b0;
  int unsigned offer_cycle = 0;
  int unsigned beat_wait_max = 0;
  bit          beat_wait_log = 1'b0;

  // Port history
  bit          previous_reset = 1'b1;
  bit          previous_st_hold = 1'b0;
  bit [31:0]   previous_st_data = '0;
  int unsigned release_cycle = 0;
  int unsigned first_accept_cycle = 0;
  int unsigned accept_count = 0;
  int unsigned last_accept_cycle = 0;
  int unsigned request_count = 0;
  int unsigned upper_request_count = 0;
  int unsigned last_request_cycle = 0;
  int unsigned last_flag_count = 0;
  int unsigned visit_ends[QUEUES] = '{default: 0};
  int unsigned status_count = 0;
  int unsigned upper_on_count = 0;
  int unsigned upper_off_count = 0;
  int unsigned refused_count = 0;

  // Power handshake history
  realtime     settle_from = 0;
  bit          settled = 1'b0;
  bit          both_reset = 1'b1;
  bit          request_moved = 1'b0;
  int unsigned request_window_end = 0;

  always @(pm_q_on_req or pm_q_on_ack or pm_rst_n) begin
    if (pm_q_on_req && pm_q_on_ack && pm_rst_n) begin
      if (!settled)
        settle_from = $realtime;
      settled = 1'b1;
    end
    else
      settled = 1'b0;
  end

  // =========================================================================
  // Port monitor and ingress driver
  // =========================================================================

  bit         in_reset = 1'b1;
  bit         outputs_reset = 1'b1;
  bit         accepted = 1'b0;
  bit [127:0] next_beat = '0;
  bit         offered = 1'b0;
  bit         power_checks = 1'b0;
  bit         previous_request = 1'b0;
  bit         settling = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    now_cycle = cycle;
    in_reset      = !core_rst_n;
    outputs_reset = previous_reset;
    accepted      = checking && !outputs_reset && in_valid && in_ready;

    if (checking) begin

      // Every scan_out bit is 0 while scan_en is low (interface datasheet,
      // section 2.1), in reset too; this bench never raises scan_en
      if (!scan_en && scan_out != '0)
        fail($sformatf("scan_out %b while scan_en is low", scan_out));

      // Outputs of registers that a reset edge has just cleared
      if (outputs_reset) begin
        if (in_ready || st_valid || dma_req_valid || dma_ready || mbist_done || mbist_fail)
          fail($sformatf("port active during core reset: in_ready %b st_valid %b dma_req_valid %b dma_ready %b mbist_done %b mbist_fail %b",
                         in_ready, st_valid, dma_req_valid, dma_ready, mbist_done, mbist_fail));
      end
      else begin

        // Status words are held until taken
        if (previous_st_hold && (!st_valid || st_data != previous_st_data))
          fail($sformatf("status word %h withdrawn or changed before it was taken", previous_st_data));
        if (st_valid && st_ready) begin
          status_count++;
          case (int'(st_data[31:29]))
            KIND_UPPER_ON: begin
              upper_on_count++;
              if (!(pm_q_on_req && pm_q_on_ack))
                fail("UPPER_ON while the rail is not up");
              else if ($realtime - settle_from < 16.0 * PM_PERIOD_NS)
                fail($sformatf("UPPER_ON %0.1f ns after request and acknowledge were both high, expected at least %0.1f",
                               $realtime - settle_from, 16.0 * PM_PERIOD_NS));
            end
            KIND_UPPER_OFF: begin
              upper_off_count++;
              if (pm_q_on_ack)
                fail("UPPER_OFF while pm_q_on_ack is high");
            end
            KIND_REFUSED:
              refused_count++;
            default: ;
          endcase
          model.status(cycle, st_data);
        end

        // Read requests
        if (dma_req_valid) begin
          request_count++;
          last_request_cycle = cycle;
          if (dma_req_data[95]) begin
            last_flag_count++;
            visit_ends[int'(dma_req_data[87:77])]++;
          end
          if (dma_req_data[87:77] >= UPPER_FIRST) begin
            upper_request_count++;
            if (!pm_q_on_ack)
              fail($sformatf("request of upper queue %0d with VDD_Q off", int'(dma_req_data[87:77])));
          end
          model.request(cycle, dma_req_data);
        end

        // Ingress beats
        if (accepted) begin
          accept_count++;
          last_accept_cycle = cycle;
          if (first_accept_cycle < release_cycle)
            first_accept_cycle = cycle;
          if (beat_wait_log && cycle - offer_cycle > beat_wait_max)
            beat_wait_max = cycle - offer_cycle;
          model.beat(cycle, in_data);
        end
      end

      // A core reset alone keeps the core's power request, so a change that
      // was on its way to pm_q_on_req may still arrive, once, until a few
      // pm_clk cycles after the release. With both resets asserted the
      // request is undefined until the core is released.
      if (in_reset && !pm_rst_n)
        both_reset = 1'b1;
      settling = both_reset && (in_reset || previous_reset);
      if (pm_q_on_req != previous_request && !settling && cycle <= request_window_end) begin
        if (request_moved)
          fail("pm_q_on_req changed twice after a core reset");
        request_moved = 1'b1;
        model.request_arrived(pm_q_on_req);
      end

      // Power request against the state the status words have shown
      if (power_checks && !settling) begin
        if (model.upper_state == UPPER_ON && !pm_q_on_req)
          fail("pm_q_on_req low with the upper half on");
        if (model.upper_state == UPPER_OFF && pm_q_on_req)
          fail("pm_q_on_req high with the upper half off");
        if (model.upper_state == UPPER_UP && previous_request && !pm_q_on_req)
          fail("pm_q_on_req fell during a power-up");
      end
      previous_request = pm_q_on_req;

      model.tick(cycle, credits_held <= 2, st_valid && !st_ready, !in_ready);

      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
        finish_run();
      end
    end

    // Reset edges: the model restarts with the power request of the pm domain
    if (in_reset && !previous_reset) begin
      both_reset         = !pm_rst_n;
      request_moved      = 1'b0;
      request_window_end = 32'hFFFF_FFFF;
    end
    if (!in_reset && previous_reset) begin
      release_cycle = cycle;
      if (checking) begin
        if (both_reset && pm_q_on_req !== 1'b0)
          fail("pm_q_on_req not low when the core left a reset of both domains");
        model.reset_core(cycle, pm_q_on_req);
      end
      request_window_end = both_reset ? 0 : cycle + int'(REQUEST_WINDOW_NS / period_ns);
      both_reset         = 1'b0;
    end

    previous_st_hold = st_valid && !st_ready && !outputs_reset && !in_reset;
    previous_st_data = st_data;
    previous_reset   = in_reset;

    // Next beat, held until taken
    if (!offered || accepted) begin
      offered = 1'b0;
      if (tx_queue.size() > 0 && (in_gap_percent == 0 || $urandom_range(99) >= in_gap_percent)) begin
        next_beat   = tx_queue.pop_front();
        offered     = 1'b1;
        offer_cycle = cycle + 1;
      end
    end
    in_valid <= offered;
    in_data  <= next_beat;

    st_ready <= !st_block && (st_stall_percent == 0 || $urandom_range(99) >= st_stall_percent);
  end

  // =========================================================================
  // Test helpers
  // =========================================================================

  int              tenant_of[QUEUES];
  int              class_of[QUEUES];
  longint unsigned posted_end[QUEUES];
  int unsigned     random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic finish_run();
    $display("checked %0d requests, %0d visits, %0d status words, %0d beats", model.total_requests,
             model.total_visits, status_count, accept_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in test %s)", error_count, test_name);
    $finish;
  endtask

  function automatic void setup_queue(int queue, int tenant, int class_index,
                                      longint unsigned address);
    tenant_of[queue]  = tenant;
    class_of[queue]   = class_index;
    posted_end[queue] = address;
  endfunction

  // Doorbell that continues the queue's region, so that it reads the same
  // whether it lands as an add or as a new activation
  function automatic void ring(int queue, longint unsigned length);
    tx_queue.push_back(doorbell_beat(queue, tenant_of[queue], class_of[queue], length,
                                     posted_end[queue]));
    posted_end[queue] += length;
  endfunction

  function automatic void ring_refused(int queue, int tenant, longint unsigned length);
    tx_queue.push_back(doorbell_beat(queue, tenant, class_of[queue], length, posted_end[queue]));
  endfunction

  function automatic void configure(bit [3:0] opcode, int index, int value);
    tx_queue.push_back(config_beat(opcode, index, value));
  endfunction

  task automatic flush_ingress(int limit = 20000);
    int waited;
    waited = 0;
    while (tx_queue.size() > 0 || offered) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("ingress stalled with %0d beats waiting", tx_queue.size() + offered));
        return;
      end
    end
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    flush_ingress(limit);
    waited = 0;
    while (!model.quiet()) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("not drained after %0d cycles: %0d queues active, %0d status words and %0d refusals outstanding",
                       limit, model.active_count(), model.pending_status.size(),
                       model.refusals.size()));
        return;
      end
    end
    tick(20);
  endtask

  task automatic wait_count(ref int unsigned counter, input int unsigned target, input int limit,
                            input string what);
    int waited;
    waited = 0;
    while (counter < target) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("%s did not come within %0d cycles (pm_q_on_req %b, pm_q_on_ack %b, in_ready %b)",
                       what, limit, pm_q_on_req, pm_q_on_ack, in_ready));
        return;
      end
    end
  endtask

  task automatic reset_both();
    core_rst_n = 1'b0;
    pm_rst_n   = 1'b0;
    tick(4);
    checking = 1'b1;
    tick(180);
    if (pm_q_on_req)
      fail("pm_q_on_req high with both resets asserted");
    pm_rst_n = 1'b1;
    tick(6);
    core_rst_n = 1'b1;
    tick(4);
    power_checks = 1'b1;
  endtask

  // Both resets at the shortest overlap that the datasheet allows: 4 pm_clk
  // cycles together, and core_rst_n released 4 core_clk cycles after pm_rst_n
  task automatic reset_overlapped();
    realtime start;
    core_rst_n = 1'b0;
    pm_rst_n   = 1'b0;
    start = $realtime;
    tick(4);
    checking = 1'b1;
    #(start + 4.0 * PM_PERIOD_NS - $realtime);
    @(negedge core_clk);
    pm_rst_n = 1'b1;
    tick(4);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(int cycles);
    core_rst_n = 1'b0;
    tick(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_pm_reset(int pm_cycles);
    bit request;
    request  = pm_q_on_req;
    pm_rst_n = 1'b0;
    repeat (pm_cycles) @(posedge pm_clk);
    @(negedge core_clk);
    pm_rst_n = 1'b1;
    if (pm_q_on_req != request)
      fail("pm_q_on_req changed by a pm reset alone");
  endtask

  task automatic power_up();
    int unsigned target;
    target = upper_on_count + 1;
    configure(OP_SET_UPPER, 0, 1);
    wait_count(upper_on_count, target, 8000, "UPPER_ON");
  endtask

  task automatic power_down(int limit = 8000);
    int unsigned target;
    target = upper_off_count + 1;
    configure(OP_SET_UPPER, 0, 0);
    wait_count(upper_off_count, target, limit, "UPPER_OFF");
  endtask

  task automatic wait_request(bit level, int limit);
    int waited;
    waited = 0;
    while (pm_q_on_req != level) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("pm_q_on_req did not go to %0b", level));
        return;
      end
    end
  endtask

  task automatic wait_acknowledge(bit level, int limit);
    int waited;
    waited = 0;
    while (pm_q_on_ack != level) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("pm_q_on_ack did not go to %0b", level));
        return;
      end
    end
  endtask

  task automatic hold_request(bit level, int cycles);
    repeat (cycles) begin
      tick();
      if (pm_q_on_req != level) begin
        fail($sformatf("pm_q_on_req left %0b", level));
        return;
      end
    end
  endtask

  // With credits held back, a scheduler that still has work must use every
  // credit the engine has granted
  task automatic credit_audit();
    credit_hold = 1'b1;
    tick(300);
    if (credits_held != 0)
      fail($sformatf("scheduler stopped with %0d granted credits unused", credits_held));
    credit_hold = 1'b0;
  endtask

  task automatic settle_open(int slack_visits);
    credit_hold = 1'b1;
    st_block    = 1'b0;
    tick(400);
    model.final_check(1'b0, slack_visits);
  endtask

  // =========================================================================
  // workload: every queue active, two 128-byte requests a visit
  // =========================================================================

  task automatic test_workload();
    int unsigned posted;
    int unsigned requests;
    real         rate;
    realtime     window_start;
    watchdog_cycles = 20000;
    reset_both();
    power_up();
    configure(OP_SET_MRRS, 0, 0);
    for (int c = 0; c < 8; c++)
      configure(OP_SET_QUANTUM, c, 256);
    for (int q = 0; q < QUEUES; q++) begin
      setup_queue(q, q % TENANTS, q % 8, (longint'(q) << 32) | 64'h0000_0000_4000_0000);
      ring(q, 64'h0100_0000);
    end
    flush_ingress(12000);
    posted = cycle;
    if (model.active_count() != QUEUES)
      fail($sformatf("%0d queues active after posting, expected %0d", model.active_count(), QUEUES));
    foreach (model.extra_zero_from[t])
      model.extra_zero_from[t] = posted + 1500;

    tick(1000);
    requests = request_count;
    window_start = $realtime;
    tick(2000);
    rate = real'(request_count - requests) / 2000.0;
    $display("FIGURE req_per_cycle %0.4f", rate);
    $display("FIGURE power_window_start_ns %0.1f", window_start);
    $display("FIGURE power_window_end_ns %0.1f", $realtime);

    credit_audit();
    settle_open(64);
  endtask

  // =========================================================================
  // visit_rate: one tenant, one request a visit
  // =========================================================================

  task automatic measure_visits(int queues[$], int class_index, longint unsigned length,
                                output real interval, output real request_rate);
    int unsigned ends;
    int unsigned requests;
    foreach (queues[i]) begin
      setup_queue(queues[i], 0, class_index, 64'h10_0000_0000 + (longint'(queues[i]) << 24));
      ring(queues[i], length);
    end
    flush_ingress();
    tick(200);
    ends     = last_flag_count;
    requests = request_count;
    tick(1000);
    interval     = 1000.0 / real'(last_flag_count - ends + (last_flag_count == ends));
    request_rate = real'(request_count - requests) / 1000.0;
    wait_quiet(8000);
  endtask

  task automatic test_visit_rate();
    int  spread[$];
    int  one_bank[$];
    int  pairs[$];
    real interval_spread;
    real interval_bank;
    real interval_pairs;
    real rate;
    watchdog_cycles = 12000;
    reset_both();
    configure(OP_SET_MRRS, 0, 0);
    configure(OP_SET_QUANTUM, 0, 128);
    configure(OP_SET_QUANTUM, 1, 256);

    // Eight queues over all lower link and cursor banks
    spread = '{0, 1, 2, 3, 4, 5, 6, 7};
    measure_visits(spread, 0, 128 * 120, interval_spread, rate);
    $display("visit_rate: spread banks, %0.3f cycles between visits", interval_spread);

    // Eight queues in link bank 0 and cursor bank 0
    one_bank = '{0, 4, 8, 12, 16, 20, 24, 28};
    measure_visits(one_bank, 0, 128 * 120, interval_bank, rate);
    $display("visit_rate: one bank, %0.3f cycles between visits", interval_bank);

    // Eight queues, two requests a visit: one request per cycle
    pairs = '{64, 65, 66, 67, 68, 69, 70, 71};
    measure_visits(pairs, 1, 256 * 100, interval_pairs, rate);
    $display("visit_rate: eight queues, two requests a visit, %0.3f requests per cycle, %0.3f cycles between visits",
             rate, interval_pairs);
    if (rate < 1.0)
      fail($sformatf("eight active queues give %0.3f requests per cycle, expected 1", rate));
    if (interval_pairs > 2.0)
      fail($sformatf("eight active queues give a visit every %0.3f cycles, expected 2", interval_pairs));

    $display("FIGURE visit_interval_cycles %0.4f",
             (interval_bank > interval_spread) ? interval_bank : interval_spread);
    model.final_check(1'b1, 0);
  endtask

  // =========================================================================
  // latency: doorbell on an idle queue of an idle scheduler
  // =========================================================================

  // A doorbell on an idle queue of an idle scheduler reaches dma_req_valid
  // within this many cycles of its acceptance (interface datasheet, 6.3)
  localparam int DOORBELL_LATENCY = 11;

  task automatic test_latency();
    int queues[$];
    int worst;
    watchdog_cycles = 8000;
    reset_both();
    power_up();
    queues = '{3, 517, 1023, 1024, 1538, 2047, 42, 1100};
    worst = 0;
    foreach (queues[i]) begin
      int unsigned accepts;
      int unsigned requests;
      int          latency;
      setup_queue(queues[i], (queues[i] * 7) % TENANTS, i % 8, 64'h2000_0000 + i * 64'h1_0000);
      wait_quiet(2000);
      tick(30);
      accepts  = accept_count + 1;
      requests = request_count + 1;
      ring(queues[i], 200);
      wait_count(accept_count, accepts, 200, "doorbell acceptance");
      wait_count(request_count, requests, 200, "first request");
      latency = last_request_cycle - last_accept_cycle;
      $display("latency: queue %0d, %0d cycles", queues[i], latency);
      if (latency > worst)
        worst = latency;
      if (latency > DOORBELL_LATENCY)
        fail($sformatf("a doorbell on idle queue %0d reached dma_req_valid %0d cycles after its acceptance, expected at most %0d",
                       queues[i], latency, DOORBELL_LATENCY));
    end
    $display("FIGURE doorbell_latency_cycles %0d", worst);
    wait_quiet(2000);
    model.final_check(1'b1, 0);
    status_room();
  endtask

  // =========================================================================
  // random: doorbells, configuration, credit gaps and back-pressure
  // =========================================================================

  task automatic random_traffic(int pool[$], int cycles, int spare_queue);
    repeat (cycles) begin
      tick();
      if (tx_queue.size() < 3 && random_range(0, 99) < 22) begin
        int choice;
        int queue;
        choice = random_range(0, 99);
        queue  = pool[random_range(0, pool.size() - 1)];
        if (choice < 76)
          ring(queue, (random_range(0, 9) == 0) ? random_range(1, 12000) : random_range(1, 1500));
        else if (choice < 80)
          configure(OP_SET_QUANTUM, random_range(0, 7), random_range(256, 6000));
        else if (choice < 83)
          configure(OP_SET_MRRS, 0, random_range(0, 7));
        else if (choice < 86)
          configure(OP_SET_WEIGHT, random_range(0, TENANTS - 1), random_range(0, 15));
        else if (choice < 89)
          configure(OP_SET_WEIGHT, random_range(TENANTS, 127), random_range(0, 15));
        else if (choice < 92)
          ring_refused(queue, tenant_of[queue], 0);
        else if (choice < 95)
          ring_refused(spare_queue, random_range(TENANTS, 127), random_range(1, 100));
        else begin
          bit [127:0] beat;
          beat = {random_word(), random_word(), random_word(), random_word()};
          beat[127:124] = (random_range(0, 1) == 0) ? 4'h0 : 4'(random_range(6, 15));
          tx_queue.push_back(beat);
        end
      end
    end
  endtask

  function automatic bit in_pool(int pool[$], int queue);
    foreach (pool[i])
      if (pool[i] == queue)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_random(int seed);
    int          pool[$];
    int          bank[$];
    int          spread[$];
    int          tenants[8];
    int unsigned requests;
    int          scramble[4] = '{0, 'h0F5, 'h1EA, 'h0DF};
    watchdog_cycles = 40000;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    void'(random_word());
    reset_both();
    power_up();

    in_gap_percent   = 20;
    st_stall_percent = 30;
    credit_gap       = 30;
    credit_latency   = random_range(3, 20);
    foreach (tenants[i])
      tenants[i] = (i == 0) ? TENANTS - 1 : random_range(0, TENANTS - 2);
    configure(OP_SET_MRRS, 0, random_range(0, 7));
    for (int c = 0; c < 8; c++)
      configure(OP_SET_QUANTUM, c, random_range(256, 6000));
    foreach (tenants[i])
      configure(OP_SET_WEIGHT, tenants[i], random_range(0, 4));

    // Mixed traffic over both halves, away from link bank 0
    while (pool.size() < 40) begin
      int queue;
      queue = random_range(0, QUEUES - 1);
      if (queue % 4 == 0 || queue == 2046)
        continue;
      if (in_pool(pool, queue))
        continue;
      pool.push_back(queue);
      setup_queue(queue, tenants[random_range(0, 7)], random_range(0, 7),
                  longint'(random_word()) << 20 | longint'(random_range(0, 4095)));
    end
    setup_queue(2046, 0, 0, 0);
    random_traffic(pool, 5000, 2046);
    in_gap_percent = 0;
    wait_quiet(16000);

    // Four queues in every tenant, placed so that each bit of every tail is
    // seen both set and clear, with lists reordered by drains and new rings
    configure(OP_SET_MRRS, 0, 0);
    for (int c = 0; c < 8; c++)
      configure(OP_SET_QUANTUM, c, 128);
    for (int t = 0; t < TENANTS; t++)
      for (int k = 0; k < 4; k++) begin
        int queue;
        queue = k * 512 + ((t * 8 + (t + k) % 8) ^ scramble[k]);
        spread.push_back(queue);
        setup_queue(queue, t, random_range(0, 7), longint'(random_word()) << 20);
      end
    for (int i = spread.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j         = random_range(0, i);
      swap      = spread[i];
      spread[i] = spread[j];
      spread[j] = swap;
    end
    foreach (spread[i])
      ring(spread[i], 128 * random_range(2, 6));
    flush_ingress();
    tick(200);

    // Status port held off: the status queue fills, visits stall at their
    // end, refusals wait, and every word comes out once the port is free
    credit_gap = 0;
    st_block   = 1'b1;
    ring_refused(2046, TENANTS, 100);
    ring_refused(2046, TENANTS + 1, 100);
    tick(150);
    requests = request_count;
    tick(250);
    if (request_count != requests)
      fail($sformatf("%0d requests issued after the status port had been held off for 150 cycles",
                     request_count - requests));
    st_block   = 1'b0;
    credit_gap = 30;
    for (int k = 0; k < 800; k++) begin
      tick();
      if (tx_queue.size() < 2 && random_range(0, 3) == 0)
        ring(spread[random_range(0, spread.size() - 1)], 128 * random_range(1, 4));
    end
    wait_quiet(12000);

    // Every active queue in one link bank: appends wait and nothing is lost.
    // Odd seeds take the lower banks, even seeds the upper ones.
    for (int b = 0; b < 4; b++) begin
      int first;
      first = ((seed % 2 == 0) ? UPPER_FIRST : 0) + b;
      bank.delete();
      for (int q = first; q < first + 64; q += 4) begin
        bank.push_back(q);
        setup_queue(q, tenants[random_range(0, 7)], random_range(0, 7),
                    longint'(random_word()) << 16);
      end
      for (int k = 0; k < 600; k++) begin
        tick();
        if (tx_queue.size() < 2)
          ring(bank[random_range(0, bank.size() - 1)], random_range(1, 700));
      end
      wait_quiet(12000);
    end

    credit_gap       = 0;
    st_stall_percent = 0;
    wait_quiet(12000);
    model.final_check(1'b1, 0);
  endtask

  // =========================================================================
  // config: every register, unlisted opcodes, WRR shares, extra quanta
  // =========================================================================

  task automatic measure_shares(int tenants[$], int cycles, ref real shares[$], input bit bytes);
    longint unsigned start[$];
    longint unsigned total;
    start.delete();
    foreach (tenants[i])
      start.push_back(bytes ? model.tenant_bytes[tenants[i]] : model.tenant_visits[tenants[i]]);
    tick(cycles);
    total = 0;
    shares.delete();
    foreach (tenants[i]) begin
      longint unsigned now;
      now = bytes ? model.tenant_bytes[tenants[i]] : model.tenant_visits[tenants[i]];
      shares.push_back(real'(now - start[i]));
      total += now - start[i];
    end
    foreach (shares[i])
      shares[i] = (total == 0) ? 0.0 : shares[i] / real'(total);
  endtask

  task automatic test_config();
    int  weights[5];
    int  tenants[$];
    real shares[$];
    int  weight_sum;
    watchdog_cycles = 30000;
    reset_both();

    // Reset values: quantum 4,096, MRRS 512, weight 1
    setup_queue(10, 1, 5, 64'h0000_0001_1000_0F00);
    ring(10, 10000);
    setup_queue(11, 1, 0, 64'h0000_0001_2000_0010);
    ring(11, 5000);
    wait_quiet(2000);

    // Quantum of every class, with deficits carried between visits
    configure(OP_SET_MRRS, 0, 0);
    for (int c = 0; c < 8; c++)
      configure(OP_SET_QUANTUM, c, 100 + 150 * c);
    tick(10);
    for (int c = 0; c < 8; c++) begin
      setup_queue(20 + c, 2, c, 64'h0000_0002_0000_0000 + c * 64'h10_0000);
      ring(20 + c, 3000 + 17 * c);
    end
    wait_quiet(4000);

    // Every MRRS code, cut at pages and at the remaining length
    for (int c = 0; c < 8; c++)
      configure(OP_SET_QUANTUM, c, 8192);
    for (int code = 0; code < 8; code++) begin
      configure(OP_SET_MRRS, 0, code);
      tick(10);
      for (int k = 0; k < 3; k++) begin
        int queue;
        queue = 40 + k;
        setup_queue(queue, 3, k, 64'h0000_0003_0000_0F80 + k * 64'h1_0000 + code * 64'h10_0000 - k * 3);
        ring(queue, 9000 + k * 1111);
      end
      wait_quiet(3000);
    end

    // A quantum at the 20-bit limit on top of a carried deficit saturates
    configure(OP_SET_MRRS, 0, 7);
    configure(OP_SET_QUANTUM, 0, 20'hF_FFFF);
    tick(10);
    setup_queue(60, 3, 0, 64'h0000_0008_0000_0000);
    ring(60, 64'h20_0000);
    wait_quiet(3000);

    // Weights 1, 2, 3, 4 and 0 (taken as 1), one request a visit
    configure(OP_SET_MRRS, 0, 0);
    configure(OP_SET_QUANTUM, 1, 128);
    weights = '{1, 2, 3, 4, 0};
    weight_sum = 0;
    tenants.delete();
    foreach (weights[i]) begin
      int effective;
      effective = (weights[i] == 0) ? 1 : weights[i];
      weight_sum += effective;
      tenants.push_back(4 + i);
      configure(OP_SET_WEIGHT, 4 + i, weights[i]);
    end
    tick(10);
    foreach (weights[i]) begin
      int effective;
      effective = (weights[i] == 0) ? 1 : weights[i];
      for (int k = 0; k < 8; k++) begin
        int queue;
        queue = 100 + 8 * i + k;
        setup_queue(queue, 4 + i, 1, 64'h0000_0004_0000_0000 + queue * 64'h10_0000);
        ring(queue, 128 * (24 * effective + 8));
      end
    end
    flush_ingress();
    tick(300);
    measure_shares(tenants, 1000, shares, 0);
    foreach (shares[i]) begin
      real expected;
      expected = real'((weights[i] == 0) ? 1 : weights[i]) / real'(weight_sum);
      $display("config: tenant %0d weight %0d, %0.3f of visits (expected %0.3f)", tenants[i],
               weights[i], shares[i], expected);
      if (shares[i] < expected - 0.03 || shares[i] > expected + 0.03)
        fail($sformatf("tenant %0d with weight %0d got %0.3f of visits, expected %0.3f",
                       tenants[i], weights[i], shares[i], expected));
    end

    // Weights of tenants TENANTS and above are ignored
    configure(OP_SET_WEIGHT, TENANTS + 4, 15);
    configure(OP_SET_WEIGHT, TENANTS + 8, 15);
    configure(OP_SET_WEIGHT, 127, 15);
    tick(20);
    measure_shares(tenants, 600, shares, 0);
    foreach (shares[i]) begin
      real expected;
      expected = real'((weights[i] == 0) ? 1 : weights[i]) / real'(weight_sum);
      if (shares[i] < expected - 0.04 || shares[i] > expected + 0.04)
        fail($sformatf("after weight writes above TENANTS, tenant %0d got %0.3f of visits, expected %0.3f",
                       tenants[i], shares[i], expected));
    end
    wait_quiet(8000);

    // Tenant A of weight 3 with one queue against tenant B of weight 1 with
    // twenty: A reaches its share through extra quanta
    configure(OP_SET_QUANTUM, 2, 256);
    configure(OP_SET_WEIGHT, 10, 3);
    configure(OP_SET_WEIGHT, 11, 1);
    tick(10);
    setup_queue(200, 10, 2, 64'h0000_0005_0000_0000);
    ring(200, 128 * 1400);
    for (int k = 0; k < 20; k++) begin
      setup_queue(300 + k, 11, 2, 64'h0000_0006_0000_0000 + k * 64'h10_0000);
      ring(300 + k, 128 * 20);
    end
    flush_ingress();
    model.extra_min[10]      = 2;
    model.extra_min_from[10] = cycle + 200;
    model.extra_zero_from[11] = cycle + 200;
    tick(200);
    tenants = '{10, 11};
    measure_shares(tenants, 1000, shares, 1);
    $display("config: weight 3 tenant with one queue got %0.3f of bytes (extra quanta %0d)",
             shares[0], model.tenant_extra_last[10]);
    if (shares[0] < 0.65 || shares[0] > 0.90)
      fail($sformatf("weight 3 tenant with one queue got %0.3f of bytes, expected about 0.75",
                     shares[0]));
    model.extra_min_from[10]  = 32'hFFFF_FFFF;
    model.extra_zero_from[11] = 32'hFFFF_FFFF;
    wait_quiet(6000);

    // Unlisted opcodes are taken and do nothing
    begin
      int unsigned statuses;
      int unsigned requests;
      statuses = status_count;
      requests = request_count;
      for (int op = 0; op < 16; op++) begin
        bit [127:0] beat;
        if (op >= 1 && op <= 5)
          continue;
        beat = doorbell_beat(500 + op, 1, 0, 4000, 64'h7000_0000);
        beat[127:124] = 4'(op);
        beat[70:64]   = 7'(1);
        beat[19:0]    = 20'h00001;
        tx_queue.push_back(beat);
      end
      flush_ingress();
      tick(100);
      if (status_count != statuses || request_count != requests)
        fail("an unlisted opcode had an effect");
    end

    // Upper-half enable
    power_up();
    setup_queue(1500, 12, 0, 64'h0000_0007_0000_0100);
    ring(1500, 3000);
    wait_quiet(2000);
    power_down();
    model.final_check(1'b1, 0);
  endtask

  // =========================================================================
  // boundary: cuts, queue and tenant limits, refusals, length overflow
  // =========================================================================

  task automatic test_boundary();
    int unsigned refusals;
    int unsigned power_words;
    watchdog_cycles = 26000;
    reset_both();
    power_up();

    // Cuts at every MRRS
    for (int c = 0; c < 8; c++)
      configure(OP_SET_QUANTUM, c, 8192);
    for (int code = 0; code < 8; code++) begin
      longint unsigned base;
      base = longint'(code) << 36;
      configure(OP_SET_MRRS, 0, code);
      tick(10);
      setup_queue(0, 0, 0, base | 64'h0F81);
      ring(0, 4096);
      setup_queue(1023, TENANTS - 1, 1, base | 64'h1234_5678_9ABC_DFFF);
      ring(1023, 1);
      setup_queue(1024, 5, 2, base | 64'h2000_1FFF);
      ring(1024, 12345);
      setup_queue(2047, TENANTS - 1, 3, base | 64'h7FFF_FFFF_FFFF_E001);
      ring(2047, 4097);
      setup_queue(513, 6, 4, base | 64'h3000_0000);
      ring(513, 4096);
      setup_queue(514, 6, 5, base | 64'h3100_0FFF);
      ring(514, 3);
      setup_queue(1535, 7, 6, base | 64'h3200_0800);
      ring(1535, 2049);
      wait_quiet(3000);
      ring(1023, 4095);
      ring(0, 1);
      wait_quiet(3000);
    end

    // Refused doorbells: tenant out of range and zero length
    refusals = refused_count;
    setup_queue(600, 8, 0, 64'h4000_0000);
    ring_refused(600, TENANTS, 100);
    ring_refused(600, 127, 100);
    ring_refused(600, 8, 0);
    setup_queue(601, 8, 0, 64'h4100_0000);
    ring(601, 64'h10_0000);
    ring_refused(601, 8, 0);
    wait_count(refused_count, refusals + 4, 500, "REFUSED words");

    // Length overflow, with quantum 0 so that nothing is requested: the
    // queue is mostly in its list with twenty neighbours, and mostly in a
    // visit alone
    configure(OP_SET_QUANTUM, 7, 0);
    tick(10);
    for (int k = 0; k < 20; k++) begin
      setup_queue(800 + k, 20, 7, 64'h5000_0000 + k * 64'h1000_0000);
      ring(800 + k, 1000);
    end
    setup_queue(700, 20, 7, 64'h0000_0100_0000_0000);
    ring(700, LENGTH_MAX - 64'h20_0000);
    setup_queue(702, 22, 7, 64'h0000_0200_0000_0000);
    ring(702, LENGTH_MAX - 64'h20_0000);
    tick(100);
    refusals = refused_count;
    for (int k = 0; k < 12; k++) begin
      ring_refused(700, 20, 64'h40_0000);
      ring_refused(702, 22, 64'h40_0000);
      tick(k + 1);
    end
    wait_count(refused_count, refusals + 24, 500, "REFUSED words for length overflow");
    ring(700, 64'h20_0000);
    ring(702, 64'h20_0000);
    ring_refused(700, 20, 1);
    ring_refused(702, 22, 1);
    wait_count(refused_count, refusals + 26, 500, "REFUSED words at the length limit");

    // Length overflow on a queue held in its visit by withheld credits
    configure(OP_SET_MRRS, 0, 0);
    configure(OP_SET_QUANTUM, 6, 4096);
    tick(10);
    credit_hold = 1'b1;
    tick(100);
    setup_queue(701, 21, 6, 64'h0000_0300_0000_0000);
    ring(701, LENGTH_MAX - 64'h20_0000);
    tick(200);
    refusals = refused_count;
    ring_refused(701, 21, 64'h40_0000);
    wait_count(refused_count, refusals + 1, 500, "REFUSED word for length overflow in a visit");
    credit_hold = 1'b0;
    tick(300);
    configure(OP_SET_QUANTUM, 6, 0);
    tick(400);
    refusals = refused_count;
    ring(701, model.unissued(701) > LENGTH_MAX ? 0 : LENGTH_MAX - model.unissued(701));
    ring_refused(701, 21, 1);
    wait_count(refused_count, refusals + 1, 500, "REFUSED word at the length limit");
    tick(50);

    // Queues at the length limit cannot drain: restart the core and check
    // that scheduling resumes
    power_words = upper_on_count;
    pulse_core_reset(20);
    wait_count(upper_on_count, power_words + 1, 3000, "UPPER_ON after core reset");
    setup_queue(5, 3, 0, 64'h6000_0FF0);
    ring(5, 5000);
    wait_quiet(3000);
    model.final_check(1'b1, 0);
  endtask

  // =========================================================================
  // Core reset with the power request on its way (DR-17)
  // =========================================================================

  localparam int REQUEST_SWEEP_OFFSETS = 48;

  // Block up with its request high
  task automatic check_came_up_on(int unsigned on_words, int unsigned off_words, string what);
    int unsigned upper_requests;
    wait_count(upper_on_count, on_words + 1, 3000, $sformatf("UPPER_ON after %s", what));
    if (!pm_q_on_ack)
      fail($sformatf("UPPER_ON after %s with the rail off", what));
    upper_requests = upper_request_count;
    setup_queue(1090, 7, 0, 64'h9_0000_0000 + longint'(cycle) * 64'h1_0000);
    ring(1090, 128 * 3);
    wait_quiet(1000);
    if (upper_request_count == upper_requests)
      fail($sformatf("no upper queue scheduled after %s", what));
    if (upper_off_count != off_words)
      fail($sformatf("UPPER_OFF after %s", what));
  endtask

  // Block up with its request low
  task automatic check_came_up_off(int unsigned on_words, int unsigned off_words, string what);
    int unsigned refusals;
    hold_request(1'b0, 200);
    wait_acknowledge(1'b0, 2000);
    refusals = refused_count + 1;
    setup_queue(1091, 7, 0, 64'hA_0000_0000);
    ring_refused(1091, 7, 100);
    wait_count(refused_count, refusals, 200, $sformatf("REFUSED word after %s", what));
    if (upper_on_count != on_words || upper_off_count != off_words)
      fail($sformatf("power word after %s", what));
  endtask

  // The core is reset at each offset after a SET_UPPER beat was taken. The
  // block keeps its own request, which pm_q_on_req shows once a change on
  // its way has arrived, and must come up as that request says.
  task automatic sweep_enable_reset(bit enable);
    int on_way;
    int came_up;
    int early_ups;
    on_way    = 0;
    came_up   = 0;
    early_ups = 0;
    for (int offset = 0; offset < REQUEST_SWEEP_OFFSETS; offset += 2) begin
      int unsigned accepts;
      int unsigned on_words;
      int unsigned off_words;
      bit          request_before;
      string       what;
      flush_ingress();
      on_words  = upper_on_count;
      off_words = upper_off_count;
      accepts   = accept_count + 1;
      configure(OP_SET_UPPER, 0, enable);
      wait_count(accept_count, accepts, 200, "SET_UPPER beat");
      tick(offset);
      request_before = pm_q_on_req;
      pulse_core_reset(4 + 6 * (offset % 3));
      tick(int'(REQUEST_WINDOW_NS / period_ns) + 2);
      what = $sformatf("a core reset %0d cycles after SET_UPPER %0d", offset, enable);
      if (pm_q_on_req != request_before)
        on_way++;
      if (pm_q_on_req) begin
        came_up++;
        check_came_up_on(on_words, off_words, what);
        if (enable)
          power_down(2000);
      end
      else if (!enable && pm_q_on_ack && offset % 4 == 0) begin
        // Power-up while the rail still falls
        early_ups++;
        power_up();
      end
      else begin
        check_came_up_off(on_words, off_words, what);
        if (!enable)
          power_up();
      end
    end
    $display("power: core reset 0 to %0d cycles after SET_UPPER %0d, %0d requests on their way, %0d came up on, %0d powered up with the rail falling",
             REQUEST_SWEEP_OFFSETS - 2, enable, on_way, came_up, early_ups);
    if (on_way == 0)
      fail($sformatf("no core reset met a request on its way after SET_UPPER %0d", enable));
  endtask

  // =========================================================================
  // power: handshake, flush, pm reset and core reset in mid-sequence
  // =========================================================================

  task automatic test_power();
    int unsigned refusals;
    int unsigned upper_requests;
    watchdog_cycles = 70000;
    reset_both();
    model.pop_window = 48;

    // Off after reset: upper doorbells refused
    if (pm_q_on_req)
      fail("pm_q_on_req high after reset");
    refusals = refused_count;
    setup_queue(1100, 3, 0, 64'h1_0000_0000);
    ring_refused(1100, 3, 100);
    wait_count(refused_count, refusals + 1, 200, "REFUSED word for an upper queue while off");

    // Power-up; doorbells refused until UPPER_ON
    configure(OP_SET_UPPER, 0, 1);
    ring_refused(1100, 3, 100);
    wait_count(upper_on_count, 1, 8000, "UPPER_ON");

    // Traffic on both halves, then power-down with upper queues active
    configure(OP_SET_MRRS, 0, 0);
    configure(OP_SET_QUANTUM, 0, 256);
    tick(10);
    for (int k = 0; k < 8; k++) begin
      setup_queue(k, 1, 0, 64'h2_0000_0000 + k * 64'h100_0000);
      ring(k, 128 * 200);
      setup_queue(1024 + k, 2, 0, 64'h3_0000_0000 + k * 64'h100_0000);
      ring(1024 + k, 64'h100_0000);
    end
    flush_ingress();
    tick(200);
    upper_requests = upper_request_count;
    if (upper_requests == 0)
      fail("no upper queue was scheduled after power-up");
    refusals = refused_count;
    configure(OP_SET_UPPER, 0, 0);
    ring_refused(1030, 2, 100);
    wait_count(upper_off_count, 1, 8000, "UPPER_OFF");
    wait_count(refused_count, refusals + 1, 100, "REFUSED word during power-down");
    wait_quiet(4000);

    // pm reset while the rail ramps down: off only once the acknowledge falls
    power_up();
    setup_queue(1040, 4, 0, 64'h4_0000_0000);
    ring(1040, 128 * 50);
    wait_quiet(1000);
    configure(OP_SET_UPPER, 0, 0);
    wait_request(1'b0, 2000);
    if (!pm_q_on_ack)
      fail("rail already off when the pm reset was to be applied");
    pulse_pm_reset(4);
    hold_request(1'b0, 20);
    wait_count(upper_off_count, 2, 8000, "UPPER_OFF after a pm reset");

    // pm reset during the settle count: on only after a full new count
    configure(OP_SET_UPPER, 0, 1);
    wait_request(1'b1, 2000);
    wait_acknowledge(1'b1, 3000);
    repeat (4) @(posedge pm_clk);
    tick();
    if (upper_on_count != 2)
      fail("UPPER_ON before the settle count");
    pulse_pm_reset(4);
    hold_request(1'b1, 20);
    wait_count(upper_on_count, 3, 8000, "UPPER_ON after a pm reset");
    setup_queue(1050, 4, 0, 64'h5_0000_0000);
    ring(1050, 128 * 40);
    wait_quiet(1000);

    // Core reset after the request fell but before the rail is off: the
    // request stays low and the upper half comes up off
    configure(OP_SET_UPPER, 0, 0);
    wait_request(1'b0, 2000);
    if (!pm_q_on_ack)
      fail("rail already off when the core reset was to be applied");
    pulse_core_reset(20);
    refusals = refused_count;
    ring_refused(1060, 4, 100);
    wait_count(refused_count, refusals + 1, 200, "REFUSED word after core reset with the rail falling");
    hold_request(1'b0, 40);
    wait_acknowledge(1'b0, 3000);
    hold_request(1'b0, 200);
    if (upper_on_count != 3 || upper_off_count != 2)
      fail("power word after a core reset with the upper half going off");
    power_up();
    setup_queue(1060, 4, 0, 64'h6_0000_0000);
    ring(1060, 128 * 40);
    wait_quiet(1000);

    // Core reset while the rail ramps up does not cancel the power-up
    power_down();
    configure(OP_SET_UPPER, 0, 1);
    wait_request(1'b1, 2000);
    if (pm_q_on_ack)
      fail("rail already up when the core reset was to be applied");
    pulse_core_reset(20);
    hold_request(1'b1, 40);
    wait_count(upper_on_count, 5, 8000, "UPPER_ON after a core reset during power-up");
    setup_queue(1070, 4, 0, 64'h7_0000_0000);
    ring(1070, 128 * 40);
    setup_queue(9, 4, 0, 64'h8_0000_0000);
    ring(9, 128 * 40);
    wait_quiet(2000);

    // Power-down with the upper tenant's turns spread out by sixteen busy
    // lower tenants, so that most upper queues have their next visit well
    // after the enable write, where the model can tell that it must flush
    configure(OP_SET_MRRS, 0, 0);
    configure(OP_SET_QUANTUM, 0, 256);
    tick(10);
    for (int t = 0; t < 16; t++) begin
      setup_queue(200 + t, 10 + t, 0, 64'hB_0000_0000 + t * 64'h100_0000);
      ring(200 + t, 128 * 100);
    end
    for (int k = 0; k < 8; k++) begin
      setup_queue(1300 + k, 30, 0, 64'hC_0000_0000 + k * 64'h100_0000);
      ring(1300 + k, 64'h10_0000);
    end
    flush_ingress();
    tick(300);
    power_down();
    wait_quiet(4000);

    // Core reset with a rise and with a drop of the request on its way
    ramp_up_cycles   = 4;
    ramp_down_cycles = 10;
    sweep_enable_reset(1'b1);
    sweep_enable_reset(1'b0);
    ramp_up_cycles   = 25;
    ramp_down_cycles = 20;
    model.final_check(1'b1, 0);
  endtask

  // =========================================================================
  // resets: each reset alone in mid-traffic, transfers right after
  // =========================================================================

  task automatic start_traffic(int lower, int upper, longint unsigned length);
    for (int k = 0; k < lower; k++) begin
      setup_queue(16 + k, 1 + k % 3, k % 2, 64'h10_0000_0000 + k * 64'h100_0000);
      ring(16 + k, length);
    end
    for (int k = 0; k < upper; k++) begin
      setup_queue(1200 + k, 5, 0, 64'h20_0000_0000 + k * 64'h100_0000);
      ring(1200 + k, length);
    end
  endtask

  task automatic test_resets();
    int unsigned accepts;
    int unsigned refusals;
    int unsigned requests;
    int unsigned upper_requests;
    watchdog_cycles = 40000;

    // Cold start at the shortest overlap
    reset_overlapped();
    tick(4);
    power_checks = 1'b1;
    check_came_up_off(0, 0, "a cold start");
    power_up();
    configure(OP_SET_MRRS, 0, 0);
    configure(OP_SET_QUANTUM, 0, 256);
    configure(OP_SET_QUANTUM, 1, 384);
    tick(10);
    st_stall_percent = 20;
    credit_gap       = 20;
    start_traffic(12, 6, 64'h4000);
    tick(400);

    // Core reset alone: VDD_Q stays, a beat offered in reset is taken in the
    // second cycle after release, and credits are granted again
    accepts = accept_count;
    core_rst_n = 1'b0;
    tick(2);
    setup_queue(900, 9, 0, 64'h30_0000_0000);
    ring_refused(900, TENANTS + 9, 100);
    setup_queue(30, 9, 0, 64'h31_0000_0000);
    ring(30, 3000);
    hold_request(1'b1, 30);
    core_rst_n = 1'b1;
    tick(4);
    if (accept_count == accepts)
      fail("no beat taken after the core reset");
    else if (first_accept_cycle != release_cycle + 1)
      fail($sformatf("first beat after the core reset taken in cycle %0d, expected %0d (second cycle after release)",
                     first_accept_cycle, release_cycle + 1));
    hold_request(1'b1, 20);
    wait_count(upper_on_count, 2, 4000, "UPPER_ON after a core reset with the rail on");
    start_traffic(12, 6, 64'h4000);
    tick(300);
    credit_audit();
    tick(200);

    // pm reset alone: scheduling of both halves goes on
    requests       = request_count;
    upper_requests = upper_request_count;
    pulse_pm_reset(5);
    hold_request(1'b1, 40);
    tick(300);
    if (request_count - requests < 100 || upper_request_count == upper_requests)
      fail($sformatf("scheduling stalled across a pm reset (%0d requests, %0d upper)",
                     request_count - requests, upper_request_count - upper_requests));
    if (upper_on_count != 2 || upper_off_count != 0)
      fail("power word after a pm reset alone");
    st_stall_percent = 0;
    credit_gap       = 0;
    wait_quiet(12000);

    // Core reset with the upper half off: it comes up off, a refusal and a
    // request follow at once
    power_down();
    core_rst_n = 1'b0;
    tick(2);
    setup_queue(1300, 6, 0, 64'h40_0000_0000);
    ring_refused(1300, 6, 100);
    setup_queue(31, 6, 0, 64'h41_0000_0000);
    ring(31, 1000);
    hold_request(1'b0, 20);
    refusals = refused_count;
    core_rst_n = 1'b1;
    tick(2);
    wait_count(refused_count, refusals + 1, 100, "REFUSED word after a core reset");
    hold_request(1'b0, 200);
    wait_quiet(2000);

    // Both resets with the rail on and with a rise or a drop of the request
    // on its way. This stands for a cold start whose request flop powers up
    // set, which the random start of a run reaches only now and then.
    ramp_up_cycles   = 4;
    ramp_down_cycles = 4;
    power_up();
    overlapped_reset_after_enable(1'b1, -1);
    for (int offset = 0; offset < REQUEST_SWEEP_OFFSETS; offset += 4) begin
      overlapped_reset_after_enable(1'b1, offset);
      power_up();
      overlapped_reset_after_enable(1'b0, offset);
    end
    ramp_up_cycles   = 25;
    ramp_down_cycles = 20;
    model.final_check(1'b1, 0);
  endtask

  // Both resets after a SET_UPPER beat, or with none for a negative offset
  task automatic overlapped_reset_after_enable(bit enable, int offset);
    int unsigned accepts;
    int unsigned on_words;
    int unsigned off_words;
    string       what;
    flush_ingress();
    if (offset >= 0) begin
      accepts = accept_count + 1;
      configure(OP_SET_UPPER, 0, enable);
      wait_count(accept_count, accepts, 200, "SET_UPPER beat");
      tick(offset);
      what = $sformatf("both resets %0d cycles after SET_UPPER %0d", offset, enable);
    end
    else
      what = "both resets with the rail on";
    on_words  = upper_on_count;
    off_words = upper_off_count;
    reset_overlapped();
    tick(2);
    check_came_up_off(on_words, off_words, what);
  endtask

  // =========================================================================
  // mbist: with and without the upper half, then normal scheduling
  // =========================================================================

  // A March C- makes ten accesses to each of the 256 words of a single-port
  // macro, one access a cycle
  localparam int MARCH_CYCLES = 10 * 256;

  int unsigned bist_first_start = 0;
  int          bist_cycles      = 0;

  task automatic run_bist(string name, bit fault_expected = 1'b0);
    int unsigned start;
    int unsigned accepts;
    int          limit;
    int          duration;
    limit = 6 * 256 * 10 * 2 + 1000;
    accepts = accept_count;
    mbist_start = 1'b1;
    start = cycle;
    tick(10);
    setup_queue(40, 2, 0, 64'h50_0000_0000);
    ring(40, 500);
    while (!mbist_done) begin
      tick();
      if (in_ready && !mbist_done)
        fail($sformatf("in_ready high during memory BIST (%s)", name));
      if (accept_count != accepts && !mbist_done)
        fail($sformatf("beat taken during memory BIST (%s)", name));
      if (cycle - start > limit) begin
        fail($sformatf("memory BIST (%s) not done within %0d cycles", name, limit));
        break;
      end
    end
    duration = cycle - start;
    $display("mbist: %s done after %0d cycles, mbist_fail %b", name, duration, mbist_fail);

    // Both levels run the same March C- over banks of one size from one
    // start, so a test takes as long as the first of the run, with or
    // without the upper half
    if (duration < MARCH_CYCLES)
      fail($sformatf("memory BIST (%s) done after %0d cycles, shorter than a March C- of %0d",
                     name, duration, MARCH_CYCLES));
    if (bist_cycles == 0) begin
      bist_cycles      = duration;
      bist_first_start = start;
    end
    else if (duration != bist_cycles)
      fail($sformatf("memory BIST (%s) done after %0d cycles, the first test of the run after %0d",
                     name, duration, bist_cycles));

    // mbist_fail is valid from the cycle mbist_done rises
    for (int k = 0; k <= 20; k++) begin
      if (k > 0)
        tick();
      if (!mbist_done)
        fail($sformatf("mbist_done fell with mbist_start high (%s)", name));
      if (mbist_fail != fault_expected) begin
        if (fault_expected)
          fail($sformatf("memory BIST (%s) does not report the faulty cell", name));
        else
          fail($sformatf("memory BIST (%s) reports a fault", name));
        break;
      end
    end
    mbist_start = 1'b0;
    tick(6);
    if (mbist_done || mbist_fail)
      fail($sformatf("mbist_done or mbist_fail high after mbist_start fell (%s)", name));
    wait_quiet(2000);
  endtask

  // A start taken while the upper half powers up or down (DR-18) waits for
  // the sequence to end, and the test then runs and finishes as any other.
  // The SET_UPPER beat is taken before the start rises, since the ingress
  // takes no beat while the test is busy. A start sampled in the first
  // edges after the beat meets the write before the sequencer has left ON
  // or OFF, and the sequence then waits for mbist_start to fall.
  int sequence_offsets[5] = '{0, 1, 2, 100, 400};

  task automatic run_bist_in_sequence(bit enable, int offset);
    int unsigned accepts;
    int unsigned target;
    int unsigned start;
    int          limit;
    string       name;
    name    = $sformatf("started %0d cycles after SET_UPPER %0d", offset, enable);
    limit   = 8000 + 6 * 256 * 10 * 2 + 1000;
    target  = enable ? upper_on_count + 1 : upper_off_count + 1;
    flush_ingress();
    accepts = accept_count + 1;
    configure(OP_SET_UPPER, 0, enable);
    wait_count(accept_count, accepts, 200, "SET_UPPER beat");
    tick(offset);
    mbist_start = 1'b1;
    start = cycle;
    while (!mbist_done) begin
      tick();
      if (in_ready && !mbist_done && cycle - start > 2)
        fail($sformatf("in_ready high during memory BIST (%s)", name));
      if (cycle - start > limit) begin
        fail($sformatf("memory BIST (%s) not done within %0d cycles", name, limit));
        break;
      end
    end
    $display("mbist: %s done after %0d cycles", name, cycle - start);
    if (mbist_done && cycle - start < MARCH_CYCLES)
      fail($sformatf("memory BIST (%s) done after %0d cycles, shorter than a March C- of %0d",
                     name, cycle - start, MARCH_CYCLES));
    repeat (20) begin
      tick();
      if (!mbist_done)
        fail($sformatf("mbist_done fell with mbist_start high (%s)", name));
      if (mbist_fail)
        fail($sformatf("memory BIST (%s) reports a fault", name));
    end
    mbist_start = 1'b0;
    tick(6);
    if (mbist_done || mbist_fail)
      fail($sformatf("mbist_done or mbist_fail high after mbist_start fell (%s)", name));
    if (enable)
      wait_count(upper_on_count, target, 8000, $sformatf("UPPER_ON, BIST %s", name));
    else
      wait_count(upper_off_count, target, 8000, $sformatf("UPPER_OFF, BIST %s", name));
    wait_quiet(2000);
  endtask

  task automatic test_mbist();
    watchdog_cycles = 220000;
    reset_both();
    power_up();

    // A start with queues active neither runs the test nor disturbs them.
    // Credits are held back first, so that the queues are still active when
    // the start rises.
    credit_hold = 1'b1;
    start_traffic(4, 4, 64'h1_0000);
    flush_ingress();
    tick(80);
    if (model.active_count() == 0)
      fail("no queue active for the memory BIST start");
    mbist_start = 1'b1;
    repeat (300) begin
      tick();
      if (mbist_done || mbist_fail)
        fail("memory BIST finished while queues were active");
    end
    mbist_start = 1'b0;
    tick(6);
    credit_hold = 1'b0;
    wait_quiet(3000);

    start_traffic(4, 4, 3000);
    wait_quiet(3000);
    run_bist("upper half on");
    start_traffic(8, 8, 5000);
    wait_quiet(4000);

    // Three more tests with the upper half on, started in the other three
    // phases of a four-cycle frame, because the length of a test must not
    // depend on the cycle in which it starts
    for (int phase = 1; phase < 4; phase++) begin
      while ((cycle - bist_first_start) % 4 != phase)
        tick();
      run_bist($sformatf("upper half on, phase %0d", phase));
      start_traffic(4, 8, 3000);
      wait_quiet(4000);
    end

    power_down();
    run_bist("upper half off");
    start_traffic(8, 0, 5000);
    wait_quiet(4000);
    power_up();
    start_traffic(4, 8, 5000);
    wait_quiet(4000);

    // Starts during power-down and power-up sequences, each followed by
    // traffic that uses the upper queues when the upper half is on
    foreach (sequence_offsets[i]) begin
      run_bist_in_sequence(1'b0, sequence_offsets[i]);
      start_traffic(4, 0, 3000);
      wait_quiet(4000);
      run_bist_in_sequence(1'b1, sequence_offsets[i]);
      start_traffic(4, 8, 3000);
      wait_quiet(4000);
    end
    model.final_check(1'b1, 0);
  endtask

  // =========================================================================
  // mbist_fault: one stuck cell, injected in a macro model by +sram_fault
  // =========================================================================

  // The test covers every bank whose rail is on, so a fault in a bank of the
  // upper half is reported only while the upper half is on. The faulty row
  // must lie away from the queues of the closing traffic.
  task automatic test_mbist_fault();
    string bank;
    int    row;
    int    bit_index;
    bit    value;
    bit    upper;
    watchdog_cycles = 20000;
    if (!sram_fault(bank, row, bit_index, value)) begin
      fail("test mbist_fault needs +sram_fault=BANK,ROW,BIT,VALUE");
      return;
    end
    upper = bank_on_vdd_q(bank);
    $display("mbist_fault: bank %s, row %0d, bit %0d stuck at %0d", bank, row, bit_index, value);
    reset_both();
    power_up();
    run_bist("upper half on, faulty cell", 1'b1);

    power_down();
    run_bist("upper half off, faulty cell", !upper);

    power_up();
    run_bist("upper half on again, faulty cell", 1'b1);

    start_traffic(8, 8, 5000);
    wait_quiet(4000);
    model.final_check(1'b1, 0);
  endtask

  // =========================================================================
  // hazards: list, bank and visit races
  // =========================================================================

  localparam int APPEND_SWEEP_OFFSETS = 25;

  // Queue second is rung at each offset after a visit of queue first ends,
  // and queue first then drains so that the next pair starts on its own
  task automatic sweep_append(int first, int second, int offsets);
    int waited;
    for (int d = 0; d < offsets; d++) begin
      int unsigned ends;
      ends   = visit_ends[first] + 1;
      waited = 0;
      while (visit_ends[first] < ends && waited < 400) begin
        tick();
        waited++;
      end
      if (waited >= 400)
        fail($sformatf("queue %0d stopped visiting", first));
      tick(d);
      ring(second, 384);
      flush_ingress();
      waited = 0;
      while (model.is_active(second) && waited < 400) begin
        tick();
        waited++;
      end
      if (waited >= 400) begin
        fail($sformatf("queue %0d appended %0d cycles after a visit of queue %0d ended was not drained within 400 cycles",
                       second, d, first));
        return;
      end
    end
    waited = 0;
    while (model.is_active(first) && waited < 4000) begin
      tick();
      waited++;
    end
    if (waited >= 4000)
      fail($sformatf("queue %0d not drained after its sweep", first));
  endtask

  // Queue third is rung at each offset after a visit of queue first ends,
  // and again after one of queue second, so that its append lands in turn
  // behind a requeue and inside the other queue's visit
  localparam int LINK_SWEEP_OFFSETS = 24;
  localparam int LINK_SWEEP_VISITS  = 150;

  int sweeps_done;

  function automatic int link_sweep_queue(int bank, int index);
    return (bank / 4) * UPPER_FIRST + bank % 4 + 160 + 4 * index;
  endfunction

  task automatic sweep_rewrite(int first, int second, int third, int offsets);
    for (int d = 0; d < offsets; d++)
      for (int k = 0; k < 2; k++) begin
        int          reference;
        int unsigned ends;
        int          waited;
        reference = (k == 0) ? first : second;
        ends      = visit_ends[reference] + 1;
        waited    = 0;
        while (visit_ends[reference] < ends && waited < 400) begin
          tick();
          waited++;
        end
        if (waited >= 400)
          fail($sformatf("queue %0d stopped visiting", reference));
        tick(d);
        ring(third, 384);
        while (!model.is_active(third))
          tick();
        while (model.is_active(third))
          tick();
      end
  endtask

  // Six queues of one tenant in upper link bank 4 + bank, one request a
  // visit. A visit ends in nearly every pop cycle with three queues left in
  // the list, so each pop prefetches the link word that the requeue one pop
  // earlier wrote, while that write still waits in the bank's write queue,
  // and the writes pass through every entry of that queue. Doorbells of idle
  // queues of the same tenant in lower link bank 3 are appended behind
  // requeued queues, which gives the upper bank two link writes in one cycle.
  task automatic steady_upper_bank(int bank);
    for (int k = 0; k < 6; k++) begin
      setup_queue(UPPER_FIRST + 400 + bank + 4 * k, 47, 5,
                  64'h74_0000_0000 + (bank * 8 + k) * 64'h100_0000);
      ring(UPPER_FIRST + 400 + bank + 4 * k, 128 * 100);
    end
    flush_ingress();
    tick(100);
    for (int d = 0; d < 40; d++) begin
      int queue;
      queue = 603 + 4 * (d % 8);
      if (!model.is_active(queue)) begin
        setup_queue(queue, 47, 5, 64'h75_0000_0000 + (bank * 64 + d) * 64'h10_0000);
        ring(queue, 128);
      end
      flush_ingress();
      tick(3 + d % 5);
    end
    wait_quiet(6000);
  endtask

  task automatic test_hazards();
    watchdog_cycles = 36000;
    reset_both();
    power_up();
    configure(OP_SET_MRRS, 0, 0);
    configure(OP_SET_QUANTUM, 1, 256);
    configure(OP_SET_QUANTUM, 2, 384);
    configure(OP_SET_QUANTUM, 3, 200);
    configure(OP_SET_QUANTUM, 4, 328);
    configure(OP_SET_QUANTUM, 5, 128);
    tick(10);

    // A tenant's only queue requeued while a doorbell appends a second. The
    // pairs in one bank delay the append behind the bank, so each level also
    // has a pair in other banks, where the append lands in the requeue cycle
    // of an empty list.
    setup_queue(50, 30, 1, 64'h60_0000_0000);
    setup_queue(54, 30, 2, 64'h61_0000_0000);
    ring(50, 128 * 2 * 150);
    sweep_append(50, 54, APPEND_SWEEP_OFFSETS);
    setup_queue(108, 24, 1, 64'h5C_0000_0000);
    setup_queue(110, 24, 2, 64'h5D_0000_0000);
    ring(108, 128 * 2 * 150);
    sweep_append(108, 110, APPEND_SWEEP_OFFSETS);
    setup_queue(1028, 31, 1, 64'h62_0000_0000);
    setup_queue(1024, 31, 2, 64'h63_0000_0000);
    ring(1028, 128 * 2 * 150);
    sweep_append(1028, 1024, APPEND_SWEEP_OFFSETS);
    setup_queue(1100, 29, 1, 64'h5E_0000_0000);
    setup_queue(1103, 29, 2, 64'h5F_0000_0000);
    ring(1100, 128 * 2 * 150);
    sweep_append(1100, 1103, APPEND_SWEEP_OFFSETS);

    // Two tenants with two queues each, deficits carried between visits
    setup_queue(60, 32, 3, 64'h64_0000_0000);
    setup_queue(61, 32, 4, 64'h65_0000_0000);
    setup_queue(1060, 33, 4, 64'h66_0000_0000);
    setup_queue(1061, 33, 3, 64'h67_0000_0000);
    ring(60, 128 * 400);
    ring(61, 128 * 400);
    ring(1060, 128 * 400);
    ring(1061, 128 * 400);
    tick(600);

    // Two doorbells in consecutive beats around the pop and the drop
    setup_queue(70, 34, 1, 64'h68_0000_0000);
    for (int d = 0; d < 14; d++) begin
      ring(70, 256);
      flush_ingress();
      tick(d);
      ring(70, 128);
      ring(70, 256);
      flush_ingress();
      while (model.is_active(70))
        tick();
    end

    // Partner halves of one cursor row
    setup_queue(80, 35, 1, 64'h69_0000_0000);
    setup_queue(81, 35, 5, 64'h6A_0000_0000);
    ring(80, 128 * 200);
    for (int d = 0; d < 24; d++) begin
      ring(81, 128 + d);
      ring(80, 64 + d);
      tick(d % 7);
    end
    wait_quiet(6000);

    // Long visits over four rows: a queue waiting in its list takes adds
    // while the partner half of its row is held by a visit
    configure(OP_SET_QUANTUM, 6, 2048);
    tick(10);
    for (int k = 0; k < 8; k++) begin
      setup_queue(84 + 4 * (k / 2) + k % 2, 39, 6, 64'h6D_0000_0000 + k * 64'h100_0000);
      ring(84 + 4 * (k / 2) + k % 2, 128 * 200);
    end
    for (int d = 0; d < 48; d++) begin
      ring(84 + 4 * ((d / 2) % 4) + d % 2, 100 + d);
      tick(3 + d % 5);
    end
    wait_quiet(8000);

    // An add that lands between the cuts of a visit whose deficit covers
    // only its own bytes: the visit's final request must still carry last.
    // Three long neighbours keep the tenant's list from emptying, so that no
    // extra quanta widen the deficit.
    for (int k = 0; k < 3; k++) begin
      setup_queue(94 + 4 * k, 38, 3, 64'h6B_0000_0000 + k * 64'h100_0000);
      ring(94 + 4 * k, 128 * 400);
    end
    setup_queue(90, 38, 3, 64'h6C_0000_0000);
    tick(100);
    for (int d = 0; d < 24; d++) begin
      ring(90, 200);
      flush_ingress();
      tick(d);
      ring(90, 128);
      flush_ingress();
      while (model.is_active(90))
        tick();
      posted_end[90] = (posted_end[90] + 64'hFFF) & ~64'hFFF;
    end
    wait_quiet(6000);

    // Every active queue in one bank, one request a visit: a doorbell to
    // an idle queue of that bank, and configuration behind it, still gets in
    configure(OP_SET_QUANTUM, 5, 128);
    tick(10);
    for (int k = 0; k < 8; k++) begin
      setup_queue(4 * k, 36, 5, 64'h70_0000_0000 + k * 64'h100_0000);
      ring(4 * k, 128 * 150);
    end
    flush_ingress();
    tick(100);
    beat_wait_max = 0;
    beat_wait_log = 1'b1;
    for (int k = 0; k < 6; k++) begin
      setup_queue(32 + 4 * k, 37, 5, 64'h71_0000_0000 + k * 64'h100_0000);
      ring(32 + 4 * k, 300);
      configure(OP_SET_QUANTUM, 6, 128 + k);
      configure(4'h9, k, k);
      flush_ingress();
      tick(13);
    end
    beat_wait_log = 1'b0;
    $display("hazards: longest wait of a beat for a busy bank, %0d cycles", beat_wait_max);
    if (beat_wait_max > 40)
      fail($sformatf("a beat waited %0d cycles for a busy bank, expected at most 40", beat_wait_max));
    wait_quiet(8000);

    // One link row written twice within three writes to its bank, then
    // prefetched. Tenant 38 + b keeps two queues in link bank b, and a third
    // of that bank is appended while one of the two is in its visit. The
    // nine tenants space each other's visits, so the bank drains and idles
    // before the prefetch. Every link bank is swept at once.
    for (int b = 0; b < 8; b++)
      for (int k = 0; k < 3; k++)
        setup_queue(link_sweep_queue(b, k), 38 + b, (k == 2) ? 2 : 5,
                    64'h72_0000_0000 + (b * 3 + k) * 64'h100_0000);
    for (int k = 0; k < 2; k++)
      setup_queue(176 + 4 * k, 46, 5, 64'h73_0000_0000 + k * 64'h100_0000);
    for (int b = 0; b < 8; b++)
      for (int k = 0; k < 2; k++)
        ring(link_sweep_queue(b, k), 128 * LINK_SWEEP_VISITS);
    for (int k = 0; k < 2; k++)
      ring(176 + 4 * k, 128 * LINK_SWEEP_VISITS);
    flush_ingress();
    sweeps_done = 0;
    for (int b = 0; b < 8; b++)
      fork
        automatic int bank = b;
        begin
          sweep_rewrite(link_sweep_queue(bank, 0), link_sweep_queue(bank, 1),
                        link_sweep_queue(bank, 2), LINK_SWEEP_OFFSETS);
          sweeps_done++;
        end
      join_none
    while (sweeps_done < 8)
      tick();
    wait_quiet(8000);

    for (int bank = 0; bank < 4; bank++)
      steady_upper_bank(bank);
    model.final_check(1'b1, 0);
  endtask

  // =========================================================================
  // latency, second part: doorbells on idle queues keep no status entry
  // =========================================================================
  // A doorbell on an active queue keeps one status entry from its decision
  // until the bank's carry check four cycles later, for a REFUSED word of
  // reason 2. A doorbell on an idle queue cannot carry and keeps none, so with
  // one free entry left it waits only for its cursor bank (specification,
  // section 3.6). No credit is ever granted here, so every visit stalls in the
  // splitter before its end and takes no status entry; the status port is
  // held off with four REFUSED words taken in, which leaves one entry free.

  // A doorbell takes its cursor bank for a two-cycle read-modify-write, so
  // the next one waits at most for that
  localparam int STATUS_ROOM_WAIT = 2;

  task automatic status_room();
    int unsigned refusals;
    int unsigned requests;
    watchdog_cycles = cycle + 3000;
    credit_hold = 1'b1;
    st_block    = 1'b1;
    reset_both();
    configure(OP_SET_MRRS, 0, 0);
    tick(10);

    // Five long queues fill the five visit slots and stall there
    requests = request_count;
    for (int k = 0; k < 5; k++) begin
      setup_queue(200 + k, 10 + k, 0, 64'h40_0000_0000 + k * 64'h100_0000);
      ring(200 + k, 128 * 64);
    end
    flush_ingress();
    tick(100);
    if (request_count != requests)
      fail($sformatf("%0d requests issued without a credit", request_count - requests));

    // Four REFUSED words: one in the output register, three in the queue
    refusals = refused_count;
    for (int k = 0; k < 4; k++)
      ring_refused(300 + k, TENANTS + k, 64);
    flush_ingress();
    tick(20);
    if (!st_valid || refused_count != refusals)
      fail("the four REFUSED words are not held at the status port");

    // Eight doorbells on idle queues of both lower cursor banks
    beat_wait_max = 0;
    beat_wait_log = 1'b1;
    for (int k = 0; k < 8; k++) begin
      setup_queue(400 + k, 20 + k, 1, 64'h41_0000_0000 + k * 64'h100_0000);
      ring(400 + k, 256);
    end
    flush_ingress(200);
    beat_wait_log = 1'b0;
    $display("status_room: longest wait of a doorbell on an idle queue with one status entry free, %0d cycles",
             beat_wait_max);
    if (beat_wait_max > STATUS_ROOM_WAIT)
      fail($sformatf("a doorbell on an idle queue waited %0d cycles with a status entry free, expected at most %0d",
                     beat_wait_max, STATUS_ROOM_WAIT));

    // Everything drains once the port and the credits are free
    st_block    = 1'b0;
    credit_hold = 1'b0;
    wait_quiet(4000);
    if (refused_count != refusals + 4)
      fail($sformatf("%0d REFUSED words, expected 4", refused_count - refusals));
    model.final_check(1'b1, 0);
  endtask

  // =========================================================================
  // hazards, second part: several doorbells to a queue whose visit waits
  // =========================================================================

  // A bank wait ends within this many cycles (interface datasheet, 6.4)
  localparam int ADD_WAIT = 32;

  int adds_queues[6] = '{8, 9, 10, 11, 13, 14};

  task automatic test_adds();
    int unsigned refusals;
    watchdog_cycles = cycle + 20000;
    reset_both();
    configure(OP_SET_QUANTUM, 1, 128 * 256);
    configure(OP_SET_MRRS, 0, 0);
    tick(10);

    // Visits of 256 requests on queue 4, with six queues of two other
    // tenants waiting behind them
    setup_queue(4, 0, 1, 64'h80_0000_0000);
    ring(4, 128 * 512);
    for (int k = 0; k < 6; k++) begin
      setup_queue(adds_queues[k], 1 + k % 2, 0, 64'h81_0000_0000 + k * 64'h100_0000);
      ring(adds_queues[k], 128 * 128);
    end
    flush_ingress();
    tick(30);
    if (!model.is_active(4))
      fail("the long visit is not under way for the adds");

    // Back-to-back adds to a waiting visit, and to its row partner and a
    // queue of another tenant behind them
    beat_wait_max = 0;
    beat_wait_log = 1'b1;
    for (int round = 0; round < 3; round++) begin
      ring(9, 100);
      ring(9, 100);
      ring(9, 28 + round);
      ring(8, 100);
      ring(11, 100);
      flush_ingress(2000);
      tick(20);
    end
    beat_wait_log = 1'b0;
    $display("adds: longest wait of a beat behind adds to a waiting visit, %0d cycles", beat_wait_max);
    if (beat_wait_max > ADD_WAIT)
      fail($sformatf("a beat waited %0d cycles behind adds to a waiting visit, expected at most %0d",
                     beat_wait_max, ADD_WAIT));
    wait_quiet(4000);

    // The carry check counts every add that waits in the visit. With
    // quantum 0 the visit requests nothing and waits behind the long one.
    configure(OP_SET_QUANTUM, 2, 0);
    tick(10);
    setup_queue(4, 0, 1, 64'h82_0000_0000);
    ring(4, 128 * 512);
    setup_queue(12, 3, 2, 64'h83_0000_0000);
    ring(12, LENGTH_MAX - 1000);
    flush_ingress();
    tick(30);
    beat_wait_max = 0;
    beat_wait_log = 1'b1;
    refusals = refused_count;
    ring(12, 300);
    ring(12, 300);
    ring_refused(12, 3, 401);
    flush_ingress(2000);
    wait_count(refused_count, refusals + 1, 500, "REFUSED word for the adds past the length limit");
    ring(12, 400);
    ring_refused(12, 3, 1);
    flush_ingress(2000);
    wait_count(refused_count, refusals + 2, 500, "REFUSED word for the adds at the length limit");
    beat_wait_log = 1'b0;
    if (beat_wait_max > ADD_WAIT)
      fail($sformatf("an add to a waiting visit waited %0d cycles, expected at most %0d",
                     beat_wait_max, ADD_WAIT));
    tick(50);

    // Queue 12 is at the length limit and cannot drain: restart the core
    pulse_core_reset(20);
    tick(20);
    setup_queue(5, 3, 0, 64'h84_0000_0FF0);
    ring(5, 5000);
    wait_quiet(3000);
    model.final_check(1'b1, 0);
  endtask

  // =========================================================================
  // Run selection
  // =========================================================================

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("test %s", test_name);
    case (test_name)
      "workload":    test_workload();
      "visit_rate":  test_visit_rate();
      "latency":     test_latency();
      "random":      test_random(seed);
      "config":      test_config();
      "boundary":    test_boundary();
      "power":       test_power();
      "resets":      test_resets();
      "mbist":       test_mbist();
      "mbist_fault": test_mbist_fault();
      "hazards":     begin
                       test_hazards();
                       test_adds();
                     end
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
