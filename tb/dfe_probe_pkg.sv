package dfe_probe_pkg;

  // TRACKER FIGURES
  // Written only by the tracker probe, which throughput builds bind into the design. The sign-off
  // bench compiles without it, so present stays 0 there.
  bit     present = 0;
  bit     measuring = 0;
  int     entries = 0;
  longint cycles = 0;
  longint occupancy_sum = 0;
  int     occupancy_peak = 0;
  longint lines = 0;
  longint unissued_sum = 0;          // entries not yet committed
  longint awaiting_sum = 0;          // entries committed and waiting for the result
  longint refused_cycles = 0;
  longint commit_refused_cycles = 0; // a commit offered and not taken
  longint open_line_cycles = 0;      // the next line to commit still waits for granules        // a beat offered and not taken
  longint starved_cycles = 0;        // no beat offered
  longint commits = 0;
  longint commit_wait_sum = 0;
  int     longest_commit_wait = 0;
  int     shared_bank_sources = 0;   // sources given a destination in their own count bank
  int     sources_assigned = 0;

  // DESTINATION ZERO FIGURES
  int     destination_zeros = 0;
  int     zeros_held = 0;            // waited at the operation port behind other operations
  int     zeros_held_long = 0;       // waited there 8 cycles or more
  int     longest_zero_hold = 0;
  int     longest_zero_window = 0;   // from the ZERO request to its result, while a source waits

  // CORE CONFIGURATION
  // Written only by the configuration probe, bound onto the crossing's cfg outputs.
  bit          config_present = 0;
  bit          config_enable;
  logic [8:0]  config_threshold;
  logic [15:0] config_zone_base;

endpackage
