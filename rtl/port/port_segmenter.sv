// Ingress residues and cell assembly

module port_segmenter #(
  parameter int CHANNELS = 32,
  parameter int CHAN_BITS = $clog2(CHANNELS)
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic                 head_valid,
  input  logic                 head_sof,
  input  logic [CHAN_BITS-1:0] head_chan,
  input  logic [255:0]         head_data,
  output logic                 head_take,
  input  logic                 sample_valid,
  input  logic [CHAN_BITS-1:0] sample_chan,
  output logic [7:0]           sample_words,
  output logic [4:0]           sample_offset,
  input  logic                 s2_valid,
  input  logic [CHAN_BITS-1:0] s2_chan,
  input  logic                 s3_valid,
  input  logic [CHAN_BITS-1:0] s3_chan,
  input  logic [7:0]           s3_slot,
  input  logic                 s3_page,
  input  logic [3:0]           s3_count,
  output logic                 wr_valid,
  output logic                 wr_page,
  output logic [7:0]           wr_slot,
  output logic [127:0]         wr_data
);

  // Residue of every channel: two word slots used as a ring
  logic [2*CHANNELS-1:0] word_write;
  logic [2*CHANNELS-1:0] word_sof;
  logic [CHANNELS-1:0][1:0] appended;
  logic [CHANNELS-1:0][1:0] released;
  logic [CHANNELS-1:0][4:0] offset;
  logic [CHANNELS-1:0][6:0] accepted;
  logic [CHANNELS-1:0] room;
  logic [CHANNELS-1:0] append_chan;

  // Append the head word when its residue holds at most one word
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      room[c] = !(appended[c] - released[c] >= 2'd2);
      append_chan[c] = head_valid && !clear && room[c] && (head_chan == CHAN_BITS'(c));
    end
  end

  assign head_take = |append_chan;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_word_write
    assign word_write[2*c] = append_chan[c] && !appended[c][0];
    assign word_write[2*c+1] = append_chan[c] && appended[c][0];
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2*CHANNELS; w++) begin
      if (word_write[w]) begin
        word_sof[w] <= head_sof;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (clear) begin
        appended[c] <= '0;
      end else if (append_chan[c]) begin
        appended[c] <= appended[c] + 2'd1;
      end
    end
  end

  // Count accepted words between samples
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (clear) begin
        accepted[c] <= '0;
      end else if (sample_valid && sample_chan == CHAN_BITS'(c)) begin
        accepted[c] <= {6'd0, append_chan[c]};
      end else if (append_chan[c]) begin
        accepted[c] <= accepted[c] + 7'd1;
      end
    end
  end

  // Mark a channel whose head word waited for room, and schedule it at the
  // full 14 bytes a slot in the next period.
  logic [CHANNELS-1:0] blocked;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (clear || (sample_valid && sample_chan == CHAN_BITS'(c))) begin
        blocked[c] <= 1'b0;
      end else if (head_valid && head_chan == CHAN_BITS'(c) && !room[c]) begin
        blocked[c] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && blocked[sample_chan]) begin
      sample_words <= 8'hff;
      sample_offset <= 5'd0;
    end else if (sample_valid) begin
      sample_words <= {1'b0, accepted[sample_chan]} + {6'd0, appended[sample_chan] - released[sample_chan]};
      sample_offset <= offset[sample_chan];
    end
  end

  // Read the slot's residue state one stage ahead
  logic [1:0] early_released;
  logic [4:0] early_offset;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      early_released <= released[s2_chan];
      early_offset <= offset[s2_chan];
    end
  end

  // Take the cell's bytes, forwarding the previous slot of the same channel
  logic                 s4_valid;
  logic [CHAN_BITS-1:0] s4_chan;
  logic [7:0]           s4_slot;
  logic                 s4_page;
  logic [3:0]           s4_take;
  logic [4:0]           s4_offset;
  logic                 s4_head;
  logic [1:0]           s4_released_out;
  logic [4:0]           s4_offset_out;
  logic                 forward;
  logic [1:0]           released_in;
  logic [4:0]           offset_in;
  logic [1:0]           words;
  logic [5:0]           offset_sum;
  logic                 short_word;
  logic [3:0]           take;
  logic [5:0]           offset_end;
  logic [1:0]           released_out;

  always_ff @(posedge clk) begin
    if (clear) begin
      forward <= 1'b0;
    end else begin
      forward <= s2_valid && s3_valid && (s2_chan == s3_chan);
    end
  end

  assign released_in = forward ? s4_released_out : early_released;
  assign offset_in = forward ? s4_offset_out : early_offset;
  assign words = appended[s3_chan] - released_in;
  assign offset_sum = {1'b0, offset_in} + {2'b00, s3_count};
  assign short_word = (words == 2'd1) && (offset_sum > 6'd32);

  always_comb begin
    if (words == 2'd0) begin
      take = 4'd0;
      offset_end = {1'b0, offset_in};
    end else if (short_word) begin
      take = 4'(6'd32 - {1'b0, offset_in});
      offset_end = 6'd32;
    end else begin
      take = s3_count;
      offset_end = offset_sum;
    end
  end

  assign released_out = released_in + {1'b0, offset_end[5]};

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (clear) begin
        released[c] <= '0;
        offset[c] <= '0;
      end else if (s3_valid && s3_chan == CHAN_BITS'(c)) begin
        released[c] <= released_out;
        offset[c] <= offset_end[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_chan <= s3_chan;
      s4_slot <= s3_slot;
      s4_page <= s3_page;
      s4_take <= take;
      s4_offset <= offset_in;
      s4_head <= released_in[0];
      s4_released_out <= released_out;
      s4_offset_out <= offset_end[4:0];
    end
  end

  // Read the 32 byte lanes of the window
  // A lane below the offset lies in the word after the head word.
  logic [255:0] lanes;
  logic         s5_valid;
  logic [7:0]   s5_slot;
  logic         s5_page;
  logic [3:0]   s5_take;
  logic [4:0]   s5_offset;
  logic [255:0] s5_lanes;
  logic         s5_sof_head;
  logic         s5_sof_next;
  logic [31:0]  below_offset;

  assign below_offset = (32'd1 << s4_offset) - 32'd1;

  // Store word data by byte lane, indexed by channel and word slot
  for (genvar l = 0; l < 32; l++) begin : g_lane
    logic [2*CHANNELS-1:0][7:0] store;

    always_ff @(posedge clk) begin
      for (int w = 0; w < 2*CHANNELS; w++) begin
        if (word_write[w]) begin
          store[w] <= head_data[8*l +: 8];
        end
      end
    end

    assign lanes[8*l +: 8] = store[{s4_chan, s4_head ^ below_offset[l]}];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_slot <= s4_slot;
      s5_page <= s4_page;
      s5_take <= s4_take;
      s5_offset <= s4_offset;
      s5_lanes <= lanes;
      s5_sof_head <= word_sof[{s4_chan, s4_head}];
      s5_sof_next <= word_sof[{s4_chan, !s4_head}];
    end
  end

  // Shift the window to the offset and build the cell
  logic [111:0] shifted;
  logic [111:0] payload;
  logic [5:0]   window_end;
  logic         start_head;
  logic         start_next;
  logic [3:0]   start_offset;

  assign shifted = 112'({s5_lanes, s5_lanes} >> {s5_offset, 3'b000});

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      payload[8*i +: 8] = (4'(i) < s5_take) ? shifted[8*i +: 8] : 8'd0;
    end
  end

  assign window_end = {1'b0, s5_offset} + {2'b00, s5_take};
  assign start_head = s5_sof_head && (s5_offset == 5'd0) && (s5_take != 4'd0);
  assign start_next = s5_sof_next && (window_end > 6'd32);
  assign start_offset = start_head ? 4'd0 : 4'(6'd32 - {1'b0, s5_offset});

  always_ff @(posedge clk) begin
    if (clear) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      wr_page <= s5_page;
      wr_slot <= s5_slot;
      wr_data <= {payload, 7'd0, start_offset, start_head || start_next, s5_take};
    end
  end

endmodule
