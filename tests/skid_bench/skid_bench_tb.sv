// ---------------------------------------------------------------------------
// skid_bench_tb.sv  Skid buffer cases at the sample port
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module skid_bench_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam logic [1:0] RING_ID       = 2'd1;
  localparam real        RING_HALF_NS  = 25.0;
  localparam real        RING_PHASE_NS = 3.7;
  localparam real        RESET_NS      = 250.0;
  localparam real        DRIVE_NS      = 1.0;
  localparam real        CROSSING_NS   = 600.0;
  localparam real        WATCHDOG_NS   = 1.0e6;

  localparam int SETTLE_RING  = 25;
  localparam int OPEN_LIMIT   = 200;
  localparam int OPEN_CHECK   = 16;
  localparam int CASE_LIMIT   = 8000;
  localparam int QUIET_LIMIT  = 2000;
  localparam int GAP_PERCENT  = 4;
  localparam int MAX_BURSTS   = 8;
  localparam int PILOT_WORDS  = 256;
  localparam int PRINT_LIMIT  = 4;

  // register map
  localparam logic [7:0] REG_CTRL   = 8'h01;
  localparam logic [7:0] REG_SPLIT  = 8'h02;
  localparam logic [7:0] REG_PADDR  = 8'h03;
  localparam logic [7:0] REG_PDATA0 = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_BURSTS = 8'h09;
  localparam logic [7:0] REG_CUTS   = 8'h0A;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  // STATUS values
  localparam logic [7:0] STATUS_NONE    = 8'h00;
  localparam logic [7:0] STATUS_IDLE    = 8'h01;
  localparam logic [7:0] STATUS_LENGTH  = 8'h10;
  localparam logic [7:0] STATUS_FRAMING = 8'h20;

  // ===========================================================================
  // Ports and design
  // ===========================================================================

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;

  logic        smp_valid = 1'b0;
  wire         smp_ready;
  logic [7:0]  smp_i = 8'd0;
  logic [7:0]  smp_q = 8'd0;
  logic        smp_first = 1'b0;
  logic        smp_last = 1'b0;
  logic        smp_mod = 1'b0;

  wire         sym_valid;
  logic        sym_ready = 1'b1;
  wire  [63:0] sym_data;
  wire         sym_first;
  wire         sym_last;
  wire         sym_user;

  wire         est_valid;
  logic        est_ready = 1'b1;
  wire  [31:0] est_data;

  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_in_data = 8'd0;
  wire         ring_out_frame;
  wire  [7:0]  ring_out_data;
  wire  [8:0]  scan_out;

  cce dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_first      (smp_first),
    .smp_last       (smp_last),
    .smp_mod        (smp_mod),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_data       (sym_data),
    .sym_first      (sym_first),
    .sym_last       (sym_last),
    .sym_user       (sym_user),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .est_data       (est_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_id        (RING_ID),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data),
    .scan_enable    (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Clocks, resets and watchdog
  // ===========================================================================

  real    core_period_ns = 12.5;
  longint cycle = 0;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin : ring_clock
    #(RING_PHASE_NS);
    forever begin
      #(RING_HALF_NS);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  initial begin : power_up
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("FAIL watchdog: still running after %0.0f ns", WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

  // ===========================================================================
  // Random numbers and problems
  // ===========================================================================

  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  int    problem_count = 0;
  int    run_problems = 0;
  string first_problem = "";

  function automatic void note_problem(input string text);
    if (problem_count == 0) begin
      first_problem = text;
    end
    if (problem_count < PRINT_LIMIT) begin
      $display("PROBLEM at %0.1f ns: %s", $realtime, text);
    end
    problem_count++;
    run_problems++;
  endfunction

  // ===========================================================================
  // Ring master
  // ===========================================================================

  bit      ring_busy = 1'b0;
  realtime byte3_time = 0.0;

  // Unframed bytes are random, since the block forwards them unread.
  always @(posedge ring_clk) begin
    if (!ring_busy) begin
      #(DRIVE_NS);
      if (!ring_busy) begin
        ring_in_data = 8'(random_word());
      end
    end
  end

  // Each byte is driven just after a ring_clk edge and its echo is read at
  // the falling edge after the block has taken it.
  task automatic ring_message(input logic [1:0] operation, input logic [7:0] address, input logic [7:0] data,
                              output logic [7:0] value);
    logic [31:0] sent;
    logic [31:0] seen;
    bit          framed;
    sent = {operation, RING_ID, 1'b0, 3'(random_word()), address, data, 8'(random_word())};
    seen = 32'd0;
    framed = 1'b1;
    @(posedge ring_clk);
    ring_busy = 1'b1;
    #(DRIVE_NS);
    ring_in_frame = 1'b1;
    ring_in_data = sent[31:24];
    for (int index = 0; index < 4; index++) begin
      @(posedge ring_clk);
      if (index == 3) begin
        byte3_time = $realtime;
      end
      #(DRIVE_NS);
      if (index < 3) begin
        ring_in_data = sent[23 - 8 * index -: 8];
      end
      else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'(random_word());
        ring_busy = 1'b0;
      end
      @(negedge ring_clk);
      framed &= ring_out_frame;
      seen[31 - 8 * index -: 8] = ring_out_data;
    end
    if (!framed || seen[31:8] != (sent[31:8] | 24'h08_0000)) begin
      note_problem($sformatf("ring message %08h came back as %08h, frame %b", sent, seen, framed));
    end
    value = seen[7:0];
  endtask

  task automatic register_write(input logic [7:0] address, input logic [7:0] data);
    logic [7:0] value;
    ring_message(OP_WRITE, address, data, value);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [7:0] value);
    ring_message(OP_READ, address, 8'(random_word()), value);
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [7:0] expected, input string what);
    logic [7:0] value;
    register_read(address, value);
    if (value != expected) begin
      note_problem($sformatf("%s reads %02h, expected %02h", what, value, expected));
    end
  endtask

  // The read is placed so that its byte 3 is taken at the first ring_clk
  // edge after the deadline, which is four edges after the one that takes
  // the header.
  task automatic read_status_after(input realtime deadline, output logic [7:0] value);
    forever begin
      @(posedge ring_clk);
      if ($realtime + 10.0 * RING_HALF_NS > deadline) begin
        break;
      end
    end
    register_read(REG_STATUS, value);
  endtask

  // ===========================================================================
  // Sample source
  // ===========================================================================

  typedef struct packed {
    logic        idle;
    logic        first;
    logic        last;
    logic        mode;
    logic        mark;
    logic        probe;
    logic [15:0] data;
  } slot_t;

  slot_t   script [$];
  bit      source_on = 1'b0;
  bit      offered = 1'b0;
  bit      ready_next = 1'b0;
  longint  last_activity = 0;
  realtime probe_time = -1.0;
  bit      after_mark = 1'b0;
  int      taken_after_mark = -1;
  bit      port_closed = 1'b0;
  longint  source_edges = 0;
  bit      burst_open = 1'b0;
  longint  burst_first_edge = 0;
  bit      ready_held = 1'b0;

  task automatic drive_random(input bit valid);
    smp_valid = valid;
    smp_i = 8'(random_word());
    smp_q = 8'(random_word());
    smp_first = 1'(random_word());
    smp_last = 1'(random_word());
    smp_mod = 1'(random_word());
  endtask

  // smp_ready comes from a register, so its value just after an edge is the
  // one that the next edge samples. While it is low every sample input,
  // smp_valid included, is either random or the waiting symbol, because the
  // block must look at none of them.
  initial begin : sample_source
    slot_t slot;
    forever begin
      @(posedge core_clk);
      source_edges++;

      // A burst's smp_first may wait while the port closes, which takes up
      // to two cycles. Once smp_ready is high after that, the burst has its
      // buffer and the port stays open to its smp_last.
      if (burst_open) begin
        if (ready_held && !ready_next) begin
          note_problem("smp_ready fell inside a burst that had its buffer");
          ready_held = 1'b0;
        end
        if (ready_next && source_edges > burst_first_edge + 2) begin
          ready_held = 1'b1;
        end
      end

      if (offered && ready_next) begin
        slot = script.pop_front();
        last_activity = cycle;
        if (slot.first || slot.last) begin
          burst_open = slot.first && !slot.last;
          burst_first_edge = source_edges;
          ready_held = 1'b0;
        end
        if (after_mark) begin
          taken_after_mark++;
        end
        if (slot.mark) begin
          after_mark = 1'b1;
          taken_after_mark = 0;
        end
        if (slot.probe) begin
          probe_time = $realtime;
        end
      end

      #(DRIVE_NS);
      ready_next = smp_ready;
      if (after_mark && !ready_next) begin
        after_mark = 1'b0;
        port_closed = 1'b1;
      end
      offered = 1'b0;
      if (source_on && script.size() > 0 && script[0].idle) begin
        void'(script.pop_front());
        drive_random(ready_next ? 1'b0 : 1'(random_word()));
      end
      else if (source_on && script.size() > 0 && (ready_next || random_word() % 2 == 0)) begin
        slot = script[0];
        offered = 1'b1;
        smp_valid = 1'b1;
        smp_i = slot.data[7:0];
        smp_q = slot.data[15:8];
        smp_first = slot.first;
        smp_last = slot.last;
        smp_mod = slot.first ? slot.mode : 1'(random_word());
      end
      else begin
        drive_random(ready_next ? 1'b0 : 1'(random_word()));
      end
    end
  end

  function automatic void add_symbol(input bit first, input bit last, input bit mode, input bit mark,
                                     input bit probe);
    slot_t slot;
    slot.idle = 1'b0;
    slot.first = first;
    slot.last = last;
    slot.mode = mode;
    slot.mark = mark;
    slot.probe = probe;
    slot.data = 16'(random_word());
    script.push_back(slot);
  endfunction

  function automatic void add_idle();
    slot_t slot;
    slot = '0;
    slot.idle = 1'b1;
    script.push_back(slot);
  endfunction

  // Idle cycles fall only after the first symbols, so that the symbols
  // right behind the previous burst's smp_last meet the closing port.
  function automatic void add_burst(input int symbols, input int steady_after, input bit mark_last,
                                    input bit probe_first, input bit idle_after_first);
    bit mode;
    mode = 1'(random_word());
    for (int index = 0; index < symbols; index++) begin
      if ((index == 1 && idle_after_first) || (index >= steady_after && chance(GAP_PERCENT))) begin
        add_idle();
      end
      add_symbol(index == 0, index == symbols - 1, mode, mark_last && index == symbols - 1,
                 probe_first && index == 0);
    end
  endfunction

  // ===========================================================================
  // Output monitors
  // ===========================================================================

  int beats_of [MAX_BURSTS];
  int records_of [MAX_BURSTS];
  int sym_bursts = 0;
  int est_bursts = 0;
  int beat_run = 0;
  int record_run = 0;
  int framing_slips = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && sym_valid && sym_ready) begin
      last_activity = cycle;
      if (sym_first != (beat_run == 0)) begin
        framing_slips++;
      end
      if (sym_first) begin
        beat_run = 0;
      end
      beat_run++;
      if (sym_last) begin
        if (sym_bursts < MAX_BURSTS) begin
          beats_of[sym_bursts] = beat_run;
        end
        sym_bursts++;
        beat_run = 0;
      end
    end
    if (core_rst_n && est_valid && est_ready) begin
      last_activity = cycle;
      if (est_data[25] != (record_run == 0)) begin
        framing_slips++;
      end
      if (est_data[25]) begin
        record_run = 0;
      end
      if (int'(est_data[31:28]) != record_run) begin
        framing_slips++;
      end
      record_run++;
      if (est_data[24]) begin
        if (est_bursts < MAX_BURSTS) begin
          records_of[est_bursts] = record_run;
        end
        est_bursts++;
        record_run = 0;
      end
    end
  end

  function automatic void clear_monitors();
    for (int index = 0; index < MAX_BURSTS; index++) begin
      beats_of[index] = 0;
      records_of[index] = 0;
    end
    sym_bursts = 0;
    est_bursts = 0;
    beat_run = 0;
    record_run = 0;
    framing_slips = 0;
  endfunction

  // ===========================================================================
  // Cases
  // ===========================================================================

  typedef enum int {
    WAIT_TWO,
    WAIT_ONE,
    TWO_SYMBOL,
    SINGLE_SYMBOL,
    FIRST_AFTER_FIRST,
    STRAY_SYMBOL
  } kind_t;

  int         expected_lengths [$];
  logic [7:0] expected_status;
  int         passed = 0;
  int         failed = 0;

  function automatic int short_length();
    return (random_word() % 2 == 0) ? 128 : 130;
  endfunction

  // A and B fill both burst buffers. What follows B's smp_last meets the
  // port as it closes, and the burst after it waits for A's buffer.
  function automatic void build_case(input kind_t kind);
    int length;
    script.delete();
    expected_lengths.delete();
    expected_status = STATUS_NONE;

    length = (random_word() % 2 == 0) ? 128 : 256;
    add_burst(length, 1, 1'b0, 1'b0, 1'b0);
    expected_lengths.push_back(length);
    length = short_length();
    add_burst(length, 1, 1'b1, 1'b0, 1'b0);
    expected_lengths.push_back(length);

    // offending symbols
    case (kind)
      TWO_SYMBOL: begin
        add_symbol(1'b1, 1'b0, 1'(random_word()), 1'b0, 1'b0);
        add_symbol(1'b0, 1'b1, 1'(random_word()), 1'b0, 1'b1);
        expected_status = STATUS_LENGTH;
      end
      SINGLE_SYMBOL: begin
        add_symbol(1'b1, 1'b1, 1'(random_word()), 1'b0, 1'b1);
        expected_status = STATUS_LENGTH;
      end
      FIRST_AFTER_FIRST: begin
        add_symbol(1'b1, 1'b0, 1'(random_word()), 1'b0, 1'b0);
        expected_status = STATUS_FRAMING;
      end
      STRAY_SYMBOL: begin
        add_symbol(1'b0, 1'b0, 1'(random_word()), 1'b0, 1'b1);
        expected_status = STATUS_FRAMING;
      end
      default: begin
      end
    endcase

    // burst that waits
    length = short_length();
    add_burst(length, 2, 1'b0, kind == FIRST_AFTER_FIRST, kind == WAIT_ONE);
    expected_lengths.push_back(length);
  endfunction

  task automatic run_case(input string name, input kind_t kind);
    logic [7:0] bursts_before;
    logic [7:0] cuts_before;
    logic [7:0] early_status;
    logic [7:0] status;
    logic [7:0] bursts_after;
    logic [7:0] cuts_after;
    logic [7:0] bursts_expected;
    realtime    early_delay;
    int         waited;
    string      line;

    problem_count = 0;
    first_problem = "";
    early_status = 8'h00;
    early_delay = 0.0;

    // clean start
    register_write(REG_STATUS, 8'(random_word()));
    repeat (SETTLE_RING) @(posedge ring_clk);
    register_expect(REG_STATUS, STATUS_NONE, "STATUS before the case");
    register_read(REG_BURSTS, bursts_before);
    register_read(REG_CUTS, cuts_before);
    repeat (OPEN_CHECK) begin
      @(posedge core_clk);
      #(DRIVE_NS);
      if (!smp_ready) begin
        note_problem("smp_ready low with run set and both burst buffers free");
        break;
      end
    end

    // stimulus
    build_case(kind);
    clear_monitors();
    probe_time = -1.0;
    taken_after_mark = -1;
    port_closed = 1'b0;
    after_mark = 1'b0;
    @(posedge core_clk);
    last_activity = cycle;
    source_on = 1'b1;

    // STATUS one crossing time after the offending symbol
    if (kind != WAIT_TWO && kind != WAIT_ONE) begin
      waited = 0;
      while (probe_time < 0.0 && waited < CASE_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      if (probe_time < 0.0) begin
        note_problem("offending symbol never transferred");
      end
      else begin
        read_status_after(probe_time + CROSSING_NS, early_status);
        early_delay = byte3_time - probe_time;
        if (early_status != expected_status) begin
          note_problem($sformatf("STATUS %02h %0.1f ns after the offending symbol, expected %02h", early_status,
                                 early_delay, expected_status));
        end
      end
    end

    // outputs
    waited = 0;
    while (waited < CASE_LIMIT
           && !(script.size() == 0 && sym_bursts >= expected_lengths.size() && est_bursts >= expected_lengths.size())
           && !(script.size() == 0 && cycle - last_activity > QUIET_LIMIT)) begin
      @(posedge core_clk);
      waited++;
    end
    repeat (SETTLE_RING) @(posedge ring_clk);
    register_read(REG_STATUS, status);
    register_read(REG_BURSTS, bursts_after);
    register_read(REG_CUTS, cuts_after);
    source_on = 1'b0;

    // verdict
    if (script.size() > 0) begin
      note_problem($sformatf("%0d symbols never transferred", script.size()));
    end
    if (!port_closed || taken_after_mark < 1) begin
      note_problem("smp_ready did not close on a symbol behind B");
    end
    if (sym_bursts != expected_lengths.size() || est_bursts != expected_lengths.size()) begin
      note_problem($sformatf("%0d bursts at the symbol port and %0d at the estimate port, expected %0d", sym_bursts,
                             est_bursts, expected_lengths.size()));
    end
    for (int index = 0; index < expected_lengths.size() && index < MAX_BURSTS; index++) begin
      if (beats_of[index] != expected_lengths[index] / 2) begin
        note_problem($sformatf("burst %0d: %0d beats, expected %0d", index, beats_of[index],
                               expected_lengths[index] / 2));
      end
      if (records_of[index] != (expected_lengths[index] + 127) / 128) begin
        note_problem($sformatf("burst %0d: %0d records, expected %0d", index, records_of[index],
                               (expected_lengths[index] + 127) / 128));
      end
    end
    if (framing_slips != 0 || beat_run != 0 || record_run != 0) begin
      note_problem("beat or record outside a burst");
    end
    if (status != expected_status) begin
      note_problem($sformatf("STATUS %02h after the outputs, expected %02h", status, expected_status));
    end
    bursts_expected = 8'(expected_lengths.size());
    if (8'(bursts_after - bursts_before) != bursts_expected) begin
      note_problem($sformatf("BURSTS +%0d, expected +%0d", 8'(bursts_after - bursts_before), bursts_expected));
    end
    if (cuts_after != cuts_before) begin
      note_problem($sformatf("CUTS +%0d, expected +0", 8'(cuts_after - cuts_before)));
    end

    line = $sformatf("CASE %s %s: lengths", name, problem_count == 0 ? "PASS" : "FAIL");
    foreach (expected_lengths[index]) begin
      line = {line, $sformatf(" %0d", expected_lengths[index])};
    end
    line = {line, ", beats"};
    for (int index = 0; index < sym_bursts && index < MAX_BURSTS; index++) begin
      line = {line, $sformatf(" %0d", beats_of[index])};
    end
    line = {line, ", records"};
    for (int index = 0; index < est_bursts && index < MAX_BURSTS; index++) begin
      line = {line, $sformatf(" %0d", records_of[index])};
    end
    line = {line, $sformatf(", %0d taken behind B, STATUS %02h", taken_after_mark, status)};
    if (kind != WAIT_TWO && kind != WAIT_ONE) begin
      line = {line, $sformatf(", %02h at %0.1f ns", early_status, early_delay)};
    end
    line = {line, $sformatf(", BURSTS +%0d, CUTS +%0d", 8'(bursts_after - bursts_before),
                            8'(cuts_after - cuts_before))};
    if (problem_count > 0) begin
      line = {line, $sformatf(", %0d problems, first: %s", problem_count, first_problem)};
    end
    $display("%s", line);
    if (problem_count == 0) begin
      passed++;
    end
    else begin
      failed++;
    end
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  int         seed = 1;
  int         waited;
  logic [31:0] pilot_word;

  initial begin : main_sequence
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (random_state == 0) begin
      random_state = 32'h2545F491;
    end

    // configuration and pilot table
    wait (ring_rst_n);
    repeat (6) @(posedge ring_clk);
    problem_count = 0;
    first_problem = "";
    register_write(REG_SPLIT, 8'(random_word() % 8));
    register_write(REG_STATUS, 8'h00);
    register_write(REG_PADDR, 8'h00);
    for (int word = 0; word < PILOT_WORDS; word++) begin
      pilot_word = random_word();
      for (int part = 0; part < 4; part++) begin
        register_write(REG_PDATA0 + 8'(part), pilot_word[8 * part +: 8]);
      end
    end
    repeat (SETTLE_RING) @(posedge ring_clk);
    register_expect(REG_STATUS, STATUS_IDLE, "STATUS after the pilot load");
    register_write(REG_CTRL, 8'h01);
    waited = 0;
    while (!smp_ready && waited < OPEN_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (!smp_ready) begin
      note_problem("smp_ready still low after run was set");
    end
    $display("CASE setup %s: seed %0d, %0d pilot words%s", problem_count == 0 ? "PASS" : "FAIL", seed,
             PILOT_WORDS, problem_count == 0 ? "" : {", first: ", first_problem});
    if (problem_count == 0) begin
      passed++;
    end
    else begin
      failed++;
    end

    run_case("wait_two", WAIT_TWO);
    run_case("wait_one", WAIT_ONE);
    run_case("two_symbol", TWO_SYMBOL);
    run_case("single_symbol", SINGLE_SYMBOL);
    run_case("first_after_first", FIRST_AFTER_FIRST);
    run_case("stray_symbol", STRAY_SYMBOL);

    // idle once run is cleared, so nothing is left waiting
    problem_count = 0;
    first_problem = "";
    register_write(REG_CTRL, 8'h00);
    register_write(REG_STATUS, 8'(random_word()));
    repeat (SETTLE_RING) @(posedge ring_clk);
    register_expect(REG_STATUS, STATUS_IDLE, "STATUS with run cleared");
    $display("CASE idle_end %s%s", problem_count == 0 ? "PASS" : "FAIL",
             problem_count == 0 ? "" : {": ", first_problem});
    if (problem_count == 0) begin
      passed++;
    end
    else begin
      failed++;
    end

    $display("SUMMARY seed %0d: %0d passed, %0d failed, %0d problems, %0.1f us", seed, passed, failed, run_problems,
             $realtime / 1000.0);
    if (failed == 0 && run_problems == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
