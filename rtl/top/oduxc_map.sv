// Slot map pages and read address select

module oduxc_map (
  input  logic               clk,
  input  logic               page_a_clk,
  input  logic               page_b_clk,
  input  logic               read_enable,
  input  logic [7:0]         read_slot,
  input  logic               active_page,
  input  logic               ring_enable,
  input  logic               ring_write,
  input  logic [7:0]         ring_slot,
  input  logic [127:0]       ring_wdata,
  output logic [127:0]       ring_rdata,
  input  logic [7:0]         egress_on,
  input  logic [7:0]         page_valid,
  output logic [7:0]         pair_read_enable,
  output logic [7:0][7:0]    pair_read_slot,
  output logic [7:0]         deliver,
  output logic [7:0][2:0]    source,
  output logic [7:0]         loser,
  output logic [7:0]         invalid
);

  logic [1:0]   page_clk;
  logic [127:0] page_data [2];
  logic         read_valid_q;
  logic         read_page_q;
  logic         ring_page_q;
  logic [127:0] map_word;
  logic         map_valid_q;

  assign page_clk = {page_b_clk, page_a_clk};

  // Read the active page and give the standby page to the ring
  for (genvar page = 0; page < 2; page++) begin : gen_page
    logic is_active;

    assign is_active = (active_page == page[0]);

    sram_256x128 u_page (
      .clk          (page_clk[page]),
      .chip_enable  (is_active ? read_enable : ring_enable),
      .write_enable (!is_active && ring_write),
      .address      (is_active ? read_slot : ring_slot),
      .write_data   (ring_wdata),
      .read_data    (page_data[page])
    );
  end

  always_ff @(posedge clk) begin
    read_valid_q <= read_enable;
    read_page_q <= active_page;
    ring_page_q <= !active_page;
  end

  assign ring_rdata = ring_page_q ? page_data[1] : page_data[0];

  // Register the entry without its spare bits
  logic [7:0]      entry_valid_q;
  logic [7:0][2:0] entry_port_q;
  logic [7:0][7:0] entry_slot_q;

  assign map_word = read_page_q ? page_data[1] : page_data[0];

  always_ff @(posedge clk) begin
    map_valid_q <= read_valid_q;
    for (int egress = 0; egress < 8; egress++) begin
      entry_valid_q[egress] <= map_word[16*egress+15];
      entry_port_q[egress] <= map_word[16*egress+12 +: 3];
      entry_slot_q[egress] <= map_word[16*egress+4 +: 8];
    end
  end

  logic [7:0]      want;
  logic [7:0][2:0] want_port;
  logic [7:0][7:0] want_slot;

  assign want = {8{map_valid_q}} & entry_valid_q & egress_on;
  assign want_port = entry_port_q;
  assign want_slot = entry_slot_q;

  // Find the lowest egress port that names each pair
  logic [7:0] first;
  logic [7:0] lose;
  logic [7:0] source_valid;

  always_comb begin
    for (int egress = 0; egress < 8; egress++) begin
      first[egress] = want[egress];
      lose[egress] = 1'b0;
      for (int lower = 0; lower < 8; lower++) begin
        if (lower < egress && want[lower] && want_port[lower] == want_port[egress]) begin
          first[egress] = 1'b0;
        end
      end
    end

    // A later port with another source slot than the first one loses
    for (int egress = 1; egress < 8; egress++) begin
      for (int lower = 0; lower < 8; lower++) begin
        if (lower < egress && first[lower] && want_port[lower] == want_port[egress] &&
            want_slot[lower] != want_slot[egress]) begin
          lose[egress] = want[egress];
        end
      end
    end

    for (int egress = 0; egress < 8; egress++) begin
      source_valid[egress] = page_valid[want_port[egress]];
    end
  end

  // Drive each pair's read from its first egress port
  logic       named;
  logic [7:0] slot;

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      named = 1'b0;
      slot = 8'd0;
      for (int egress = 0; egress < 8; egress++) begin
        if (first[egress] && want_port[egress] == pair[2:0]) begin
          named = 1'b1;
          slot = slot | want_slot[egress];
        end
      end
      pair_read_enable[pair] = named && page_valid[pair];
      pair_read_slot[pair] = slot;
    end
  end

  // Register the outcome for the crossbar and the counters
  always_ff @(posedge clk) begin
    for (int egress = 0; egress < 8; egress++) begin
      deliver[egress] <= want[egress] && !lose[egress] && source_valid[egress];
      invalid[egress] <= want[egress] && !lose[egress] && !source_valid[egress];
      loser[egress] <= lose[egress];
      source[egress] <= want_port[egress];
    end
  end

endmodule
