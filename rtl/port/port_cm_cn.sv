// Egress Cm and Cn regeneration

module port_cm_cn #(
  parameter int CHANNELS = 32,
  parameter int CHAN_BITS = $clog2(CHANNELS)
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic                 boundary,
  input  logic                 early_valid,
  input  logic [CHAN_BITS-1:0] early_chan,
  input  logic                 update_valid,
  input  logic [CHAN_BITS-1:0] update_chan,
  input  logic [3:0]           update_bytes,
  input  logic [CHAN_BITS-1:0] read_chan,
  output logic [11:0]          read_cm,
  output logic [15:0]          read_cn
);

  logic [CHANNELS-1:0][11:0] period_bytes;
  logic [CHANNELS-1:0][15:0] total_bytes;
  logic [CHANNELS-1:0][11:0] latched_cm;
  logic [CHANNELS-1:0][15:0] latched_cn;
  logic [11:0] early_period;
  logic [15:0] early_total;
  logic [11:0] last_period;
  logic [15:0] last_total;
  logic        forward;
  logic [11:0] period_out;
  logic [15:0] total_out;

  // Read the channel's counts one stage ahead
  always_ff @(posedge clk) begin
    if (early_valid) begin
      early_period <= period_bytes[early_chan];
      early_total <= total_bytes[early_chan];
    end
  end

  // Add the cell's payload bytes, forwarding the previous cell of the same channel
  always_ff @(posedge clk) begin
    if (clear) begin
      forward <= 1'b0;
    end else begin
      forward <= early_valid && update_valid && (early_chan == update_chan);
    end
  end

  assign period_out = forward ? last_period + {8'd0, update_bytes} : early_period + {8'd0, update_bytes};
  assign total_out = forward ? last_total + {12'd0, update_bytes} : early_total + {12'd0, update_bytes};

  always_ff @(posedge clk) begin
    if (update_valid) begin
      last_period <= period_out;
      last_total <= total_out;
    end
  end

  // Latch Cm and Cn at the period boundary
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (clear) begin
        period_bytes[c] <= '0;
        total_bytes[c] <= '0;
        latched_cm[c] <= '0;
        latched_cn[c] <= '0;
      end else if (boundary) begin
        period_bytes[c] <= '0;
        latched_cm[c] <= period_bytes[c];
        latched_cn[c] <= total_bytes[c];
      end else if (update_valid && update_chan == CHAN_BITS'(c)) begin
        period_bytes[c] <= period_out;
        total_bytes[c] <= total_out;
      end
    end
  end

  assign read_cm = latched_cm[read_chan];
  assign read_cn = latched_cn[read_chan];

endmodule
