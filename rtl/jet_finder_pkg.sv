// Jet finder package

package jet_finder_pkg;

  // size parameter
  // The define JET_FINDER_ETA20 builds the derivative at 20 eta bins.
`ifndef JET_FINDER_ETA20
  localparam int ETA_BINS = 16;
`else
  localparam int ETA_BINS = 20;
`endif
  localparam int ETA_GROUPS = ETA_BINS / 4;
  localparam int BANKS = 2 * ETA_GROUPS;
  localparam int ETA_WIDTH = $clog2(ETA_BINS);
  localparam int ROW_WIDTH = 16 * ETA_BINS;
  localparam int ETA_BOUNDS = ETA_BINS - 1;

  // fixed sizes
  localparam int Z_SLICES = 8;
  localparam int Z_BOUNDS = 7;
  localparam int PHI_BINS = 32;
  localparam int BANK_WORDS = 128;
  localparam int QUEUE_DEPTH = 4;
  localparam int MAX_TRACKS = 256;
  localparam int LIST_LENGTH = 16;

  // event schedule
  localparam int INPUT_DEPTH = 3;
  localparam int UPDATE_DEPTH = 4;
  localparam int ARRIVAL_LAST = 160 - UPDATE_DEPTH - INPUT_DEPTH;
  localparam int ISSUE_LAST = 160 - UPDATE_DEPTH;
  localparam int CUTOFF_CYCLE = ISSUE_LAST + 1;
  localparam int SCAN_FIRST = 161;
  localparam int SCAN_ROWS = Z_SLICES * PHI_BINS;
  localparam int RESULT_FIRST = 440;
  localparam int RESULT_WORDS = LIST_LENGTH + 2;
  localparam int EVENT_CYCLES = 478;
  localparam int CLEAR_CYCLES = BANK_WORDS;

  // configuration set
  typedef struct packed {
    logic [15:0] pt_min;
    logic [3:0] chi2_max;
    logic [3:0] stub_min;
    logic [15:0] seed_min;
    logic [15:0] jet_min;
    logic [Z_BOUNDS-1:0][11:0] z_bound;
    logic [ETA_BOUNDS-1:0][11:0] eta_bound;
  } config_t;

  // register defaults
  function automatic config_t config_default();
    config_t value;
    value.pt_min = 16'h0008;
    value.chi2_max = 4'hC;
    value.stub_min = 4'h4;
    value.seed_min = 16'h0010;
    value.jet_min = 16'h0028;
    for (int i = 0; i < Z_BOUNDS; i++) begin
      value.z_bound[i] = 12'(512 * (i + 1));
    end
    for (int i = 0; i < ETA_BOUNDS; i++) begin
      value.eta_bound[i] = 12'((4096 * (i + 1)) / ETA_BINS);
    end
    return value;
  endfunction

  localparam config_t CONFIG_DEFAULT = config_default();

endpackage
