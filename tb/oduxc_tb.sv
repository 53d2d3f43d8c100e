// ODUXC top-level testbench

module oduxc_tb;

  import oduxc_pkg::*;
  import oduxc_model::*;
  import oduxc_ring_pkg::*;
  import oduxc_runs_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  oduxc_bench_if bus ();

  // ingress
  logic         rx_valid [PORTS];
  logic         rx_sof [PORTS];
  logic [5:0]   rx_chan [PORTS];
  logic [255:0] rx_data [PORTS];

  // egress
  logic         tx_valid [PORTS];
  logic         tx_sof [PORTS];
  logic [5:0]   tx_chan [PORTS];
  logic [255:0] tx_data [PORTS];
  logic [11:0]  tx_cm [PORTS];
  logic [15:0]  tx_cn [PORTS];

  // register ring and scan
  logic                   ring_in_valid;
  logic [63:0]            ring_in_data;
  logic                   ring_out_valid;
  logic [63:0]            ring_out_data;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  string test_name;
  real watchdog_ns;
  bit finished;

  // clocks start after time 0 so that the periods are set first
  initial begin
    real edge_ns;
    bus.core_clk = 1'b0;
    #1;
    edge_ns = $realtime;
    forever begin
      edge_ns += bus.core_period_ns / 2.0;
      #(edge_ns - $realtime);
      bus.core_clk = ~bus.core_clk;
    end
  end

  initial begin
    real edge_ns;
    bus.ring_clk = 1'b0;
    #1.3;
    edge_ns = $realtime;
    forever begin
      edge_ns += bus.ring_period_ns / 2.0;
      #(edge_ns - $realtime);
      bus.ring_clk = ~bus.ring_clk;
    end
  end

  // The framer clocks share one period and phase: each is asynchronous to core_clk, and
  // edges in the same time step keep the simulation fast.
  initial begin
    real edge_ns;
    for (int p = 0; p < PORTS; p++) begin
      bus.rx_clk[p] = 1'b0;
    end
    #1;
    edge_ns = $realtime;
    forever begin
      edge_ns += bus.rx_period_ns[0] / 2.0;
      #(edge_ns - $realtime);
      for (int p = 0; p < PORTS; p++) begin
        bus.rx_clk[p] = ~bus.rx_clk[p];
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_tx_valid
    assign bus.tx_valid[p] = tx_valid[p];
  end

  always @(posedge bus.core_clk) begin
    bus.core_cycle <= bus.core_cycle + 1;
  end

  // device under test
  oduxc dut (
    .core_clk       (bus.core_clk),
    .ring_clk       (bus.ring_clk),
    .rx0_clk        (bus.rx_clk[0]),
    .rx1_clk        (bus.rx_clk[1]),
    .rx2_clk        (bus.rx_clk[2]),
    .rx3_clk        (bus.rx_clk[3]),
    .rx4_clk        (bus.rx_clk[4]),
    .rx5_clk        (bus.rx_clk[5]),
    .rx6_clk        (bus.rx_clk[6]),
    .rx7_clk        (bus.rx_clk[7]),
    .rst_core_n     (bus.rst_core_n),
    .rst_ring_n     (bus.rst_ring_n),
    .rst_rx0_n      (bus.rst_rx_n[0]),
    .rst_rx1_n      (bus.rst_rx_n[1]),
    .rst_rx2_n      (bus.rst_rx_n[2]),
    .rst_rx3_n      (bus.rst_rx_n[3]),
    .rst_rx4_n      (bus.rst_rx_n[4]),
    .rst_rx5_n      (bus.rst_rx_n[5]),
    .rst_rx6_n      (bus.rst_rx_n[6]),
    .rst_rx7_n      (bus.rst_rx_n[7]),
    .rx0_valid     (rx_valid[0]),
    .rx0_sof       (rx_sof[0]),
    .rx0_chan      (rx_chan[0]),
    .rx0_data      (rx_data[0]),
    .rx1_valid     (rx_valid[1]),
    .rx1_sof       (rx_sof[1]),
    .rx1_chan      (rx_chan[1]),
    .rx1_data      (rx_data[1]),
    .rx2_valid     (rx_valid[2]),
    .rx2_sof       (rx_sof[2]),
    .rx2_chan      (rx_chan[2]),
    .rx2_data      (rx_data[2]),
    .rx3_valid     (rx_valid[3]),
    .rx3_sof       (rx_sof[3]),
    .rx3_chan      (rx_chan[3]),
    .rx3_data      (rx_data[3]),
    .rx4_valid     (rx_valid[4]),
    .rx4_sof       (rx_sof[4]),
    .rx4_chan      (rx_chan[4]),
    .rx4_data      (rx_data[4]),
    .rx5_valid     (rx_valid[5]),
    .rx5_sof       (rx_sof[5]),
    .rx5_chan      (rx_chan[5]),
    .rx5_data      (rx_data[5]),
    .rx6_valid     (rx_valid[6]),
    .rx6_sof       (rx_sof[6]),
    .rx6_chan      (rx_chan[6]),
    .rx6_data      (rx_data[6]),
    .rx7_valid     (rx_valid[7]),
    .rx7_sof       (rx_sof[7]),
    .rx7_chan      (rx_chan[7]),
    .rx7_data      (rx_data[7]),
    .tx0_valid     (tx_valid[0]),
    .tx0_sof       (tx_sof[0]),
    .tx0_chan      (tx_chan[0]),
    .tx0_data      (tx_data[0]),
    .tx0_cm        (tx_cm[0]),
    .tx0_cn        (tx_cn[0]),
    .tx1_valid     (tx_valid[1]),
    .tx1_sof       (tx_sof[1]),
    .tx1_chan      (tx_chan[1]),
    .tx1_data      (tx_data[1]),
    .tx1_cm        (tx_cm[1]),
    .tx1_cn        (tx_cn[1]),
    .tx2_valid     (tx_valid[2]),
    .tx2_sof       (tx_sof[2]),
    .tx2_chan      (tx_chan[2]),
    .tx2_data      (tx_data[2]),
    .tx2_cm        (tx_cm[2]),
    .tx2_cn        (tx_cn[2]),
    .tx3_valid     (tx_valid[3]),
    .tx3_sof       (tx_sof[3]),
    .tx3_chan      (tx_chan[3]),
    .tx3_data      (tx_data[3]),
    .tx3_cm        (tx_cm[3]),
    .tx3_cn        (tx_cn[3]),
    .tx4_valid     (tx_valid[4]),
    .tx4_sof       (tx_sof[4]),
    .tx4_chan      (tx_chan[4]),
    .tx4_data      (tx_data[4]),
    .tx4_cm        (tx_cm[4]),
    .tx4_cn        (tx_cn[4]),
    .tx5_valid     (tx_valid[5]),
    .tx5_sof       (tx_sof[5]),
    .tx5_chan      (tx_chan[5]),
    .tx5_data      (tx_data[5]),
    .tx5_cm        (tx_cm[5]),
    .tx5_cn        (tx_cn[5]),
    .tx6_valid     (tx_valid[6]),
    .tx6_sof       (tx_sof[6]),
    .tx6_chan      (tx_chan[6]),
    .tx6_data      (tx_data[6]),
    .tx6_cm        (tx_cm[6]),
    .tx6_cn        (tx_cn[6]),
    .tx7_valid     (tx_valid[7]),
    .tx7_sof       (tx_sof[7]),
    .tx7_chan      (tx_chan[7]),
    .tx7_data      (tx_data[7]),
    .tx7_cm        (tx_cm[7]),
    .tx7_cn        (tx_cn[7]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // framers and egress monitors
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    oduxc_framer #(
      .PORT(p)
    ) u_framer (
      .rx_clk   (bus.rx_clk[p]),
      .rx_valid (rx_valid[p]),
      .rx_sof   (rx_sof[p]),
      .rx_chan  (rx_chan[p]),
      .rx_data  (rx_data[p])
    );

    oduxc_monitor #(
      .PORT(p)
    ) u_monitor (
      .core_clk   (bus.core_clk),
      .enable     (bus.monitor_enable),
      .tx_valid   (tx_valid[p]),
      .tx_sof     (tx_sof[p]),
      .tx_chan    (tx_chan[p]),
      .tx_data    (tx_data[p]),
      .tx_cm      (tx_cm[p]),
      .tx_cn      (tx_cn[p])
    );
  end

  oduxc_ring_master u_ring (
    .ring_clk       (bus.ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // watchdog
  initial begin
    #10;
    while (!finished) begin
      #1000;
      if (!finished && $realtime > watchdog_ns) begin
        $display("[%0.3f ns] ERROR watchdog: test %s has not finished", $realtime, test_name);
        $display("BENCH FAIL: watchdog in test %s", test_name);
        $finish;
      end
    end
  end

  // test selection and verdict
  initial begin
    bench_tests tests;
    bus.rst_core_n = 1'b0;
    bus.rst_ring_n = 1'b0;
    bus.monitor_enable = 1'b0;
    bus.core_cycle = 0;
    scan_en = 1'b0;
    scan_in = '0;
    finished = 0;
    for (int p = 0; p < PORTS; p++) begin
      bus.rst_rx_n[p] = 1'b0;
      bus.rx_period_ns[p] = 2.0;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", bus.core_period_ns)) begin
      bus.core_period_ns = 0.9412;
    end
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 40;
    end
    bus.ring_period_ns = 8.0;
    watchdog_ns = 400000.0;
    board = new(bus.core_period_ns);
    registers = new();
    for (int p = 0; p < PORTS; p++) begin
      framers[p] = new();
    end
    master = new(bus);
    tests = new(bus, master);
    $display("test %s, core_clk %0.4f ns", test_name, bus.core_period_ns);

    tests.run(test_name);
    finished = 1;
    bus.monitor_enable = 1'b0;
    board.summary();
    #1;
    $display("test %s: %0d ring accesses, worst %0d ring cycles, %0d start bounds checked",
             test_name, master.accesses, master.worst_latency, board.resync_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s, first %s", errors, test_name, first_error);
    end
    $finish;
  end

endmodule
