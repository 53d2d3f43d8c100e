// Testbench clocks, resets and observed outputs

interface oduxc_bench_if;

  import oduxc_model::*;

  logic core_clk;
  logic ring_clk;
  logic rx_clk [PORTS];
  logic rst_core_n;
  logic rst_ring_n;
  logic rst_rx_n [PORTS];
  logic [PORTS-1:0] tx_valid;
  logic monitor_enable;
  real core_period_ns;
  real ring_period_ns;
  real rx_period_ns [PORTS];
  longint core_cycle;

endinterface
