// ODUXC shared constants
package oduxc_pkg;

  // channel count of every port partition
  localparam int CHANNELS = 16;

  localparam int CHAN_BITS = $clog2(CHANNELS);

  // ingress words held for the residues, shared by every channel
  localparam int INGRESS_WORDS = 64;

  // calendar
  localparam int SLOTS = 256;
  localparam int CELL_SLOTS = 240;
  localparam int L_IN = 7;

  // ring node numbers
  localparam int TOP_NODE = 8;

  // scan chains of one partition and of the top's own logic
  localparam int PORT_SCAN_CHAINS = 19;
  localparam int TOP_SCAN_CHAINS = 3;
  localparam int SCAN_CHAINS = 8 * PORT_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
