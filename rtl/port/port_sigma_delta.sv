// Per-channel sigma-delta schedule

module port_sigma_delta #(
  parameter int CHANNELS = 32,
  parameter int CHAN_BITS = $clog2(CHANNELS)
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic [7:0]           s0_slot,
  input  logic                 s0_page,
  input  logic                 s1_entry_valid,
  input  logic [CHAN_BITS-1:0] s1_entry_chan,
  input  logic [CHANNELS-1:0][7:0] next_slots,
  output logic                 sample_valid,
  output logic [CHAN_BITS-1:0] sample_chan,
  input  logic [7:0]           sample_words,
  input  logic [4:0]           sample_offset,
  output logic                 s2_valid,
  output logic [CHAN_BITS-1:0] s2_chan,
  output logic                 s3_valid,
  output logic [CHAN_BITS-1:0] s3_chan,
  output logic [7:0]           s3_slot,
  output logic                 s3_page,
  output logic [3:0]           s3_count
);

  // Schedule parameters, current period and next
  logic [CHANNELS-1:0][3:0] quotient;
  logic [CHANNELS-1:0][7:0] remainder;
  logic [CHANNELS-1:0][8:0] remainder_minus_slots;
  logic [CHANNELS-1:0][3:0] quotient_next;
  logic [CHANNELS-1:0][7:0] remainder_next;
  logic [CHANNELS-1:0][8:0] remainder_minus_slots_next;
  logic [CHANNELS-1:0][7:0] accumulator;

  logic [7:0] s1_slot;
  logic       s1_page;
  logic       s1_valid;
  logic       boundary;
  logic [7:0] s2_slot;
  logic       s2_page;
  logic [3:0] s2_quotient;
  logic [7:0] s2_remainder;
  logic [8:0] s2_remainder_minus_slots;
  logic [7:0] s2_accumulator;
  logic [7:0] s3_accumulator;
  logic       forward;
  logic [7:0] accumulator_in;
  logic [7:0] sum;
  logic [8:0] difference;
  logic       carry;
  logic [7:0] accumulator_out;

  // Follow the calendar lookup with slot and page
  always_ff @(posedge clk) begin
    s1_slot <= s0_slot;
    s1_page <= s0_page;
  end

  assign s1_valid = s1_entry_valid && !clear;
  assign boundary = (s1_slot == 8'd255);

  // Read the channel's parameters
  always_ff @(posedge clk) begin
    if (clear) begin
      s2_valid <= 1'b0;
      forward <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      forward <= s1_valid && s2_valid && (s1_entry_chan == s2_chan);
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_chan <= s1_entry_chan;
      s2_slot <= s1_slot;
      s2_page <= s1_page;
      s2_quotient <= quotient[s1_entry_chan];
      s2_remainder <= remainder[s1_entry_chan];
      s2_remainder_minus_slots <= remainder_minus_slots[s1_entry_chan];
      s2_accumulator <= accumulator[s1_entry_chan];
    end
  end

  // Step the accumulator, forwarding the previous slot of the same channel
  assign accumulator_in = forward ? s3_accumulator : s2_accumulator;
  assign sum = accumulator_in + s2_remainder;
  assign difference = {1'b0, accumulator_in} + s2_remainder_minus_slots;
  assign carry = !difference[8];
  assign accumulator_out = carry ? difference[7:0] : sum;

  always_ff @(posedge clk) begin
    if (clear) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_chan <= s2_chan;
      s3_slot <= s2_slot;
      s3_page <= s2_page;
      s3_count <= s2_quotient + {3'b000, carry};
      s3_accumulator <= accumulator_out;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (clear || boundary) begin
        accumulator[c] <= '0;
      end else if (s2_valid && s2_chan == CHAN_BITS'(c)) begin
        accumulator[c] <= accumulator_out;
      end
    end
  end

  // Sample each channel once in the last 64 slots
  logic       u1_valid;
  logic [CHAN_BITS-1:0] u1_chan;
  logic [7:0] u1_slots;
  logic [12:0] u1_bytes;
  logic [11:0] u1_cap;
  logic       u2_valid;
  logic [CHAN_BITS-1:0] u2_chan;
  logic [7:0] u2_slots;
  logic [12:0] u2_bytes;
  logic [11:0] u2_cap;

  assign sample_valid = (s1_slot[7:6] == 2'b11) && ({2'b00, s1_slot[5:0]} < 8'(CHANNELS));
  assign sample_chan = CHAN_BITS'(s1_slot[5:0]);

  always_ff @(posedge clk) begin
    u1_valid <= sample_valid && !clear;
    if (sample_valid) begin
      u1_chan <= sample_chan;
      u1_slots <= next_slots[sample_chan];
    end
  end

  // Limit the byte count to 14 bytes a slot
  assign u1_bytes = {sample_words, 5'b00000} - {8'd0, sample_offset};
  assign u1_cap = {u1_slots, 4'b0000} - {3'b000, u1_slots, 1'b0};

  always_ff @(posedge clk) begin
    u2_valid <= u1_valid && !clear;
    if (u1_valid) begin
      u2_chan <= u1_chan;
      u2_slots <= u1_slots;
      u2_bytes <= u1_bytes;
      u2_cap <= u1_cap;
    end
  end

  // Divide by the slot count, one quotient bit a stage
  logic [4:0] divide_valid;
  logic [4:0][CHAN_BITS-1:0] divide_chan;
  logic [4:0][7:0] divide_slots;
  logic [4:0][11:0] divide_rest;
  logic [4:0][3:0] divide_quotient;

  always_ff @(posedge clk) begin
    divide_valid[0] <= u2_valid && !clear;
    if (u2_valid) begin
      divide_chan[0] <= u2_chan;
      divide_slots[0] <= u2_slots;
      divide_rest[0] <= (u2_bytes < {1'b0, u2_cap}) ? u2_bytes[11:0] : u2_cap;
      divide_quotient[0] <= '0;
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_divide
    localparam int SHIFT = 3 - j;

    logic [12:0] trial;

    assign trial = {1'b0, divide_rest[j]} - (13'(divide_slots[j]) << SHIFT);

    always_ff @(posedge clk) begin
      divide_valid[j+1] <= divide_valid[j] && !clear;
      if (divide_valid[j]) begin
        divide_chan[j+1] <= divide_chan[j];
        divide_slots[j+1] <= divide_slots[j];
        divide_rest[j+1] <= trial[12] ? divide_rest[j] : trial[11:0];
        divide_quotient[j+1] <= {divide_quotient[j][2:0], !trial[12]};
      end
    end
  end

  // Store the next period's parameters
  // An idle channel stores r - S = -1, so its accumulator never carries.
  logic        store_empty;
  logic [8:0]  store_minus_slots;

  assign store_empty = (divide_slots[4] == 8'd0);
  assign store_minus_slots = {1'b0, divide_rest[4][7:0]} - {1'b0, divide_slots[4]};

  // Start every channel at 14 bytes a slot after a clear, because no count of
  // accepted bytes exists for the first period
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (clear) begin
        quotient_next[c] <= 4'd14;
        remainder_next[c] <= '0;
        remainder_minus_slots_next[c] <= '1;
      end else if (divide_valid[4] && divide_chan[4] == CHAN_BITS'(c)) begin
        quotient_next[c] <= store_empty ? 4'd0 : divide_quotient[4];
        remainder_next[c] <= store_empty ? 8'd0 : divide_rest[4][7:0];
        remainder_minus_slots_next[c] <= store_empty ? 9'h1ff : store_minus_slots;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (clear) begin
        quotient[c] <= 4'd14;
        remainder[c] <= '0;
        remainder_minus_slots[c] <= '1;
      end else if (boundary) begin
        quotient[c] <= quotient_next[c];
        remainder[c] <= remainder_next[c];
        remainder_minus_slots[c] <= remainder_minus_slots_next[c];
      end
    end
  end

endmodule
