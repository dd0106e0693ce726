// ---------------------------------------------------------------------------
// cce_solver.v  Sequential 2x2 complex least-squares solver
// ---------------------------------------------------------------------------
`default_nettype none

module cce_solver (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_enable,

  input  wire        lane0_drain_valid,
  input  wire [1:0]  lane0_drain_pass,
  input  wire [3:0]  lane0_drain_seg,
  input  wire [3:0]  lane0_drain_nseg_m1,
  input  wire [23:0] lane0_drain_ca_re,
  input  wire [23:0] lane0_drain_ca_im,
  input  wire [23:0] lane0_drain_cb_re,
  input  wire [23:0] lane0_drain_cb_im,
  input  wire [23:0] lane0_drain_g11,
  input  wire [23:0] lane0_drain_g22,
  input  wire [23:0] lane0_drain_g12_re,
  input  wire [23:0] lane0_drain_g12_im,

  // Both lanes drain in the same cycle with the same tag, so the solver
  // takes the tag from lane 0 and leaves lane 1's copy unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire        lane1_drain_valid,
  input  wire [1:0]  lane1_drain_pass,
  input  wire [3:0]  lane1_drain_seg,
  input  wire [3:0]  lane1_drain_nseg_m1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [23:0] lane1_drain_ca_re,
  input  wire [23:0] lane1_drain_ca_im,
  input  wire [23:0] lane1_drain_cb_re,
  input  wire [23:0] lane1_drain_cb_im,
  input  wire [23:0] lane1_drain_g11,
  input  wire [23:0] lane1_drain_g22,
  input  wire [23:0] lane1_drain_g12_re,
  input  wire [23:0] lane1_drain_g12_im,

  input  wire        pass_load,
  input  wire [1:0]  pass_load_pass,

  output wire        hold_busy,
  output wire        busy,
  output reg         solve_done,
  output wire [1:0]  solve_pass,
  output wire [3:0]  solve_seg,

  output reg         bank_we,
  output reg         bank_sel,
  output reg         ws_valid,
  output reg         ws_strong,
  output reg  [15:0] ws_ha_re,
  output reg  [15:0] ws_ha_im,
  output reg  [15:0] ws_hb_re,
  output reg  [15:0] ws_hb_im,
  output reg  [15:0] ws_w_re,
  output reg  [15:0] ws_w_im,

  output reg         rec_push,
  output reg  [31:0] rec_data
);

  // =========================================================================
  // Schedule
  // =========================================================================

  // Every solve runs the same fixed program. The counter starts at -1 for
  // the scaling step, and each name is the step whose clock edge ends the
  // action. The bank write leaves at STEP_RESULT, 46 cycles after the
  // holding register captures the drain.
  localparam [5:0] STEP_SCALE      = 6'd63;
  localparam [5:0] STEP_GRAM       = 6'd3;   // g11 g22 product kept
  localparam [5:0] STEP_DET        = 6'd5;   // det leaves the accumulator
  localparam [5:0] STEP_FLOOR      = 6'd6;   // floor check, det leading zeros
  localparam [5:0] STEP_NORM       = 6'd7;   // divisor normalized
  localparam [5:0] STEP_DIGIT      = 6'd8;   // first of eight quotient digits
  localparam [5:0] STEP_NA_RE      = 6'd8;
  localparam [5:0] STEP_NA_IM      = 6'd11;
  localparam [5:0] STEP_NB_RE      = 6'd14;
  localparam [5:0] STEP_NB_IM      = 6'd17;
  localparam [5:0] STEP_BIG_FIRST  = 6'd15;  // big multiplier operand, n_A re
  localparam [5:0] STEP_GAIN_FIRST = 6'd19;  // h_A re saturated
  localparam [5:0] STEP_POWER_A    = 6'd24;
  localparam [5:0] STEP_COMPARE    = 6'd27;
  localparam [5:0] STEP_FLOOR_P    = 6'd28;  // power leading zeros
  localparam [5:0] STEP_NORM_P     = 6'd29;
  localparam [5:0] STEP_DIGIT_P    = 6'd30;
  localparam [5:0] STEP_WEIGHT_RE  = 6'd41;
  localparam [5:0] STEP_RESULT     = 6'd42;
  localparam [5:0] STEP_DONE       = 6'd43;

  reg        active;
  reg  [5:0] step;

  // =========================================================================
  // Holding register
  // =========================================================================

  reg        hold_full;
  reg  [1:0] hold_pass;
  reg  [3:0] hold_seg;
  reg  [3:0] hold_nseg_m1;
  reg [23:0] hold_ca_re;
  reg [23:0] hold_ca_im;
  reg [23:0] hold_cb_re;
  reg [23:0] hold_cb_im;
  reg [23:0] hold_g11;
  reg [23:0] hold_g22;
  reg [23:0] hold_g12_re;
  reg [23:0] hold_g12_im;

  wire start = hold_full && !active;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_full <= 1'b0;
    else if (lane0_drain_valid)
      hold_full <= 1'b1;
    else if (start)
      hold_full <= 1'b0;
  end

  wire hold_clk;

  cce_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (lane0_drain_valid),
    .scan_enable (scan_enable),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_pass    <= lane0_drain_pass;
    hold_seg     <= lane0_drain_seg;
    hold_nseg_m1 <= lane0_drain_nseg_m1;
    hold_ca_re   <= lane0_drain_ca_re + lane1_drain_ca_re;
    hold_ca_im   <= lane0_drain_ca_im + lane1_drain_ca_im;
    hold_cb_re   <= lane0_drain_cb_re + lane1_drain_cb_re;
    hold_cb_im   <= lane0_drain_cb_im + lane1_drain_cb_im;
    hold_g11     <= lane0_drain_g11 + lane1_drain_g11;
    hold_g22     <= lane0_drain_g22 + lane1_drain_g22;
    hold_g12_re  <= lane0_drain_g12_re + lane1_drain_g12_re;
    hold_g12_im  <= lane0_drain_g12_im + lane1_drain_g12_im;
  end

  assign hold_busy = hold_full;
  assign busy      = hold_full || active;

  // =========================================================================
  // Scaling of the held totals (steps 1 and 2)
  // =========================================================================

  // bit j set when the exponent is at least j + 1
  function [3:0] exponent;
    input [8:0] reach;
    begin
      casez (reach)
        9'b1????????: exponent = 4'd9;
        9'b01???????: exponent = 4'd8;
        9'b001??????: exponent = 4'd7;
        9'b0001?????: exponent = 4'd6;
        9'b00001????: exponent = 4'd5;
        9'b000001???: exponent = 4'd4;
        9'b0000001??: exponent = 4'd3;
        9'b00000001?: exponent = 4'd2;
        9'b000000001: exponent = 4'd1;
        default:      exponent = 4'd0;
      endcase
    end
  endfunction

  // |value| >= 2^15 ... 2^23, read from the ones' complement so that no
  // negation sits in front of the shifter
  function [8:0] magnitude_reach;
    input [23:0] value;
    integer index;
    reg [23:0] ones;
    begin
      ones = value ^ {24{value[23]}};
      for (index = 0; index < 9; index = index + 1)
        magnitude_reach[index] = ((ones >> (index + 15)) != 24'd0)
                              || (value[23] && ((value & ((24'd1 << (index + 15)) - 24'd1)) == 24'd0));
    end
  endfunction

  wire [3:0]  gram_shift = exponent(hold_g11[23:15] | hold_g22[23:15]);
  wire [3:0]  corr_shift = exponent(magnitude_reach(hold_ca_re) | magnitude_reach(hold_ca_im)
                                  | magnitude_reach(hold_cb_re) | magnitude_reach(hold_cb_im));

  // Exponents are taken with the totals and the totals are scaled in place
  // one step later, to keep the encoders and the shifters in separate
  // cycles.
  reg  [1:0]  work_pass;
  reg  [3:0]  work_seg;
  reg  [3:0]  work_nseg_m1;
  reg  [3:0]  work_gram_shift;
  reg  [3:0]  work_corr_shift;
  reg         work_g12_over;
  reg  [23:0] g11;
  reg  [23:0] g22;
  reg  [23:0] g12_re;
  reg  [23:0] g12_im;
  reg  [23:0] ca_re;
  reg  [23:0] ca_im;
  reg  [23:0] cb_re;
  reg  [23:0] cb_im;

  wire scale_step = active && (step == STEP_SCALE);

  wire [23:0] g11_scaled    = g11 >> work_gram_shift;
  wire [23:0] g22_scaled    = g22 >> work_gram_shift;
  wire [23:0] g12_re_scaled = $signed(g12_re) >>> work_gram_shift;
  wire [23:0] g12_im_scaled = $signed(g12_im) >>> work_gram_shift;
  wire [23:0] ca_re_scaled  = $signed(ca_re) >>> work_corr_shift;
  wire [23:0] ca_im_scaled  = $signed(ca_im) >>> work_corr_shift;
  wire [23:0] cb_re_scaled  = $signed(cb_re) >>> work_corr_shift;
  wire [23:0] cb_im_scaled  = $signed(cb_im) >>> work_corr_shift;

  // A scaled G12 outside 16 bits can only come with a negative
  // determinant, so it is flagged as a floor failure.
  wire g12_re_range = (g12_re_scaled[23:15] == {9{g12_re_scaled[15]}});
  wire g12_im_range = (g12_im_scaled[23:15] == {9{g12_im_scaled[15]}});

  always @(posedge clk) begin
    if (start) begin
      work_pass       <= hold_pass;
      work_seg        <= hold_seg;
      work_nseg_m1    <= hold_nseg_m1;
      work_gram_shift <= gram_shift;
      work_corr_shift <= corr_shift;
    end
    if (scale_step)
      work_g12_over <= !(g12_re_range && g12_im_range);
  end

  wire work_clk;

  cce_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (start || scale_step),
    .scan_enable (scan_enable),
    .gated_clk   (work_clk)
  );

  always @(posedge work_clk) begin
    if (start) begin
      g11    <= hold_g11;
      g22    <= hold_g22;
      g12_re <= hold_g12_re;
      g12_im <= hold_g12_im;
      ca_re  <= hold_ca_re;
      ca_im  <= hold_ca_im;
      cb_re  <= hold_cb_re;
      cb_im  <= hold_cb_im;
    end else begin
      g11    <= g11_scaled;
      g22    <= g22_scaled;
      g12_re <= g12_re_scaled;
      g12_im <= g12_im_scaled;
      ca_re  <= ca_re_scaled;
      ca_im  <= ca_im_scaled;
      cb_re  <= cb_re_scaled;
      cb_im  <= cb_im_scaled;
    end
  end

  assign solve_pass = work_pass;
  assign solve_seg  = work_seg;

  // =========================================================================
  // Step counter
  // =========================================================================

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step   <= 6'd0;
    end else if (start) begin
      active <= 1'b1;
      step   <= STEP_SCALE;
    end else if (active) begin
      if (step == STEP_DONE)
        active <= 1'b0;
      step <= step + 6'd1;
    end
  end

  // =========================================================================
  // Small multiplier, 17 x 17 bits in two stages
  // =========================================================================

  // gains and the weight
  reg  [15:0] ha_re;
  reg  [15:0] ha_im;
  reg  [15:0] hb_re;
  reg  [15:0] hb_im;
  reg  [15:0] weight_re;
  reg         b_stronger;

  // divider quotient
  reg  [15:0] quotient;
  reg         quotient_pow2;

  wire [15:0] hs_re = b_stronger ? hb_re : ha_re;
  wire [15:0] hs_im = b_stronger ? hb_im : ha_im;

  wire [16:0] g11_operand    = {2'b00, g11[14:0]};
  wire [16:0] g22_operand    = {2'b00, g22[14:0]};
  wire [16:0] g12_re_operand = {g12_re[15], g12_re[15:0]};
  wire [16:0] g12_im_operand = {g12_im[15], g12_im[15:0]};
  wire [16:0] ca_re_operand  = {ca_re[15], ca_re[15:0]};
  wire [16:0] ca_im_operand  = {ca_im[15], ca_im[15:0]};
  wire [16:0] cb_re_operand  = {cb_re[15], cb_re[15:0]};
  wire [16:0] cb_im_operand  = {cb_im[15], cb_im[15:0]};

  // Operand selection. Each product carries its accumulator controls down
  // the pipeline: F starts a sum, A adds, S subtracts.
  reg         issue;
  reg  [16:0] issue_a;
  reg  [16:0] issue_b;
  reg  [1:0]  issue_sum;

  localparam [1:0] SUM_NONE     = 2'd0;
  localparam [1:0] SUM_FIRST    = 2'd1;
  localparam [1:0] SUM_ADD      = 2'd2;
  localparam [1:0] SUM_SUBTRACT = 2'd3;

  wire [16:0] reciprocal_operand = {1'b0, quotient | {quotient_pow2, 15'd0}};

  always @(*) begin
    issue     = 1'b1;
    issue_a   = g12_re_operand;
    issue_b   = g12_re_operand;
    issue_sum = SUM_NONE;
    case (step)
      6'd0:   begin issue_a = g11_operand; issue_b = g22_operand; issue_sum = SUM_FIRST; end
      6'd1:   begin issue_a = g12_re_operand; issue_b = g12_re_operand; issue_sum = SUM_SUBTRACT; end
      6'd2:   begin issue_a = g12_im_operand; issue_b = g12_im_operand; issue_sum = SUM_SUBTRACT; end
      6'd3:   begin issue_a = g22_operand; issue_b = ca_re_operand; issue_sum = SUM_FIRST; end
      6'd4:   begin issue_a = g12_re_operand; issue_b = cb_re_operand; issue_sum = SUM_SUBTRACT; end
      6'd5:   begin issue_a = g12_im_operand; issue_b = cb_im_operand; issue_sum = SUM_ADD; end
      6'd6:   begin issue_a = g22_operand; issue_b = ca_im_operand; issue_sum = SUM_FIRST; end
      6'd7:   begin issue_a = g12_re_operand; issue_b = cb_im_operand; issue_sum = SUM_SUBTRACT; end
      6'd8:   begin issue_a = g12_im_operand; issue_b = cb_re_operand; issue_sum = SUM_SUBTRACT; end
      6'd9:   begin issue_a = g11_operand; issue_b = cb_re_operand; issue_sum = SUM_FIRST; end
      6'd10:  begin issue_a = g12_re_operand; issue_b = ca_re_operand; issue_sum = SUM_SUBTRACT; end
      6'd11:  begin issue_a = g12_im_operand; issue_b = ca_im_operand; issue_sum = SUM_SUBTRACT; end
      6'd12:  begin issue_a = g11_operand; issue_b = cb_im_operand; issue_sum = SUM_FIRST; end
      6'd13:  begin issue_a = g12_re_operand; issue_b = ca_im_operand; issue_sum = SUM_SUBTRACT; end
      6'd14:  begin issue_a = g12_im_operand; issue_b = ca_re_operand; issue_sum = SUM_ADD; end
      6'd20:  begin issue_a = {ha_re[15], ha_re}; issue_b = {ha_re[15], ha_re}; issue_sum = SUM_FIRST; end
      6'd21:  begin issue_a = {ha_im[15], ha_im}; issue_b = {ha_im[15], ha_im}; issue_sum = SUM_ADD; end
      6'd22:  begin issue_a = {hb_re[15], hb_re}; issue_b = {hb_re[15], hb_re}; issue_sum = SUM_FIRST; end
      6'd23:  begin issue_a = {hb_im[15], hb_im}; issue_b = {hb_im[15], hb_im}; issue_sum = SUM_ADD; end
      6'd38:  begin issue_a = {hs_re[15], hs_re}; issue_b = reciprocal_operand; end
      6'd39:  begin issue_a = 17'd0 - {hs_im[15], hs_im}; issue_b = reciprocal_operand; end
      default: issue = 1'b0;
    endcase
  end

  reg  [16:0] mul_a;
  reg  [16:0] mul_b;
  reg  [24:0] mul_low;
  reg  [25:0] mul_high;
  reg  [33:0] mul_product;

  reg  [1:0]  mul_a_sum;
  reg  [1:0]  mul_half_sum;
  reg  [1:0]  mul_product_sum;

  always @(posedge clk) begin
    if (active && issue) begin
      mul_a <= issue_a;
      mul_b <= issue_b;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_a_sum       <= SUM_NONE;
      mul_half_sum    <= SUM_NONE;
      mul_product_sum <= SUM_NONE;
    end else begin
      mul_a_sum       <= (active && issue) ? issue_sum : SUM_NONE;
      mul_half_sum    <= mul_a_sum;
      mul_product_sum <= mul_half_sum;
    end
  end

  // split operand b, then add the halves
  always @(posedge clk) begin
    mul_low     <= $signed(mul_a) * $signed({1'b0, mul_b[7:0]});
    mul_high    <= $signed(mul_a) * $signed(mul_b[16:8]);
    mul_product <= {mul_high, 8'd0} + {{9{mul_low[24]}}, mul_low};
  end

  // =========================================================================
  // Accumulator
  // =========================================================================

  wire accumulate = (mul_product_sum != SUM_NONE);
  wire first      = (mul_product_sum == SUM_FIRST);
  wire subtract   = (mul_product_sum == SUM_SUBTRACT);

  reg  [33:0] sum;
  wire [33:0] sum_base = first ? 34'd0 : sum;
  wire [33:0] sum_next = sum_base + (mul_product ^ {34{subtract}}) + {33'd0, subtract};

  always @(posedge clk) begin
    if (accumulate)
      sum <= sum_next;
  end

  // numerators of the gains
  reg  [32:0] na_re;
  reg  [32:0] na_im;
  reg  [32:0] nb_re;
  reg  [32:0] nb_im;

  wire na_re_clk;
  wire na_im_clk;
  wire nb_re_clk;
  wire nb_im_clk;

  cce_clock_gate u_na_re_gate (
    .clk         (clk),
    .enable      (active && step == STEP_NA_RE),
    .scan_enable (scan_enable),
    .gated_clk   (na_re_clk)
  );

  cce_clock_gate u_na_im_gate (
    .clk         (clk),
    .enable      (active && step == STEP_NA_IM),
    .scan_enable (scan_enable),
    .gated_clk   (na_im_clk)
  );

  cce_clock_gate u_nb_re_gate (
    .clk         (clk),
    .enable      (active && step == STEP_NB_RE),
    .scan_enable (scan_enable),
    .gated_clk   (nb_re_clk)
  );

  cce_clock_gate u_nb_im_gate (
    .clk         (clk),
    .enable      (active && step == STEP_NB_IM),
    .scan_enable (scan_enable),
    .gated_clk   (nb_im_clk)
  );

  // Numerators stay below 3 x 2^30 in magnitude, so bit 33 is a sign copy.
  always @(posedge na_re_clk) na_re <= sum_next[32:0];
  always @(posedge na_im_clk) na_im <= sum_next[32:0];
  always @(posedge nb_re_clk) nb_re <= sum_next[32:0];
  always @(posedge nb_im_clk) nb_im <= sum_next[32:0];

  // =========================================================================
  // Determinant floor and stronger user
  // =========================================================================

  reg  [29:0] gram_product;
  reg         floor_fail;
  reg         weight_fail;

  // divider input: det, then the power of h_A, then the larger power
  reg  [31:0] divide_value;

  wire power_b_larger = (sum[31:0] > divide_value);

  always @(posedge clk) begin
    if (active && step == STEP_GRAM)
      gram_product <= mul_product[29:0];

    if (active && step == STEP_FLOOR)
      floor_fail <= work_g12_over || sum[33] || (sum == 34'd0)
                 || ({sum, 4'd0} < {8'd0, gram_product});

    if (active && (step == STEP_DET || step == STEP_POWER_A))
      divide_value <= sum_next[31:0];
    else if (active && step == STEP_COMPARE && power_b_larger)
      divide_value <= sum[31:0];

    if (active && step == STEP_COMPARE) begin
      b_stronger      <= power_b_larger;
      weight_fail <= (sum[31:0] == 32'd0) && (divide_value == 32'd0);
    end
  end

  // =========================================================================
  // Reciprocal floor(2^31 / d), radix 4
  // =========================================================================

  reg  [4:0]  leading;
  reg  [4:0]  leading_next;
  reg  [15:0] divisor;
  reg  [17:0] divisor3;
  reg  [15:0] remainder;

  always @(*) begin : count_leading
    integer index;
    leading_next = 5'd0;
    for (index = 0; index < 32; index = index + 1)
      if (divide_value[index])
        leading_next = 5'd31 - index[4:0];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] normalized = divide_value << leading;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        normalized_pow2 = (normalized[31:16] == 16'h8000);

  // Three times the divisor reaches 2^17.6, so the differences carry a
  // sign bit at 18. A kept difference is below the divisor, so only that
  // sign is read above bit 15.
  wire [18:0] remainder4 = {1'b0, remainder, 2'b00};
  /* verilator lint_off UNUSEDSIGNAL */
  wire [18:0] minus1 = remainder4 - {3'b000, divisor};
  wire [18:0] minus2 = remainder4 - {2'b00, divisor, 1'b0};
  wire [18:0] minus3 = remainder4 - {1'b0, divisor3};
  /* verilator lint_on UNUSEDSIGNAL */

  reg  [1:0]  digit;
  reg  [15:0] digit_remainder;

  always @(*) begin
    if (!minus3[18]) begin
      digit = 2'd3;
      digit_remainder = minus3[15:0];
    end else if (!minus2[18]) begin
      digit = 2'd2;
      digit_remainder = minus2[15:0];
    end else if (!minus1[18]) begin
      digit = 2'd1;
      digit_remainder = minus1[15:0];
    end else begin
      digit = 2'd0;
      digit_remainder = remainder4[15:0];
    end
  end

  wire leading_step = (step == STEP_FLOOR) || (step == STEP_FLOOR_P);
  wire norm_step    = (step == STEP_NORM) || (step == STEP_NORM_P);
  wire digit_step   = ((step >= STEP_DIGIT) && (step < STEP_DIGIT + 6'd8))
                   || ((step >= STEP_DIGIT_P) && (step < STEP_DIGIT_P + 6'd8));

  always @(posedge clk) begin
    if (active && leading_step)
      leading <= leading_next;

    if (active && norm_step) begin
      divisor       <= normalized[31:16];
      divisor3      <= {2'b00, normalized[31:16]} + {1'b0, normalized[31:16], 1'b0};
      remainder     <= normalized_pow2 ? 16'd0 : 16'h8000;
      quotient_pow2 <= normalized_pow2;
      quotient      <= 16'd0;
    end else if (active && digit_step) begin
      remainder <= digit_remainder;
      quotient  <= {quotient[13:0], digit};
    end
  end

  // Right shift of the product that follows the reciprocal, offset by 8 so
  // that the left shifts down to s = -8 stay positive. A quotient of 2^16
  // is carried as 2^15 with the shift one less.
  reg  [5:0] shift_offset;

  always @(posedge clk) begin
    if (active && step == STEP_DIGIT)
      shift_offset <= 6'd42 + {2'b00, work_gram_shift} - {2'b00, work_corr_shift}
                    - {1'b0, leading} - {5'd0, quotient_pow2};
    else if (active && step == STEP_DIGIT_P)
      shift_offset <= 6'd32 - {1'b0, leading} - {5'd0, quotient_pow2};
  end

  // =========================================================================
  // Big multiplier, n x R in three stages
  // =========================================================================

  reg  [32:0] big_a;
  reg  [36:0] big_piece0;
  reg  [36:0] big_piece1;
  reg  [36:0] big_piece2;
  reg  [36:0] big_piece3;
  reg  [40:0] big_low;
  reg  [40:0] big_high;
  reg  [48:0] big_product;

  always @(posedge clk) begin
    if (active) begin
      case (step)
        STEP_BIG_FIRST:         big_a <= na_re;
        STEP_BIG_FIRST + 6'd1:  big_a <= na_im;
        STEP_BIG_FIRST + 6'd2:  big_a <= nb_re;
        STEP_BIG_FIRST + 6'd3:  big_a <= nb_im;
        default: ;
      endcase
    end
  end

  // split the reciprocal into nibbles
  always @(posedge clk) begin
    big_piece0  <= $signed(big_a) * $signed({1'b0, quotient[3:0]});
    big_piece1  <= $signed(big_a) * $signed({1'b0, quotient[7:4]});
    big_piece2  <= $signed(big_a) * $signed({1'b0, quotient[11:8]});
    big_piece3  <= $signed(big_a) * $signed({1'b0, quotient[15:12] | {quotient_pow2, 3'd0}});
    big_low     <= {big_piece1, 4'd0} + {{4{big_piece0[36]}}, big_piece0};
    big_high    <= {big_piece3, 4'd0} + {{4{big_piece2[36]}}, big_piece2};
    big_product <= {big_high, 8'd0} + {{8{big_low[40]}}, big_low};
  end

  // =========================================================================
  // Shift and saturate to 16 bits
  // =========================================================================

  wire        from_small = (step >= STEP_WEIGHT_RE);
  wire [48:0] shift_in = from_small ? {{15{mul_product[33]}}, mul_product} : big_product;
  wire [48:0] shift_magnitude = shift_in ^ {49{shift_in[48]}};
  wire [6:0]  overflow_bit = {1'b0, shift_offset} + 7'd7;
  wire        shift_overflow = ((shift_magnitude & ({49{1'b1}} << overflow_bit)) != 49'd0);
  /* verilator lint_off UNUSEDSIGNAL */
  wire [56:0] shift_wide = $signed({shift_in, 8'd0}) >>> shift_offset;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [15:0] shift_out = shift_overflow ? {shift_in[48], {15{!shift_in[48]}}} : shift_wide[15:0];

  always @(posedge clk) begin
    if (active) begin
      case (step)
        STEP_GAIN_FIRST:        ha_re <= shift_out;
        STEP_GAIN_FIRST + 6'd1: ha_im <= shift_out;
        STEP_GAIN_FIRST + 6'd2: hb_re <= shift_out;
        STEP_GAIN_FIRST + 6'd3: hb_im <= shift_out;
        STEP_WEIGHT_RE:         weight_re <= shift_out;
        default: ;
      endcase
    end
  end

  // =========================================================================
  // Results
  // =========================================================================

  wire result_step = active && (step == STEP_RESULT);
  wire solve_ok    = !floor_fail && !weight_fail;
  wire bank_write  = result_step && solve_ok && ({1'b0, work_seg} + 5'd2 <= {1'b0, work_nseg_m1});
  wire save_write  = result_step && solve_ok && (work_seg[3:1] == 3'd0) && !work_pass[0];
  wire record_push = result_step && (work_pass == 2'd3);

  // saved sets for segments 0 and 1
  reg  [1:0]  saved_valid;
  reg         saved0_strong;
  reg  [15:0] saved0_ha_re;
  reg  [15:0] saved0_ha_im;
  reg  [15:0] saved0_hb_re;
  reg  [15:0] saved0_hb_im;
  reg  [15:0] saved0_w_re;
  reg  [15:0] saved0_w_im;
  reg         saved1_strong;
  reg  [15:0] saved1_ha_re;
  reg  [15:0] saved1_ha_im;
  reg  [15:0] saved1_hb_re;
  reg  [15:0] saved1_hb_im;
  reg  [15:0] saved1_w_re;
  reg  [15:0] saved1_w_im;

  // pass start bank loads, bank 0 then bank 1
  reg         load_second;

  wire clear_saved = pass_load && (pass_load_pass == 2'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_second <= 1'b0;
      saved_valid <= 2'b00;
    end else begin
      load_second <= pass_load;
      if (clear_saved)
        saved_valid <= 2'b00;
      else if (save_write)
        saved_valid[work_seg[0]] <= 1'b1;
    end
  end

  wire saved0_clk;
  wire saved1_clk;

  cce_clock_gate u_saved0_gate (
    .clk         (clk),
    .enable      (save_write && !work_seg[0]),
    .scan_enable (scan_enable),
    .gated_clk   (saved0_clk)
  );

  cce_clock_gate u_saved1_gate (
    .clk         (clk),
    .enable      (save_write && work_seg[0]),
    .scan_enable (scan_enable),
    .gated_clk   (saved1_clk)
  );

  always @(posedge saved0_clk) begin
    saved0_strong <= b_stronger;
    saved0_ha_re  <= ha_re;
    saved0_ha_im  <= ha_im;
    saved0_hb_re  <= hb_re;
    saved0_hb_im  <= hb_im;
    saved0_w_re   <= weight_re;
    saved0_w_im   <= shift_out;
  end

  always @(posedge saved1_clk) begin
    saved1_strong <= b_stronger;
    saved1_ha_re  <= ha_re;
    saved1_ha_im  <= ha_im;
    saved1_hb_re  <= hb_re;
    saved1_hb_im  <= hb_im;
    saved1_w_re   <= weight_re;
    saved1_w_im   <= shift_out;
  end

  // weight set broadcast
  wire load_first = pass_load;
  wire load_any   = load_first || load_second;
  wire load_index = load_second;
  wire load_valid = load_index ? saved_valid[1] : saved_valid[0];
  // A P1 load clears the saved sets at its first edge, so the second load
  // already reads them invalid.
  wire load_keep  = load_valid && !clear_saved;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_we  <= 1'b0;
      bank_sel <= 1'b0;
    end else begin
      bank_we  <= load_any || bank_write;
      bank_sel <= load_any ? load_index : work_seg[0];
    end
  end

  wire ws_clk;

  cce_clock_gate u_ws_gate (
    .clk         (clk),
    .enable      (load_any || bank_write),
    .scan_enable (scan_enable),
    .gated_clk   (ws_clk)
  );

  always @(posedge ws_clk) begin
    if (load_any) begin
      ws_valid  <= load_keep;
      ws_strong <= load_keep && (load_index ? saved1_strong : saved0_strong);
      ws_ha_re  <= load_keep ? (load_index ? saved1_ha_re : saved0_ha_re) : 16'd0;
      ws_ha_im  <= load_keep ? (load_index ? saved1_ha_im : saved0_ha_im) : 16'd0;
      ws_hb_re  <= load_keep ? (load_index ? saved1_hb_re : saved0_hb_re) : 16'd0;
      ws_hb_im  <= load_keep ? (load_index ? saved1_hb_im : saved0_hb_im) : 16'd0;
      ws_w_re   <= load_keep ? (load_index ? saved1_w_re : saved0_w_re) : 16'd0;
      ws_w_im   <= load_keep ? (load_index ? saved1_w_im : saved0_w_im) : 16'd0;
    end else begin
      ws_valid  <= 1'b1;
      ws_strong <= b_stronger;
      ws_ha_re  <= ha_re;
      ws_ha_im  <= ha_im;
      ws_hb_re  <= hb_re;
      ws_hb_im  <= hb_im;
      ws_w_re   <= weight_re;
      ws_w_im   <= shift_out;
    end
  end

  // estimate record
  function [5:0] record_field;
    input [6:0] gain;
    begin
      if (gain[6:5] == 2'b01)
        record_field = 6'b011111;
      else if (gain[6:5] == 2'b10)
        record_field = 6'b100000;
      else
        record_field = gain[5:0];
    end
  endfunction

  wire record_clk;

  cce_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_push),
    .scan_enable (scan_enable),
    .gated_clk   (record_clk)
  );

  always @(posedge record_clk) begin
    rec_data[31:28] <= work_seg;
    rec_data[27]    <= solve_ok && b_stronger;
    rec_data[26]    <= !solve_ok;
    rec_data[25]    <= (work_seg == 4'd0);
    rec_data[24]    <= (work_seg == work_nseg_m1);
    rec_data[23:18] <= solve_ok ? record_field(ha_re[15:9]) : 6'd0;
    rec_data[17:12] <= solve_ok ? record_field(ha_im[15:9]) : 6'd0;
    rec_data[11:6]  <= solve_ok ? record_field(hb_re[15:9]) : 6'd0;
    rec_data[5:0]   <= solve_ok ? record_field(hb_im[15:9]) : 6'd0;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_push   <= 1'b0;
      solve_done <= 1'b0;
    end else begin
      rec_push   <= record_push;
      solve_done <= active && (step == STEP_DONE);
    end
  end

endmodule

`default_nettype wire
