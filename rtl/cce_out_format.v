// ---------------------------------------------------------------------------
// cce_out_format.v  Symbol beat and estimate record output ports
// ---------------------------------------------------------------------------
`default_nettype none

module cce_out_format #(
    parameter SYM_DEPTH = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_enable,

    input  wire        eq_next_valid,
    input  wire [1:0]  eq_next_pass,
    input  wire        eq_burst_first,
    input  wire        eq_burst_last,
    input  wire        eq_strong,
    input  wire [7:0]  lane0_soft_i,
    input  wire [7:0]  lane0_soft_q,
    input  wire [7:0]  lane0_res_i,
    input  wire [7:0]  lane0_res_q,
    input  wire [7:0]  lane1_soft_i,
    input  wire [7:0]  lane1_soft_q,
    input  wire [7:0]  lane1_res_i,
    input  wire [7:0]  lane1_res_q,

    input  wire        rec_push,
    input  wire [31:0] rec_data,

    input  wire        sym_ready,
    output wire        sym_valid,
    output wire [63:0] sym_data,
    output wire        sym_first,
    output wire        sym_last,
    output wire        sym_user,
    input  wire        est_ready,
    output wire        est_valid,
    output wire [31:0] est_data,

    output wire        sym_pop,
    output wire        est_pop,
    output wire        empty
);

    localparam PASS_P3 = 2'd3;

    // =======================================================================
    // Symbol beats
    // =======================================================================

    // The push is registered here from the equalizer's last stage but one,
    // so the queue's write enables, which gate clocks, start at a local
    // register instead of a register in the middle channel.
    reg         beat_push;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_push <= 1'b0;
        end else begin
            beat_push <= eq_next_valid & (eq_next_pass == PASS_P3);
        end
    end

    wire [66:0] beat = {eq_strong, eq_burst_last, eq_burst_first,
                        lane1_res_q, lane1_res_i, lane0_res_q, lane0_res_i,
                        lane1_soft_q, lane1_soft_i, lane0_soft_q, lane0_soft_i};
    wire        sym_idle;

    cce_out_queue #(
        .WIDTH (67),
        .DEPTH (SYM_DEPTH)
    ) u_sym_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .push        (beat_push),
        .push_data   (beat),
        .ready       (sym_ready),
        .valid       (sym_valid),
        .data        ({sym_user, sym_last, sym_first, sym_data}),
        .pop         (sym_pop),
        .idle        (sym_idle)
    );

    // =======================================================================
    // Estimate records
    // =======================================================================

    wire est_idle;

    cce_out_queue #(
        .WIDTH (32),
        .DEPTH (4)
    ) u_est_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_enable (scan_enable),
        .push        (rec_push),
        .push_data   (rec_data),
        .ready       (est_ready),
        .valid       (est_valid),
        .data        (est_data),
        .pop         (est_pop),
        .idle        (est_idle)
    );

    assign empty = sym_idle & est_idle;

endmodule

`default_nettype wire
