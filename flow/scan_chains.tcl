# Scan chains by level and clock domain

# The top's constraints time each partition chain on its own domain's clock,
# so the share is fixed here and the chains are numbered in this order. The
# sums equal PORT_SCAN_CHAINS and TOP_SCAN_CHAINS of the RTL package.
set scan_chain_share {
  oduxc_port {core_clk 16 ring_clk 1 rx_clk 2}
  oduxc {core_clk 2 ring_clk 1}
}
