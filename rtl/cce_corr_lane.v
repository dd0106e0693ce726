// ---------------------------------------------------------------------------
// cce_corr_lane.v  Reference build and segment correlation, one lane
// ---------------------------------------------------------------------------
`default_nettype none

module cce_corr_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_enable,

  input  wire        st_valid,
  input  wire [1:0]  st_pass,
  input  wire [3:0]  st_seg,
  input  wire        st_seg_last,
  input  wire [3:0]  st_nseg_m1,
  input  wire        st_strong,
  // Amplitudes come from the split table and stay below 128, so bit 7 is
  // never read and every total below fits its 24-bit field exactly.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  st_ap,
  input  wire [7:0]  st_ad,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [7:0]  r_i,
  input  wire [7:0]  r_q,
  input  wire [1:0]  pilot_a,
  input  wire [1:0]  pilot_b,
  input  wire [3:0]  dec,

  output reg         drain_valid,
  output wire [1:0]  drain_pass,
  output wire [3:0]  drain_seg,
  output wire [3:0]  drain_nseg_m1,
  output wire [23:0] drain_ca_re,
  output wire [23:0] drain_ca_im,
  output wire [23:0] drain_cb_re,
  output wire [23:0] drain_cb_im,
  output wire [23:0] drain_g11,
  output wire [23:0] drain_g22,
  output wire [23:0] drain_g12_re,
  output wire [23:0] drain_g12_im
);

  // =========================================================================
  // Stage 1: pilot and data references
  // =========================================================================

  wire take = st_valid && (st_pass != 2'd1);

  // pilot component magnitudes
  wire [12:0] ap_scaled = {6'd0, st_ap[6:0]} * 13'd45;
  wire [7:0]  pilot_pos = {1'b0, ap_scaled[12:6]};
  wire        pilot_exact = (ap_scaled[5:0] == 6'd0);
  wire [7:0]  pilot_neg = ~pilot_pos + {7'd0, pilot_exact};

  // data component magnitudes
  wire [12:0] ad_scaled = {6'd0, st_ad[6:0]} * 13'd45;
  wire [7:0]  diag_pos = {1'b0, ad_scaled[12:6]};
  wire        diag_exact = (ad_scaled[5:0] == 6'd0);
  wire [7:0]  diag_neg = ~diag_pos + {7'd0, diag_exact};
  wire [7:0]  axis_pos = {1'b0, st_ad[6:0]};
  wire [7:0]  axis_neg = ~axis_pos + 8'd1;

  // decision point
  wire use_decision = st_pass[1] && dec[3];
  reg  [7:0] data_re;
  reg  [7:0] data_im;

  always @(*) begin
    case (dec[2:0])
      3'd0: begin data_re = axis_pos; data_im = 8'd0;     end
      3'd1: begin data_re = diag_pos; data_im = diag_pos; end
      3'd2: begin data_re = 8'd0;     data_im = axis_pos; end
      3'd3: begin data_re = diag_neg; data_im = diag_pos; end
      3'd4: begin data_re = axis_neg; data_im = 8'd0;     end
      3'd5: begin data_re = diag_neg; data_im = diag_neg; end
      3'd6: begin data_re = 8'd0;     data_im = axis_neg; end
      default: begin data_re = diag_pos; data_im = diag_neg; end
    endcase
  end

  reg        s1_valid;
  reg        s1_last;
  reg  [1:0] s1_pass;
  reg  [3:0] s1_seg;
  reg  [3:0] s1_nseg_m1;
  reg        s1_strong;
  reg  [7:0] s1_r_i;
  reg  [7:0] s1_r_q;
  reg  [7:0] s1_qa_re;
  reg  [7:0] s1_qa_im;
  reg  [7:0] s1_qb_re;
  reg  [7:0] s1_qb_im;
  reg  [7:0] s1_t_re;
  reg  [7:0] s1_t_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else
      s1_valid <= take;
  end

  wire s1_clk;

  cce_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (take),
    .scan_enable (scan_enable),
    .gated_clk   (s1_clk)
  );

  always @(posedge s1_clk) begin
    s1_last    <= st_seg_last;
    s1_pass    <= st_pass;
    s1_seg     <= st_seg;
    s1_nseg_m1 <= st_nseg_m1;
    s1_strong  <= st_strong;
    s1_r_i     <= r_i;
    s1_r_q     <= r_q;
    s1_qa_re   <= pilot_a[0] ? pilot_neg : pilot_pos;
    s1_qa_im   <= pilot_a[1] ? pilot_neg : pilot_pos;
    s1_qb_re   <= pilot_b[0] ? pilot_neg : pilot_pos;
    s1_qb_im   <= pilot_b[1] ? pilot_neg : pilot_pos;
    s1_t_re    <= use_decision ? data_re : 8'd0;
    s1_t_im    <= use_decision ? data_im : 8'd0;
  end

  // =========================================================================
  // Stage 2: strong user reference
  // =========================================================================

  wire [7:0] t_a_re = s1_strong ? 8'd0 : s1_t_re;
  wire [7:0] t_a_im = s1_strong ? 8'd0 : s1_t_im;
  wire [7:0] t_b_re = s1_strong ? s1_t_re : 8'd0;
  wire [7:0] t_b_im = s1_strong ? s1_t_im : 8'd0;

  reg        s2_valid;
  reg        s2_last;
  reg  [1:0] s2_pass;
  reg  [3:0] s2_seg;
  reg  [3:0] s2_nseg_m1;
  reg  [7:0] s2_r_i;
  reg  [7:0] s2_r_q;
  reg  [8:0] s2_a_re;
  reg  [8:0] s2_a_im;
  reg  [8:0] s2_b_re;
  reg  [8:0] s2_b_im;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  wire s2_clk;

  cce_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .scan_enable (scan_enable),
    .gated_clk   (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_last    <= s1_last;
    s2_pass    <= s1_pass;
    s2_seg     <= s1_seg;
    s2_nseg_m1 <= s1_nseg_m1;
    s2_r_i     <= s1_r_i;
    s2_r_q     <= s1_r_q;
    s2_a_re    <= {s1_qa_re[7], s1_qa_re} + {t_a_re[7], t_a_re};
    s2_a_im    <= {s1_qa_im[7], s1_qa_im} + {t_a_im[7], t_a_im};
    s2_b_re    <= {s1_qb_re[7], s1_qb_re} + {t_b_re[7], t_b_re};
    s2_b_im    <= {s1_qb_im[7], s1_qb_im} + {t_b_im[7], t_b_im};
  end

  // =========================================================================
  // Stage 3: products
  // =========================================================================

  // References reach 217 and samples 128 in magnitude, and only one user
  // carries the data term, so every product fits 16 bits.
  wire signed [15:0] a_re = {{7{s2_a_re[8]}}, s2_a_re};
  wire signed [15:0] a_im = {{7{s2_a_im[8]}}, s2_a_im};
  wire signed [15:0] b_re = {{7{s2_b_re[8]}}, s2_b_re};
  wire signed [15:0] b_im = {{7{s2_b_im[8]}}, s2_b_im};
  wire signed [15:0] x_re = {{8{s2_r_i[7]}}, s2_r_i};
  wire signed [15:0] x_im = {{8{s2_r_q[7]}}, s2_r_q};

  reg        s3_valid;
  reg        s3_last;
  reg  [1:0] s3_pass;
  reg  [3:0] s3_seg;
  reg  [3:0] s3_nseg_m1;
  reg  [15:0] ca_rr;
  reg  [15:0] ca_ii;
  reg  [15:0] ca_ri;
  reg  [15:0] ca_ir;
  reg  [15:0] cb_rr;
  reg  [15:0] cb_ii;
  reg  [15:0] cb_ri;
  reg  [15:0] cb_ir;
  reg  [15:0] aa_rr;
  reg  [15:0] aa_ii;
  reg  [15:0] bb_rr;
  reg  [15:0] bb_ii;
  reg  [15:0] ab_rr;
  reg  [15:0] ab_ii;
  reg  [15:0] ab_ri;
  reg  [15:0] ab_ir;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= s2_valid;
  end

  wire s3_clk;

  cce_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .scan_enable (scan_enable),
    .gated_clk   (s3_clk)
  );

  always @(posedge s3_clk) begin
    s3_last    <= s2_last;
    s3_pass    <= s2_pass;
    s3_seg     <= s2_seg;
    s3_nseg_m1 <= s2_nseg_m1;
    ca_rr      <= a_re * x_re;
    ca_ii      <= a_im * x_im;
    ca_ri      <= a_re * x_im;
    ca_ir      <= a_im * x_re;
    cb_rr      <= b_re * x_re;
    cb_ii      <= b_im * x_im;
    cb_ri      <= b_re * x_im;
    cb_ir      <= b_im * x_re;
    aa_rr      <= a_re * a_re;
    aa_ii      <= a_im * a_im;
    bb_rr      <= b_re * b_re;
    bb_ii      <= b_im * b_im;
    ab_rr      <= a_re * b_re;
    ab_ii      <= a_im * b_im;
    ab_ri      <= a_re * b_im;
    ab_ir      <= a_im * b_re;
  end

  // =========================================================================
  // Stage 4: segment accumulators and drain
  // =========================================================================

  // restart marks the first word of a segment
  reg restart;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      restart <= 1'b1;
    else if (s3_valid)
      restart <= s3_last;
  end

  reg  [22:0] acc_ca_re;
  reg  [22:0] acc_ca_im;
  reg  [22:0] acc_cb_re;
  reg  [22:0] acc_cb_im;
  reg  [22:0] acc_g11;
  reg  [22:0] acc_g22;
  reg  [22:0] acc_g12_re;
  reg  [22:0] acc_g12_im;

  wire [22:0] base_ca_re  = restart ? 23'd0 : acc_ca_re;
  wire [22:0] base_ca_im  = restart ? 23'd0 : acc_ca_im;
  wire [22:0] base_cb_re  = restart ? 23'd0 : acc_cb_re;
  wire [22:0] base_cb_im  = restart ? 23'd0 : acc_cb_im;
  wire [22:0] base_g11    = restart ? 23'd0 : acc_g11;
  wire [22:0] base_g22    = restart ? 23'd0 : acc_g22;
  wire [22:0] base_g12_re = restart ? 23'd0 : acc_g12_re;
  wire [22:0] base_g12_im = restart ? 23'd0 : acc_g12_im;

  // squares are unsigned, all other products signed
  wire [22:0] next_ca_re  = base_ca_re + {{7{ca_rr[15]}}, ca_rr} + {{7{ca_ii[15]}}, ca_ii};
  wire [22:0] next_ca_im  = base_ca_im + {{7{ca_ri[15]}}, ca_ri} - {{7{ca_ir[15]}}, ca_ir};
  wire [22:0] next_cb_re  = base_cb_re + {{7{cb_rr[15]}}, cb_rr} + {{7{cb_ii[15]}}, cb_ii};
  wire [22:0] next_cb_im  = base_cb_im + {{7{cb_ri[15]}}, cb_ri} - {{7{cb_ir[15]}}, cb_ir};
  wire [22:0] next_g11    = base_g11 + {7'd0, aa_rr} + {7'd0, aa_ii};
  wire [22:0] next_g22    = base_g22 + {7'd0, bb_rr} + {7'd0, bb_ii};
  wire [22:0] next_g12_re = base_g12_re + {{7{ab_rr[15]}}, ab_rr} + {{7{ab_ii[15]}}, ab_ii};
  wire [22:0] next_g12_im = base_g12_im + {{7{ab_ri[15]}}, ab_ri} - {{7{ab_ir[15]}}, ab_ir};

  wire acc_clk;

  cce_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .scan_enable (scan_enable),
    .gated_clk   (acc_clk)
  );

  always @(posedge acc_clk) begin
    acc_ca_re  <= next_ca_re;
    acc_ca_im  <= next_ca_im;
    acc_cb_re  <= next_cb_re;
    acc_cb_im  <= next_cb_im;
    acc_g11    <= next_g11;
    acc_g22    <= next_g22;
    acc_g12_re <= next_g12_re;
    acc_g12_im <= next_g12_im;
  end

  // drain registers hold the totals until the next segment ends
  wire drain_load = s3_valid && s3_last;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      drain_valid <= 1'b0;
    else
      drain_valid <= drain_load;
  end

  reg  [1:0]  total_pass;
  reg  [3:0]  total_seg;
  reg  [3:0]  total_nseg_m1;
  reg  [22:0] total_ca_re;
  reg  [22:0] total_ca_im;
  reg  [22:0] total_cb_re;
  reg  [22:0] total_cb_im;
  reg  [22:0] total_g11;
  reg  [22:0] total_g22;
  reg  [22:0] total_g12_re;
  reg  [22:0] total_g12_im;

  wire drain_clk;

  cce_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_load),
    .scan_enable (scan_enable),
    .gated_clk   (drain_clk)
  );

  always @(posedge drain_clk) begin
    total_pass    <= s3_pass;
    total_seg     <= s3_seg;
    total_nseg_m1 <= s3_nseg_m1;
    total_ca_re   <= next_ca_re;
    total_ca_im   <= next_ca_im;
    total_cb_re   <= next_cb_re;
    total_cb_im   <= next_cb_im;
    total_g11     <= next_g11;
    total_g22     <= next_g22;
    total_g12_re  <= next_g12_re;
    total_g12_im  <= next_g12_im;
  end

  assign drain_pass    = total_pass;
  assign drain_seg     = total_seg;
  assign drain_nseg_m1 = total_nseg_m1;
  assign drain_ca_re   = {total_ca_re[22], total_ca_re};
  assign drain_ca_im   = {total_ca_im[22], total_ca_im};
  assign drain_cb_re   = {total_cb_re[22], total_cb_re};
  assign drain_cb_im   = {total_cb_im[22], total_cb_im};
  assign drain_g11     = {1'b0, total_g11};
  assign drain_g22     = {1'b0, total_g22};
  assign drain_g12_re  = {total_g12_re[22], total_g12_re};
  assign drain_g12_im  = {total_g12_im[22], total_g12_im};

endmodule

`default_nettype wire
