// ---------------------------------------------------------------------------
// cce_ring_cdc.v  Handshakes between the ring and core clocks
// ---------------------------------------------------------------------------

`default_nettype none

module cce_ring_cdc (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        scan_enable,

  // Ring side
  input  wire        ring_run,
  input  wire [2:0]  ring_split,
  input  wire        pilot_start,
  input  wire [7:0]  pilot_address,
  input  wire [31:0] pilot_data,
  output wire        pilot_busy,
  input  wire        status_clear,
  output wire        status_idle,
  output wire [3:0]  status_sticky,
  output wire        burst_event,
  output wire        cut_event,

  // Core side
  input  wire        core_idle,
  input  wire        ev_cut,
  input  wire        ev_length,
  input  wire        ev_framing,
  input  wire        ev_burst_done,
  output reg         cfg_valid,
  output reg         cfg_run,
  output reg  [2:0]  cfg_split,
  output reg         pilot_we,
  output reg  [7:0]  pilot_waddr,
  output reg  [31:0] pilot_wdata
);

  // ===========================================================================
  // Ring reset seen in the core
  // ===========================================================================

  // A ring reset clears the core copy and the core's status state through
  // this synchronizer, never through asynchronous pins, so that no core
  // register captures a mix of old and default bits. A flop, not the reset
  // net, feeds the synchronizer.
  reg  ring_alive_q;
  wire ring_active;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_alive_q <= 1'b0;
    end else begin
      ring_alive_q <= 1'b1;
    end
  end

  cce_sync u_ring_active_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (ring_alive_q),
    .q     (ring_active)
  );

  // ===========================================================================
  // Configuration handshake
  // ===========================================================================

  reg  [3:0] config_hold_q;
  reg        config_request_q;
  reg        config_acknowledge_q;
  wire       config_request_core;
  wire       config_acknowledge_ring;

  cce_sync u_config_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (config_request_q),
    .q     (config_request_core)
  );

  cce_sync u_config_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (config_acknowledge_q),
    .q     (config_acknowledge_ring)
  );

  // Ring side, reloaded after every completed transfer
  wire config_reload = !config_request_q && !config_acknowledge_ring;

  // The hold register has no reset, so that a ring reset never changes
  // it under a core capture.
  always @(posedge ring_clk) begin
    if (config_reload) begin
      config_hold_q <= {ring_run, ring_split};
    end
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      config_request_q <= 1'b0;
    end else begin
      config_request_q <= config_reload || (config_request_q && !config_acknowledge_ring);
    end
  end

  // Core copy
  wire config_arrival = config_request_core && !config_acknowledge_q;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_acknowledge_q <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_run <= 1'b0;
      cfg_split <= 3'd2;
    end else begin
      config_acknowledge_q <= config_request_core;
      if (!ring_active) begin
        cfg_run <= 1'b0;
        cfg_split <= 3'd2;
      end else if (config_arrival) begin
        cfg_valid <= 1'b1;
        cfg_run <= config_hold_q[3];
        cfg_split <= config_hold_q[2:0];
      end
    end
  end

  // ===========================================================================
  // Pilot write handshake
  // ===========================================================================

  reg  [39:0] pilot_payload_q;
  reg         pilot_request_q;
  reg         pilot_acknowledge_q;
  wire        pilot_request_core;
  wire        pilot_acknowledge_ring;
  wire        payload_clk;
  wire        capture_clk;

  // The request's synchronizer takes no core reset, so that the capture
  // gate's enable below changes only at clock edges: after a core reset it
  // shows the ring's request as it stands.
  cce_sync u_pilot_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (pilot_request_q),
    .q     (pilot_request_core)
  );

  cce_sync u_pilot_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (pilot_acknowledge_q),
    .q     (pilot_acknowledge_ring)
  );

  assign pilot_busy = pilot_request_q || pilot_acknowledge_ring;

  // Payload without reset, loaded only while no request is active, so a
  // ring reset in mid-crossing leaves the word intact.
  cce_clock_gate u_payload_gate (
    .clk         (ring_clk),
    .enable      (pilot_start),
    .scan_enable (scan_enable),
    .gated_clk   (payload_clk)
  );

  always @(posedge payload_clk) begin
    pilot_payload_q <= {pilot_address, pilot_data};
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pilot_request_q <= 1'b0;
    end else begin
      pilot_request_q <= pilot_start || (pilot_request_q && !pilot_acknowledge_ring);
    end
  end

  // Core side, accepted only while idle
  reg  pilot_taken_q;
  wire pilot_arrival = pilot_request_core && !pilot_taken_q;
  wire pilot_accept = pilot_arrival && core_idle;
  wire pilot_drop = pilot_arrival && !core_idle;

  // The acknowledge rises on the edge that writes the SRAM, one cycle after
  // the request is taken. The pilot memory keeps its contents through a
  // core reset, so the registers that lead to its pins take the reset only
  // at clock edges: they never move inside the macro's window of an edge,
  // and a write whose pilot_we has risen completes at its own address. The
  // word is captured whenever a request arrives, whether it is written or
  // dropped, so the capture gate's enable does not follow core_idle, which
  // an asynchronous reset can move. A reset before the write edge clears
  // the taken flag, so the ring keeps its request and the write is repeated
  // after the reset.
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      pilot_taken_q <= 1'b0;
      pilot_acknowledge_q <= 1'b0;
      pilot_we <= 1'b0;
    end else begin
      pilot_taken_q <= pilot_request_core;
      pilot_acknowledge_q <= pilot_taken_q;
      pilot_we <= pilot_accept;
    end
  end

  cce_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (pilot_arrival),
    .scan_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    pilot_waddr <= pilot_payload_q[39:32];
    pilot_wdata <= pilot_payload_q[31:0];
  end

  // ===========================================================================
  // Sticky status
  // ===========================================================================

  reg  [3:0] sticky_q;
  reg        core_idle_q;
  reg        clear_toggle_q;
  reg        clear_seen_q;
  reg        clear_pending_q;
  wire       clear_request_core;
  wire       clear_done_ring;

  cce_sync u_clear_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (clear_toggle_q),
    .q     (clear_request_core)
  );

  cce_sync u_clear_done_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (clear_seen_q),
    .q     (clear_done_ring)
  );

  // Core side, a new event wins over a clear in the same cycle
  wire       clear = clear_request_core ^ clear_seen_q;
  wire [3:0] sticky_set = {ev_framing, ev_length, ev_cut, pilot_drop};

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sticky_q <= 4'd0;
      core_idle_q <= 1'b0;
      clear_seen_q <= 1'b0;
    end else begin
      if (!ring_active) begin
        sticky_q <= 4'd0;
      end else begin
        sticky_q <= sticky_set | (sticky_q & ~{4{clear}});
      end
      core_idle_q <= core_idle;
      clear_seen_q <= clear_request_core;
    end
  end

  // Ring side
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      clear_toggle_q <= 1'b0;
      clear_pending_q <= 1'b0;
    end else begin
      clear_toggle_q <= clear_toggle_q ^ status_clear;
      clear_pending_q <= clear_toggle_q ^ clear_done_ring;
    end
  end

  // A read can answer four ring cycles after a clear, before the cleared
  // bits are back when both crossings take their longest path. The bits
  // read as zero until the done toggle returns, and one cycle longer
  // because the toggle and the bits may leave their synchronizers one ring
  // cycle apart.
  wire [3:0] sticky_ring;
  wire       clear_mask = (clear_toggle_q ^ clear_done_ring) || clear_pending_q;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_sticky_sync
      cce_sync u_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (sticky_q[bit_index]),
        .q     (sticky_ring[bit_index])
      );
    end
  endgenerate

  assign status_sticky = clear_mask ? 4'd0 : sticky_ring;

  cce_sync u_idle_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_idle_q),
    .q     (status_idle)
  );

  // ===========================================================================
  // Event counts
  // ===========================================================================

  // Four-phase rather than toggle: a core reset returns the request to zero
  // and is never counted as an event.
  reg  [1:0] event_pending_q;
  reg  [1:0] event_request_q;
  reg  [1:0] event_acknowledge_q;
  wire [1:0] event_request_ring;
  wire [1:0] event_acknowledge_core;
  wire [1:0] event_launch = event_pending_q & ~event_request_q & ~event_acknowledge_core;

  generate
    for (bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin : g_event_sync
      cce_sync u_request_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (event_request_q[bit_index]),
        .q     (event_request_ring[bit_index])
      );
      cce_sync u_acknowledge_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (event_acknowledge_q[bit_index]),
        .q     (event_acknowledge_core[bit_index])
      );
    end
  endgenerate

  // Core side, one event of each kind may wait behind a transfer
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_pending_q <= 2'd0;
      event_request_q <= 2'd0;
    end else if (!ring_active) begin
      event_pending_q <= 2'd0;
      event_request_q <= 2'd0;
    end else begin
      event_pending_q <= {ev_cut, ev_burst_done} | (event_pending_q & ~event_launch);
      event_request_q <= event_launch | (event_request_q & ~event_acknowledge_core);
    end
  end

  // Ring side
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      event_acknowledge_q <= 2'd0;
    end else begin
      event_acknowledge_q <= event_request_ring;
    end
  end

  assign burst_event = event_request_ring[0] && !event_acknowledge_q[0];
  assign cut_event = event_request_ring[1] && !event_acknowledge_q[1];

endmodule

`default_nettype wire
