// Ping-pong bank pair of one port

module oduxc_bank_pair (
  input  logic         clk,
  input  logic         reset_in,
  input  logic         wr_valid,
  input  logic         wr_page,
  input  logic [7:0]   wr_slot,
  input  logic [127:0] wr_data,
  input  logic         read_enable,
  input  logic [7:0]   read_slot,
  input  logic         read_parity,
  output logic [127:0] bank_data
);

  logic         reset;
  logic         write_valid_q;
  logic         write_page_q;
  logic [7:0]   write_slot_q;
  logic [127:0] write_data_q;
  logic         read_bank_q;
  logic [1:0]   write_hit;
  logic [1:0]   read_hit;
  logic [127:0] read_data [2];

  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // Arm the bank check at the first reset
  // Until the reset has acted, the registers hold their power-up values and
  // may show a read and a write of one bank. Only the check reads this
  // register, so synthesis removes it.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  // Register the partition's write
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_page_q <= wr_page;
    write_slot_q <= wr_slot;
    write_data_q <= wr_data;
  end

  // Pick each bank's access by period parity
  // A write of slot s reaches a bank L_IN + 7 cycles after the slot counter shows s
  // (5 to cal_slot, L_IN in the partition, 2 for wr_ and this register), and a read
  // 3 cycles after. With L_IN at most 8 the two differ by at most 12 cycles, under the
  // 16 empty slots, so a bank is never read and written in one cycle.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic [7:0] address;

    assign write_hit[bank] = write_valid_q && (write_page_q == bank[0]);
    assign read_hit[bank] = read_enable && (read_parity != bank[0]);
    assign address = write_hit[bank] ? write_slot_q : read_slot;

    sram_256x128 u_bank (
      .clk          (clk),
      .chip_enable  (write_hit[bank] || read_hit[bank]),
      .write_enable (write_hit[bank]),
      .address      (address),
      .write_data   (write_data_q),
      .read_data    (read_data[bank])
    );

    always_ff @(posedge clk) begin
      if (!reset && checking) begin
        assert (!(write_hit[bank] && read_hit[bank]));
      end
    end
  end

  // Select the bank that was read
  always_ff @(posedge clk) begin
    read_bank_q <= !read_parity;
    bank_data <= read_bank_q ? read_data[1] : read_data[0];
  end

endmodule
