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

  logic enable_d;
  logic enable_q;

  // Synchronize the node's pending access ahead of the gate, and form the
  // enable at the tap
  // The enable's OR is a kit cell of its own, so that synthesis keeps it
  // beside the enable register. Flattened, synthesis merged it into the
  // band controller's open-condition gates, whose outputs then took each
  // pending flag from its tap to the centre of the die and back: the top
  // level's worst setup path after global route in the tenth pass.
  if (PENDING) begin : gen_pending
    logic pending_sync;

    sync_2ff u_pending_sync (
      .clk   (core_clk),
      .rst_n (rst_core_n),
      .d     (ring_pending),
      .q     (pending_sync)
    );

    OR3x1_ASAP7_75t_R u_enable_or (
      .A (hold_open),
      .B (condition),
      .C (pending_sync),
      .Y (enable_d)
    );
  end else begin : gen_no_pending
    OR2x2_ASAP7_75t_R u_enable_or (
      .A (hold_open),
      .B (condition),
      .Y (enable_d)
    );
  end

  // Register the enable on the ungated clock
  always_ff @(posedge core_clk) begin
    enable_q <= enable_d;
  end

  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
