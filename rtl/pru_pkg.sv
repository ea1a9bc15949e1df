// Shared sizes of the packet rebuild unit
package pru_pkg;

  // Buses
  localparam int BEAT_BYTES = 64;
  localparam int BEAT_BITS = 512;
  localparam int SLICE_BITS = 128;
  localparam int CLUSTERS = 4;

  // Cells and handles
  localparam int BANKS = 4;
  localparam int BANK_CELLS = 256;
  localparam int CELL_ID_BITS = 10;
  localparam int HANDLES = 512;
  localparam int HANDLE_BITS = 9;
  localparam int MAX_PACKET_CELLS = 144;
  localparam int LENGTH_BITS = 14;

  // Header word
  localparam int HEADER_MAX_BYTES = 56;
  localparam int HEADER_WORDS = 64;
  localparam int CREDITS = 64;

  // Cell queue in front of the merge
  localparam int MERGE_CELL_DEPTH = 8;

  // Crossing FIFO depth per cluster, set from the first synthesis
  localparam int CROSS_DEPTH = 4;

  // Scan chains declared at the top
  localparam int SCAN_CHAINS = 16;

  // Core reset quarantine and the default aging period, in core cycles
  localparam int QUARANTINE_CYCLES = 4096;
  localparam int AGING_DEFAULT = 32768;

endpackage
