// ---------------------------------------------------------------------------
// cce_eq_lane.v  Pilot strip, combining, slicer and rebuild lane
// ---------------------------------------------------------------------------
`default_nettype none

module cce_eq_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,

    input  wire        st_valid,
    input  wire [1:0]  st_pass,
    input  wire [3:0]  st_seg,
    input  wire        st_seg_first,
    input  wire        st_seg_last,
    input  wire        st_burst_first,
    input  wire        st_burst_last,
    input  wire [9:0]  st_word,
    input  wire        st_mod,
    input  wire [7:0]  st_ap,
    input  wire [7:0]  st_ad,
    input  wire [7:0]  r_i,
    input  wire [7:0]  r_q,
    input  wire [1:0]  pilot_a,
    input  wire [1:0]  pilot_b,

    input  wire        bank_we,
    input  wire        bank_sel,
    input  wire        ws_valid,
    input  wire        ws_strong,
    input  wire [15:0] ws_ha_re,
    input  wire [15:0] ws_ha_im,
    input  wire [15:0] ws_hb_re,
    input  wire [15:0] ws_hb_im,
    input  wire [15:0] ws_w_re,
    input  wire [15:0] ws_w_im,

    output wire        eq_next_valid,
    output wire [1:0]  eq_next_pass,
    output wire        eq_valid,
    output wire [1:0]  eq_pass,
    output wire [3:0]  eq_seg,
    output wire [9:0]  eq_word,
    output wire        eq_seg_first,
    output wire        eq_seg_last,
    output wire        eq_burst_first,
    output wire        eq_burst_last,
    output reg  [3:0]  eq_dec,
    output reg         eq_strong,
    output reg  [7:0]  eq_soft_i,
    output reg  [7:0]  eq_soft_q,
    output reg  [7:0]  eq_res_i,
    output reg  [7:0]  eq_res_q
);

    // A word on the stream appears on the eq outputs EQ_LATENCY cycles later.
    localparam EQ_LATENCY = 11;
    localparam TAG_WIDTH  = 20;
    localparam PARITY_BIT = 14;

    // =======================================================================
    // Weight banks
    // =======================================================================

    wire        bank0_valid;
    wire        bank0_strong;
    wire [15:0] bank0_ha_re;
    wire [15:0] bank0_ha_im;
    wire [15:0] bank0_hb_re;
    wire [15:0] bank0_hb_im;
    wire [15:0] bank0_w_re;
    wire [15:0] bank0_w_im;
    wire        bank1_valid;
    wire        bank1_strong;
    wire [15:0] bank1_ha_re;
    wire [15:0] bank1_ha_im;
    wire [15:0] bank1_hb_re;
    wire [15:0] bank1_hb_im;
    wire [15:0] bank1_w_re;
    wire [15:0] bank1_w_im;

    cce_eq_bank u_bank0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .load        (bank_we & ~bank_sel),
        .ws_valid    (ws_valid),
        .ws_strong   (ws_strong),
        .ws_ha_re    (ws_ha_re),
        .ws_ha_im    (ws_ha_im),
        .ws_hb_re    (ws_hb_re),
        .ws_hb_im    (ws_hb_im),
        .ws_w_re     (ws_w_re),
        .ws_w_im     (ws_w_im),
        .set_valid   (bank0_valid),
        .set_strong  (bank0_strong),
        .set_ha_re   (bank0_ha_re),
        .set_ha_im   (bank0_ha_im),
        .set_hb_re   (bank0_hb_re),
        .set_hb_im   (bank0_hb_im),
        .set_w_re    (bank0_w_re),
        .set_w_im    (bank0_w_im)
    );

    cce_eq_bank u_bank1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .load        (bank_we & bank_sel),
        .ws_valid    (ws_valid),
        .ws_strong   (ws_strong),
        .ws_ha_re    (ws_ha_re),
        .ws_ha_im    (ws_ha_im),
        .ws_hb_re    (ws_hb_re),
        .ws_hb_im    (ws_hb_im),
        .ws_w_re     (ws_w_re),
        .ws_w_im     (ws_w_im),
        .set_valid   (bank1_valid),
        .set_strong  (bank1_strong),
        .set_ha_re   (bank1_ha_re),
        .set_ha_im   (bank1_ha_im),
        .set_hb_re   (bank1_hb_re),
        .set_hb_im   (bank1_hb_im),
        .set_w_re    (bank1_w_re),
        .set_w_im    (bank1_w_im)
    );

    // =======================================================================
    // Pipeline control
    // =======================================================================

    reg  [EQ_LATENCY-1:0] valid_line;
    wire                  pipe_busy;
    wire                  pipe_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_line <= {EQ_LATENCY{1'b0}};
        end else begin
            valid_line <= {valid_line[EQ_LATENCY-2:0], st_valid};
        end
    end

    // The datapath only moves while a word is in flight.
    assign pipe_busy = st_valid | (|valid_line[EQ_LATENCY-2:0]);

    cce_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (pipe_busy),
        .scan_enable (scan_enable),
        .gated_clk   (pipe_clk)
    );

    // word tags
    reg  [TAG_WIDTH*EQ_LATENCY-1:0] tag_line;
    wire [TAG_WIDTH-1:0]            st_tag;

    assign st_tag = {st_pass, st_seg, st_word, st_seg_first, st_seg_last, st_burst_first, st_burst_last};

    always @(posedge pipe_clk) begin
        tag_line <= {tag_line[TAG_WIDTH*(EQ_LATENCY-1)-1:0], st_tag};
    end

    // the word one stage ahead of the outputs
    assign eq_next_valid = valid_line[EQ_LATENCY-2];
    assign eq_next_pass  = tag_line[TAG_WIDTH*(EQ_LATENCY-1)-1 -: 2];

    assign eq_valid = valid_line[EQ_LATENCY-1];
    assign {eq_pass, eq_seg, eq_word, eq_seg_first, eq_seg_last, eq_burst_first, eq_burst_last} = tag_line[TAG_WIDTH*EQ_LATENCY-1 -: TAG_WIDTH];

    // Every stage that reads a bank takes the parity of its own word, because
    // a bank can be reloaded while the other segment's words are in flight.
    wire combine_parity = tag_line[TAG_WIDTH*3+PARITY_BIT];
    wire slice_parity   = tag_line[TAG_WIDTH*6+PARITY_BIT];

    // modulation and data amplitude, stages 1 to 7
    reg  [62:0] burst_line;
    wire        slice_mod;
    wire [7:0]  slice_ad;

    always @(posedge pipe_clk) begin
        burst_line <= {burst_line[53:0], st_mod, st_ad};
    end

    assign slice_mod = burst_line[62];
    assign slice_ad  = burst_line[61:54];

    // =======================================================================
    // Stage 1: gain capture
    // =======================================================================

    // The stream word and its gains are registered before the reference
    // sums, which would not fit behind the bank select in one cycle.

    // Bits below a kept field only carry into it.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] pilot_scaled = {6'd0, st_ap} * 14'd45;
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [15:0] capture_ha_re;
    reg  [15:0] capture_ha_im;
    reg  [15:0] capture_hb_re;
    reg  [15:0] capture_hb_im;
    reg  [1:0]  capture_pilot_a;
    reg  [1:0]  capture_pilot_b;
    reg  [7:0]  capture_scale;
    reg         capture_round;
    reg  [7:0]  capture_r_i;
    reg  [7:0]  capture_r_q;

    always @(posedge pipe_clk) begin
        capture_ha_re   <= st_seg[0] ? bank1_ha_re : bank0_ha_re;
        capture_ha_im   <= st_seg[0] ? bank1_ha_im : bank0_ha_im;
        capture_hb_re   <= st_seg[0] ? bank1_hb_re : bank0_hb_re;
        capture_hb_im   <= st_seg[0] ? bank1_hb_im : bank0_hb_im;
        capture_pilot_a <= pilot_a;
        capture_pilot_b <= pilot_b;
        capture_scale   <= pilot_scaled[13:6];
        capture_round   <= |st_ap[5:0];
        capture_r_i     <= r_i;
        capture_r_q     <= r_q;
    end

    // =======================================================================
    // Stage 2: reference sums
    // =======================================================================

    // With s = +-1 and n = 1 where a pilot component is negative, the pilot
    // reference is q = P s - e n, where P = (a_p 45) >>> 6 and e is set when
    // a_p 45 is not a multiple of 64. The strip h_A q_A + h_B q_B then needs
    // only the sums U = h_A s_A + h_B s_B and V = h_A n_A + h_B n_B and two
    // multiplies by P.
    wire [18:0] ha_re_wide = {{3{capture_ha_re[15]}}, capture_ha_re};
    wire [18:0] ha_im_wide = {{3{capture_ha_im[15]}}, capture_ha_im};
    wire [18:0] hb_re_wide = {{3{capture_hb_re[15]}}, capture_hb_re};
    wire [18:0] hb_im_wide = {{3{capture_hb_im[15]}}, capture_hb_im};

    // negation as inversion plus carry
    wire        a_re_flip = capture_pilot_a[0];
    wire        a_im_flip = capture_pilot_a[1];
    wire        a_im_keep = ~capture_pilot_a[1];
    wire        b_re_flip = capture_pilot_b[0];
    wire        b_im_flip = capture_pilot_b[1];
    wire        b_im_keep = ~capture_pilot_b[1];
    wire [2:0]  u_re_carry = {2'd0, a_re_flip} + {2'd0, a_im_keep} + {2'd0, b_re_flip} + {2'd0, b_im_keep};
    wire [2:0]  u_im_carry = {2'd0, a_im_flip} + {2'd0, a_re_flip} + {2'd0, b_im_flip} + {2'd0, b_re_flip};

    wire [18:0] u_re = (ha_re_wide ^ {19{a_re_flip}})
                     + (ha_im_wide ^ {19{a_im_keep}})
                     + (hb_re_wide ^ {19{b_re_flip}})
                     + (hb_im_wide ^ {19{b_im_keep}})
                     + {16'd0, u_re_carry};
    wire [18:0] u_im = (ha_re_wide ^ {19{a_im_flip}})
                     + (ha_im_wide ^ {19{a_re_flip}})
                     + (hb_re_wide ^ {19{b_im_flip}})
                     + (hb_im_wide ^ {19{b_re_flip}})
                     + {16'd0, u_im_carry};

    wire [18:0] v_re = (ha_re_wide & {19{a_re_flip}})
                     - (ha_im_wide & {19{a_im_flip}})
                     + (hb_re_wide & {19{b_re_flip}})
                     - (hb_im_wide & {19{b_im_flip}});
    wire [18:0] v_im = (ha_re_wide & {19{a_im_flip}})
                     + (ha_im_wide & {19{a_re_flip}})
                     + (hb_re_wide & {19{b_im_flip}})
                     + (hb_im_wide & {19{b_re_flip}});

    reg  [18:0] ref_u_re;
    reg  [18:0] ref_u_im;
    reg  [18:0] ref_v_re;
    reg  [18:0] ref_v_im;
    reg  [7:0]  ref_scale;
    reg         ref_round;
    reg  [7:0]  ref_r_i;
    reg  [7:0]  ref_r_q;

    always @(posedge pipe_clk) begin
        ref_u_re  <= u_re;
        ref_u_im  <= u_im;
        ref_v_re  <= v_re;
        ref_v_im  <= v_im;
        ref_scale <= capture_scale;
        ref_round <= capture_round;
        ref_r_i   <= capture_r_i;
        ref_r_q   <= capture_r_q;
    end

    // =======================================================================
    // Stage 3: strip products
    // =======================================================================

    wire signed [18:0] u_re_signed  = ref_u_re;
    wire signed [18:0] u_im_signed  = ref_u_im;
    wire signed [8:0]  pilot_signed = {1'b0, ref_scale};

    reg  signed [25:0] strip_prod_re;
    reg  signed [25:0] strip_prod_im;
    reg  signed [18:0] strip_fix_re;
    reg  signed [18:0] strip_fix_im;
    reg  [7:0]         strip_r_i;
    reg  [7:0]         strip_r_q;

    always @(posedge pipe_clk) begin
        strip_prod_re <= u_re_signed * pilot_signed;
        strip_prod_im <= u_im_signed * pilot_signed;
        strip_fix_re  <= ref_round ? ref_v_re : 19'd0;
        strip_fix_im  <= ref_round ? ref_v_im : 19'd0;
        strip_r_i     <= ref_r_i;
        strip_r_q     <= ref_r_q;
    end

    // =======================================================================
    // Stage 4: pilot strip
    // =======================================================================

    wire signed [26:0] r_i_shifted = {{6{strip_r_i[7]}}, strip_r_i, 13'd0};
    wire signed [26:0] r_q_shifted = {{6{strip_r_q[7]}}, strip_r_q, 13'd0};
    wire signed [26:0] prod_re_wide = {{1{strip_prod_re[25]}}, strip_prod_re};
    wire signed [26:0] prod_im_wide = {{1{strip_prod_im[25]}}, strip_prod_im};
    wire signed [26:0] fix_re_wide = {{8{strip_fix_re[18]}}, strip_fix_re};
    wire signed [26:0] fix_im_wide = {{8{strip_fix_im[18]}}, strip_fix_im};

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [26:0] strip_sum_re = r_i_shifted - prod_re_wide + fix_re_wide;
    wire signed [26:0] strip_sum_im = r_q_shifted - prod_im_wide + fix_im_wide;
    /* verilator lint_on UNUSEDSIGNAL */

    // saturate to 13 bits
    wire        strip_over_re = strip_sum_re[26:22] != {5{strip_sum_re[22]}};
    wire        strip_over_im = strip_sum_im[26:22] != {5{strip_sum_im[22]}};
    wire [12:0] strip_y_re = strip_over_re ? {strip_sum_re[26], {12{~strip_sum_re[26]}}} : strip_sum_re[22:10];
    wire [12:0] strip_y_im = strip_over_im ? {strip_sum_im[26], {12{~strip_sum_im[26]}}} : strip_sum_im[22:10];

    reg  [12:0] stripped_re;
    reg  [12:0] stripped_im;

    always @(posedge pipe_clk) begin
        stripped_re <= strip_y_re;
        stripped_im <= strip_y_im;
    end

    // stripped sample, stages 5 to 10
    reg  [155:0] stripped_line;
    wire [12:0]  residual_y_re;
    wire [12:0]  residual_y_im;

    always @(posedge pipe_clk) begin
        stripped_line <= {stripped_line[129:0], stripped_im, stripped_re};
    end

    assign residual_y_re = stripped_line[142:130];
    assign residual_y_im = stripped_line[155:143];

    // =======================================================================
    // Stage 5: combining products
    // =======================================================================

    // y is split into a signed high part and a 7-bit low part so that each
    // product fits one stage.
    wire signed [15:0] w_re = combine_parity ? bank1_w_re : bank0_w_re;
    wire signed [15:0] w_im = combine_parity ? bank1_w_im : bank0_w_im;
    wire signed [7:0]  y_re_low  = {1'b0, stripped_re[6:0]};
    wire signed [5:0]  y_re_high = stripped_re[12:7];
    wire signed [7:0]  y_im_low  = {1'b0, stripped_im[6:0]};
    wire signed [5:0]  y_im_high = stripped_im[12:7];

    reg  signed [22:0] product_re_re_low;
    reg  signed [21:0] product_re_re_high;
    reg  signed [22:0] product_im_im_low;
    reg  signed [21:0] product_im_im_high;
    reg  signed [22:0] product_re_im_low;
    reg  signed [21:0] product_re_im_high;
    reg  signed [22:0] product_im_re_low;
    reg  signed [21:0] product_im_re_high;

    always @(posedge pipe_clk) begin
        product_re_re_low  <= w_re * y_re_low;
        product_re_re_high <= w_re * y_re_high;
        product_im_im_low  <= w_im * y_im_low;
        product_im_im_high <= w_im * y_im_high;
        product_re_im_low  <= w_re * y_im_low;
        product_re_im_high <= w_re * y_im_high;
        product_im_re_low  <= w_im * y_re_low;
        product_im_re_high <= w_im * y_re_high;
    end

    // =======================================================================
    // Stage 6: combining sums
    // =======================================================================

    wire signed [29:0] re_re_high = {{1{product_re_re_high[21]}}, product_re_re_high, 7'd0};
    wire signed [29:0] im_im_high = {{1{product_im_im_high[21]}}, product_im_im_high, 7'd0};
    wire signed [29:0] re_im_high = {{1{product_re_im_high[21]}}, product_re_im_high, 7'd0};
    wire signed [29:0] im_re_high = {{1{product_im_re_high[21]}}, product_im_re_high, 7'd0};
    wire signed [29:0] re_re_low  = {{7{product_re_re_low[22]}}, product_re_re_low};
    wire signed [29:0] im_im_low  = {{7{product_im_im_low[22]}}, product_im_im_low};
    wire signed [29:0] re_im_low  = {{7{product_re_im_low[22]}}, product_re_im_low};
    wire signed [29:0] im_re_low  = {{7{product_im_re_low[22]}}, product_im_re_low};

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [29:0] combine_sum_re = re_re_high + re_re_low - im_im_high - im_im_low;
    wire signed [29:0] combine_sum_im = re_im_high + re_im_low + im_re_high + im_re_low;
    /* verilator lint_on UNUSEDSIGNAL */

    // saturate to 10 bits
    wire       combine_over_re = combine_sum_re[29:22] != {8{combine_sum_re[22]}};
    wire       combine_over_im = combine_sum_im[29:22] != {8{combine_sum_im[22]}};
    wire [9:0] combine_z_re = combine_over_re ? {combine_sum_re[29], {9{~combine_sum_re[29]}}} : combine_sum_re[22:13];
    wire [9:0] combine_z_im = combine_over_im ? {combine_sum_im[29], {9{~combine_sum_im[29]}}} : combine_sum_im[22:13];

    reg  [9:0] combined_re;
    reg  [9:0] combined_im;

    always @(posedge pipe_clk) begin
        combined_re <= combine_z_re;
        combined_im <= combine_z_im;
    end

    // =======================================================================
    // Stage 7: soft symbol and magnitudes
    // =======================================================================

    wire       soft_over_re = combined_re[9:7] != {3{combined_re[7]}};
    wire       soft_over_im = combined_im[9:7] != {3{combined_im[7]}};
    wire [7:0] soft_re = soft_over_re ? {combined_re[9], {7{~combined_re[9]}}} : combined_re[7:0];
    wire [7:0] soft_im = soft_over_im ? {combined_im[9], {7{~combined_im[9]}}} : combined_im[7:0];

    reg  [7:0] soft_i;
    reg  [7:0] soft_q;
    reg  [9:0] magnitude_re;
    reg  [9:0] magnitude_im;
    reg        negative_re;
    reg        negative_im;

    always @(posedge pipe_clk) begin
        soft_i       <= soft_re;
        soft_q       <= soft_im;
        magnitude_re <= combined_re[9] ? 10'd0 - combined_re : combined_re;
        magnitude_im <= combined_im[9] ? 10'd0 - combined_im : combined_im;
        negative_re  <= combined_re[9];
        negative_im  <= combined_im[9];
    end

    // soft symbol, stages 8 to 10
    reg  [47:0] soft_line;

    always @(posedge pipe_clk) begin
        soft_line <= {soft_line[31:0], soft_q, soft_i};
    end

    // =======================================================================
    // Stage 8: slicer
    // =======================================================================

    wire [14:0] scaled_re = magnitude_re * 6'd53;
    wire [14:0] scaled_im = magnitude_im * 6'd53;
    wire [16:0] raised_re = {magnitude_re, 7'd0};
    wire [16:0] raised_im = {magnitude_im, 7'd0};
    wire        near_real = raised_im < {2'd0, scaled_re};
    wire        near_imag = raised_re < {2'd0, scaled_im};

    wire [2:0]  quadrant_index = {negative_im, negative_re ^ negative_im, 1'b1};
    wire [2:0]  psk8_index = near_real ? {negative_re, 2'b00}
                           : near_imag ? {negative_im, 2'b10}
                           : quadrant_index;
    wire [2:0]  slice_index = slice_mod ? psk8_index : quadrant_index;

    // strong user's gain
    wire        set_valid  = slice_parity ? bank1_valid : bank0_valid;
    wire        set_strong = slice_parity ? bank1_strong : bank0_strong;
    wire [15:0] set_ha_re  = slice_parity ? bank1_ha_re : bank0_ha_re;
    wire [15:0] set_ha_im  = slice_parity ? bank1_ha_im : bank0_ha_im;
    wire [15:0] set_hb_re  = slice_parity ? bank1_hb_re : bank0_hb_re;
    wire [15:0] set_hb_im  = slice_parity ? bank1_hb_im : bank0_hb_im;

    // data reference scale, as for the pilot
    /* verilator lint_off UNUSEDSIGNAL */
    wire [13:0] data_scaled = {6'd0, slice_ad} * 14'd45;
    /* verilator lint_on UNUSEDSIGNAL */

    reg  [2:0]  decision;
    reg         decision_valid;
    reg         decision_strong;
    reg  [15:0] strong_re;
    reg  [15:0] strong_im;
    reg  [7:0]  diagonal_scale;
    reg         diagonal_round;
    reg  [7:0]  axis_scale;

    always @(posedge pipe_clk) begin
        decision        <= slice_index;
        decision_valid  <= set_valid;
        decision_strong <= set_strong;
        strong_re       <= set_strong ? set_hb_re : set_ha_re;
        strong_im       <= set_strong ? set_hb_im : set_ha_im;
        diagonal_scale  <= data_scaled[13:6];
        diagonal_round  <= |slice_ad[5:0];
        axis_scale      <= slice_ad;
    end

    // decision, stages 9 and 10
    reg  [9:0] decision_line;

    always @(posedge pipe_clk) begin
        decision_line <= {decision_line[4:0], decision_strong, decision_valid, decision};
    end

    // =======================================================================
    // Stage 9: rebuild terms
    // =======================================================================

    // The data reference is t = M c - f n, with c the unit point (+-1, 0 per
    // component), M = a_d on the axes and (a_d 45) >>> 6 on the diagonals,
    // and the rounding term f n on the diagonals only.
    reg real_on;
    reg real_negative;
    reg imag_on;
    reg imag_negative;

    always @(*) begin
        case (decision)
            3'd0:    {real_on, real_negative, imag_on, imag_negative} = 4'b1000;
            3'd1:    {real_on, real_negative, imag_on, imag_negative} = 4'b1010;
            3'd2:    {real_on, real_negative, imag_on, imag_negative} = 4'b0010;
            3'd3:    {real_on, real_negative, imag_on, imag_negative} = 4'b1110;
            3'd4:    {real_on, real_negative, imag_on, imag_negative} = 4'b1100;
            3'd5:    {real_on, real_negative, imag_on, imag_negative} = 4'b1111;
            3'd6:    {real_on, real_negative, imag_on, imag_negative} = 4'b0011;
            default: {real_on, real_negative, imag_on, imag_negative} = 4'b1011;
        endcase
    end

    wire [17:0] hs_re_wide = {{2{strong_re[15]}}, strong_re};
    wire [17:0] hs_im_wide = {{2{strong_im[15]}}, strong_im};
    wire        imag_positive = ~imag_negative;

    // x = h_s c
    wire [17:0] x_re = ((hs_re_wide & {18{real_on}}) ^ {18{real_negative}})
                     + ((hs_im_wide & {18{imag_on}}) ^ {18{imag_positive}})
                     + {17'd0, real_negative}
                     + {17'd0, imag_positive};
    wire [17:0] x_im = ((hs_re_wide & {18{imag_on}}) ^ {18{imag_negative}})
                     + ((hs_im_wide & {18{real_on}}) ^ {18{real_negative}})
                     + {17'd0, imag_negative}
                     + {17'd0, real_negative};

    // f h_s n
    wire        fix_real = diagonal_round & decision[0] & real_negative;
    wire        fix_imag = diagonal_round & decision[0] & imag_negative;
    wire [17:0] fix_re = (hs_re_wide & {18{fix_real}}) - (hs_im_wide & {18{fix_imag}});
    wire [17:0] fix_im = (hs_re_wide & {18{fix_imag}}) + (hs_im_wide & {18{fix_real}});

    reg  [17:0] rebuild_x_re;
    reg  [17:0] rebuild_x_im;
    reg  [17:0] rebuild_fix_re;
    reg  [17:0] rebuild_fix_im;
    reg  [7:0]  rebuild_scale;

    always @(posedge pipe_clk) begin
        rebuild_x_re   <= x_re;
        rebuild_x_im   <= x_im;
        rebuild_fix_re <= fix_re;
        rebuild_fix_im <= fix_im;
        rebuild_scale  <= decision[0] ? diagonal_scale : axis_scale;
    end

    // =======================================================================
    // Stage 10: rebuild products
    // =======================================================================

    wire signed [17:0] x_re_signed   = rebuild_x_re;
    wire signed [17:0] x_im_signed   = rebuild_x_im;
    wire signed [8:0]  rebuild_signed = {1'b0, rebuild_scale};

    reg  signed [24:0] rebuild_prod_re;
    reg  signed [24:0] rebuild_prod_im;
    reg  signed [17:0] residual_fix_re;
    reg  signed [17:0] residual_fix_im;

    always @(posedge pipe_clk) begin
        rebuild_prod_re <= x_re_signed * rebuild_signed;
        rebuild_prod_im <= x_im_signed * rebuild_signed;
        residual_fix_re <= rebuild_fix_re;
        residual_fix_im <= rebuild_fix_im;
    end

    // =======================================================================
    // Stage 11: residual and outputs
    // =======================================================================

    wire signed [25:0] y_re_shifted = {{3{residual_y_re[12]}}, residual_y_re, 10'd0};
    wire signed [25:0] y_im_shifted = {{3{residual_y_im[12]}}, residual_y_im, 10'd0};
    wire signed [25:0] rebuild_re_wide = {{1{rebuild_prod_re[24]}}, rebuild_prod_re};
    wire signed [25:0] rebuild_im_wide = {{1{rebuild_prod_im[24]}}, rebuild_prod_im};
    wire signed [25:0] residual_fix_re_wide = {{8{residual_fix_re[17]}}, residual_fix_re};
    wire signed [25:0] residual_fix_im_wide = {{8{residual_fix_im[17]}}, residual_fix_im};

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [25:0] residual_sum_re = y_re_shifted - rebuild_re_wide + residual_fix_re_wide;
    wire signed [25:0] residual_sum_im = y_im_shifted - rebuild_im_wide + residual_fix_im_wide;
    /* verilator lint_on UNUSEDSIGNAL */

    // saturate to 8 bits
    wire       residual_over_re = residual_sum_re[25:20] != {6{residual_sum_re[20]}};
    wire       residual_over_im = residual_sum_im[25:20] != {6{residual_sum_im[20]}};
    wire [7:0] residual_re = residual_over_re ? {residual_sum_re[25], {7{~residual_sum_re[25]}}} : residual_sum_re[20:13];
    wire [7:0] residual_im = residual_over_im ? {residual_sum_im[25], {7{~residual_sum_im[25]}}} : residual_sum_im[20:13];

    always @(posedge pipe_clk) begin
        eq_res_i  <= residual_re;
        eq_res_q  <= residual_im;
        eq_soft_i <= soft_line[39:32];
        eq_soft_q <= soft_line[47:40];
        eq_dec    <= decision_line[8:5];
        eq_strong <= decision_line[9];
    end

endmodule

`default_nettype wire
