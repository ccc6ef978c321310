package rdr_pkg;

  // phase-table size, set from the bank's placed cell count
  localparam int NUM_SEGMENTS = 62;

endpackage
