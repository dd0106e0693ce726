// ---------------------------------------------------------------------------
// sample_port_tb.v  Sample skid buffer and burst period cases
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module sample_port_tb;

  // =========================================================================
  // Constants
  // =========================================================================
  localparam real    CORE_HALF    = 6.25;
  localparam real    RING_HALF    = 25.0;
  localparam real    RING_PHASE   = 3.7;
  localparam real    RESET_NS     = 250.0;
  localparam real    CROSSING_NS  = 600.0;
  localparam [1:0]   RING_ID      = 2'd2;
  localparam [2:0]   SPLIT_CODE   = 3'd5;
  localparam integer SCRIPT_MAX   = 16384;
  localparam integer OUT_MAX      = 8;
  localparam integer READY_LIMIT  = 400;
  localparam integer PROBE_LIMIT  = 8000;
  localparam integer QUIET_LIMIT  = 4000;
  localparam integer CASE_LIMIT   = 40000;
  localparam integer SETTLE_RING  = 25;
  localparam integer TRAIN_BURSTS = 8;

  // ring operations and registers
  localparam [1:0] OP_WRITE   = 2'b01;
  localparam [1:0] OP_READ    = 2'b10;
  localparam [7:0] REG_CTRL   = 8'h01;
  localparam [7:0] REG_SPLIT  = 8'h02;
  localparam [7:0] REG_PADDR  = 8'h03;
  localparam [7:0] REG_PDATA0 = 8'h04;
  localparam [7:0] REG_STATUS = 8'h08;
  localparam [7:0] REG_BURSTS = 8'h09;
  localparam [7:0] REG_CUTS   = 8'h0A;

  // case kinds
  localparam integer KIND_OVERLONG = 0;
  localparam integer KIND_LATE     = 1;
  localparam integer KIND_TWO      = 2;
  localparam integer KIND_SINGLE   = 3;
  localparam integer KIND_REFIRST  = 4;
  localparam integer KIND_STRAY    = 5;
  localparam integer KIND_TRAIN    = 6;

  // script entry fields
  localparam integer FIELD_IDLE  = 19;
  localparam integer FIELD_MOD   = 18;
  localparam integer FIELD_LAST  = 17;
  localparam integer FIELD_FIRST = 16;

  // =========================================================================
  // Ports and design
  // =========================================================================
  reg         core_clk      = 1'b0;
  reg         ring_clk      = 1'b0;
  reg         core_rst_n;
  reg         ring_rst_n;
  reg         smp_valid     = 1'b0;
  reg  [7:0]  smp_i         = 8'd0;
  reg  [7:0]  smp_q         = 8'd0;
  reg         smp_first     = 1'b0;
  reg         smp_last      = 1'b0;
  reg         smp_mod       = 1'b0;
  reg         sym_ready     = 1'b1;
  reg         est_ready     = 1'b1;
  reg         ring_in_frame = 1'b0;
  reg  [7:0]  ring_in_data  = 8'd0;

  wire        smp_ready;
  wire        sym_valid;
  wire [63:0] sym_data;
  wire        sym_first;
  wire        sym_last;
  wire        sym_user;
  wire        est_valid;
  wire [31:0] est_data;
  wire        ring_out_frame;
  wire [7:0]  ring_out_data;
  wire [8:0]  scan_out;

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

  // =========================================================================
  // Clocks and cycle count
  // =========================================================================
  integer cycle = 0;

  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // Test data
  reg [31:0] random_state = 32'h2545F491;

  task next_random;
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
    end
  endtask

  // =========================================================================
  // Ring master
  // =========================================================================
  // Each byte is driven 1 ns after a ring_clk edge and its echo is read at
  // the next falling edge, one cycle behind.
  integer ring_failures = 0;
  real    byte3_edge    = 0.0;

  task ring_message(input [1:0] operation, input [7:0] address, input [7:0] data, output [7:0] value);
    reg [31:0] sent;
    reg [31:0] seen;
    reg        framed;
    integer    index;
    begin
      sent   = {operation, RING_ID, 4'b0000, address, data, 8'h00};
      seen   = 32'd0;
      framed = 1'b1;
      @(posedge ring_clk);
      #1;
      ring_in_frame = 1'b1;
      ring_in_data  = sent[31:24];
      for (index = 0; index < 4; index = index + 1) begin
        @(posedge ring_clk);
        if (index == 3) byte3_edge = $realtime;
        #1;
        if (index < 3) begin
          ring_in_data = sent[23 - 8 * index -: 8];
        end else begin
          ring_in_frame = 1'b0;
          ring_in_data  = 8'h00;
        end
        @(negedge ring_clk);
        framed = framed & ring_out_frame;
        seen[31 - 8 * index -: 8] = ring_out_data;
      end
      if (!framed || seen[31:8] !== (sent[31:8] | 24'h08_0000)) begin
        ring_failures = ring_failures + 1;
        $display("RING FAIL message %08h came back as %08h, frame %b", sent, seen, framed);
      end
      value = seen[7:0];
    end
  endtask

  task register_write(input [7:0] address, input [7:0] data);
    reg [7:0] value;
    begin
      ring_message(OP_WRITE, address, data, value);
    end
  endtask

  task register_read(input [7:0] address, output [7:0] value);
    begin
      ring_message(OP_READ, address, 8'h00, value);
    end
  endtask

  // =========================================================================
  // Sample source
  // =========================================================================
  // A script entry is one symbol, held until it transfers, or one idle
  // cycle with smp_valid low.
  reg [19:0] script [0:SCRIPT_MAX-1];
  integer    script_length   = 0;
  integer    position        = 0;
  reg        source_on       = 1'b0;
  reg        presented       = 1'b0;
  integer    mark_b_last     = -1;
  integer    mark_probe      = -1;
  real       probe_time      = -1.0;
  integer    taken_after_b   = -1;
  integer    last_activity   = 0;
  reg        counting_after  = 1'b0;
  integer    first_symbol_at [0:OUT_MAX-1];
  integer    first_symbols   = 0;

  always @(posedge core_clk) begin
    if (source_on) begin
      if (presented && script[position][FIELD_IDLE]) begin
        position = position + 1;
      end else if (presented && smp_valid && smp_ready) begin
        last_activity = cycle;
        if (counting_after) taken_after_b = taken_after_b + 1;
        if (position == mark_b_last) begin
          taken_after_b  = 0;
          counting_after = 1'b1;
        end
        if (position == mark_probe) probe_time = $realtime;
        if (script[position][FIELD_FIRST]) begin
          if (first_symbols < OUT_MAX) first_symbol_at[first_symbols] = cycle;
          first_symbols = first_symbols + 1;
        end
        position = position + 1;
      end else if (presented && smp_valid) begin
        counting_after = 1'b0;
      end

      if (position < script_length) begin
        presented <= 1'b1;
        smp_valid <= !script[position][FIELD_IDLE];
        smp_mod   <= script[position][FIELD_MOD];
        smp_last  <= script[position][FIELD_LAST];
        smp_first <= script[position][FIELD_FIRST];
        smp_q     <= script[position][15:8];
        smp_i     <= script[position][7:0];
      end else begin
        presented <= 1'b0;
        smp_valid <= 1'b0;
        counting_after = 1'b0;
      end
    end else begin
      presented <= 1'b0;
      smp_valid <= 1'b0;
    end
  end

  task add_symbol(input first, input last, input mode);
    begin
      next_random;
      script[script_length] = {1'b0, mode, last, first, random_state[15:0]};
      script_length = script_length + 1;
    end
  endtask

  task add_burst(input integer symbols, input mode);
    integer index;
    begin
      for (index = 0; index < symbols; index = index + 1)
        add_symbol(index == 0, index == symbols - 1, mode);
    end
  endtask

  task add_idle(input integer cycles);
    integer index;
    begin
      for (index = 0; index < cycles; index = index + 1) begin
        script[script_length] = 20'd0;
        script[script_length][FIELD_IDLE] = 1'b1;
        script_length = script_length + 1;
      end
    end
  endtask

  // =========================================================================
  // Output monitors
  // =========================================================================
  // Bursts are told apart by sym_first and sym_last, and by the first and
  // last segment bits of the records.
  integer beats_of [0:OUT_MAX-1];
  integer records_of [0:OUT_MAX-1];
  integer first_beat_at [0:OUT_MAX-1];
  integer sym_bursts    = 0;
  integer est_bursts    = 0;
  integer beat_run      = 0;
  integer record_run    = 0;
  integer framing_slips = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && sym_valid && sym_ready) begin
      last_activity = cycle;
      if (sym_first != (beat_run == 0)) framing_slips = framing_slips + 1;
      if (sym_first) begin
        beat_run = 0;
        if (sym_bursts < OUT_MAX) first_beat_at[sym_bursts] = cycle;
      end
      beat_run = beat_run + 1;
      if (sym_last) begin
        if (sym_bursts < OUT_MAX) beats_of[sym_bursts] = beat_run;
        sym_bursts = sym_bursts + 1;
        beat_run   = 0;
      end
    end
    if (core_rst_n && est_valid && est_ready) begin
      last_activity = cycle;
      if (est_data[25] != (record_run == 0)) framing_slips = framing_slips + 1;
      if (est_data[25]) record_run = 0;
      record_run = record_run + 1;
      if (est_data[24]) begin
        if (est_bursts < OUT_MAX) records_of[est_bursts] = record_run;
        est_bursts = est_bursts + 1;
        record_run = 0;
      end
    end
  end

  task clear_monitors;
    integer index;
    begin
      for (index = 0; index < OUT_MAX; index = index + 1) begin
        beats_of[index]        = 0;
        records_of[index]      = 0;
        first_beat_at[index]   = 0;
        first_symbol_at[index] = 0;
      end
      first_symbols = 0;
      sym_bursts    = 0;
      est_bursts    = 0;
      beat_run      = 0;
      record_run    = 0;
      framing_slips = 0;
      last_activity = cycle;
    end
  endtask

  // =========================================================================
  // Cases
  // =========================================================================
  integer    passed          = 0;
  integer    failed          = 0;
  integer    expected_bursts = 0;
  integer    expected_beats [0:OUT_MAX-1];
  integer    expected_records [0:OUT_MAX-1];
  reg [7:0]  expected_status;
  reg [7:0]  expected_early;
  integer    expected_cuts;
  reg [8*64-1:0] problems;
  integer    problem_count;

  task note_problem(input [8*48-1:0] text);
    begin
      if (problem_count == 0) problems = text;
      problem_count = problem_count + 1;
    end
  endtask

  task expect_burst(input integer symbols);
    begin
      expected_beats[expected_bursts]   = symbols / 2;
      expected_records[expected_bursts] = (symbols + 127) / 128;
      expected_bursts = expected_bursts + 1;
    end
  endtask

  // Bursts of 512 symbols or more follow the pass schedule. Shorter ones
  // also wait for the solves of segments 0 and 1, so their periods are
  // listed.
  function integer scheduled_period(input integer symbols);
    begin
      case (symbols)
        128:     scheduled_period = 412;
        130:     scheduled_period = 545;
        256:     scheduled_period = 668;
        default: scheduled_period = symbols / 2 + 128 + symbols / 2 + symbols / 2 + 4 * 19;
      endcase
    end
  endfunction

  // Script and expectation of each kind
  task build_case(input integer kind, input integer value);
    integer index;
    begin
      script_length   = 0;
      expected_bursts = 0;
      expected_cuts   = 0;
      expected_status = 8'h00;
      expected_early  = 8'h00;
      mark_probe      = -1;
      mark_b_last     = -1;
      if (kind != KIND_TRAIN) begin
        add_burst(2048, 1'b0);
        expect_burst(2048);
      end
      case (kind)
        KIND_TRAIN: begin
          for (index = 0; index < TRAIN_BURSTS; index = index + 1) begin
            add_burst(value, index[0]);
            expect_burst(value);
          end
        end
        KIND_OVERLONG, KIND_LATE: begin
          if (kind == KIND_OVERLONG) begin
            add_burst(value, 1'b1);
            expected_cuts   = 1;
            expected_status = 8'h08;
          end else begin
            add_burst(2047, 1'b1);
            script[script_length - 1][FIELD_LAST] = 1'b0;
            add_idle(value);
            add_symbol(1'b0, 1'b1, 1'b1);
          end
          mark_b_last = script_length - 1;
          expect_burst(2048);
          add_burst(256, 1'b0);
          expect_burst(256);
        end
        default: begin
          add_burst(258, 1'b1);
          mark_b_last = script_length - 1;
          expect_burst(258);
          case (kind)
            KIND_TWO: begin
              add_burst(2, 1'b0);
              expected_early = 8'h10;
            end
            KIND_SINGLE: begin
              add_symbol(1'b1, 1'b1, 1'b0);
              expected_early = 8'h10;
            end
            KIND_REFIRST: begin
              add_symbol(1'b1, 1'b0, 1'b0);
              add_burst(128, 1'b1);
              expect_burst(128);
              expected_early = 8'h20;
            end
            default: begin
              add_symbol(1'b0, 1'b0, 1'b0);
              expected_early = 8'h20;
            end
          endcase
          mark_probe      = kind == KIND_REFIRST ? mark_b_last + 2 : script_length - 1;
          expected_status = expected_early;
        end
      endcase
    end
  endtask

  task run_case(input [8*24-1:0] name, input integer kind, input integer value);
    reg [7:0] bursts_before;
    reg [7:0] cuts_before;
    reg [7:0] early_status;
    reg [7:0] status;
    reg [7:0] bursts_after;
    reg [7:0] cuts_after;
    real      early_delay;
    integer   waited;
    integer   index;
    integer   ring_failures_before;
    integer   period;
    integer   expected_period;
    integer   last;
    begin
      $display("CASE %0s begin", name);
      problem_count        = 0;
      problems             = "";
      ring_failures_before = ring_failures;
      early_status         = 8'h00;
      early_delay          = 0.0;

      // Core reset, so every case starts from the same state
      @(posedge core_clk);
      #2;
      core_rst_n = 1'b0;
      #(RESET_NS);
      core_rst_n = 1'b1;
      waited = 0;
      while (!smp_ready && waited < READY_LIMIT) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      if (!smp_ready) note_problem("smp_ready low after core reset");
      register_read(REG_BURSTS, bursts_before);
      register_read(REG_CUTS, cuts_before);

      // Stimulus
      build_case(kind, value);
      clear_monitors;
      probe_time    = -1.0;
      taken_after_b = -1;
      @(posedge core_clk);
      #1;
      position  = 0;
      source_on = 1'b1;

      // STATUS within the crossing time of the probe symbol
      if (mark_probe >= 0) begin
        waited = 0;
        while (probe_time < 0.0 && waited < PROBE_LIMIT) begin
          @(posedge core_clk);
          waited = waited + 1;
        end
        if (probe_time < 0.0) begin
          note_problem("probe symbol never transferred");
        end else begin
          while ($realtime < probe_time + CROSSING_NS - 4.0 * 2.0 * RING_HALF) @(posedge core_clk);
          register_read(REG_STATUS, early_status);
          early_delay = byte3_edge - probe_time;
          if (early_status !== expected_early) note_problem("STATUS in the crossing time");
        end
      end

      // Outputs
      waited = 0;
      while (waited < CASE_LIMIT
             && !(sym_bursts >= expected_bursts && est_bursts >= expected_bursts)
             && !(position >= script_length && cycle - last_activity > QUIET_LIMIT)) begin
        @(posedge core_clk);
        waited = waited + 1;
      end
      repeat (SETTLE_RING) @(posedge ring_clk);
      register_read(REG_STATUS, status);
      register_read(REG_BURSTS, bursts_after);
      register_read(REG_CUTS, cuts_after);
      source_on = 1'b0;

      // Verdict
      if (position < script_length) note_problem("symbols left untaken");
      if (sym_bursts != expected_bursts) note_problem("bursts at the symbol port");
      if (est_bursts != expected_bursts) note_problem("bursts at the estimate port");
      for (index = 0; index < expected_bursts && index < OUT_MAX; index = index + 1) begin
        if (beats_of[index] != expected_beats[index]) note_problem("beats of a burst");
        if (records_of[index] != expected_records[index]) note_problem("records of a burst");
      end
      if (framing_slips != 0) note_problem("beat or record outside a burst");
      if (status !== expected_status) note_problem("STATUS after the outputs");
      if (bursts_after - bursts_before !== expected_bursts[7:0]) note_problem("BURSTS count");
      if (cuts_after - cuts_before !== expected_cuts[7:0]) note_problem("CUTS count");
      if (ring_failures != ring_failures_before) note_problem("ring message unanswered");

      // Period between the first beats of the last two bursts. The interval
      // before it and the interval of the smp_first transfers must agree,
      // or the train had not settled.
      if (kind == KIND_TRAIN) begin
        last            = TRAIN_BURSTS - 1;
        period          = first_beat_at[last] - first_beat_at[last - 1];
        expected_period = scheduled_period(value);
        if (sym_bursts < TRAIN_BURSTS || first_symbols < TRAIN_BURSTS) note_problem("train incomplete");
        else if (first_beat_at[last - 1] - first_beat_at[last - 2] != period
                 || first_symbol_at[last] - first_symbol_at[last - 1] != period)
          note_problem("period not steady");
        if (period != expected_period) note_problem("burst period");
      end

      $write("CASE %0s %0s: beats", name, problem_count == 0 ? "PASS" : "FAIL");
      for (index = 0; index < sym_bursts && index < OUT_MAX; index = index + 1) $write(" %0d", beats_of[index]);
      $write(", records");
      for (index = 0; index < est_bursts && index < OUT_MAX; index = index + 1) $write(" %0d", records_of[index]);
      $write(" (%0d and %0d bursts of %0d)", sym_bursts, est_bursts, expected_bursts);
      $write(", STATUS %02h (expected %02h)", status, expected_status);
      $write(", BURSTS +%0d, CUTS +%0d", (bursts_after - bursts_before) & 8'hFF, (cuts_after - cuts_before) & 8'hFF);
      if (mark_probe >= 0)
        $write(", STATUS %02h %0.1f ns after the symbol (expected %02h)", early_status, early_delay, expected_early);
      if (taken_after_b >= 0) $write(", %0d taken after B before smp_ready fell", taken_after_b);
      if (kind == KIND_TRAIN) begin
        $write(", first beats");
        for (index = 1; index < sym_bursts && index < OUT_MAX; index = index + 1)
          $write(" %0d", first_beat_at[index] - first_beat_at[index - 1]);
        $write(" apart, smp_first");
        for (index = 1; index < first_symbols && index < OUT_MAX; index = index + 1)
          $write(" %0d", first_symbol_at[index] - first_symbol_at[index - 1]);
        $write(" apart, period %0d cycles (expected %0d)", period, expected_period);
      end
      if (problem_count > 0) $write(", %0d problems, first: %0s", problem_count, problems);
      $display("");
      if (problem_count == 0) passed = passed + 1;
      else failed = failed + 1;
    end
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================
  integer     first_length;
  integer     last_length;
  integer     first_delay;
  integer     last_delay;
  integer     value;
  integer     word;
  integer     part;
  reg [31:0]  pilot_word;
  reg [7:0]   status;
  reg [8*24-1:0] name;

  initial begin
    if (!$value$plusargs("first_length=%d", first_length)) first_length = 3240;
    if (!$value$plusargs("last_length=%d", last_length))   last_length  = 3290;
    if (!$value$plusargs("first_delay=%d", first_delay))   first_delay  = 1209;
    if (!$value$plusargs("last_delay=%d", last_delay))     last_delay   = 1217;

    // Power-up, configuration and pilot table
    // Nonblocking at time 0, so every flop sees the x-to-0 edge.
    $display("CASE power_up begin");
    core_rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    register_write(REG_SPLIT, {5'd0, SPLIT_CODE});
    register_write(REG_STATUS, 8'h00);
    register_write(REG_PADDR, 8'h00);
    for (word = 0; word < 256; word = word + 1) begin
      next_random;
      pilot_word = random_state;
      for (part = 0; part < 4; part = part + 1)
        register_write(REG_PDATA0 + part[7:0], pilot_word[8 * part +: 8]);
    end
    repeat (SETTLE_RING) @(posedge ring_clk);
    register_read(REG_STATUS, status);
    if (status === 8'h01 && ring_failures == 0) begin
      $display("CASE power_up PASS: 256 pilot words loaded, STATUS %02h", status);
      passed = passed + 1;
    end else begin
      $display("CASE power_up FAIL: 256 pilot words loaded, STATUS %02h (expected 01), %0d ring messages unanswered",
               status, ring_failures);
      failed = failed + 1;
    end
    register_write(REG_CTRL, 8'h01);

    // Skid buffer against a freeing burst buffer
    for (value = first_length; value <= last_length; value = value + 1) begin
      $sformat(name, "overlong_%0d", value);
      run_case(name, KIND_OVERLONG, value);
    end
    for (value = first_delay; value <= last_delay; value = value + 1) begin
      $sformat(name, "late_last_%0d", value);
      run_case(name, KIND_LATE, value);
    end

    // Events of symbols held in the skid buffer
    run_case("two_symbol_burst", KIND_TWO, 0);
    run_case("single_symbol_burst", KIND_SINGLE, 0);
    run_case("first_after_first", KIND_REFIRST, 0);
    run_case("stray_symbol", KIND_STRAY, 0);

    // Burst period of back-to-back trains
    run_case("period_128", KIND_TRAIN, 128);
    run_case("period_130", KIND_TRAIN, 130);
    run_case("period_256", KIND_TRAIN, 256);
    run_case("period_512", KIND_TRAIN, 512);
    run_case("period_2048", KIND_TRAIN, 2048);

    $display("SAMPLE_PORT END %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

`default_nettype wire
