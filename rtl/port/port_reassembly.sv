// Egress reassembly

module port_reassembly #(
  parameter int CHANNELS = 32,
  parameter int CHAN_BITS = $clog2(CHANNELS)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic                 e0_valid,
  input  logic [127:0]         e0_data,
  input  logic [7:0]           e0_slot,
  input  logic                 e1_entry_valid,
  input  logic [CHAN_BITS-1:0] e1_entry_chan,
  output logic                 tx_valid,
  output logic                 tx_sof,
  output logic [5:0]           tx_chan,
  output logic [255:0]         tx_data,
  output logic [11:0]          tx_cm,
  output logic [15:0]          tx_cn,
  output logic [15:0]          align_errors
);

  // Ring of every channel: two word slots
  logic [2*CHANNELS-1:0] ring_sof;
  logic [CHANNELS-1:0][5:0] write_pointer;
  logic [CHANNELS-1:0] aligned;

  // Register the crossbar word beside its calendar entry
  logic         e1_word_valid;
  // Header bits 15:9 are spare and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] e1_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   e1_slot;
  logic         e1_valid;
  logic [3:0]   e1_count;
  logic [3:0]   e1_offset;
  logic         e1_start;

  always_ff @(posedge clk) begin
    if (clear) begin
      e1_word_valid <= 1'b0;
    end else begin
      e1_word_valid <= e0_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_slot <= e0_slot;
    if (e0_valid) begin
      e1_data <= e0_data;
    end
  end

  // Decode the cell header, clamping counts a cell cannot carry
  assign e1_valid = e1_word_valid && e1_entry_valid && !clear;
  assign e1_count = (e1_data[3:0] > 4'd14) ? 4'd14 : e1_data[3:0];
  assign e1_offset = e1_data[8:5];
  assign e1_start = e1_data[4] && (e1_offset < e1_count);

  // Read the channel's pointer one stage ahead
  logic                 e2_valid;
  logic [CHAN_BITS-1:0] e2_chan;
  logic [3:0]           e2_count;
  logic [3:0]           e2_offset;
  logic                 e2_start;
  logic [111:0]         e2_payload;
  logic [5:0]           e2_start_distance;
  logic [3:0]           e2_tail;
  logic [5:0]           e2_pointer;
  logic                 e2_aligned;

  always_ff @(posedge clk) begin
    if (clear) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid) begin
      e2_chan <= e1_entry_chan;
      e2_count <= e1_count;
      e2_offset <= e1_offset;
      e2_start <= e1_start;
      e2_start_distance <= 6'd0 - {2'b00, e1_offset};
      e2_tail <= e1_count - e1_offset;
      e2_payload <= e1_data[127:16];
      e2_pointer <= write_pointer[e1_entry_chan];
      e2_aligned <= aligned[e1_entry_chan];
    end
  end

  // Place the cell, forwarding the previous cell of the same channel
  // A frame start that needs realigning puts its first byte at the start of
  // the current word slot, which drops the partial word.
  logic                 e3_valid;
  logic [CHAN_BITS-1:0] e3_chan;
  logic [5:0]           e3_pointer_out;
  logic                 e3_aligned_out;
  logic                 forward;
  logic [5:0]           pointer_in;
  logic                 aligned_in;
  logic                 misaligned;
  logic                 realign;
  logic                 error;
  logic                 whole;
  logic [5:0]           whole_sum;
  logic [5:0]           pointer_out;
  logic                 aligned_out;
  logic [3:0]           first;
  logic [5:0]           rotate;
  logic                 complete;
  logic                 start_slot;
  logic [1:0]           sof_write;
  logic [1:0]           sof_value;

  always_ff @(posedge clk) begin
    if (clear) begin
      forward <= 1'b0;
    end else begin
      forward <= e1_valid && e2_valid && (e1_entry_chan == e2_chan);
    end
  end

  assign pointer_in = forward ? e3_pointer_out : e2_pointer;
  assign aligned_in = forward ? e3_aligned_out : e2_aligned;
  assign misaligned = (pointer_in[4:0] != e2_start_distance[4:0]);
  assign realign = e2_start && (!aligned_in || misaligned);
  assign error = e2_start && aligned_in && misaligned;
  assign whole = !realign && (aligned_in || e2_start);
  assign whole_sum = {1'b0, pointer_in[4:0]} + {2'b00, e2_count};
  assign aligned_out = aligned_in || e2_start;
  assign complete = whole && whole_sum[5];

  assign pointer_out = realign ? {pointer_in[5], 1'b0, e2_tail}
                     : whole ? {pointer_in[5] ^ whole_sum[5], whole_sum[4:0]}
                     : pointer_in;
  assign first = realign ? e2_offset : whole ? 4'd0 : e2_count;
  assign rotate = realign ? {pointer_in[5] ^ e2_start_distance[5], e2_start_distance[4:0]} : pointer_in;
  assign start_slot = pointer_in[5] ^ (!realign && pointer_in[4:0] != 5'd0);

  // Note which word slots get their byte 0 and whether a frame starts there
  for (genvar s = 0; s < 2; s++) begin : g_sof
    assign sof_write[s] = (pointer_in[5] == s) ? realign || (whole && pointer_in[4:0] == 5'd0 && e2_count != 4'd0)
                                              : whole && (whole_sum > 6'd32);
    assign sof_value[s] = e2_start && (start_slot == s);
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (clear) begin
        write_pointer[c] <= '0;
        aligned[c] <= 1'b0;
      end else if (e2_valid && e2_chan == CHAN_BITS'(c)) begin
        write_pointer[c] <= pointer_out;
        aligned[c] <= aligned_out;
      end
    end
  end

  // Count alignment errors
  always_ff @(posedge clk) begin
    if (rst) begin
      align_errors <= '0;
    end else if (e2_valid && error) begin
      align_errors <= align_errors + 16'd1;
    end
  end

  logic [5:0]   e3_rotate;
  logic [3:0]   e3_first;
  logic [3:0]   e3_count;
  logic [111:0] e3_payload;
  logic [1:0]   e3_sof_write;
  logic [1:0]   e3_sof_value;
  logic         e3_complete;
  logic         e3_complete_slot;

  always_ff @(posedge clk) begin
    if (clear) begin
      e3_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (e2_valid) begin
      e3_chan <= e2_chan;
      e3_pointer_out <= pointer_out;
      e3_aligned_out <= aligned_out;
      e3_rotate <= rotate;
      e3_first <= first;
      e3_count <= e2_count;
      e3_payload <= e2_payload;
      e3_sof_write <= sof_write;
      e3_sof_value <= sof_value;
      e3_complete <= complete;
      e3_complete_slot <= pointer_in[5];
    end
  end

  // Rotate the payload and its byte mask to the write position
  logic [6:0][511:0] rotated;
  logic [6:0][63:0] mask /* verilator split_var */;
  logic [13:0]  cell_mask;
  logic [63:0]  byte_enable;

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      cell_mask[i] = (4'(i) >= e3_first) && (4'(i) < e3_count);
    end
  end

  assign rotated[0] = {400'd0, e3_payload};
  assign mask[0] = {50'd0, cell_mask};

  for (genvar k = 0; k < 6; k++) begin : g_rotate
    localparam int BYTES = 1 << k;

    assign rotated[k+1] = e3_rotate[k] ? {rotated[k][511-8*BYTES:0], rotated[k][511:512-8*BYTES]} : rotated[k];
    assign mask[k+1] = e3_rotate[k] ? {mask[k][63-BYTES:0], mask[k][63:64-BYTES]} : mask[k];
  end

  assign byte_enable = mask[6];

  // Write the bytes into the channel's ring
  logic [CHANNELS-1:0] chan_select;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      chan_select[c] = e3_valid && (e3_chan == CHAN_BITS'(c));
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2*CHANNELS; w++) begin
      if (chan_select[w/2] && e3_sof_write[w%2]) begin
        ring_sof[w] <= e3_sof_value[w%2];
      end
    end
  end

  // Read a completed word slot in the next cycle
  logic                 e4_complete;
  logic [CHAN_BITS-1:0] e4_chan;
  logic                 e4_slot;
  logic [11:0]          cm;
  logic [15:0]          cn;

  always_ff @(posedge clk) begin
    if (clear) begin
      e4_complete <= 1'b0;
    end else begin
      e4_complete <= e3_valid && e3_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (e3_valid && e3_complete) begin
      e4_chan <= e3_chan;
      e4_slot <= e3_complete_slot;
    end
  end

  port_cm_cn #(
    .CHANNELS  (CHANNELS),
    .CHAN_BITS (CHAN_BITS)
  ) u_cm_cn (
    .clk          (clk),
    .clear        (clear),
    .boundary     (e1_slot == 8'd255),
    .early_valid  (e1_valid),
    .early_chan   (e1_entry_chan),
    .update_valid (e2_valid),
    .update_chan  (e2_chan),
    .update_bytes (e2_count),
    .read_chan    (e4_chan),
    .read_cm      (cm),
    .read_cn      (cn)
  );

  // Store ring data by byte lane, indexed by channel and word slot
  logic [255:0] word;

  for (genvar l = 0; l < 32; l++) begin : g_lane
    logic [2*CHANNELS-1:0][7:0] store;

    always_ff @(posedge clk) begin
      for (int w = 0; w < 2*CHANNELS; w++) begin
        if (chan_select[w/2] && byte_enable[32*(w%2)+l]) begin
          store[w] <= rotated[6][8*(32*(w%2)+l) +: 8];
        end
      end
    end

    assign word[8*l +: 8] = store[{e4_chan, e4_slot}];
  end

  // Register the egress word
  always_ff @(posedge clk) begin
    if (clear) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= e4_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (e4_complete && !clear) begin
      tx_sof <= ring_sof[{e4_chan, e4_slot}];
      tx_chan <= 6'(e4_chan);
      tx_data <= word;
      tx_cm <= cm;
      tx_cn <= cn;
    end
  end

endmodule
