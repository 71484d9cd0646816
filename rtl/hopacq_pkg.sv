package hopacq_pkg;

  // sizing parameter, set from the first synthesis
  localparam int NUM_BINS = 3;

  // channel plan
  localparam int NUM_CHANNELS = 64;
  localparam int NUM_PARTITIONS = 4;
  localparam int CHANNELS_PER_PARTITION = 16;
  localparam int PREAMBLE_LEN = 64;

  // hypothesis engine
  localparam int NUM_FAMILIES = 4;
  localparam int HOPS_PER_FAMILY = 256;
  localparam int SCORE_BITS = 26;
  localparam int RANK_DEPTH = 8;
  localparam int TRACK_DEPTH = 8;
  localparam int MAX_LEAK = 10;

  // report offset after dwell_end at the partition port
  localparam int REPORT_OFFSET = 128;

endpackage
