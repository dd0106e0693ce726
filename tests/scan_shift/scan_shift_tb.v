// ---------------------------------------------------------------------------
// scan_shift_tb.v  Scan shift through every chain of the netlist
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps
`default_nettype none

module scan_shift_tb;

  // Chain lengths, clocks and flop probes from the runner
  `include "chains.vh"

  localparam integer CHAINS     = 9;
  localparam integer CHECKED    = 128;
  localparam real    CORE_HALF  = 6.25;
  localparam real    RING_HALF  = 25.0;
  localparam integer MAX_REPORT = 5;
  localparam real    TIME_LIMIT = 2.0 * RING_HALF * 2.0 * (MAX_LENGTH + CHECKED + 8);

  // Stimulus
  reg        core_clk = 1'b1;
  reg        ring_clk = 1'b1;
  reg  [8:0] scan_in  = 9'd0;

  // Outputs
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

  // Shift mode with resets held inactive
  cce dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .smp_valid      (1'b0),
    .smp_ready      (smp_ready),
    .smp_i          (8'd0),
    .smp_q          (8'd0),
    .smp_first      (1'b0),
    .smp_last       (1'b0),
    .smp_mod        (1'b0),
    .sym_valid      (sym_valid),
    .sym_ready      (1'b0),
    .sym_data       (sym_data),
    .sym_first      (sym_first),
    .sym_last       (sym_last),
    .sym_user       (sym_user),
    .est_valid      (est_valid),
    .est_ready      (1'b0),
    .est_data       (est_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_id        (2'd0),
    .ring_in_frame  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_frame (ring_out_frame),
    .ring_out_data  (ring_out_data),
    .scan_enable    (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  // Both start high, so the first edge of each is a falling edge. Each clock
  // stops once its own chains are done, so the large core domain does not
  // keep toggling while a longer ring chain finishes.
  wire [CHAINS-1:0] done;
  wire [CHAINS-1:0] on_ring;
  wire              core_busy = |(~done & ~on_ring);
  wire              ring_busy = |(~done & on_ring);

  always #(CORE_HALF) if (core_busy) core_clk = ~core_clk;
  always #(RING_HALF) if (ring_busy) ring_clk = ~ring_clk;

  function [31:0] xorshift(input [31:0] value);
    reg [31:0] next;
    begin
      next     = value ^ (value << 13);
      next     = next ^ (next >> 17);
      xorshift = next ^ (next << 5);
    end
  endfunction

  // Per-chain shift and compare
  // At falling edge n the chain has taken bits 0..n-1, so scan_out must
  // show bit n-LENGTH and flop j (from scan_in) must hold bit n-j.
  genvar k;
  generate
    for (k = 0; k < CHAINS; k = k + 1) begin : chain
      localparam integer LENGTH = chain_length(k);
      localparam integer CYCLES = LENGTH + CHECKED;

      wire                  clock = chain_on_ring(k) ? ring_clk : core_clk;
      reg  [31:0]           state = 32'h2545_f491 ^ (32'h9e37_79b9 * (k + 1));
      reg  [0:CYCLES-1]     sent;
      reg  [MAX_LENGTH-1:0] flops;
      reg                   finished   = 1'b0;
      integer               cycle      = 0;
      integer               checked    = 0;
      integer               mismatches = 0;
      integer               unknown    = 0;
      integer               misplaced  = 0;
      integer               j;

      assign done[k]    = finished;
      assign on_ring[k] = chain_on_ring(k);

      initial begin
        wait (&done);
        #(k + 1);
        $display("SCAN CHAIN %0d %0s length %0d shifted %0d checked %0d mismatches %0d unknown %0d misplaced %0d",
                 k, chain_on_ring(k) ? "ring_clk" : "core_clk", LENGTH, cycle, checked,
                 mismatches, unknown, misplaced);
      end

      always @(negedge clock) if (!finished) begin
        if (cycle >= LENGTH) begin
          checked = checked + 1;
          if (scan_out[k] !== 1'b0 && scan_out[k] !== 1'b1) begin
            unknown = unknown + 1;
            if (unknown + mismatches <= MAX_REPORT)
              $display("chain %0d cycle %0d: scan_out is %b", k, cycle, scan_out[k]);
          end else if (scan_out[k] !== sent[cycle-LENGTH]) begin
            mismatches = mismatches + 1;
            if (unknown + mismatches <= MAX_REPORT)
              $display("chain %0d cycle %0d: scan_out %b, sent %b", k, cycle,
                       scan_out[k], sent[cycle-LENGTH]);
          end
        end

        if (cycle == CYCLES) begin
          sample_chain(k, flops);
          for (j = 1; j <= LENGTH; j = j + 1)
            if (flops[j-1] !== sent[cycle-j])
              misplaced = misplaced + 1;
          finished = 1'b1;
        end else begin
          state        = xorshift(state);
          scan_in[k]   = state[16];
          sent[cycle]  = state[16];
          cycle        = cycle + 1;
        end
      end
    end
  endgenerate

  // Summary
  // One line per chain, in chain order, once every chain has finished.
  initial begin
    wait (&done);
    #(CHAINS + 1);
    $display("SCAN SIM END at %0.1f ns", $realtime);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $display("SCAN SIM TIMEOUT at %0.1f ns, done %b", $realtime, done);
    $finish;
  end

endmodule

`default_nettype wire
