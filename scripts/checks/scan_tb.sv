// ---------------------------------------------------------------------------
// scan_tb.sv  scan shift testbench of one level's netlist
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_tb;

`ifdef PARTITION
  localparam int    PORTS     = 2;
  localparam string LEVEL     = "ferret_upper";
  localparam string RAIL_NOTE = "";
`else
  localparam int    PORTS     = 20;
  localparam string LEVEL     = "ferret_drs";
  localparam string RAIL_NOTE = ", pm_q_on_req high through shift and capture";
`endif

  // One marker bit, seven zeros, then 0011 repeated, started one cycle later
  // on each chain so that crossed chains show
  localparam int HEAD    = 8;
  localparam int PATTERN = 32;
  localparam int UNLOAD  = 64;

  // =========================================================================
  // Clock and ports
  // =========================================================================

  // Shift runs at 100 MHz on core_clk and pm_clk alike
  logic clk = 1'b0;
  always #5.0 clk = ~clk;

  logic             core_rst_n = 1'b0;
  logic             pm_rst_n   = 1'b0;
  logic             test_mode  = 1'b0;
  logic             scan_en    = 1'b0;
  logic [PORTS-1:0] scan_in    = '0;
  wire  [PORTS-1:0] scan_out;
  wire              pm_q_on_req;

`ifdef PARTITION
  assign pm_q_on_req = 1'b1;

  ferret_upper dut (
    .core_clk             (clk),
    .upper_rst_n          (core_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .mbist_start          (1'b0),
    .mbist_done           (),
    .mbist_fail           (),
    .link_read_enable     ('0),
    .link_read_row        ('0),
    .link_read_data       (),
    .link_write0_enable   ('0),
    .link_write0_row      ('0),
    .link_write0_data     ('0),
    .link_write1_enable   ('0),
    .link_write1_row      ('0),
    .link_write1_data     ('0),
    .cursor_read_enable   ('0),
    .cursor_read_row      ('0),
    .cursor_read_data     (),
    .cursor_write_enable  ('0),
    .cursor_update_enable ('0),
    .cursor_update_load   (1'b0),
    .cursor_update_half   (1'b0),
    .cursor_write_row     ('0),
    .cursor_write_data    ('0),
    .cursor_carry         ()
  );
`else
  // The rail follows the request one cycle later
  logic pm_q_on_ack = 1'b0;

  always @(posedge clk) begin
    if (pm_q_on_req === 1'b0 || pm_q_on_req === 1'b1)
      pm_q_on_ack <= pm_q_on_req;
  end

  ferret_drs dut (
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_data       (128'd0),
    .st_valid      (),
    .st_ready      (1'b1),
    .st_data       (),
    .dma_req_valid (),
    .dma_req_data  (),
    .dma_ready     (),
    .dma_credit    (1'b0),
    .pm_clk        (clk),
    .pm_rst_n      (pm_rst_n),
    .pm_q_on_req   (pm_q_on_req),
    .pm_q_on_ack   (pm_q_on_ack),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_start   (1'b0),
    .mbist_done    (),
    .mbist_fail    ()
  );
`endif

  // =========================================================================
  // Chains
  // =========================================================================

  int length    [PORTS];
  bit inversion [PORTS];
  bit listed    [PORTS];
  int longest = 0;
  int errors  = 0;

  function automatic bit stream(int chain, int cycle);
    int position;
    position = cycle - chain;
    if (position == 0)
      return 1'b1;
    if (position < HEAD)
      return 1'b0;
    return ((position - HEAD) & 2) != 0;
  endfunction

  task automatic read_table();
    string file;
    int    handle;
    int    index;
    int    chain_length;
    int    chain_inversion;
    if (!$value$plusargs("chains=%s", file)) begin
      $display("FAIL shift: no chain table given (+chains=FILE)");
      $finish;
    end
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("FAIL shift: chain table %s cannot be read", file);
      $finish;
    end
    while ($fscanf(handle, "%d %d %d\n", index, chain_length, chain_inversion) == 3) begin
      if (index < 0 || index >= PORTS) begin
        $display("FAIL shift: chain %0d in the table has no port", index);
        errors++;
      end
      else begin
        length[index]    = chain_length;
        inversion[index] = chain_inversion[0];
        listed[index]    = 1'b1;
        if (chain_length > longest)
          longest = chain_length;
      end
    end
    $fclose(handle);
  endtask

  // =========================================================================
  // Rail request (DR-7)
  // =========================================================================

  // pm_q_on_req must stay high from test_mode rising to the end, through
  // shift and capture, whatever the chains hold. A bad case stops at the
  // first drop.
  bit rail_watch = 1'b0;
  int rail_drops = 0;

  always @(pm_q_on_req or rail_watch) begin
    if (rail_watch && pm_q_on_req !== 1'b1) begin
      rail_drops++;
      if (rail_drops <= 5)
        $display("FAIL rail: pm_q_on_req is %b at %0.1f ns in test mode", pm_q_on_req, $realtime);
      if ($test$plusargs("stop_on_fail"))
        $finish;
    end
  end

  // =========================================================================
  // Sequence
  // =========================================================================

  int mismatches [PORTS];
  int checked    [PORTS];
  int first_bad  [PORTS];

  initial begin
    int cycles;
    int offset;
    bit expected;
    read_table();
    for (int chain = 0; chain < PORTS; chain++) begin
      if (!listed[chain]) begin
        $display("FAIL shift: scan_out[%0d] has no chain in the table", chain);
        errors++;
      end
      first_bad[chain] = -1;
    end

    // Cold start with test_mode low: both resets together for 160 ns,
    // core_rst_n released last (interface datasheet, 2.2)
    repeat (16) @(negedge clk);
    pm_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (8) @(negedge clk);
`ifndef PARTITION
    if (pm_q_on_req !== 1'b0) begin
      $display("FAIL rail: pm_q_on_req is %b after a cold start with test_mode low", pm_q_on_req);
      errors++;
    end
`endif

    // Load: the stream runs through every chain. The watch starts once
    // test_mode has reached pm_q_on_req.
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #1.0;
    rail_watch = 1'b1;
    cycles = longest + HEAD + PATTERN + PORTS;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < PORTS; chain++)
        scan_in[chain] = stream(chain, cycle);
      @(negedge clk);

      // Value after this cycle's edge: the bit that entered length - 1
      // cycles before it
      for (int chain = 0; chain < PORTS; chain++) begin
        offset = cycle - length[chain] + 1;
        if (!listed[chain] || offset < 0)
          continue;
        expected = stream(chain, offset) ^ inversion[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0)
            first_bad[chain] = offset;
        end
      end
    end

    // Capture, then shift the captured values on
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
    repeat (UNLOAD) @(negedge clk);
    rail_watch = 1'b0;

    // Verdict
    for (int chain = 0; chain < PORTS; chain++) begin
      if (!listed[chain])
        continue;
      if (mismatches[chain] > 0) begin
        $display("FAIL shift: chain %0d of length %0d: %0d of %0d bits wrong, the first of them shifted in at cycle %0d",
                 chain, length[chain], mismatches[chain], checked[chain], first_bad[chain]);
        errors++;
      end
      else if (checked[chain] < HEAD + PATTERN) begin
        $display("FAIL shift: chain %0d checked on %0d bits only", chain, checked[chain]);
        errors++;
      end
      else begin
        $display("chain %2d  length %4d  %s  %0d bits checked", chain, length[chain],
                 inversion[chain] ? "inverting    " : "non-inverting", checked[chain]);
      end
    end
    errors += rail_drops;
    if (errors == 0)
      $display("PASS shift: %s, %0d chains, longest %0d%s", LEVEL, PORTS, longest, RAIL_NOTE);
    else
      $display("FAIL shift: %s, %0d errors", LEVEL, errors);
    $finish;
  end

endmodule
