// ---------------------------------------------------------------------------
// cce_sample_buffer.v  Sample port, burst framing and ping-pong buffers
// ---------------------------------------------------------------------------
`default_nettype none

module cce_sample_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_enable,

  input  wire        smp_valid,
  output reg         smp_ready,
  input  wire [7:0]  smp_i,
  input  wire [7:0]  smp_q,
  input  wire        smp_first,
  input  wire        smp_last,
  input  wire        smp_mod,

  input  wire        cfg_valid,
  input  wire        cfg_run,
  input  wire [2:0]  cfg_split,

  output reg  [3:0]  smp_wr_en,
  output reg  [8:0]  smp_wr_addr,
  output wire [31:0] smp_wr_data,

  output reg  [1:0]  buf_full,
  output reg  [11:0] buf_len0,
  output reg  [11:0] buf_len1,
  output reg  [1:0]  buf_mod,
  output reg  [2:0]  buf_split0,
  output reg  [2:0]  buf_split1,
  input  wire [1:0]  buf_release,

  output reg         ev_cut,
  output reg         ev_length,
  output reg         ev_framing,
  output wire        busy
);

  // Symbol entry {split, mod, last, first, q, i}
  localparam ENTRY_BITS = 22;

  // ===========================================================================
  // Port registers
  // ===========================================================================

  reg                  in_valid;
  reg                  ready_seen;
  reg [ENTRY_BITS-1:0] in_entry;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      in_valid   <= smp_valid;
      ready_seen <= smp_ready;
    end
  end

  // The split code is sampled with the symbol, so that a burst takes the
  // code in force at the edge where its first symbol was accepted.
  always @(posedge clk) begin
    in_entry <= {cfg_split, smp_mod, smp_last, smp_first, smp_q, smp_i};
  end

  wire accepted = in_valid & ready_seen;

  // ===========================================================================
  // Skid buffer
  // ===========================================================================

  reg [1:0]            skid_count;
  reg [ENTRY_BITS-1:0] skid_head;
  reg [ENTRY_BITS-1:0] skid_tail;

  wire                  skid_empty = (skid_count == 2'd0);
  wire                  head_valid = ~skid_empty | accepted;
  wire [ENTRY_BITS-1:0] head       = skid_empty ? in_entry : skid_head;

  wire [15:0] head_symbol = head[15:0];
  wire        head_first  = head[16];
  wire        head_last   = head[17];
  wire        head_mod    = head[18];
  wire [2:0]  head_split  = head[21:19];

  // ===========================================================================
  // Burst framing
  // ===========================================================================

  reg        burst_open;
  reg        write_buffer;
  reg [11:0] count;
  reg        open_mod;
  reg [2:0]  open_split;

  // A new burst waits in the skid buffer while its buffer is still full.
  // A burst that ends in an error before it needs its buffer is judged at
  // once: a single-symbol burst is never blocked, and a waiting smp_first
  // followed by another smp_first (framing) or by a smp_last (a two-symbol
  // burst, a length error) is discarded when that symbol transfers.
  wire blocked = head_first & ~head_last & buf_full[write_buffer];
  wire take    = head_valid & ~blocked;

  wire                  second_valid = skid_count[1] | (skid_count[0] & accepted);
  wire [ENTRY_BITS-1:0] second       = skid_count[1] ? skid_tail : in_entry;
  wire                  second_first = second[16];
  wire                  second_last  = second[17];
  wire                  waiting      = ~skid_empty & blocked & second_valid;
  wire                  drop_framing = waiting & second_first;
  wire                  drop_length  = waiting & ~second_first & second_last;

  // Symbols past 2,048 are dropped, and the burst is handed over at its
  // last symbol, so that a first symbol before then still discards it.
  wire at_limit  = count[11];
  wire start     = take & head_first;
  wire follow    = take & ~head_first;
  wire store     = follow & burst_open & ~at_limit;
  wire close     = follow & burst_open & head_last;
  wire cut       = close & at_limit;
  wire length_ok = count[0] & (count >= 12'd127);
  wire commit    = (close & ~at_limit & length_ok) | cut;

  wire length_error = (close & ~at_limit & ~length_ok) | (start & head_last) | drop_length;
  wire framing      = (start & burst_open) | (follow & ~burst_open) | drop_framing;

  wire [11:0] commit_length = cut ? 12'd2048 : count + 12'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_open <= 1'b0;
      count      <= 12'd0;
      open_mod   <= 1'b0;
      open_split <= 3'd0;
    end else if (start) begin
      burst_open <= ~head_last;
      count      <= 12'd1;
      open_mod   <= head_mod;
      open_split <= head_split;
    end else begin
      if (close) begin
        burst_open <= 1'b0;
      end
      if (store) begin
        count <= count + 12'd1;
      end
    end
  end

  // Buffer hand-over
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      buf_full     <= 2'b00;
      buf_len0     <= 12'd0;
      buf_len1     <= 12'd0;
      buf_mod      <= 2'b00;
      buf_split0   <= 3'd0;
      buf_split1   <= 3'd0;
    end else begin
      buf_full <= (buf_full & ~buf_release) | ({1'b0, commit} << write_buffer);
      if (commit) begin
        write_buffer <= ~write_buffer;
        if (write_buffer) begin
          buf_len1   <= commit_length;
          buf_mod[1] <= open_mod;
          buf_split1 <= open_split;
        end else begin
          buf_len0   <= commit_length;
          buf_mod[0] <= open_mod;
          buf_split0 <= open_split;
        end
      end
    end
  end

  // Events
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_cut     <= 1'b0;
      ev_length  <= 1'b0;
      ev_framing <= 1'b0;
    end else begin
      ev_cut     <= cut;
      ev_length  <= length_error;
      ev_framing <= framing;
    end
  end

  // ===========================================================================
  // Sample writes
  // ===========================================================================

  // Word index within the burst
  wire [9:0] word_index = start ? 10'd0 : count[10:1];
  wire       write_low  = start | (store & ~count[0]);
  wire       write_high = store & count[0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_wr_en   <= 4'd0;
      smp_wr_addr <= 9'd0;
    end else begin
      smp_wr_en <= {3'd0, write_high} << {write_buffer, word_index[0]};
      if (write_high) begin
        smp_wr_addr <= word_index[9:1];
      end
    end
  end

  // Word halves
  wire        low_clk;
  wire        high_clk;
  reg  [15:0] low_half;
  reg  [15:0] high_half;

  cce_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (write_low),
    .scan_enable (scan_enable),
    .gated_clk   (low_clk)
  );

  cce_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (write_high),
    .scan_enable (scan_enable),
    .gated_clk   (high_clk)
  );

  always @(posedge low_clk) begin
    low_half <= head_symbol;
  end

  always @(posedge high_clk) begin
    high_half <= head_symbol;
  end

  assign smp_wr_data = {high_half, low_half};

  // ===========================================================================
  // Skid buffer update
  // ===========================================================================

  // A pop takes the head, or with drop_length the head and the symbol
  // behind it, which is consumed at the port when the buffer holds one.
  wire       pop       = (take & ~skid_empty) | drop_framing | drop_length;
  wire       pop_two   = drop_length & skid_count[1];
  wire       consume   = (take & skid_empty) | (drop_length & ~skid_count[1]);
  wire       push      = accepted & ~consume;
  wire [1:0] remaining = skid_count - {pop_two, pop & ~pop_two};

  wire [1:0] skid_count_next = remaining + {1'b0, push};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // A push and a pop meet when a burst buffer frees in the cycle that one
  // of the two symbols after the port closes transfers.
  always @(posedge clk) begin
    if (push & (remaining == 2'd0)) begin
      skid_head <= in_entry;
    end else if (pop & ~pop_two & skid_count[1]) begin
      skid_head <= skid_tail;
    end
    if (push & (remaining == 2'd1)) begin
      skid_tail <= in_entry;
    end
  end

  always @(posedge clk) begin
    assert (!(push && remaining == 2'd2)) else $error("cce_sample_buffer: skid buffer overflow");
  end

  // ===========================================================================
  // Ready
  // ===========================================================================

  // Ready follows the registered burst state, so when a burst closes with
  // the next buffer still full, up to two more symbols arrive before ready
  // falls. Only a first symbol can stall, and only while ready is low, so
  // these two are the most that the skid buffer ever holds.
  wire accept_burst = burst_open | (cfg_run & ~buf_full[write_buffer]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= cfg_valid & accept_burst;
    end
  end

  assign busy = burst_open | buf_full[0] | buf_full[1] | accepted | ~skid_empty;

endmodule

`default_nettype wire
