// Regional clock tap

module oduxc_tap #(
  parameter bit PENDING = 1'b0
) (
  input  logic core_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_core_n,
  input  logic ring_pending,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic hold_open,
  input  logic condition,
  output logic gated_clk
);

  logic enable_q;
  logic pending_sync;

  // Synchronize the node's pending access ahead of the gate
  if (PENDING) begin : gen_pending
    sync_2ff u_pending_sync (
      .clk   (core_clk),
      .rst_n (rst_core_n),
      .d     (ring_pending),
      .q     (pending_sync)
    );
  end else begin : gen_no_pending
    assign pending_sync = 1'b0;
  end

  // Register the enable on the ungated clock
  always_ff @(posedge core_clk) begin
    enable_q <= hold_open || condition || pending_sync;
  end

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
