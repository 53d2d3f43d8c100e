// Two-page slot calendar

module port_calendar #(
  parameter int CHANNELS = 32,
  parameter int CHAN_BITS = $clog2(CHANNELS),
  parameter bit SLOT_COUNTS = 1'b1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [7:0]           slot,
  input  logic                 slot_moving,
  input  logic                 swap,
  output logic                 entry_valid,
  output logic [CHAN_BITS-1:0] entry_chan,
  output logic [CHANNELS-1:0][7:0] next_slots,
  input  logic [7:0]           reg_slot,
  input  logic                 reg_standby,
  output logic                 reg_ready,
  output logic [CHAN_BITS:0]   reg_entry,
  input  logic                 reg_write,
  input  logic [CHAN_BITS:0]   reg_new,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CHAN_BITS:0]   reg_old
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int PAIRS = oduxc_pkg::CELL_SLOTS / 2;
  localparam int ENTRY_BITS = CHAN_BITS + 1;

  // Entries are kept in pairs, so the lookup reads the active page only on even
  // slots and leaves every odd slot free for a register read.
  logic       active;
  logic       standby;
  logic       active_next;
  logic       lookup_next;
  logic [7:0] slot_next;
  logic [1:0] lookup_page;
  logic [2*ENTRY_BITS-1:0] page_out [2];
  logic [2*ENTRY_BITS-1:0] active_out;
  logic [2*ENTRY_BITS-1:0] register_out;
  logic [ENTRY_BITS-1:0] odd_entry;

  assign standby = !active;

  // Swap the pages at the end of the period
  assign active_next = active ^ (swap && slot == 8'd255);
  // Address the next slot from the registered one, because the slot counter
  // steps every cycle and the calendar pins arrive late.
  assign slot_next = slot + 8'd1;
  // Look up nothing while the slot stands still, as it does behind a closed
  // band gate, so that register reads of the active page are never starved.
  assign lookup_next = slot_moving && !slot_next[0] && (slot_next < 8'(oduxc_pkg::CELL_SLOTS));

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else begin
      active <= active_next;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_page
    logic [2*PAIRS*ENTRY_BITS-1:0] entries;
    logic [6:0] pair_index;
    logic       lookup;

    // Address the page from the lookup or from the register side
    assign lookup = lookup_next && (active_next == p);

    always_ff @(posedge clk) begin
      lookup_page[p] <= lookup;
      pair_index <= lookup ? slot_next[7:1] : reg_slot[7:1];
    end

    assign page_out[p] = (pair_index < 7'(PAIRS)) ? entries[2*ENTRY_BITS*pair_index +: 2*ENTRY_BITS] : '0;

    // Write the page while it is standby
    always_ff @(posedge clk) begin
      for (int i = 0; i < 2*PAIRS; i++) begin
        if (rst) begin
          entries[ENTRY_BITS*i+CHAN_BITS] <= 1'b0;
        end else if (reg_write && standby == p && reg_slot == 8'(i)) begin
          entries[ENTRY_BITS*i +: ENTRY_BITS] <= reg_new;
        end
      end
    end
  end

  // Look up the slot's entry
  assign active_out = active ? page_out[1] : page_out[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else if (slot >= 8'(oduxc_pkg::CELL_SLOTS)) begin
      entry_valid <= 1'b0;
    end else if (slot[0]) begin
      entry_valid <= odd_entry[CHAN_BITS];
    end else begin
      entry_valid <= active_out[CHAN_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (slot[0]) begin
      entry_chan <= odd_entry[CHAN_BITS-1:0];
    end else begin
      entry_chan <= active_out[CHAN_BITS-1:0];
      odd_entry <= active_out[2*ENTRY_BITS-1:ENTRY_BITS];
    end
  end

  // Serve register reads from a page that the lookup leaves free
  logic reg_page;

  assign reg_page = reg_standby ? standby : active;
  assign reg_ready = reg_page ? !lookup_page[1] : !lookup_page[0];
  assign register_out = reg_page ? page_out[1] : page_out[0];
  assign reg_entry = reg_slot[0] ? register_out[2*ENTRY_BITS-1:ENTRY_BITS] : register_out[ENTRY_BITS-1:0];

  // Count each channel's slots on both pages
  // One decrementer and one incrementer serve every count, because
  // a write moves at most one slot from one channel to another.
  if (SLOT_COUNTS) begin : g_counts
    logic [CHANNELS-1:0][7:0] count [2];
    logic [CHANNELS-1:0][7:0] standby_count;
    logic       old_valid;
    logic       new_valid;
    logic       same;
    logic [7:0] decremented;
    logic [7:0] incremented;

    assign old_valid = reg_old[CHAN_BITS];
    assign new_valid = reg_new[CHAN_BITS];
    assign same = old_valid && new_valid && (reg_old[CHAN_BITS-1:0] == reg_new[CHAN_BITS-1:0]);
    assign standby_count = standby ? count[1] : count[0];
    assign decremented = standby_count[reg_old[CHAN_BITS-1:0]] - 8'd1;
    assign incremented = standby_count[reg_new[CHAN_BITS-1:0]] + 8'd1;

    for (genvar p = 0; p < 2; p++) begin : g_page_count
      always_ff @(posedge clk) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (rst) begin
            count[p][c] <= '0;
          end else if (reg_write && !same && standby == p) begin
            if (new_valid && reg_new[CHAN_BITS-1:0] == CHAN_BITS'(c)) begin
              count[p][c] <= incremented;
            end else if (old_valid && reg_old[CHAN_BITS-1:0] == CHAN_BITS'(c)) begin
              count[p][c] <= decremented;
            end
          end
        end
      end
    end

    // Take the standby page's counts while a swap is pending
    assign next_slots = (active ^ swap) ? count[1] : count[0];
  end else begin : g_no_counts
    assign next_slots = '0;
  end

endmodule
