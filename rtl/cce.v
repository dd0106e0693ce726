// ---------------------------------------------------------------------------
// cce.v  Cochannel channel estimator top level
// ---------------------------------------------------------------------------
`default_nettype none

module cce (
  input  wire        core_clk,
  input  wire        core_rst_n,

  // Samples
  input  wire        smp_valid,
  output wire        smp_ready,
  input  wire [7:0]  smp_i,
  input  wire [7:0]  smp_q,
  input  wire        smp_first,
  input  wire        smp_last,
  input  wire        smp_mod,

  // Symbols
  output wire        sym_valid,
  input  wire        sym_ready,
  output wire [63:0] sym_data,
  output wire        sym_first,
  output wire        sym_last,
  output wire        sym_user,

  // Estimate records
  output wire        est_valid,
  input  wire        est_ready,
  output wire [31:0] est_data,

  // Register ring
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire [1:0]  ring_id,
  input  wire        ring_in_frame,
  input  wire [7:0]  ring_in_data,
  output wire        ring_out_frame,
  output wire [7:0]  ring_out_data,

  // Scan
  input  wire        scan_enable,
  input  wire        scan_mode,
  // The chains are stitched by the flow after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [8:0]  scan_out
);

  // A sample read reaches the symbol queue 15 cycles after it is issued
  // (3 to the stream, 11 through the equalizer, 1 into the queue). Two more
  // entries cover the credit's return through the queue's pop, so that P3
  // reads one word per cycle while sym_ready is high. This must follow the
  // equalizer's EQ_LATENCY.
  localparam SYM_DEPTH = 17;

  assign scan_out = 9'd0;

  // ===========================================================================
  // Resets
  // ===========================================================================

  wire rst_n;
  wire ring_reset_n;

  cce_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n)
  );

  cce_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // ===========================================================================
  // Interconnect
  // ===========================================================================

  // Configuration and events
  wire        cfg_valid;
  wire        cfg_run;
  wire [2:0]  cfg_split;
  wire        ev_cut;
  wire        ev_length;
  wire        ev_framing;
  wire        burst_done;
  wire        core_idle;

  // Pilot writes
  wire        pilot_we;
  wire [7:0]  pilot_waddr;
  wire [31:0] pilot_wdata;

  // Ring and crossing
  wire        ring_run;
  wire [2:0]  ring_split;
  wire        pilot_start;
  wire [7:0]  pilot_address;
  wire [31:0] pilot_data;
  wire        pilot_busy;
  wire        status_clear;
  wire        status_idle;
  wire [3:0]  status_sticky;
  wire        burst_event;
  wire        cut_event;

  // Burst buffers
  wire [3:0]  smp_wr_en;
  wire [8:0]  smp_wr_addr;
  wire [31:0] smp_wr_data;
  wire [1:0]  buf_full;
  wire [11:0] buf_len0;
  wire [11:0] buf_len1;
  wire [1:0]  buf_mod;
  wire [2:0]  buf_split0;
  wire [2:0]  buf_split1;
  wire [1:0]  buf_release;
  wire        sample_buffer_busy;

  // Memory reads and decision writes
  wire [3:0]  smp_rd_en;
  wire [8:0]  smp_rd_addr;
  wire [31:0] smp_e0_rd_data;
  wire [31:0] smp_o0_rd_data;
  wire [31:0] smp_e1_rd_data;
  wire [31:0] smp_o1_rd_data;
  wire        pilot_rd_en;
  wire [7:0]  pilot_rd_addr;
  wire [31:0] pilot_rd_data;
  wire        dec0_rd_en;
  wire        dec1_rd_en;
  wire [7:0]  dec_rd_addr;
  wire [31:0] dec0_rd_data;
  wire [31:0] dec1_rd_data;
  wire        dec0_wr_en;
  wire        dec1_wr_en;
  wire [7:0]  dec_wr_addr;
  wire [31:0] dec_wr_data;
  wire        sequencer_busy;

  // Stream
  wire        st_valid;
  wire [1:0]  st_pass;
  wire [3:0]  st_seg;
  wire        st_seg_first;
  wire        st_seg_last;
  wire        st_burst_first;
  wire        st_burst_last;
  wire [3:0]  st_nseg_m1;
  wire [9:0]  st_word;
  wire        st_mod;
  wire [7:0]  st_ap;
  wire [7:0]  st_ad;
  wire        st_strong;
  wire [31:0] st_sample;
  wire [3:0]  st_pilot_a;
  wire [3:0]  st_pilot_b;
  wire [7:0]  st_dec;

  // Correlator drains
  wire        lane0_drain_valid;
  wire [1:0]  lane0_drain_pass;
  wire [3:0]  lane0_drain_seg;
  wire [3:0]  lane0_drain_nseg_m1;
  wire [23:0] lane0_drain_ca_re;
  wire [23:0] lane0_drain_ca_im;
  wire [23:0] lane0_drain_cb_re;
  wire [23:0] lane0_drain_cb_im;
  wire [23:0] lane0_drain_g11;
  wire [23:0] lane0_drain_g22;
  wire [23:0] lane0_drain_g12_re;
  wire [23:0] lane0_drain_g12_im;
  wire        lane1_drain_valid;
  wire [1:0]  lane1_drain_pass;
  wire [3:0]  lane1_drain_seg;
  wire [3:0]  lane1_drain_nseg_m1;
  wire [23:0] lane1_drain_ca_re;
  wire [23:0] lane1_drain_ca_im;
  wire [23:0] lane1_drain_cb_re;
  wire [23:0] lane1_drain_cb_im;
  wire [23:0] lane1_drain_g11;
  wire [23:0] lane1_drain_g22;
  wire [23:0] lane1_drain_g12_re;
  wire [23:0] lane1_drain_g12_im;

  // Solver
  wire        pass_load;
  wire [1:0]  pass_load_pass;
  wire        hold_busy;
  wire        solver_busy;
  wire        solve_done;
  wire [1:0]  solve_pass;
  wire [3:0]  solve_seg;
  wire        bank_we;
  wire        bank_sel;
  wire        ws_valid;
  wire        ws_strong;
  wire [15:0] ws_ha_re;
  wire [15:0] ws_ha_im;
  wire [15:0] ws_hb_re;
  wire [15:0] ws_hb_im;
  wire [15:0] ws_w_re;
  wire [15:0] ws_w_im;
  wire        rec_push;
  wire [31:0] rec_data;

  // Equalizer results
  wire        eq_next_valid;
  wire [1:0]  eq_next_pass;
  wire        eq_valid;
  wire [1:0]  eq_pass;
  wire [3:0]  eq_seg;
  wire [9:0]  eq_word;
  wire        eq_seg_last;
  wire        eq_burst_first;
  wire        eq_burst_last;
  wire        eq_strong;
  wire [3:0]  eq_dec_lane0;
  wire [3:0]  eq_dec_lane1;
  wire [7:0]  lane0_soft_i;
  wire [7:0]  lane0_soft_q;
  wire [7:0]  lane0_res_i;
  wire [7:0]  lane0_res_q;
  wire [7:0]  lane1_soft_i;
  wire [7:0]  lane1_soft_q;
  wire [7:0]  lane1_res_i;
  wire [7:0]  lane1_res_q;

  // Both equalizer lanes carry the same tag, so lane 1's copy and the
  // segment-first flag are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  wire        eq_seg_first;
  wire        lane1_eq_next_valid;
  wire [1:0]  lane1_eq_next_pass;
  wire        lane1_eq_valid;
  wire [1:0]  lane1_eq_pass;
  wire [3:0]  lane1_eq_seg;
  wire [9:0]  lane1_eq_word;
  wire        lane1_eq_seg_first;
  wire        lane1_eq_seg_last;
  wire        lane1_eq_burst_first;
  wire        lane1_eq_burst_last;
  wire        lane1_eq_strong;
  /* verilator lint_on UNUSEDSIGNAL */

  // Output side
  wire        sym_pop;
  wire        est_pop;
  wire        out_format_empty;

  // ===========================================================================
  // Idle
  // ===========================================================================

  assign core_idle = ~sample_buffer_busy & ~sequencer_busy & ~solver_busy & out_format_empty & ~cfg_run;

  // ===========================================================================
  // Register ring and crossings
  // ===========================================================================

  cce_ring u_ring (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_id        (ring_id),
    .ring_in_frame  (ring_in_frame),
    .ring_in_data   (ring_in_data),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data),
    .ring_run       (ring_run),
    .ring_split     (ring_split),
    .pilot_start    (pilot_start),
    .pilot_address  (pilot_address),
    .pilot_data     (pilot_data),
    .pilot_busy     (pilot_busy),
    .status_clear   (status_clear),
    .status_idle    (status_idle),
    .status_sticky  (status_sticky),
    .burst_event    (burst_event),
    .cut_event      (cut_event)
  );

  cce_ring_cdc u_ring_cdc (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_reset_n),
    .scan_enable   (scan_enable),
    .ring_run      (ring_run),
    .ring_split    (ring_split),
    .pilot_start   (pilot_start),
    .pilot_address (pilot_address),
    .pilot_data    (pilot_data),
    .pilot_busy    (pilot_busy),
    .status_clear  (status_clear),
    .status_idle   (status_idle),
    .status_sticky (status_sticky),
    .burst_event   (burst_event),
    .cut_event     (cut_event),
    .core_idle     (core_idle),
    .ev_cut        (ev_cut),
    .ev_length     (ev_length),
    .ev_framing    (ev_framing),
    .ev_burst_done (burst_done),
    .cfg_valid     (cfg_valid),
    .cfg_run       (cfg_run),
    .cfg_split     (cfg_split),
    .pilot_we      (pilot_we),
    .pilot_waddr   (pilot_waddr),
    .pilot_wdata   (pilot_wdata)
  );

  // ===========================================================================
  // Sample input
  // ===========================================================================

  cce_sample_buffer u_sample_buffer (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .smp_valid   (smp_valid),
    .smp_ready   (smp_ready),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_first   (smp_first),
    .smp_last    (smp_last),
    .smp_mod     (smp_mod),
    .cfg_valid   (cfg_valid),
    .cfg_run     (cfg_run),
    .cfg_split   (cfg_split),
    .smp_wr_en   (smp_wr_en),
    .smp_wr_addr (smp_wr_addr),
    .smp_wr_data (smp_wr_data),
    .buf_full    (buf_full),
    .buf_len0    (buf_len0),
    .buf_len1    (buf_len1),
    .buf_mod     (buf_mod),
    .buf_split0  (buf_split0),
    .buf_split1  (buf_split1),
    .buf_release (buf_release),
    .ev_cut      (ev_cut),
    .ev_length   (ev_length),
    .ev_framing  (ev_framing),
    .busy        (sample_buffer_busy)
  );

  // ===========================================================================
  // Memories
  // ===========================================================================

  cce_sram_512x32 u_smp_e0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .rd_en       (smp_rd_en[0]),
    .rd_addr     (smp_rd_addr),
    .wr_en       (smp_wr_en[0]),
    .wr_addr     (smp_wr_addr),
    .wr_data     (smp_wr_data),
    .rd_data     (smp_e0_rd_data)
  );

  cce_sram_512x32 u_smp_o0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .rd_en       (smp_rd_en[1]),
    .rd_addr     (smp_rd_addr),
    .wr_en       (smp_wr_en[1]),
    .wr_addr     (smp_wr_addr),
    .wr_data     (smp_wr_data),
    .rd_data     (smp_o0_rd_data)
  );

  cce_sram_512x32 u_smp_e1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .rd_en       (smp_rd_en[2]),
    .rd_addr     (smp_rd_addr),
    .wr_en       (smp_wr_en[2]),
    .wr_addr     (smp_wr_addr),
    .wr_data     (smp_wr_data),
    .rd_data     (smp_e1_rd_data)
  );

  cce_sram_512x32 u_smp_o1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .rd_en       (smp_rd_en[3]),
    .rd_addr     (smp_rd_addr),
    .wr_en       (smp_wr_en[3]),
    .wr_addr     (smp_wr_addr),
    .wr_data     (smp_wr_data),
    .rd_data     (smp_o1_rd_data)
  );

  cce_sram_256x32 u_pilot (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .rd_en       (pilot_rd_en),
    .rd_addr     (pilot_rd_addr),
    .wr_en       (pilot_we),
    .wr_addr     (pilot_waddr),
    .wr_data     (pilot_wdata),
    .rd_data     (pilot_rd_data)
  );

  cce_sram_256x32 u_dec0 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .rd_en       (dec0_rd_en),
    .rd_addr     (dec_rd_addr),
    .wr_en       (dec0_wr_en),
    .wr_addr     (dec_wr_addr),
    .wr_data     (dec_wr_data),
    .rd_data     (dec0_rd_data)
  );

  cce_sram_256x32 u_dec1 (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .rd_en       (dec1_rd_en),
    .rd_addr     (dec_rd_addr),
    .wr_en       (dec1_wr_en),
    .wr_addr     (dec_wr_addr),
    .wr_data     (dec_wr_data),
    .rd_data     (dec1_rd_data)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  cce_sequencer #(
    .SYM_DEPTH (SYM_DEPTH)
  ) u_sequencer (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .buf_full       (buf_full),
    .buf_len0       (buf_len0),
    .buf_len1       (buf_len1),
    .buf_mod        (buf_mod),
    .buf_split0     (buf_split0),
    .buf_split1     (buf_split1),
    .buf_release    (buf_release),
    .smp_rd_en      (smp_rd_en),
    .smp_rd_addr    (smp_rd_addr),
    .smp_e0_rd_data (smp_e0_rd_data),
    .smp_o0_rd_data (smp_o0_rd_data),
    .smp_e1_rd_data (smp_e1_rd_data),
    .smp_o1_rd_data (smp_o1_rd_data),
    .pilot_rd_en    (pilot_rd_en),
    .pilot_rd_addr  (pilot_rd_addr),
    .pilot_rd_data  (pilot_rd_data),
    .dec0_rd_en     (dec0_rd_en),
    .dec1_rd_en     (dec1_rd_en),
    .dec_rd_addr    (dec_rd_addr),
    .dec0_rd_data   (dec0_rd_data),
    .dec1_rd_data   (dec1_rd_data),
    .dec0_wr_en     (dec0_wr_en),
    .dec1_wr_en     (dec1_wr_en),
    .dec_wr_addr    (dec_wr_addr),
    .dec_wr_data    (dec_wr_data),
    .pass_load      (pass_load),
    .pass_load_pass (pass_load_pass),
    .hold_busy      (hold_busy),
    .solve_done     (solve_done),
    .solve_pass     (solve_pass),
    .solve_seg      (solve_seg),
    .eq_valid       (eq_valid),
    .eq_pass        (eq_pass),
    .eq_seg         (eq_seg),
    .eq_word        (eq_word),
    .eq_seg_last    (eq_seg_last),
    .eq_burst_last  (eq_burst_last),
    .eq_strong      (eq_strong),
    .eq_dec_lane0   (eq_dec_lane0),
    .eq_dec_lane1   (eq_dec_lane1),
    .sym_pop        (sym_pop),
    .est_pop        (est_pop),
    .st_valid       (st_valid),
    .st_pass        (st_pass),
    .st_seg         (st_seg),
    .st_seg_first   (st_seg_first),
    .st_seg_last    (st_seg_last),
    .st_burst_first (st_burst_first),
    .st_burst_last  (st_burst_last),
    .st_nseg_m1     (st_nseg_m1),
    .st_word        (st_word),
    .st_mod         (st_mod),
    .st_ap          (st_ap),
    .st_ad          (st_ad),
    .st_strong      (st_strong),
    .st_sample      (st_sample),
    .st_pilot_a     (st_pilot_a),
    .st_pilot_b     (st_pilot_b),
    .st_dec         (st_dec),
    .busy           (sequencer_busy),
    .burst_done     (burst_done)
  );

  // ===========================================================================
  // Correlator lanes
  // ===========================================================================

  cce_corr_lane u_corr_lane0 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .st_valid      (st_valid),
    .st_pass       (st_pass),
    .st_seg        (st_seg),
    .st_seg_last   (st_seg_last),
    .st_nseg_m1    (st_nseg_m1),
    .st_strong     (st_strong),
    .st_ap         (st_ap),
    .st_ad         (st_ad),
    .r_i           (st_sample[7:0]),
    .r_q           (st_sample[15:8]),
    .pilot_a       (st_pilot_a[1:0]),
    .pilot_b       (st_pilot_b[1:0]),
    .dec           (st_dec[3:0]),
    .drain_valid   (lane0_drain_valid),
    .drain_pass    (lane0_drain_pass),
    .drain_seg     (lane0_drain_seg),
    .drain_nseg_m1 (lane0_drain_nseg_m1),
    .drain_ca_re   (lane0_drain_ca_re),
    .drain_ca_im   (lane0_drain_ca_im),
    .drain_cb_re   (lane0_drain_cb_re),
    .drain_cb_im   (lane0_drain_cb_im),
    .drain_g11     (lane0_drain_g11),
    .drain_g22     (lane0_drain_g22),
    .drain_g12_re  (lane0_drain_g12_re),
    .drain_g12_im  (lane0_drain_g12_im)
  );

  cce_corr_lane u_corr_lane1 (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_enable   (scan_enable),
    .st_valid      (st_valid),
    .st_pass       (st_pass),
    .st_seg        (st_seg),
    .st_seg_last   (st_seg_last),
    .st_nseg_m1    (st_nseg_m1),
    .st_strong     (st_strong),
    .st_ap         (st_ap),
    .st_ad         (st_ad),
    .r_i           (st_sample[23:16]),
    .r_q           (st_sample[31:24]),
    .pilot_a       (st_pilot_a[3:2]),
    .pilot_b       (st_pilot_b[3:2]),
    .dec           (st_dec[7:4]),
    .drain_valid   (lane1_drain_valid),
    .drain_pass    (lane1_drain_pass),
    .drain_seg     (lane1_drain_seg),
    .drain_nseg_m1 (lane1_drain_nseg_m1),
    .drain_ca_re   (lane1_drain_ca_re),
    .drain_ca_im   (lane1_drain_ca_im),
    .drain_cb_re   (lane1_drain_cb_re),
    .drain_cb_im   (lane1_drain_cb_im),
    .drain_g11     (lane1_drain_g11),
    .drain_g22     (lane1_drain_g22),
    .drain_g12_re  (lane1_drain_g12_re),
    .drain_g12_im  (lane1_drain_g12_im)
  );

  // ===========================================================================
  // Solver
  // ===========================================================================

  cce_solver u_solver (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_enable         (scan_enable),
    .lane0_drain_valid   (lane0_drain_valid),
    .lane0_drain_pass    (lane0_drain_pass),
    .lane0_drain_seg     (lane0_drain_seg),
    .lane0_drain_nseg_m1 (lane0_drain_nseg_m1),
    .lane0_drain_ca_re   (lane0_drain_ca_re),
    .lane0_drain_ca_im   (lane0_drain_ca_im),
    .lane0_drain_cb_re   (lane0_drain_cb_re),
    .lane0_drain_cb_im   (lane0_drain_cb_im),
    .lane0_drain_g11     (lane0_drain_g11),
    .lane0_drain_g22     (lane0_drain_g22),
    .lane0_drain_g12_re  (lane0_drain_g12_re),
    .lane0_drain_g12_im  (lane0_drain_g12_im),
    .lane1_drain_valid   (lane1_drain_valid),
    .lane1_drain_pass    (lane1_drain_pass),
    .lane1_drain_seg     (lane1_drain_seg),
    .lane1_drain_nseg_m1 (lane1_drain_nseg_m1),
    .lane1_drain_ca_re   (lane1_drain_ca_re),
    .lane1_drain_ca_im   (lane1_drain_ca_im),
    .lane1_drain_cb_re   (lane1_drain_cb_re),
    .lane1_drain_cb_im   (lane1_drain_cb_im),
    .lane1_drain_g11     (lane1_drain_g11),
    .lane1_drain_g22     (lane1_drain_g22),
    .lane1_drain_g12_re  (lane1_drain_g12_re),
    .lane1_drain_g12_im  (lane1_drain_g12_im),
    .pass_load           (pass_load),
    .pass_load_pass      (pass_load_pass),
    .hold_busy           (hold_busy),
    .busy                (solver_busy),
    .solve_done          (solve_done),
    .solve_pass          (solve_pass),
    .solve_seg           (solve_seg),
    .bank_we             (bank_we),
    .bank_sel            (bank_sel),
    .ws_valid            (ws_valid),
    .ws_strong           (ws_strong),
    .ws_ha_re            (ws_ha_re),
    .ws_ha_im            (ws_ha_im),
    .ws_hb_re            (ws_hb_re),
    .ws_hb_im            (ws_hb_im),
    .ws_w_re             (ws_w_re),
    .ws_w_im             (ws_w_im),
    .rec_push            (rec_push),
    .rec_data            (rec_data)
  );

  // ===========================================================================
  // Equalizer lanes
  // ===========================================================================

  cce_eq_lane u_eq_lane0 (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .st_valid       (st_valid),
    .st_pass        (st_pass),
    .st_seg         (st_seg),
    .st_seg_first   (st_seg_first),
    .st_seg_last    (st_seg_last),
    .st_burst_first (st_burst_first),
    .st_burst_last  (st_burst_last),
    .st_word        (st_word),
    .st_mod         (st_mod),
    .st_ap          (st_ap),
    .st_ad          (st_ad),
    .r_i            (st_sample[7:0]),
    .r_q            (st_sample[15:8]),
    .pilot_a        (st_pilot_a[1:0]),
    .pilot_b        (st_pilot_b[1:0]),
    .bank_we        (bank_we),
    .bank_sel       (bank_sel),
    .ws_valid       (ws_valid),
    .ws_strong      (ws_strong),
    .ws_ha_re       (ws_ha_re),
    .ws_ha_im       (ws_ha_im),
    .ws_hb_re       (ws_hb_re),
    .ws_hb_im       (ws_hb_im),
    .ws_w_re        (ws_w_re),
    .ws_w_im        (ws_w_im),
    .eq_next_valid  (eq_next_valid),
    .eq_next_pass   (eq_next_pass),
    .eq_valid       (eq_valid),
    .eq_pass        (eq_pass),
    .eq_seg         (eq_seg),
    .eq_word        (eq_word),
    .eq_seg_first   (eq_seg_first),
    .eq_seg_last    (eq_seg_last),
    .eq_burst_first (eq_burst_first),
    .eq_burst_last  (eq_burst_last),
    .eq_dec         (eq_dec_lane0),
    .eq_strong      (eq_strong),
    .eq_soft_i      (lane0_soft_i),
    .eq_soft_q      (lane0_soft_q),
    .eq_res_i       (lane0_res_i),
    .eq_res_q       (lane0_res_q)
  );

  cce_eq_lane u_eq_lane1 (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .st_valid       (st_valid),
    .st_pass        (st_pass),
    .st_seg         (st_seg),
    .st_seg_first   (st_seg_first),
    .st_seg_last    (st_seg_last),
    .st_burst_first (st_burst_first),
    .st_burst_last  (st_burst_last),
    .st_word        (st_word),
    .st_mod         (st_mod),
    .st_ap          (st_ap),
    .st_ad          (st_ad),
    .r_i            (st_sample[23:16]),
    .r_q            (st_sample[31:24]),
    .pilot_a        (st_pilot_a[3:2]),
    .pilot_b        (st_pilot_b[3:2]),
    .bank_we        (bank_we),
    .bank_sel       (bank_sel),
    .ws_valid       (ws_valid),
    .ws_strong      (ws_strong),
    .ws_ha_re       (ws_ha_re),
    .ws_ha_im       (ws_ha_im),
    .ws_hb_re       (ws_hb_re),
    .ws_hb_im       (ws_hb_im),
    .ws_w_re        (ws_w_re),
    .ws_w_im        (ws_w_im),
    .eq_next_valid  (lane1_eq_next_valid),
    .eq_next_pass   (lane1_eq_next_pass),
    .eq_valid       (lane1_eq_valid),
    .eq_pass        (lane1_eq_pass),
    .eq_seg         (lane1_eq_seg),
    .eq_word        (lane1_eq_word),
    .eq_seg_first   (lane1_eq_seg_first),
    .eq_seg_last    (lane1_eq_seg_last),
    .eq_burst_first (lane1_eq_burst_first),
    .eq_burst_last  (lane1_eq_burst_last),
    .eq_dec         (eq_dec_lane1),
    .eq_strong      (lane1_eq_strong),
    .eq_soft_i      (lane1_soft_i),
    .eq_soft_q      (lane1_soft_q),
    .eq_res_i       (lane1_res_i),
    .eq_res_q       (lane1_res_q)
  );

  // ===========================================================================
  // Output formatter
  // ===========================================================================

  cce_out_format #(
    .SYM_DEPTH (SYM_DEPTH)
  ) u_out_format (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_enable    (scan_enable),
    .eq_next_valid  (eq_next_valid),
    .eq_next_pass   (eq_next_pass),
    .eq_burst_first (eq_burst_first),
    .eq_burst_last  (eq_burst_last),
    .eq_strong      (eq_strong),
    .lane0_soft_i   (lane0_soft_i),
    .lane0_soft_q   (lane0_soft_q),
    .lane0_res_i    (lane0_res_i),
    .lane0_res_q    (lane0_res_q),
    .lane1_soft_i   (lane1_soft_i),
    .lane1_soft_q   (lane1_soft_q),
    .lane1_res_i    (lane1_res_i),
    .lane1_res_q    (lane1_res_q),
    .rec_push       (rec_push),
    .rec_data       (rec_data),
    .sym_ready      (sym_ready),
    .sym_valid      (sym_valid),
    .sym_data       (sym_data),
    .sym_first      (sym_first),
    .sym_last       (sym_last),
    .sym_user       (sym_user),
    .est_ready      (est_ready),
    .est_valid      (est_valid),
    .est_data       (est_data),
    .sym_pop        (sym_pop),
    .est_pop        (est_pop),
    .empty          (out_format_empty)
  );

endmodule

`default_nettype wire
