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
  input  logic [CHANNELS-1:0]  waiting,
  output logic [CHANNELS-1:0][1:0] residue_count,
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

  // Residue of every channel: three word slots used as a ring
  logic [CHANNELS-1:0] word_write [3];
  logic [CHANNELS-1:0] word_sof [3];
  logic [CHANNELS-1:0][1:0] tail;
  logic [CHANNELS-1:0][1:0] head;
  logic [CHANNELS-1:0][1:0] count;
  logic [CHANNELS-1:0][4:0] offset;
  logic [CHANNELS-1:0][6:0] accepted;
  logic [CHANNELS-1:0] full;
  logic [CHANNELS-1:0] append_chan;
  logic [CHANNELS-1:0] release_chan;

  function automatic logic [1:0] ring_next(input logic [1:0] index);
    return (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  // Append the head word, which the ingress store sends only to a residue with room
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      full[c] = (count[c] == 2'd3);
      append_chan[c] = head_valid && !clear && (head_chan == CHAN_BITS'(c));
    end
  end

  assign residue_count = count;

  // Write the head word into the tail slot
  for (genvar w = 0; w < 3; w++) begin : g_word
    for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
      assign word_write[w][c] = append_chan[c] && (tail[c] == 2'(w));
    end

    always_ff @(posedge clk) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (word_write[w][c]) begin
          word_sof[w][c] <= head_sof;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (clear) begin
        tail[c] <= '0;
      end else if (append_chan[c]) begin
        tail[c] <= ring_next(tail[c]);
      end
    end
  end

  // Count the words held, appended at the tail and released at the head
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (clear) begin
        count[c] <= '0;
      end else if (append_chan[c] && !release_chan[c]) begin
        count[c] <= count[c] + 2'd1;
      end else if (release_chan[c] && !append_chan[c]) begin
        count[c] <= count[c] - 2'd1;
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

  // Mark a channel whose words waited in the store for room, and schedule it
  // at the full 14 bytes a slot in the next period.
  logic [CHANNELS-1:0] blocked;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (clear || (sample_valid && sample_chan == CHAN_BITS'(c))) begin
        blocked[c] <= 1'b0;
      end else if (waiting[c] && full[c]) begin
        blocked[c] <= 1'b1;
      end
    end
  end

  // Note whether the channel accepted words in its last interval
  logic [CHANNELS-1:0] history;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (clear) begin
        history[c] <= 1'b0;
      end else if (sample_valid && sample_chan == CHAN_BITS'(c)) begin
        history[c] <= (accepted[c] != 7'd0);
      end
    end
  end

  // Schedule a channel that starts from idle at 14 bytes a slot until two
  // whole intervals of accepted words exist, because a partial first interval
  // would hold it below its rate and its full residue would block the others.
  // Otherwise add one word of margin to the accepted and waiting words, so that
  // the channel drains slightly faster than it fills.
  logic sample_full;

  assign sample_full = blocked[sample_chan] || !history[sample_chan] || (accepted[sample_chan] == 7'd0);

  always_ff @(posedge clk) begin
    if (sample_valid && sample_full) begin
      sample_words <= 8'hff;
      sample_offset <= 5'd0;
    end else if (sample_valid) begin
      sample_words <= {1'b0, accepted[sample_chan]} + {6'd0, count[sample_chan]} + 8'd1;
      sample_offset <= offset[sample_chan];
    end
  end

  // Read the slot's residue state one stage ahead
  logic [1:0] early_head;
  logic [4:0] early_offset;

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      early_head <= head[s2_chan];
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
  logic [1:0]           s4_head;
  logic [1:0]           s4_next;
  logic [1:0]           s4_head_out;
  logic [4:0]           s4_offset_out;
  logic                 forward;
  logic [1:0]           head_in;
  logic [4:0]           offset_in;
  logic [1:0]           words;
  logic [5:0]           offset_sum;
  logic                 short_word;
  logic [3:0]           take;
  logic [5:0]           offset_end;
  logic [1:0]           head_out;

  always_ff @(posedge clk) begin
    if (clear) begin
      forward <= 1'b0;
    end else begin
      forward <= s2_valid && s3_valid && (s2_chan == s3_chan);
    end
  end

  assign head_in = forward ? s4_head_out : early_head;
  assign offset_in = forward ? s4_offset_out : early_offset;
  assign words = count[s3_chan];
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

  assign head_out = offset_end[5] ? ring_next(head_in) : head_in;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      release_chan[c] = s3_valid && (s3_chan == CHAN_BITS'(c)) && offset_end[5];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (clear) begin
        head[c] <= '0;
        offset[c] <= '0;
      end else if (s3_valid && s3_chan == CHAN_BITS'(c)) begin
        head[c] <= head_out;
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
      s4_head <= head_in;
      s4_next <= ring_next(head_in);
      s4_head_out <= head_out;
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
    logic [2:0][7:0] lane_words;
    logic [1:0]      lane_word;

    for (genvar w = 0; w < 3; w++) begin : g_word
      logic [CHANNELS-1:0][7:0] store;

      always_ff @(posedge clk) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (word_write[w][c]) begin
            store[c] <= head_data[8*l +: 8];
          end
        end
      end

      assign lane_words[w] = store[s4_chan];
    end

    assign lane_word = below_offset[l] ? s4_next : s4_head;
    assign lanes[8*l +: 8] = lane_words[lane_word];
  end

  // Read the frame-start flags of the window
  logic [2:0] sof_words;

  for (genvar w = 0; w < 3; w++) begin : g_sof
    assign sof_words[w] = word_sof[w][s4_chan];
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
      s5_sof_head <= sof_words[s4_head];
      s5_sof_next <= sof_words[s4_next];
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
