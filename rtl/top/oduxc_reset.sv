// Core reset synchronizer and distribution

module oduxc_reset (
  input  logic       core_clk,
  input  logic       rst_core_n,
  output logic       hold_open,
  output logic [7:0] port_rst_n,
  output logic       band_reset,
  output logic [7:0] pair_reset
);

  localparam logic [3:0] HOLD_CYCLES = 4'd15;

  logic       core_sync_n;
  logic [3:0] hold_count;

  // Synchronize the core reset once
  sync_2ff u_sync (
    .clk   (core_clk),
    .rst_n (rst_core_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  // Fan out one register deep; every region adds exactly one stage of its own, the
  // partitions included, so every core_clk register leaves reset in the same cycle
  always_ff @(posedge core_clk) begin
    port_rst_n <= {8{core_sync_n}};
    band_reset <= !core_sync_n;
    pair_reset <= {8{!core_sync_n}};
  end

  // Hold every gate open during reset and until the read pipeline has refilled
  always_ff @(posedge core_clk) begin
    if (!core_sync_n) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    hold_open <= !core_sync_n || (hold_count != 4'd0);
  end

endmodule
