// ---------------------------------------------------------------------------
// ferret_drs.sv  Ferret-DRS top level
// ---------------------------------------------------------------------------

module ferret_drs
  import ferret_pkg::*;
#(
  parameter int TENANTS = 48
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [31:0]  st_data,

  output logic         dma_req_valid,
  output logic [95:0]  dma_req_data,
  output logic         dma_ready,
  input  logic         dma_credit,

  input  logic         pm_clk,
  input  logic         pm_rst_n,
  output logic         pm_q_on_req,
  input  logic         pm_q_on_ack,

  input  logic         test_mode,
  input  logic         scan_en,
  // Chains 0 to 17 are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0]  scan_out,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // ==========================================================================
  // Port registers
  // ==========================================================================
  // core_rst_n is registered once here before it fans out. The registers
  // that drive in_ready, st_valid, dma_req_valid and dma_ready also take it
  // straight from the port, so the ports are quiet from the first cycle of a
  // reset and the ingress accepts in the second cycle after it.

  logic rst_n;
  logic mbist_start_q;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= mbist_start;
    end
  end

  // ==========================================================================
  // Power control
  // ==========================================================================

  logic cfg_upper_valid;
  logic cfg_upper_enable;
  logic upper_enable;
  logic upper_on;
  logic upper_settled;
  logic bist_busy;
  logic upper_idle;
  logic iso_pass;
  logic upper_clk_enable;
  logic upper_rst_n;
  logic event_valid;
  logic event_on;
  logic event_ready;
  logic upper_clk;

  ferret_power_ctrl u_power_ctrl (
    .core_clk         (core_clk),
    .core_rst_n       (rst_n),
    .pm_clk           (pm_clk),
    .pm_rst_n         (pm_rst_n),
    .test_mode        (test_mode),
    .cfg_upper_valid  (cfg_upper_valid),
    .cfg_upper_enable (cfg_upper_enable),
    .hold             (bist_busy),
    .upper_enable     (upper_enable),
    .upper_settled    (upper_settled),
    .upper_on         (upper_on),
    .upper_idle       (upper_idle),
    .iso_pass         (iso_pass),
    .upper_clk_enable (upper_clk_enable),
    .upper_rst_n      (upper_rst_n),
    .event_valid      (event_valid),
    .event_on         (event_on),
    .event_ready      (event_ready),
    .pm_q_on_req      (pm_q_on_req),
    .pm_q_on_ack      (pm_q_on_ack)
  );

  ferret_clock_gate u_upper_clock_gate (
    .clk         (core_clk),
    .enable      (upper_clk_enable),
    .test_enable (test_mode),
    .gated_clk   (upper_clk)
  );

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic                           bist_active;
  logic                           beat_valid;
  // The opcode and reserved bits of a doorbell end at the ingress
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0]                   beat_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0]                    beat_queue_word;
  logic [31:0]                    beat_queue_bit;
  logic                           beat_taken;
  logic [8*DEFICIT_BITS-1:0]      quantum;
  logic [TENANTS*WEIGHT_BITS-1:0] weight;
  logic [2:0]                     mrrs_code;
  logic                           upper_blocked;

  assign bist_busy = mbist_start_q || bist_active;

  ferret_ingress #(
    .TENANTS (TENANTS)
  ) u_ingress (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .port_rst_n       (core_rst_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .block            (bist_busy),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_queue_word  (beat_queue_word),
    .beat_queue_bit   (beat_queue_bit),
    .beat_taken       (beat_taken),
    .quantum          (quantum),
    .weight           (weight),
    .mrrs_code        (mrrs_code),
    .cfg_upper_valid  (cfg_upper_valid),
    .cfg_upper_enable (cfg_upper_enable),
    .upper_blocked    (upper_blocked)
  );

  // ==========================================================================
  // Scheduler core
  // ==========================================================================

  logic                          pop_phase;
  logic [TENANTS-1:0]            pop_select;
  logic [TENANTS-1:0]            prefetch_select;
  logic                          pop_valid;
  logic [TENANT_BITS-1:0]        pop_tenant;
  logic [EXTRA_BITS-1:0]         pop_extra;
  logic [QUEUE_BITS-1:0]         pop_queue;
  logic [DEFICIT_BITS-1:0]       pop_deficit;
  logic [CLASS_BITS-1:0]         pop_class;
  logic                          pop_bank_hit;
  logic [TENANTS-1:0]            head_in_bank;
  logic                          pop_allowed;
  logic [TENANTS-1:0]            tenant_in_visit;
  logic [TENANTS-1:0]            nonempty;
  logic                          hold_visit;

  logic [7:0]                    link_read_enable;
  logic [ROW_BITS-1:0]           link_read_row;
  logic [8*LINK_BITS-1:0]        link_read_data;
  logic [7:0]                    link_write0_enable;
  logic [ROW_BITS-1:0]           link_write0_row;
  logic [LINK_BITS-1:0]          link_write0_data;
  logic [7:0]                    link_write1_enable;
  logic [ROW_BITS-1:0]           link_write1_row;
  logic [LINK_BITS-1:0]          link_write1_data;
  logic                          link_room;
  logic                          requeue_room;
  logic                          links_idle;
  logic                          upper_links_idle;

  logic                          requeue_valid;
  logic [TENANT_BITS-1:0]        requeue_tenant;
  logic [QUEUE_BITS-1:0]         requeue_queue;
  logic [DEFICIT_BITS-1:0]       requeue_deficit;
  logic [CLASS_BITS-1:0]         requeue_class;
  logic                          append_valid;
  logic [TENANT_BITS-1:0]        append_tenant;
  logic [QUEUE_BITS-1:0]         append_queue;
  logic [CLASS_BITS-1:0]         append_class;

  assign pop_valid = |pop_select;

  ferret_wrr #(
    .TENANTS (TENANTS)
  ) u_wrr (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .nonempty        (nonempty),
    .in_visit        (tenant_in_visit),
    .weight          (weight),
    .select_enable   (!pop_phase && pop_allowed && !hold_visit),
    .head_in_bank    (head_in_bank),
    .pop_select      (pop_select),
    .prefetch_select (prefetch_select),
    .pop_tenant      (pop_tenant),
    .pop_extra       (pop_extra),
    .pop_bank_hit    (pop_bank_hit)
  );

  ferret_tenant_lists #(
    .TENANTS (TENANTS)
  ) u_tenant_lists (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .pop_select         (pop_select),
    .prefetch_select    (prefetch_select),
    .pop_queue          (pop_queue),
    .pop_deficit        (pop_deficit),
    .pop_class          (pop_class),
    .doorbell_bank      ({beat_data[123], beat_data[114]}),
    .head_in_bank       (head_in_bank),
    .link_read_enable   (link_read_enable),
    .link_read_row      (link_read_row),
    .link_read_data     (link_read_data),
    .requeue_valid      (requeue_valid),
    .requeue_tenant     (requeue_tenant),
    .requeue_queue      (requeue_queue),
    .requeue_deficit    (requeue_deficit),
    .requeue_class      (requeue_class),
    .append_phase       (pop_phase),
    .preview_tenant     (beat_data[112:106]),
    .append_valid       (append_valid),
    .append_tenant      (append_tenant),
    .append_queue       (append_queue),
    .append_class       (append_class),
    .link_write0_enable (link_write0_enable),
    .link_write0_row    (link_write0_row),
    .link_write0_data   (link_write0_data),
    .link_write1_enable (link_write1_enable),
    .link_write1_row    (link_write1_row),
    .link_write1_data   (link_write1_data),
    .link_room          (link_room),
    .requeue_room       (requeue_room),
    .links_idle         (links_idle),
    .upper_links_idle   (upper_links_idle),
    .nonempty           (nonempty)
  );

  // ==========================================================================
  // Doorbells and visits
  // ==========================================================================

  logic                          doorbell_busy;
  logic                          upper_active;
  logic                          forward_valid;
  logic [QUEUE_BITS-1:0]         forward_queue;
  logic [HALF_BITS-1:0]          forward_data;

  logic [SLOTS-1:0]              slot_valid;
  logic [SLOTS*QUEUE_BITS-1:0]   slot_queue;
  logic [SLOTS-1:0]              slot_own_arrived;
  logic [SLOTS-1:0]              slot_row_arrived;
  logic [SLOTS-1:0]              slot_closed;
  logic [SLOTS*LENGTH_BITS-1:0]  slot_added;
  logic [SLOTS*LENGTH_BITS-1:0]  slot_remaining;
  logic [SLOTS*LENGTH_BITS-1:0]  slot_other_remaining;
  logic [3:0]                    writeback_busy;
  logic                          closing;
  logic [1:0]                    close_bank;
  logic                          upper_busy;

  logic                          add_valid;
  logic [SLOTS-1:0]              add_slot;
  logic [LENGTH_BITS-1:0]        add_length;
  logic                          other_valid;
  logic [SLOTS-1:0]              other_slot;
  logic                          other_load;
  logic [HALF_BITS-1:0]          other_data;
  logic                          update_valid;
  logic [1:0]                    update_bank;
  logic                          update_load;
  logic                          update_half;
  logic [ROW_BITS-1:0]           update_row;
  logic [HALF_BITS-1:0]          update_data;
  logic [3:0]                    cursor_carry;
  logic [3:0]                    cursor_carry_q;

  logic                          drop_valid;
  logic [QUEUE_BITS-1:0]         drop_queue;
  logic                          refuse_valid;
  logic [31:0]                   refuse_word;
  logic                          carry_valid;
  logic [31:0]                   carry_word;
  logic [2:0]                    reserved;
  logic [2:0]                    status_free;
  logic                          visit_status_valid;
  logic [31:0]                   visit_status_word;
  logic                          status_room;

  logic [3:0]                    cursor_read_enable;
  logic [ROW_BITS-1:0]           cursor_read_row;
  logic [3:0]                    cursor_write_enable;
  logic [3:0]                    cursor_update_enable;
  logic                          cursor_update_load;
  logic                          cursor_update_half;
  logic [ROW_BITS-1:0]           cursor_write_row;
  logic [CURSOR_BITS-1:0]        cursor_write_data;
  logic [CURSOR_BITS-1:0]        lower_cursor_data [2];
  logic [CURSOR_BITS-1:0]        upper_cursor_data;

  logic                          request_room;
  logic                          request_valid;
  logic [95:0]                   request_data;

  // Bank carries, registered once more at this level for both halves
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cursor_carry_q <= '0;
    end else begin
      cursor_carry_q <= cursor_carry;
    end
  end

  ferret_doorbell #(
    .TENANTS (TENANTS)
  ) u_doorbell (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .pop_phase            (pop_phase),
    .beat_valid           (beat_valid && !bist_busy),
    .queue                (beat_data[123:113]),
    .queue_word           (beat_queue_word),
    .queue_bit            (beat_queue_bit),
    .tenant               (beat_data[112:106]),
    .class_index          (beat_data[105:103]),
    .length               (beat_data[95:64]),
    .address              (beat_data[63:0]),
    .beat_taken           (beat_taken),
    .upper_enable         (upper_enable),
    .upper_on             (upper_on),
    .upper_blocked        (upper_blocked),
    .pop_valid            (pop_valid),
    .pop_queue            (pop_queue),
    .pop_bank_hit         (pop_bank_hit),
    .slot_valid           (slot_valid),
    .slot_queue           (slot_queue),
    .slot_own_arrived     (slot_own_arrived),
    .slot_row_arrived     (slot_row_arrived),
    .slot_closed          (slot_closed),
    .slot_added           (slot_added),
    .slot_remaining       (slot_remaining),
    .slot_other_remaining (slot_other_remaining),
    .writeback_busy       (writeback_busy),
    .closing              (closing),
    .close_bank           (close_bank),
    .add_valid            (add_valid),
    .add_slot             (add_slot),
    .add_length           (add_length),
    .other_valid          (other_valid),
    .other_slot           (other_slot),
    .other_load           (other_load),
    .other_data           (other_data),
    .update_valid         (update_valid),
    .update_bank          (update_bank),
    .update_load          (update_load),
    .update_half          (update_half),
    .update_row           (update_row),
    .update_data          (update_data),
    .update_carry         (|cursor_carry_q),
    .forward_valid        (forward_valid),
    .forward_queue        (forward_queue),
    .forward_data         (forward_data),
    .append_valid         (append_valid),
    .append_tenant        (append_tenant),
    .append_queue         (append_queue),
    .append_class         (append_class),
    .link_room            (link_room),
    .refuse_valid         (refuse_valid),
    .carry_valid          (carry_valid),
    .refuse_word          (refuse_word),
    .carry_word           (carry_word),
    .reserved             (reserved),
    .status_free          (status_free),
    .event_waiting        (event_valid),
    .drop_valid           (drop_valid),
    .drop_queue           (drop_queue),
    .busy                 (doorbell_busy),
    .upper_active         (upper_active),
    .hold_visit           (hold_visit)
  );

  assign status_room = status_free > reserved && !carry_valid;

  ferret_visit #(
    .TENANTS (TENANTS)
  ) u_visit (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .pop_phase            (pop_phase),
    .quantum              (quantum),
    .mrrs_code            (mrrs_code),
    .upper_enable         (upper_enable),
    .pop_valid            (pop_valid),
    .pop_tenant           (pop_tenant),
    .pop_queue            (pop_queue),
    .pop_deficit          (pop_deficit),
    .pop_class            (pop_class),
    .pop_extra            (pop_extra),
    .pop_allowed          (pop_allowed),
    .tenant_in_visit      (tenant_in_visit),
    .forward_valid        (forward_valid),
    .forward_queue        (forward_queue),
    .forward_data         (forward_data),
    .lower_read_data0     (lower_cursor_data[0]),
    .lower_read_data1     (lower_cursor_data[1]),
    .upper_read_data      (upper_cursor_data),
    .cursor_read_enable   (cursor_read_enable),
    .cursor_read_row      (cursor_read_row),
    .cursor_write_enable  (cursor_write_enable),
    .cursor_update_enable (cursor_update_enable),
    .cursor_update_load   (cursor_update_load),
    .cursor_update_half   (cursor_update_half),
    .cursor_write_row     (cursor_write_row),
    .cursor_write_data    (cursor_write_data),
    .update_valid         (update_valid),
    .update_bank          (update_bank),
    .update_load          (update_load),
    .update_half          (update_half),
    .update_row           (update_row),
    .update_data          (update_data),
    .add_valid            (add_valid),
    .add_slot             (add_slot),
    .add_length           (add_length),
    .other_valid          (other_valid),
    .other_slot           (other_slot),
    .other_load           (other_load),
    .other_data           (other_data),
    .slot_valid           (slot_valid),
    .slot_queue           (slot_queue),
    .slot_own_arrived     (slot_own_arrived),
    .slot_row_arrived     (slot_row_arrived),
    .slot_closed          (slot_closed),
    .slot_added           (slot_added),
    .slot_remaining       (slot_remaining),
    .slot_other_remaining (slot_other_remaining),
    .writeback_busy       (writeback_busy),
    .closing              (closing),
    .close_bank           (close_bank),
    .upper_busy           (upper_busy),
    .request_room         (request_room),
    .request_valid        (request_valid),
    .request_data         (request_data),
    .requeue_valid        (requeue_valid),
    .requeue_tenant       (requeue_tenant),
    .requeue_queue        (requeue_queue),
    .requeue_deficit      (requeue_deficit),
    .requeue_class        (requeue_class),
    .link_room            (requeue_room),
    .drop_valid           (drop_valid),
    .drop_queue           (drop_queue),
    .status_valid         (visit_status_valid),
    .status_word          (visit_status_word),
    .status_room          (status_room)
  );

  assign upper_idle = !upper_active && !upper_busy && upper_links_idle;

  // ==========================================================================
  // Egress
  // ==========================================================================

  ferret_dma_tx u_dma_tx (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .port_rst_n    (core_rst_n),
    .push_valid    (request_valid),
    .push_data     (request_data),
    .room          (request_room),
    .dma_req_valid (dma_req_valid),
    .dma_req_data  (dma_req_data),
    .dma_ready     (dma_ready),
    .dma_credit    (dma_credit)
  );

  // Status sources take turns by cycle parity: visit ends in pop cycles,
  // power events and then refusals in the others, and bank carries in any
  // cycle ahead of both, with an entry reserved for them. The word is picked
  // by phase and not by the late push decisions, because the queue writes
  // it whether or not a push follows.
  logic        status_push;
  logic [31:0] status_data;

  assign event_ready = !pop_phase && status_room;
  assign status_push = carry_valid || visit_status_valid || refuse_valid || (event_valid && event_ready);

  always_comb begin
    if (carry_valid) begin
      status_data = carry_word;
    end else if (pop_phase) begin
      status_data = visit_status_word;
    end else if (event_valid) begin
      status_data = {event_on ? KIND_UPPER_ON : KIND_UPPER_OFF, 29'd0};
    end else begin
      status_data = refuse_word;
    end
  end

  ferret_status_tx u_status_tx (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .port_rst_n (core_rst_n),
    .push_valid (status_push),
    .push_data  (status_data),
    .free       (status_free),
    .st_valid   (st_valid),
    .st_data    (st_data),
    .st_ready   (st_ready)
  );

  // ==========================================================================
  // Lower banks
  // ==========================================================================

  logic                        bist_ce;
  logic                        bist_we;
  logic [ROW_BITS-1:0]         bist_addr;
  logic                        bist_wdata;
  logic [4*LINK_BITS-1:0]      bist_link_rdata;
  logic [2*MACRO_BITS-1:0]     bist_cursor_rdata;
  logic                        bist_start;
  logic                        lower_done;
  logic                        lower_fail;

  for (genvar bank = 0; bank < 4; bank++) begin : g_link
    ferret_link_bank u_bank (
      .clk          (core_clk),
      .rst_n        (rst_n),
      .read_enable  (link_read_enable[bank]),
      .read_row     (link_read_row),
      .read_data    (link_read_data[bank*LINK_BITS +: LINK_BITS]),
      .write_enable ({link_write1_enable[bank], link_write0_enable[bank]}),
      .write_row    ({link_write1_row, link_write0_row}),
      .write_data   ({link_write1_data, link_write0_data}),
      .bist_active  (bist_active),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_wdata   (bist_wdata),
      .bist_rdata   (bist_link_rdata[bank*LINK_BITS +: LINK_BITS])
    );
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_cursor
    ferret_cursor_bank u_bank (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .read_enable   (cursor_read_enable[bank]),
      .read_row      (cursor_read_row),
      .read_data     (lower_cursor_data[bank]),
      .write_enable  (cursor_write_enable[bank]),
      .update_enable (cursor_update_enable[bank]),
      .update_load   (cursor_update_load),
      .update_half   (cursor_update_half),
      .write_row     (cursor_write_row),
      .write_data    (cursor_write_data),
      .carry         (cursor_carry[bank]),
      .bist_active   (bist_active),
      .bist_ce       (bist_ce),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .bist_rdata    (bist_cursor_rdata[bank*MACRO_BITS +: MACRO_BITS])
    );
  end

  // ==========================================================================
  // Memory BIST
  // ==========================================================================
  // A start waits until no queue is active, the last write-back and link
  // writes have reached the banks, and no power sequence of the upper half
  // runs (DR-18). The power control holds its state while the test is busy.

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= mbist_start_q && (bist_start || (!doorbell_busy && !(|slot_valid) && links_idle
                                                       && upper_settled));
    end
  end

  ferret_mbist #(
    .LINK_BANKS   (4),
    .CURSOR_BANKS (2)
  ) u_mbist (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .start        (bist_start),
    .active       (bist_active),
    .done         (lower_done),
    .fail         (lower_fail),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wdata   (bist_wdata),
    .link_rdata   (bist_link_rdata),
    .cursor_rdata (bist_cursor_rdata)
  );

  // ==========================================================================
  // Switched partition
  // ==========================================================================

  logic [4*LINK_BITS-1:0] upper_link_data;
  logic [CURSOR_BITS-1:0] upper_cursor_raw;
  logic [1:0]             upper_carry;
  logic [1:0]             upper_scan_out;
  logic                   upper_done;
  logic                   upper_fail;
  logic [1:0]             upper_scan_clamped;
  logic                   upper_done_clamped;
  logic                   upper_fail_clamped;

  ferret_upper u_upper (
    .core_clk             (upper_clk),
    .upper_rst_n          (upper_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[19:18]),
    .scan_out             (upper_scan_out),
    .mbist_start          (bist_start),
    .mbist_done           (upper_done),
    .mbist_fail           (upper_fail),
    .link_read_enable     (link_read_enable[7:4]),
    .link_read_row        (link_read_row),
    .link_read_data       (upper_link_data),
    .link_write0_enable   (link_write0_enable[7:4]),
    .link_write0_row      (link_write0_row),
    .link_write0_data     (link_write0_data),
    .link_write1_enable   (link_write1_enable[7:4]),
    .link_write1_row      (link_write1_row),
    .link_write1_data     (link_write1_data),
    .cursor_read_enable   (cursor_read_enable[3:2]),
    .cursor_read_row      (cursor_read_row),
    .cursor_read_data     (upper_cursor_raw),
    .cursor_write_enable  (cursor_write_enable[3:2]),
    .cursor_update_enable (cursor_update_enable[3:2]),
    .cursor_update_load   (cursor_update_load),
    .cursor_update_half   (cursor_update_half),
    .cursor_write_row     (cursor_write_row),
    .cursor_write_data    (cursor_write_data),
    .cursor_carry         (upper_carry)
  );

  // Isolation clamps on every partition output
  ferret_iso_clamp #(
    .WIDTH (4*LINK_BITS)
  ) u_clamp_link (
    .pass     (iso_pass),
    .data_in  (upper_link_data),
    .data_out (link_read_data[8*LINK_BITS-1:4*LINK_BITS])
  );

  ferret_iso_clamp #(
    .WIDTH (CURSOR_BITS)
  ) u_clamp_cursor (
    .pass     (iso_pass),
    .data_in  (upper_cursor_raw),
    .data_out (upper_cursor_data)
  );

  ferret_iso_clamp #(
    .WIDTH (2)
  ) u_clamp_carry (
    .pass     (iso_pass),
    .data_in  (upper_carry),
    .data_out (cursor_carry[3:2])
  );

  ferret_iso_clamp #(
    .WIDTH (4)
  ) u_clamp_test (
    .pass     (iso_pass),
    .data_in  ({upper_scan_out, upper_fail, upper_done}),
    .data_out ({upper_scan_clamped, upper_fail_clamped, upper_done_clamped})
  );

  // ==========================================================================
  // Test outputs
  // ==========================================================================

  assign scan_out   = {upper_scan_clamped, 18'd0};
  // Registered ahead of the port, because the partition's outputs and their
  // clamps leave too little of the output budget. The port reset clears them
  // at the first reset edge.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done <= lower_done && (upper_done_clamped || !upper_on);
      mbist_fail <= lower_fail || (upper_fail_clamped && upper_on);
    end
  end

endmodule
