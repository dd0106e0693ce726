// ---------------------------------------------------------------------------
// cce_sram_256x32.v  Pilot or decision memory macro, registered read
// ---------------------------------------------------------------------------
`default_nettype none

module cce_sram_256x32 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_enable,
  input  wire        rd_en,
  input  wire [7:0]  rd_addr,
  input  wire        wr_en,
  input  wire [7:0]  wr_addr,
  input  wire [31:0] wr_data,
  output reg  [31:0] rd_data
);

  wire [31:0] macro_dout;
  wire        capture_clk;
  reg         read_pending;

  // Port 1 is tied off and its read data left open.
  /* verilator lint_off PINCONNECTEMPTY */
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~(rd_en | wr_en)),
    .web0   (~wr_en),
    .wmask0 (4'hf),
    .addr0  (wr_en ? wr_addr : rd_addr),
    .din0   (wr_data),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= rd_en;
    end
  end

  // Read data capture
  // The enable is a clock gate so that nothing stands between dout0 and
  // the capture flops, which have only half a period after the macro's
  // falling-edge read.
  cce_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .scan_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    rd_data <= macro_dout;
  end

  // Port 0 conflict check
  // The pilot memory's controls clear at clock edges, so they are unknown
  // until the first edge under reset and are judged only out of reset.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_en && wr_en)) else $error("cce_sram_256x32: read and write in one cycle");
    end
  end

endmodule

`default_nettype wire
