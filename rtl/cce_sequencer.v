// ---------------------------------------------------------------------------
// cce_sequencer.v  Pass schedule, memory reads and decision writes
// ---------------------------------------------------------------------------
`default_nettype none

module cce_sequencer #(
  parameter SYM_DEPTH = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_enable,

  // Burst buffers
  input  wire [1:0]  buf_full,
  input  wire [11:0] buf_len0,
  input  wire [11:0] buf_len1,
  input  wire [1:0]  buf_mod,
  input  wire [2:0]  buf_split0,
  input  wire [2:0]  buf_split1,
  output reg  [1:0]  buf_release,

  // Sample memories
  output reg  [3:0]  smp_rd_en,
  output reg  [8:0]  smp_rd_addr,
  input  wire [31:0] smp_e0_rd_data,
  input  wire [31:0] smp_o0_rd_data,
  input  wire [31:0] smp_e1_rd_data,
  input  wire [31:0] smp_o1_rd_data,

  // Pilot memory
  output reg         pilot_rd_en,
  output reg  [7:0]  pilot_rd_addr,
  input  wire [31:0] pilot_rd_data,

  // Decision memories
  output reg         dec0_rd_en,
  output reg         dec1_rd_en,
  output reg  [7:0]  dec_rd_addr,
  input  wire [31:0] dec0_rd_data,
  input  wire [31:0] dec1_rd_data,
  output reg         dec0_wr_en,
  output reg         dec1_wr_en,
  output reg  [7:0]  dec_wr_addr,
  output wire [31:0] dec_wr_data,

  // Solver
  output reg         pass_load,
  output wire [1:0]  pass_load_pass,
  input  wire        hold_busy,
  input  wire        solve_done,
  input  wire [1:0]  solve_pass,
  input  wire [3:0]  solve_seg,

  // Equalizer results
  input  wire        eq_valid,
  input  wire [1:0]  eq_pass,
  input  wire [3:0]  eq_seg,
  input  wire [9:0]  eq_word,
  input  wire        eq_seg_last,
  input  wire        eq_burst_last,
  input  wire        eq_strong,
  input  wire [3:0]  eq_dec_lane0,
  input  wire [3:0]  eq_dec_lane1,

  // Output credits
  input  wire        sym_pop,
  input  wire        est_pop,

  // Stream
  output reg         st_valid,
  output wire [1:0]  st_pass,
  output reg  [3:0]  st_seg,
  output reg         st_seg_first,
  output reg         st_seg_last,
  output reg         st_burst_first,
  output reg         st_burst_last,
  output wire [3:0]  st_nseg_m1,
  output reg  [9:0]  st_word,
  output reg         st_mod,
  output reg  [7:0]  st_ap,
  output reg  [7:0]  st_ad,
  output reg         st_strong,
  output reg  [31:0] st_sample,
  output reg  [3:0]  st_pilot_a,
  output reg  [3:0]  st_pilot_b,
  output reg  [7:0]  st_dec,

  output wire        busy,
  output reg         burst_done
);

  localparam PASS_P1  = 2'd0;
  localparam PASS_P1R = 2'd1;
  localparam PASS_P2  = 2'd2;
  localparam PASS_P3  = 2'd3;

  localparam STATE_WAIT = 2'd0;
  localparam STATE_PREP = 2'd1;
  localparam STATE_RUN  = 2'd2;

  localparam [5:0] SYM_CREDITS = SYM_DEPTH;

  // ===========================================================================
  // Pass control
  // ===========================================================================

  reg [1:0] state;
  reg [1:0] pass;
  reg [1:0] prep_count;
  reg [9:0] word;
  reg [9:0] burst_last_word;
  reg       read_buffer;
  reg       drained;
  reg       drain_write;
  reg       solved0;
  reg       solved1;
  reg [1:0] corr_pass;
  reg [5:0] sym_credit;
  reg [2:0] rec_credit;

  // The pass codes run P1, P1R, P2, P3 in order, so the next pass is the
  // current one plus one. Reset leaves P3 as the last pass.
  wire [1:0] pass_next = pass + 2'd1;
  wire       reads_dec = pass_next[1];

  // Lengths are even and at most 2,048, so the last word index needs
  // neither bit 0 nor bit 11 (2,048 wraps to word 1,023).
  /* verilator lint_off UNUSEDSIGNAL */
  wire [11:0] next_len       = read_buffer ? buf_len1 : buf_len0;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [2:0]  next_split     = read_buffer ? buf_split1 : buf_split0;
  wire [9:0]  next_last_word = next_len[10:1] - 10'd1;
  wire [3:0]  last_seg       = (pass_next == PASS_P1) ? next_last_word[9:6] : burst_last_word[9:6];

  // Start rules
  // A pass starts only after the previous pass's last word has left the
  // equalizer and its last decision word has been written, because
  // pass_load reloads the weight banks and P2 and P3 read the decisions.
  wire previous_done = drained | drain_write;
  wire inputs_ready  = (pass_next == PASS_P1) ? buf_full[read_buffer] : (solved0 & solved1);
  wire start         = (state == STATE_WAIT) & ~hold_busy & previous_done & inputs_ready;

  // Issue rules
  wire seg_start     = (word[5:0] == 6'd0);
  wire record_ok     = ~seg_start | (rec_credit != 3'd0);
  wire credit_ok     = (pass != PASS_P3) | ((sym_credit != 6'd0) & record_ok);
  wire issue         = (state == STATE_RUN) & credit_ok;
  wire pass_end_word = (word == burst_last_word) | ((pass == PASS_P1R) & (word == 10'd127));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_WAIT;
      pass           <= PASS_P3;
      prep_count     <= 2'd0;
      word           <= 10'd0;
      pass_load      <= 1'b0;
      buf_release    <= 2'b00;
    end else begin
      pass_load   <= start;
      buf_release <= 2'b00;
      case (state)
        STATE_WAIT: begin
          if (start) begin
            state          <= STATE_PREP;
            pass           <= pass_next;
            prep_count     <= 2'd0;
            word           <= 10'd0;
          end
        end
        // The first read follows pass_load by four cycles, after the
        // solver has reloaded the banks.
        STATE_PREP: begin
          prep_count <= prep_count + 2'd1;
          if (prep_count == 2'd2) begin
            state <= STATE_RUN;
          end
        end
        default: begin
          if (issue) begin
            word <= word + 10'd1;
            if (pass_end_word) begin
              state <= STATE_WAIT;
              if (pass == PASS_P3) begin
                buf_release <= {read_buffer, ~read_buffer};
              end
            end
          end
        end
      endcase
    end
  end

  // Burst parameters
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_last_word <= 10'd0;
      st_mod          <= 1'b0;
      st_ap           <= 8'd0;
      st_ad           <= 8'd0;
    end else if (start & (pass_next == PASS_P1)) begin
      burst_last_word <= next_last_word;
      st_mod          <= buf_mod[read_buffer];
      case (next_split)
        3'd0:    begin st_ap <= 8'd40; st_ad <= 8'd121; end
        3'd1:    begin st_ap <= 8'd50; st_ad <= 8'd118; end
        3'd2:    begin st_ap <= 8'd57; st_ad <= 8'd114; end
        3'd3:    begin st_ap <= 8'd64; st_ad <= 8'd111; end
        3'd4:    begin st_ap <= 8'd70; st_ad <= 8'd107; end
        3'd5:    begin st_ap <= 8'd76; st_ad <= 8'd103; end
        3'd6:    begin st_ap <= 8'd81; st_ad <= 8'd99;  end
        default: begin st_ap <= 8'd91; st_ad <= 8'd91;  end
      endcase
    end
  end

  // The pass register changes only between passes, after the pipeline has
  // drained, so it serves the stream and the solver directly.
  assign pass_load_pass = pass;
  assign st_pass        = pass;
  assign st_nseg_m1     = burst_last_word[9:6];

  // Solves of segments 0 and 1 of the last correlating pass
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_pass <= PASS_P1;
      solved0   <= 1'b0;
      solved1   <= 1'b0;
    end else if (start & (pass_next != PASS_P1R)) begin
      corr_pass <= pass_next;
      solved0   <= 1'b0;
      solved1   <= (last_seg == 4'd0);
    end else if (solve_done & (solve_pass == corr_pass)) begin
      if (solve_seg == 4'd0) begin
        solved0 <= 1'b1;
      end
      if (solve_seg == 4'd1) begin
        solved1 <= 1'b1;
      end
    end
  end

  // Output credits
  // Every P3 read takes a symbol queue entry and every P3 segment's first
  // read takes a record entry. Both come back when the queue pops.
  wire take_sym    = issue & (pass == PASS_P3);
  wire take_record = take_sym & seg_start;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_credit <= SYM_CREDITS;
      rec_credit <= 3'd4;
    end else begin
      sym_credit <= sym_credit - {5'd0, take_sym} + {5'd0, sym_pop};
      rec_credit <= rec_credit - {2'd0, take_record} + {2'd0, est_pop};
    end
  end

  // ===========================================================================
  // Memory reads
  // ===========================================================================

  // Pilot words are fetched one group of eight sample words ahead: user A
  // with the group's first read and user B in the cycle after. The start of
  // a pass fetches group 0 the same way.
  wire       group_start = issue & (word[2:0] == 3'd0);
  wire [6:0] next_group  = word[9:3] + 7'd1;
  wire       dec_fetch   = issue & (word[1:0] == 2'd0) & pass[1];

  // The pilot memory keeps its contents through a core reset, so its read
  // controls, which share the macro's pins with the write, take the reset
  // only at clock edges.
  always @(posedge clk) begin
    if (!rst_n) begin
      pilot_rd_en   <= 1'b0;
      pilot_rd_addr <= 8'd0;
    end else if (start) begin
      pilot_rd_en   <= 1'b1;
      pilot_rd_addr <= 8'd0;
    end else if (group_start) begin
      pilot_rd_en   <= 1'b1;
      pilot_rd_addr <= {1'b0, next_group};
    end else if (pilot_rd_en & ~pilot_rd_addr[7]) begin
      pilot_rd_addr <= {1'b1, pilot_rd_addr[6:0]};
    end else begin
      pilot_rd_en <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_rd_en     <= 4'd0;
      smp_rd_addr   <= 9'd0;
      dec0_rd_en    <= 1'b0;
      dec1_rd_en    <= 1'b0;
      dec_rd_addr   <= 8'd0;
    end else begin
      smp_rd_en <= {3'd0, issue} << {read_buffer, word[0]};
      if (issue) begin
        smp_rd_addr <= word[9:1];
      end

      dec0_rd_en <= (start & (pass_next == PASS_P2)) | (dec_fetch & (pass == PASS_P2));
      dec1_rd_en <= (start & (pass_next == PASS_P3)) | (dec_fetch & (pass == PASS_P3));
      if (start & reads_dec) begin
        dec_rd_addr <= 8'd0;
      end else if (dec_fetch) begin
        dec_rd_addr <= word[9:2] + 8'd1;
      end
    end
  end

  // ===========================================================================
  // Read pipeline
  // ===========================================================================

  reg       s0_valid;
  reg       s1_valid;
  reg       s2_valid;
  reg [9:0] s0_word;
  reg [9:0] s1_word;
  reg [9:0] s2_word;
  reg       pilot_a_d1;
  reg       pilot_a_d2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid   <= 1'b0;
      s1_valid   <= 1'b0;
      s2_valid   <= 1'b0;
      s0_word    <= 10'd0;
      s1_word    <= 10'd0;
      s2_word    <= 10'd0;
      pilot_a_d1 <= 1'b0;
      pilot_a_d2 <= 1'b0;
    end else begin
      s0_valid   <= issue;
      s1_valid   <= s0_valid;
      s2_valid   <= s1_valid;
      s0_word    <= word;
      s1_word    <= s0_word;
      s2_word    <= s1_word;
      pilot_a_d1 <= pilot_rd_en & ~pilot_rd_addr[7];
      pilot_a_d2 <= pilot_a_d1;
    end
  end

  // Pilot and decision words
  // The user B word and the decision word are taken from the memory's read
  // register on the same edge that loads the next fetch into it.
  wire        group_load  = s1_valid & (s1_word[2:0] == 3'd0);
  wire        dec_load    = s1_valid & (s1_word[1:0] == 2'd0);
  wire        group_clk;
  wire        next_a_clk;
  wire        dec_clk;
  reg  [31:0] pilot_a;
  reg  [31:0] pilot_b;
  reg  [31:0] next_pilot_a;
  reg  [31:0] dec_word;

  cce_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_load),
    .scan_enable (scan_enable),
    .gated_clk   (group_clk)
  );

  cce_clock_gate u_next_a_gate (
    .clk         (clk),
    .enable      (pilot_a_d2),
    .scan_enable (scan_enable),
    .gated_clk   (next_a_clk)
  );

  cce_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (dec_load),
    .scan_enable (scan_enable),
    .gated_clk   (dec_clk)
  );

  always @(posedge next_a_clk) begin
    next_pilot_a <= pilot_rd_data;
  end

  always @(posedge group_clk) begin
    pilot_a <= next_pilot_a;
    pilot_b <= pilot_rd_data;
  end

  always @(posedge dec_clk) begin
    dec_word <= (pass == PASS_P3) ? dec1_rd_data : dec0_rd_data;
  end

  // Stream registers
  reg [15:0] mask0;
  reg [15:0] mask1;

  wire [3:0]  s2_seg     = s2_word[9:6];
  wire        s2_last    = (s2_word == burst_last_word);
  wire [31:0] bank_data0 = s2_word[0] ? smp_o0_rd_data : smp_e0_rd_data;
  wire [31:0] bank_data1 = s2_word[0] ? smp_o1_rd_data : smp_e1_rd_data;
  wire        mask_bit   = (pass == PASS_P3) ? mask1[s2_seg] : mask0[s2_seg];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      st_valid       <= 1'b0;
      st_seg         <= 4'd0;
      st_seg_first   <= 1'b0;
      st_seg_last    <= 1'b0;
      st_burst_first <= 1'b0;
      st_burst_last  <= 1'b0;
      st_word        <= 10'd0;
      st_strong      <= 1'b0;
    end else begin
      st_valid       <= s2_valid;
      st_seg         <= s2_seg;
      st_seg_first   <= (s2_word[5:0] == 6'd0);
      st_seg_last    <= (s2_word[5:0] == 6'd63) | s2_last;
      st_burst_first <= (s2_word == 10'd0);
      st_burst_last  <= s2_last;
      st_word        <= s2_word;
      st_strong      <= pass[1] & mask_bit;
    end
  end

  always @(posedge clk) begin
    st_sample  <= read_buffer ? bank_data1 : bank_data0;
    st_pilot_a <= pilot_a[{s2_word[2:0], 2'b00} +: 4];
    st_pilot_b <= pilot_b[{s2_word[2:0], 2'b00} +: 4];
    st_dec     <= pass[1] ? dec_word[{s2_word[1:0], 3'b000} +: 8] : 8'd0;
  end

  // ===========================================================================
  // Decision writes
  // ===========================================================================

  wire eq_writes = eq_valid & (eq_pass != PASS_P3);
  wire eq_end    = eq_valid & (eq_burst_last | ((eq_pass == PASS_P1R) & eq_seg_last & eq_seg[0]));
  wire [7:0] eq_byte = {eq_dec_lane1, eq_dec_lane0};

  // Packing bytes
  // A short last word keeps stale bytes above the burst's end, which no
  // later pass reads.
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : g_pack
      wire       byte_clk;
      reg  [7:0] packed_byte;

      cce_clock_gate u_byte_gate (
        .clk         (clk),
        .enable      (eq_writes & (eq_word[1:0] == b)),
        .scan_enable (scan_enable),
        .gated_clk   (byte_clk)
      );

      always @(posedge byte_clk) begin
        packed_byte <= eq_byte;
      end

      assign dec_wr_data[8*b+7:8*b] = packed_byte;
    end
  endgenerate

  wire write_word = eq_writes & ((eq_word[1:0] == 2'd3) | eq_end);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec0_wr_en  <= 1'b0;
      dec1_wr_en  <= 1'b0;
      dec_wr_addr <= 8'd0;
    end else begin
      dec0_wr_en <= write_word & ~eq_pass[1];
      dec1_wr_en <= write_word & eq_pass[1];
      if (write_word) begin
        dec_wr_addr <= eq_word[9:2];
      end
    end
  end

  // Strong-user masks
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask0 <= 16'd0;
      mask1 <= 16'd0;
    end else if (eq_writes & eq_seg_last) begin
      if (eq_pass[1]) begin
        mask1[eq_seg] <= eq_strong;
      end else begin
        mask0[eq_seg] <= eq_strong;
      end
    end
  end

  // Pass drain
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_write <= 1'b0;
      drained     <= 1'b1;
      burst_done  <= 1'b0;
      read_buffer <= 1'b0;
    end else begin
      drain_write <= eq_end;
      burst_done  <= eq_end & (eq_pass == PASS_P3);
      if (start) begin
        drained <= 1'b0;
      end else if (drain_write) begin
        drained <= 1'b1;
      end
      if (eq_end & (eq_pass == PASS_P3)) begin
        read_buffer <= ~read_buffer;
      end
    end
  end

  assign busy = (state != STATE_WAIT) | ~drained | (pass != PASS_P3);

endmodule

`default_nettype wire
