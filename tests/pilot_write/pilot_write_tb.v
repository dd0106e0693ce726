// ---------------------------------------------------------------------------
// pilot_write_tb.v  Core reset at the pilot macro's write edge
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module pilot_write_tb;

  // =========================================================================
  // Constants
  // =========================================================================
  localparam real    CORE_PERIOD  = 12.5;
  localparam real    RING_HALF    = 25.0;
  localparam real    RING_PHASE   = 3.7;
  localparam real    RESET_NS     = 250.0;
  localparam real    SETUP_NS     = 0.103;
  localparam real    HOLD_NS      = -0.056;
  localparam [1:0]   RING_ID      = 2'd2;
  localparam integer LEADS        = 16;
  localparam integer STATUS_TRIES = 40;
  localparam [7:0]   FIRST_WORD   = 8'h37;
  localparam real    WATCHDOG_NS  = 2.0e6;

  localparam [1:0] OP_WRITE   = 2'b01;
  localparam [1:0] OP_READ    = 2'b10;
  localparam [7:0] REG_PADDR  = 8'h03;
  localparam [7:0] REG_PDATA0 = 8'h04;
  localparam [7:0] REG_STATUS = 8'h08;

  // =========================================================================
  // Ports and design
  // =========================================================================
  reg         core_clk      = 1'b0;
  reg         ring_clk      = 1'b0;
  reg         core_rst_n;
  reg         ring_rst_n;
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
    .smp_valid      (1'b0),
    .smp_ready      (smp_ready),
    .smp_i          (8'd0),
    .smp_q          (8'd0),
    .smp_first      (1'b0),
    .smp_last       (1'b0),
    .smp_mod        (1'b0),
    .sym_valid      (sym_valid),
    .sym_ready      (1'b1),
    .sym_data       (sym_data),
    .sym_first      (sym_first),
    .sym_last       (sym_last),
    .sym_user       (sym_user),
    .est_valid      (est_valid),
    .est_ready      (1'b1),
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

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // =========================================================================
  // Macro pin window
  // =========================================================================
  // The pins are sampled where the setup window opens and where the hold
  // window closes (hold is negative), and any change in between is seen.
  wire        macro_csb0  = dut.u_pilot.u_macro.csb0;
  wire        macro_web0  = dut.u_pilot.u_macro.web0;
  wire [7:0]  macro_addr0 = dut.u_pilot.u_macro.addr0;
  wire [31:0] macro_din0  = dut.u_pilot.u_macro.din0;

  reg         window_open    = 1'b0;
  reg         window_changed = 1'b0;
  reg  [41:0] window_start;
  reg  [41:0] window_end;
  integer     window_writes  = 0;
  integer     violations     = 0;

  always @(macro_csb0 or macro_web0 or macro_addr0 or macro_din0)
    if (window_open) window_changed = 1'b1;

  always @(posedge core_clk) begin
    #(CORE_PERIOD - SETUP_NS);
    window_start   = {macro_csb0, macro_web0, macro_addr0, macro_din0};
    window_changed = 1'b0;
    window_open    = 1'b1;
    #(SETUP_NS + HOLD_NS);
    window_open = 1'b0;
    window_end  = {macro_csb0, macro_web0, macro_addr0, macro_din0};
    if (window_start[41:40] == 2'b00 || window_end[41:40] == 2'b00) begin
      window_writes = window_writes + 1;
      if (window_changed) begin
        violations = violations + 1;
        $display("WINDOW pins moved in the write window of the edge at %0.3f ns: csb0 web0 addr0 %b %b %02h -> %b %b %02h",
                 $realtime - HOLD_NS, window_start[41], window_start[40], window_start[39:32], window_end[41],
                 window_end[40], window_end[39:32]);
      end
    end
  end

  // =========================================================================
  // Ring master
  // =========================================================================
  integer ring_failures = 0;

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

  // Word sent at PADDR; PDATA3 goes last and starts the crossing
  task send_word(input [7:0] address, input [31:0] data);
    integer part;
    begin
      register_write(REG_PADDR, address);
      for (part = 0; part < 4; part = part + 1)
        register_write(REG_PDATA0 + part[7:0], data[8 * part +: 8]);
    end
  endtask

  // Crossing finished and STATUS bit 6 clear
  task wait_crossing(output [7:0] status);
    integer tries;
    begin
      tries = 0;
      ring_message(OP_READ, REG_STATUS, 8'h00, status);
      while (status[6] && tries < STATUS_TRIES) begin
        ring_message(OP_READ, REG_STATUS, 8'h00, status);
        tries = tries + 1;
      end
    end
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================
  // Each lead puts the fall of core_rst_n that long before the core_clk
  // edge at which the macro registers the write of one word.
  real        leads [0:LEADS-1];
  reg  [31:0] table_words [0:255];
  reg  [31:0] old_word;
  reg  [31:0] new_word;
  reg  [7:0]  address;
  reg  [7:0]  status;
  reg  [31:0] random_state = 32'h6A09E667;
  integer     word;
  integer     lead;
  integer     wrong;
  integer     passed = 0;
  integer     failed = 0;
  integer     violations_before;
  integer     writes_before;
  reg [8*24-1:0] name;

  initial begin
    #(WATCHDOG_NS);
    $display("PILOT_WRITE WATCHDOG still running after %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  task next_random;
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
    end
  endtask

  initial begin
    leads[0]  = 5.000;  leads[1]  = 1.000;  leads[2]  = 0.200;  leads[3]  = 0.120;
    leads[4]  = 0.103;  leads[5]  = 0.100;  leads[6]  = 0.090;  leads[7]  = 0.080;
    leads[8]  = 0.070;  leads[9]  = 0.060;  leads[10] = 0.056;  leads[11] = 0.050;
    leads[12] = 0.030;  leads[13] = 0.010;  leads[14] = 0.000;  leads[15] = -0.050;

    // Power-up and the whole table, with the core idle
    $display("CASE table begin");
    core_rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    register_write(REG_STATUS, 8'h00);
    register_write(REG_PADDR, 8'h00);
    for (word = 0; word < 256; word = word + 1) begin
      next_random;
      table_words[word] = random_state;
      for (lead = 0; lead < 4; lead = lead + 1)
        register_write(REG_PDATA0 + lead[7:0], random_state[8 * lead +: 8]);
    end
    wait_crossing(status);
    wrong = 0;
    for (word = 0; word < 256; word = word + 1)
      if (dut.u_pilot.u_macro.mem[word] !== table_words[word]) wrong = wrong + 1;
    if (wrong == 0 && status === 8'h01 && ring_failures == 0) begin
      $display("CASE table PASS: 256 words loaded, STATUS %02h", status);
      passed = passed + 1;
    end else begin
      $display("CASE table FAIL: %0d of 256 words wrong, STATUS %02h, %0d ring messages unanswered", wrong, status,
               ring_failures);
      failed = failed + 1;
    end

    // One word for each lead of the reset against its write edge
    for (lead = 0; lead < LEADS; lead = lead + 1) begin
      address  = FIRST_WORD + lead[7:0];
      old_word = table_words[address];
      next_random;
      new_word = random_state;
      if (leads[lead] < 0.0) $sformat(name, "reset_%0.3f_ns_after", -leads[lead]);
      else $sformat(name, "reset_%0.3f_ns_before", leads[lead]);
      $display("CASE %0s begin", name);
      violations_before = violations;
      writes_before     = window_writes;

      fork
        send_word(address, new_word);
        begin
          @(posedge dut.u_pilot.wr_en);
          #(CORE_PERIOD - leads[lead]);
          core_rst_n = 1'b0;
          #(RESET_NS);
          core_rst_n = 1'b1;
        end
      join
      wait_crossing(status);
      repeat (4) @(posedge ring_clk);

      // The word is written whole at its own address or not at all
      wrong = 0;
      if (dut.u_pilot.u_macro.mem[address] === new_word) table_words[address] = new_word;
      for (word = 0; word < 256; word = word + 1)
        if (dut.u_pilot.u_macro.mem[word] !== table_words[word]) begin
          if (wrong == 0)
            $display("TABLE word %02h reads %08h, expected %08h (word %02h was written: %08h over %08h)", word,
                     dut.u_pilot.u_macro.mem[word], table_words[word], address, new_word, old_word);
          wrong = wrong + 1;
        end
      if (wrong == 0 && violations == violations_before && ring_failures == 0) begin
        $display("CASE %0s PASS: word %02h %0s, %0d write edges judged", name, address,
                 table_words[address] === new_word ? "written" : "dropped", window_writes - writes_before);
        passed = passed + 1;
      end else begin
        $display("CASE %0s FAIL: word %02h, %0d write windows broken, %0d words wrong", name, address,
                 violations - violations_before, wrong);
        failed = failed + 1;
      end
    end

    $display("PILOT_WRITE END %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

`default_nettype wire
