// Read crossbar

module oduxc_xbar (
  input  logic              clk,
  input  logic [7:0]        deliver,
  input  logic [7:0][2:0]   source,
  input  logic [7:0][127:0] bank_data,
  output logic [7:0]        rd_valid,
  output logic [7:0][127:0] rd_data
);

  for (genvar egress = 0; egress < 8; egress++) begin : gen_egress
    logic [7:0]   select_q;
    logic [127:0] word;

    // Decode the select one stage ahead of the mux
    always_ff @(posedge clk) begin
      select_q <= deliver[egress] ? (8'd1 << source[egress]) : 8'd0;
    end

    // Register the AND-OR mux
    always_comb begin
      word = '0;
      for (int pair = 0; pair < 8; pair++) begin
        if (select_q[pair]) begin
          word = word | bank_data[pair];
        end
      end
    end

    always_ff @(posedge clk) begin
      rd_data[egress] <= word;
      rd_valid[egress] <= (select_q != 8'd0);
    end
  end

endmodule
