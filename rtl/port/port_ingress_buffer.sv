// Ingress word store

module port_ingress_buffer #(
  parameter int CHANNELS = 32,
  parameter int CHAN_BITS = $clog2(CHANNELS),
  parameter int WORDS = 64,
  parameter int INDEX_BITS = $clog2(WORDS),
  parameter int COUNT_BITS = $clog2(WORDS + 1)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      clear,
  input  logic                      fifo_empty,
  output logic                      fifo_pop,
  input  logic [262:0]              fifo_word,
  input  logic [CHANNELS-1:0][1:0]  residue_count,
  output logic [CHANNELS-1:0]       waiting,
  output logic                      head_valid,
  output logic                      head_sof,
  output logic [CHAN_BITS-1:0]      head_chan,
  output logic [255:0]              head_data,
  output logic [15:0]               badchan_count
);

  // Words, one linked list a channel through a shared array
  logic [WORDS-1:0][256:0]             entry;
  logic [WORDS-1:0][INDEX_BITS-1:0]    link;
  logic [WORDS-1:0]                    used;
  logic [COUNT_BITS-1:0]               free_count;
  logic [CHANNELS-1:0][INDEX_BITS-1:0] first;
  logic [CHANNELS-1:0][INDEX_BITS-1:0] last;
  logic [CHANNELS-1:0][COUNT_BITS-1:0] queued;

  // Take words from the CDC FIFO, draining it while the port is off
  // A word is taken only when an entry will be free for it in the next
  // cycle, where it is stored into the entry chosen one cycle ahead.
  logic                  word_bad;
  logic                  room;
  logic                  push;
  logic                  push_sof;
  logic [CHAN_BITS-1:0]  push_chan;
  logic [255:0]          push_data;
  logic [INDEX_BITS-1:0] alloc;

  assign word_bad = fifo_word[261:256] >= 6'(CHANNELS);
  assign room = (free_count > COUNT_BITS'(push));
  assign fifo_pop = !fifo_empty && (clear || room);

  always_ff @(posedge clk) begin
    if (clear) begin
      push <= 1'b0;
    end else begin
      push <= fifo_pop && !word_bad;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      push_sof <= fifo_word[262];
      push_chan <= fifo_word[256 +: CHAN_BITS];
      push_data <= fifo_word[255:0];
    end
  end

  // Choose the entry for the next push, the lowest one free after this cycle
  // The entry is kept both as an index and as a one-hot select, so that the
  // write enables of the entries come straight from registers.
  logic [WORDS-1:0]      alloc_select;
  logic [WORDS-1:0]      taken;
  logic [INDEX_BITS-1:0] next_alloc;
  logic [WORDS-1:0]      next_select;

  assign taken = used | (push ? alloc_select : '0);

  port_lowest_one #(
    .WIDTH (WORDS)
  ) u_free (
    .bits   (~taken),
    .found  (),
    .index  (next_alloc),
    .onehot (next_select)
  );

  always_ff @(posedge clk) begin
    alloc <= next_alloc;
    alloc_select <= next_select;
  end

  // Choose a channel whose residue will have room for one more word
  // A channel chosen in the last cycle waits one cycle, because its list head
  // moves on only in the read stage.
  logic [CHANNELS-1:0]   in_read;
  logic [CHANNELS-1:0]   in_head;
  logic [CHANNELS-1:0]   eligible;
  logic [CHANNELS-1:0]   choose;
  logic                  read_valid;
  logic [CHAN_BITS-1:0]  read_chan;
  logic [INDEX_BITS-1:0] read_index;
  logic                  choose_any;
  logic [CHAN_BITS-1:0]  choose_chan;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      waiting[c] = (queued[c] != '0);
      in_read[c] = read_valid && (read_chan == CHAN_BITS'(c));
      in_head[c] = head_valid && (head_chan == CHAN_BITS'(c));
      eligible[c] = waiting[c] && !in_read[c] && (in_head[c] ? (residue_count[c] <= 2'd1) : (residue_count[c] != 2'd3));
    end
  end

  port_lowest_one #(
    .WIDTH (CHANNELS)
  ) u_choose (
    .bits   (eligible),
    .found  (choose_any),
    .index  (choose_chan),
    .onehot (choose)
  );

  // Store the pushed word and link it behind its channel's last word
  logic                push_first;
  logic [CHANNELS-1:0] pushed;

  assign push_first = (queued[push_chan] == '0);

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      pushed[c] = push && (push_chan == CHAN_BITS'(c));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORDS; i++) begin
      if (push && alloc_select[i]) begin
        entry[i] <= {push_sof, push_data};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WORDS; i++) begin
      if (push && !push_first && last[push_chan] == INDEX_BITS'(i)) begin
        link[i] <= alloc;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (pushed[c]) begin
        last[c] <= alloc;
      end
    end
  end

  // Count each channel's words, pushed at the tail and chosen at the head
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (clear) begin
        queued[c] <= '0;
      end else if (pushed[c] && !choose[c]) begin
        queued[c] <= queued[c] + COUNT_BITS'(1);
      end else if (choose[c] && !pushed[c]) begin
        queued[c] <= queued[c] - COUNT_BITS'(1);
      end
    end
  end

  // Register the chosen channel and its head entry
  always_ff @(posedge clk) begin
    if (clear) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= choose_any;
    end
  end

  always_ff @(posedge clk) begin
    if (choose_any) begin
      read_chan <= choose_chan;
      read_index <= first[choose_chan];
    end
  end

  // Move the list head on in the read stage; a word pushed into an empty list starts it
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (pushed[c] && push_first) begin
        first[c] <= alloc;
      end else if (in_read[c] && waiting[c]) begin
        first[c] <= link[read_index];
      end
    end
  end

  // Free an entry once it is read
  always_ff @(posedge clk) begin
    for (int i = 0; i < WORDS; i++) begin
      if (clear) begin
        used[i] <= 1'b0;
      end else if (push && alloc_select[i]) begin
        used[i] <= 1'b1;
      end else if (read_valid && read_index == INDEX_BITS'(i)) begin
        used[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      free_count <= COUNT_BITS'(WORDS);
    end else if (push && !read_valid) begin
      free_count <= free_count - COUNT_BITS'(1);
    end else if (read_valid && !push) begin
      free_count <= free_count + COUNT_BITS'(1);
    end
  end

  // Hand the word to the residues
  always_ff @(posedge clk) begin
    if (clear) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      head_chan <= read_chan;
      {head_sof, head_data} <= entry[read_index];
    end
  end

  // Count words with an out-of-range channel
  always_ff @(posedge clk) begin
    if (rst) begin
      badchan_count <= '0;
    end else if (fifo_pop && !clear && word_bad) begin
      badchan_count <= badchan_count + 16'd1;
    end
  end

endmodule
