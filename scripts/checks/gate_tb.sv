// ---------------------------------------------------------------------------
// gate_tb.sv  four-state runs of the final netlists
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module gate_tb;

  import ferret_model::set_rail;

  localparam int  QUEUES      = 2048;
  localparam int  UPPER_FIRST = 1024;
  localparam int  EXPECT_MAX  = 40;
  localparam int  POOL        = 8;
  localparam int  RAMP_CYCLES = 4;
  localparam real CORE_PERIOD = 1.111;
  localparam real PM_PERIOD   = 20.0;

  // =========================================================================
  // Clocks and ports
  // =========================================================================

  logic core_clk = 1'b0;
  logic pm_clk   = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #(PM_PERIOD / 2.0) pm_clk = ~pm_clk;
  end

  logic         core_rst_n  = 1'b0;
  logic         pm_rst_n    = 1'b0;
  logic         in_valid    = 1'b0;
  logic [127:0] in_data     = '0;
  logic         st_ready    = 1'b1;
  logic         dma_credit  = 1'b0;
  logic         pm_q_on_ack = 1'b0;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [19:0]  scan_in     = '0;
  logic         mbist_start = 1'b0;
  wire          in_ready;
  wire          st_valid;
  wire  [31:0]  st_data;
  wire          dma_req_valid;
  wire  [95:0]  dma_req_data;
  wire          dma_ready;
  wire          pm_q_on_req;
  wire  [19:0]  scan_out;
  wire          mbist_done;
  wire          mbist_fail;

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

  // Data output and enable of every clamp cell
`include "clamps.vh"

  // Registers and macros of the partition
`include "state.vh"

  // =========================================================================
  // Error reporting
  // =========================================================================

  string       test;
  int          errors        = 0;
  int unsigned cycle         = 0;
  bit          released      = 1'b0;
  int unsigned release_cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // A bad case stops at its first failure
  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("FAIL %s: cycle %0d: %s", test, cycle, message);
    if ($test$plusargs("stop_on_fail")) begin
      $display("FAIL %s: stopped at the first failure", test);
      $finish;
    end
  endfunction

  // =========================================================================
  // Regulator and DMA read engine
  // =========================================================================

  // The acknowledge follows the request after a short ramp, on the falling
  // edge of pm_clk
  int ramp = 0;

  always @(negedge pm_clk) begin
    if (pm_q_on_req !== 1'b0 && pm_q_on_req !== 1'b1)
      ramp = 0;
    else if (pm_q_on_req == pm_q_on_ack)
      ramp = 0;
    else if (++ramp >= RAMP_CYCLES) begin
      pm_q_on_ack <= pm_q_on_req;
      ramp = 0;
    end
  end

  // Credits while dma_ready is high, the whole pool again after it falls.
  // Holding them back stalls the visits, so that lists grow.
  int pool         = POOL;
  bit credits_held = 1'b0;

  always @(negedge core_clk) begin
    if (dma_ready !== 1'b1) begin
      pool       = POOL;
      dma_credit = 1'b0;
    end
    else begin
      if (dma_req_valid === 1'b1)
        pool++;
      dma_credit = pool > 0 && !credits_held;
      if (dma_credit)
        pool--;
    end
  end

  // =========================================================================
  // Partition rail
  // =========================================================================

  // In the domain-off run VDD_Q follows the regulator's acknowledge. While it
  // is off, every output and register of the partition is held unknown, and
  // the macros lose their words. The registers come back unknown with it.
  bit          rail_model = 1'b0;
  bit          rail_up    = 1'b1;
  int unsigned rail_ups   = 0;

  task automatic rail_off();
    force dut.u_upper.link_read_data   = 'x;
    force dut.u_upper.cursor_read_data = 'x;
    force dut.u_upper.cursor_carry     = 'x;
    force dut.u_upper.scan_out         = 'x;
    force dut.u_upper.mbist_done       = 1'bx;
    force dut.u_upper.mbist_fail       = 1'bx;
    registers_hold();
    registers_unknown();
  endtask

  task automatic rail_on();
    registers_unknown();
    registers_release();
    release dut.u_upper.link_read_data;
    release dut.u_upper.cursor_read_data;
    release dut.u_upper.cursor_carry;
    release dut.u_upper.scan_out;
    release dut.u_upper.mbist_done;
    release dut.u_upper.mbist_fail;
  endtask

  // The macro models check for a partition clock with the rail off from the
  // end of the cold start, which settles the clock gate
  always @(pm_q_on_ack or rail_model or released) begin
    if (rail_model) begin
      set_rail(released, pm_q_on_ack === 1'b1);
      if (pm_q_on_ack === 1'b1 && !rail_up) begin
        rail_on();
        rail_ups++;
      end
      else if (pm_q_on_ack !== 1'b1 && rail_up)
        rail_off();
      rail_up = pm_q_on_ack === 1'b1;
    end
  end

  // The partition clock stays stopped for some cycles after the rail comes
  // back, so its registers must still be unknown at the next falling edge
  always @(posedge pm_q_on_ack) begin
    if (rail_model) begin
      @(negedge core_clk);
      if (registers_known() != 0)
        fail($sformatf("%0d of %0d partition registers known as VDD_Q comes on",
                       registers_known(), REGISTERS));
    end
  end

  // Every macro of the partition on VDD_Q, and its words dropped at the
  // latest loss once the partition is on again
  task automatic expect_macros_dropped();
    int unsigned losses;
    losses = ferret_model::vdd_q_losses;
    if (macros_switched() != MACROS)
      fail($sformatf("%0d of %0d partition macros on VDD_Q", macros_switched(), MACROS));
    else if (macros_dropped(losses) != MACROS)
      fail($sformatf("%0d of %0d partition macros dropped their words at VDD_Q loss %0d",
                     macros_dropped(losses), MACROS, losses));
  endtask

  // =========================================================================
  // Port monitor
  // =========================================================================

  // Ports are sampled on the falling edge, half a cycle clear of the rising
  // edge that moves them
  bit          reset_edge    = 1'b0;
  int unsigned reset_edges   = 0;

  always @(posedge core_clk) begin
    reset_edge <= !core_rst_n;
    if (!core_rst_n)
      reset_edges <= reset_edges + 1;
  end

  // Each output is reported at its first unknown cycle and counted after
  localparam int OUTPUTS = 10;

  string       output_name [OUTPUTS] = '{"in_ready", "st_valid", "dma_req_valid", "dma_ready",
                                         "pm_q_on_req", "mbist_done", "mbist_fail", "scan_out",
                                         "st_data", "dma_req_data"};
  int unsigned unknown_cycles [OUTPUTS];
  int unsigned clamp_cycles = 0;

  task automatic expect_known(int index, bit unknown, string value);
    if (unknown) begin
      if (unknown_cycles[index] == 0)
        fail($sformatf("%s is %s", output_name[index], value));
      unknown_cycles[index]++;
    end
  endtask

  always @(negedge core_clk) begin

    // Nothing unknown past the clamps while the rail is off
    if (released && rail_model && pm_q_on_ack === 1'b0) begin
      if (clamp_pass !== '0 || clamp_out !== '0) begin
        if (clamp_cycles == 0)
          for (int clamp = 0; clamp < CLAMPS; clamp++)
            if (clamp_pass[clamp] !== 1'b0 || clamp_out[clamp] !== 1'b0) begin
              fail($sformatf("clamp %0d of %0d has enable %b and output %b with VDD_Q off",
                             clamp, CLAMPS, clamp_pass[clamp], clamp_out[clamp]));
              break;
            end
        clamp_cycles++;
      end
    end

    // Port registers cleared by the reset edge
    if (reset_edge && reset_edges >= 2) begin
      if ({in_ready, st_valid, dma_req_valid, dma_ready, mbist_done, mbist_fail} !== 6'b0)
        fail($sformatf("in reset: in_ready %b st_valid %b dma_req_valid %b dma_ready %b mbist_done %b mbist_fail %b",
                       in_ready, st_valid, dma_req_valid, dma_ready, mbist_done, mbist_fail));
    end

    // Control outputs known from the first cycle after reset, data outputs
    // whenever their valid is high
    if (released) begin
      expect_known(0, $isunknown(in_ready), $sformatf("%b", in_ready));
      expect_known(1, $isunknown(st_valid), $sformatf("%b", st_valid));
      expect_known(2, $isunknown(dma_req_valid), $sformatf("%b", dma_req_valid));
      expect_known(3, $isunknown(dma_ready), $sformatf("%b", dma_ready));
      expect_known(4, $isunknown(pm_q_on_req), $sformatf("%b", pm_q_on_req));
      expect_known(5, $isunknown(mbist_done), $sformatf("%b", mbist_done));
      expect_known(6, $isunknown(mbist_fail), $sformatf("%b", mbist_fail));
      expect_known(7, $isunknown(scan_out), $sformatf("%b", scan_out));
      if (st_valid === 1'b1)
        expect_known(8, $isunknown(st_data), $sformatf("%h", st_data));
      if (dma_req_valid === 1'b1)
        expect_known(9, $isunknown(dma_req_data), $sformatf("%h", dma_req_data));
    end
  end

  // =========================================================================
  // Scoreboard
  // =========================================================================

  longint unsigned expect_address [QUEUES][EXPECT_MAX];
  int              expect_length  [QUEUES][EXPECT_MAX];
  bit              expect_last    [QUEUES][EXPECT_MAX];
  int              expect_count   [QUEUES];
  int              expect_next    [QUEUES];
  int              expect_visits  [QUEUES];
  int              tenant_of      [QUEUES];
  int              requests_seen  = 0;
  int              drained_seen   = 0;
  int              refused_seen   = 0;
  int              refused_wanted = 0;
  int              upper_on_seen  = 0;
  int              upper_off_seen = 0;
  int              mrrs_code      = 2;

  function automatic int mrrs_bytes();
    return mrrs_code >= 5 ? 4096 : 128 << mrrs_code;
  endfunction

  // Cuts of one visit that drains the queue: each request is the smallest
  // of MRRS, the bytes to the next 4 KB page and the bytes left
  function automatic void expect_visit(int queue, longint unsigned address, longint unsigned length);
    longint unsigned size;
    longint unsigned page_left;
    int              slot;
    while (length > 0) begin
      page_left = 4096 - (address & 64'hFFF);
      size = 64'(mrrs_bytes());
      if (page_left < size)
        size = page_left;
      if (length < size)
        size = length;
      slot = expect_count[queue];
      if (slot >= EXPECT_MAX) begin
        fail($sformatf("queue %0d expects more than %0d requests", queue, EXPECT_MAX));
        return;
      end
      expect_address[queue][slot] = address;
      expect_length[queue][slot]  = int'(size);
      expect_last[queue][slot]    = length == size;
      expect_count[queue]++;
      address += size;
      length  -= size;
    end
    expect_visits[queue]++;
  endfunction

  // Requests in order for each queue with the last of each visit flagged,
  // and one DRAINED word for each visit. A word can leave ahead of its
  // visit's last request, so the request counts are compared in total.
  int drained_visits   [QUEUES];
  int drained_requests [QUEUES];

  always @(negedge core_clk) begin : monitor
    int queue;
    int slot;
    if (released && dma_req_valid === 1'b1 && !$isunknown(dma_req_data)) begin
      requests_seen++;
      queue = int'(dma_req_data[87:77]);
      slot  = expect_next[queue];
      if (dma_ready !== 1'b1)
        fail("request while dma_ready is low");
      if (queue >= UPPER_FIRST && pm_q_on_ack !== 1'b1)
        fail($sformatf("request of upper queue %0d with VDD_Q off", queue));
      if (slot >= expect_count[queue])
        fail($sformatf("unexpected request %h of queue %0d", dma_req_data, queue));
      else begin
        if (dma_req_data[63:0] !== expect_address[queue][slot]
            || int'(dma_req_data[76:64]) != expect_length[queue][slot]
            || dma_req_data[95] !== expect_last[queue][slot]
            || int'(dma_req_data[94:88]) != tenant_of[queue])
          fail($sformatf("queue %0d request %0d is %h, expected address %h length %0d last %0b tenant %0d",
                         queue, slot, dma_req_data, expect_address[queue][slot],
                         expect_length[queue][slot], expect_last[queue][slot], tenant_of[queue]));
        expect_next[queue]++;
      end
    end
    if (released && st_valid === 1'b1 && st_ready && !$isunknown(st_data)) begin
      queue = int'(st_data[28:18]);
      case (st_data[31:29])
        3'd1: begin
          drained_seen++;
          drained_visits[queue]++;
          drained_requests[queue] += int'(st_data[13:0]);
        end
        3'd3: begin
          refused_seen++;
          if (st_data[3:0] != 4'd1 || queue < UPPER_FIRST)
            fail($sformatf("REFUSED word %h, expected reason 1 for an upper queue", st_data));
        end
        3'd4: upper_off_seen++;
        3'd5: begin
          upper_on_seen++;
          if (pm_q_on_req !== 1'b1 || pm_q_on_ack !== 1'b1)
            fail("UPPER_ON with the rail not up");
        end
        default: fail($sformatf("unexpected status word %h", st_data));
      endcase
    end
  end

  // Link writes and reads of each upper link bank
  // A session that reaches no upper link bank cannot show a link lost with
  // the rail, so it fails.
  int link_writes [4];
  int link_reads  [4];

  always @(negedge core_clk) begin
    if (released && rail_model && pm_q_on_ack === 1'b1)
      for (int bank = 0; bank < 4; bank++) begin
        if (dut.u_upper.link_write0_enable[bank] === 1'b1 || dut.u_upper.link_write1_enable[bank] === 1'b1)
          link_writes[bank]++;
        if (dut.u_upper.link_read_enable[bank] === 1'b1)
          link_reads[bank]++;
      end
  end

  task automatic expect_links(string session);
    for (int bank = 0; bank < 4; bank++) begin
      if (link_writes[bank] == 0 || link_reads[bank] == 0)
        fail($sformatf("%s: upper link bank L%0d written %0d and read %0d times", session, bank + 4,
                       link_writes[bank], link_reads[bank]));
      link_writes[bank] = 0;
      link_reads[bank]  = 0;
    end
  endtask

  // =========================================================================
  // Stimulus
  // =========================================================================

  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge core_clk);
  endtask

  // A beat is offered from a falling edge and taken at the first rising
  // edge that sees in_ready high
  task automatic send(logic [127:0] beat);
    in_valid = 1'b1;
    in_data  = beat;
    for (int waited = 0; in_ready !== 1'b1; waited++) begin
      if (waited > 2000) begin
        fail("ingress stalled");
        in_valid = 1'b0;
        return;
      end
      tick();
    end
    tick();
    in_valid = 1'b0;
  endtask

  task automatic configure(logic [3:0] opcode, int index, int value);
    logic [127:0] beat;
    beat          = '0;
    beat[127:124] = opcode;
    beat[70:64]   = 7'(index);
    beat[19:0]    = 20'(value);
    send(beat);
    if (opcode == 4'h4)
      mrrs_code = value;
  endtask

  task automatic ring(int queue, int tenant, int class_index, longint unsigned address,
                      longint unsigned length, bit refused = 1'b0);
    logic [127:0] beat;
    beat            = '0;
    beat[127:124]   = 4'h1;
    beat[123:113]   = 11'(queue);
    beat[112:106]   = 7'(tenant);
    beat[105:103]   = 3'(class_index);
    beat[95:64]     = 32'(length);
    beat[63:0]      = address;
    tenant_of[queue] = tenant;
    if (refused)
      refused_wanted++;
    else
      expect_visit(queue, address, length);
    send(beat);
  endtask

  task automatic wait_power(string what, bit on, int target, int limit);
    for (int waited = 0; (on ? upper_on_seen : upper_off_seen) < target; waited++) begin
      if (waited > limit) begin
        fail($sformatf("%s did not come within %0d cycles", what, limit));
        return;
      end
      tick();
    end
  endtask

  // Every expected request issued and every visit reported
  task automatic wait_drained(int limit);
    int outstanding;
    for (int waited = 0; ; waited++) begin
      outstanding = 0;
      for (int queue = 0; queue < QUEUES; queue++)
        outstanding += expect_count[queue] - expect_next[queue] + expect_visits[queue] - drained_visits[queue];
      if (outstanding == 0 && refused_seen == refused_wanted)
        break;
      if (waited > limit) begin
        fail($sformatf("%0d requests or visits and %0d REFUSED words still outstanding after %0d cycles",
                       outstanding, refused_wanted - refused_seen, limit));
        return;
      end
      tick();
    end
    tick(20);
    for (int queue = 0; queue < QUEUES; queue++)
      if (drained_requests[queue] != expect_count[queue])
        fail($sformatf("DRAINED words of queue %0d count %0d requests, %0d were expected",
                       queue, drained_requests[queue], expect_count[queue]));
  endtask

  // Both resets together for some pm_clk cycles, and core_rst_n released
  // four core_clk cycles after pm_rst_n. Four pm_clk cycles, 83 ns here, is
  // the shortest cold start that the interface datasheet (2.2) allows.
  task automatic cold_start(int pm_cycles);
    core_rst_n = 1'b0;
    pm_rst_n   = 1'b0;
    repeat (pm_cycles) @(posedge pm_clk);
    @(negedge pm_clk);
    pm_rst_n = 1'b1;
    tick(4);
    core_rst_n    = 1'b1;
    released      = 1'b1;
    release_cycle = cycle;
    tick();
  endtask

  // =========================================================================
  // xprop: the shortest cold start, then idle and a few lower-half beats
  // =========================================================================

  task automatic run_xprop();
    cold_start(4);
    if (pm_q_on_req !== 1'b0)
      fail($sformatf("pm_q_on_req is %b after a cold start", pm_q_on_req));
    tick(100);
    configure(4'h4, 0, 0);
    configure(4'h2, 0, 4096);
    tick(10);
    ring(5, 1, 0, 64'h0000_0001_0000_0F80, 512);
    ring(6, 2, 0, 64'h0000_0001_0010_0000, 300);
    wait_drained(300);
    while (cycle - release_cycle < 400)
      tick();
  endtask

  // =========================================================================
  // domain_off: rail off, power-up, reconfiguration, upper queues, and again
  // =========================================================================

  // One upper queue in each upper link bank and in each half of both upper
  // cursor banks, and one lower queue beside them. Then twelve upper queues
  // of one tenant, rung with credits held back. The first five fill the
  // visit slots and the rest wait in the tenant's list, whose links go to
  // all four upper link banks and are read back from them.
  task automatic upper_traffic(longint unsigned base);
    ring(1024, 2, 2, base + 64'h0000_0002_0000_0F00, 700);
    ring(1029, 3, 2, base + 64'h0000_0003_0000_0000, 512);
    ring(1538, 4, 2, base + 64'h0000_0004_0000_1FC0, 300);
    ring(2047, 5, 2, base + 64'h0000_0005_0000_0080, 1000);
    ring(12, 6, 0, base + 64'h0000_0006_0000_0000, 256);

    credits_held = 1'b1;
    ring(1200, 7, 2, base + 64'h0000_0008_0000_0000, 3000);
    for (int queue = 1201; queue <= 1211; queue++)
      ring(queue, 7, 2, base + 64'h0000_0008_0001_0000 + 64'(queue - 1201) * 64'h1000, 200);
    tick(20);
    credits_held = 1'b0;
  endtask

  // The cold start is twice the shortest, which the xprop run covers
  task automatic run_domain_off();
    rail_model = 1'b1;
    cold_start(8);
    if (pm_q_on_req !== 1'b0)
      fail($sformatf("pm_q_on_req is %b after a cold start", pm_q_on_req));

    // Rail off: the lower half runs, upper doorbells are refused
    tick(50);
    ring(7, 1, 0, 64'h0000_0001_0000_0E00, 900);
    ring(1100, 3, 0, 64'h0000_0007_0000_0000, 100, 1'b1);
    wait_drained(400);
    $display("rail off: lower queue served, upper doorbell refused at cycle %0d", cycle);

    // Power-up and reconfiguration
    configure(4'h5, 0, 1);
    wait_power("UPPER_ON", 1'b1, 1, 4000);
    $display("UPPER_ON at cycle %0d", cycle);
    expect_macros_dropped();
    configure(4'h4, 0, 1);
    configure(4'h2, 2, 4096);
    configure(4'h3, 3, 2);
    tick(10);
    upper_traffic(64'd0);
    wait_drained(1000);
    expect_links("first power-up");
    $display("upper queues served at cycle %0d", cycle);

    // Power-down, the rail off again with the lower half running
    configure(4'h5, 0, 0);
    wait_power("UPPER_OFF", 1'b0, 1, 4000);
    $display("UPPER_OFF at cycle %0d", cycle);
    ring(7, 1, 0, 64'h0000_0001_0000_2000, 600);
    ring(1024, 2, 2, 64'h0000_0007_0000_0000, 100, 1'b1);
    wait_drained(400);

    // Second power-up, reconfigured, the same upper queues again
    configure(4'h5, 0, 1);
    wait_power("second UPPER_ON", 1'b1, 2, 4000);
    $display("second UPPER_ON at cycle %0d", cycle);
    expect_macros_dropped();
    configure(4'h4, 0, 2);
    configure(4'h2, 2, 4096);
    tick(10);
    upper_traffic(64'h0000_0100_0000_0000);
    wait_drained(1000);
    expect_links("second power-up");
    $display("upper queues served again at cycle %0d", cycle);
    if (pm_q_on_req !== 1'b1 || pm_q_on_ack !== 1'b1)
      fail("rail not on at the end");
    if (rail_ups != 2)
      fail($sformatf("VDD_Q came on %0d times, 2 were expected", rail_ups));
  endtask

  // =========================================================================
  // Run
  // =========================================================================

  initial begin
    if ($test$plusargs("domain_off")) begin
      test = "domain_off";
      run_domain_off();
    end
    else begin
      test = "xprop";
      run_xprop();
    end
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_cycles[index] > 0)
        $display("FAIL %s: %s unknown in %0d sampled cycles", test, output_name[index],
                 unknown_cycles[index]);
    if (clamp_cycles > 0)
      $display("FAIL %s: clamps open or unknown in %0d cycles with VDD_Q off", test, clamp_cycles);
    errors += int'(ferret_model::failures);
    if (errors == 0 && rail_model)
      $display("PASS %s: %0d cycles after reset, %0d requests, %0d status words checked, %0d registers and %0d macros unknown at each of %0d power-ups",
               test, cycle - release_cycle, requests_seen, drained_seen + refused_seen + upper_on_seen + upper_off_seen,
               REGISTERS, MACROS, rail_ups);
    else if (errors == 0)
      $display("PASS %s: %0d cycles after reset, %0d requests, %0d status words checked", test, cycle - release_cycle,
               requests_seen, drained_seen + refused_seen + upper_on_seen + upper_off_seen);
    else
      $display("FAIL %s: %0d errors", test, errors);
    $finish;
  end

endmodule
