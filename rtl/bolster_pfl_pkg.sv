// Sizes, record layouts and pipeline constants of the linker slice.
package bolster_pfl_pkg;

  // SIZING
  localparam int LINK_COLUMNS = 2;
  localparam int SLOT_CYCLES = 16 / LINK_COLUMNS;
  localparam int COLUMN_GROUPS = 16 / LINK_COLUMNS;
  localparam int PHASE_BITS = (SLOT_CYCLES > 8) ? 4 : 3;
  localparam int GROUP_BITS = (COLUMN_GROUPS > 8) ? 4 : 3;
  localparam int LANES_PER_COLUMN = 2 / LINK_COLUMNS;
  localparam int TRACKS = 16;
  localparam int BEATS = 8;
  localparam int LANES = 2;
  localparam int BANKS = 2;
  localparam int SLOT_BITS = 5;
  localparam int TRACK_ADDRESS_BITS = 7;
  localparam int CLUSTER_ADDRESS_BITS = 5;

  // RECORD WIDTHS
  localparam int TRACK_BITS = 64;
  localparam int CLUSTER_BITS = 46;
  localparam int CHARGED_BITS = 64;
  localparam int NEUTRAL_BITS = 48;

  // PIPELINE
  // Link bits wait in the tiles for their shares through the two sum stages,
  // the divider and the fan-back. The neutral results wait in column_sum
  // until the assembly's product stage, which is the share path after the sum
  // (divider, fan-back, one accumulate per column group, hold and three
  // assembly stages) less the three stages of the neutral test.
  localparam int DIVIDER_STAGES = 8;
  localparam int LINK_DELAY = DIVIDER_STAGES + 3;
  localparam int NEUTRAL_SPAN = DIVIDER_STAGES + COLUMN_GROUPS + 2;

  // RESET GROUPS
  localparam int RESET_TRACK_WRITER = 0;
  localparam int RESET_CLUSTER_WRITER = 1;
  localparam int RESET_SEQUENCER = 2;
  localparam int RESET_STAGING = 3;
  localparam int RESET_TILES = 4;
  localparam int RESET_SUMS = 5;
  localparam int RESET_DIVIDERS = 6;
  localparam int RESET_ASSEMBLY = 7;
  localparam int RESET_FEEDTHROUGH = 8;
  localparam int RESET_CONTROL = 9;
  localparam int RESET_GROUPS = 10;

  // INPUT RECORDS
  typedef struct packed {
    logic        valid;
    logic [15:0] pt;
    logic [9:0]  eta;
    logic [9:0]  phi;
    logic [9:0]  z0;
    logic [16:0] quality;
  } track_record_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] energy;
    logic [9:0]  eta;
    logic [9:0]  phi;
    logic [8:0]  shape;
  } cluster_record_t;

  // OUTPUT RECORDS
  typedef struct packed {
    logic [15:0] pt;
    logic [9:0]  eta;
    logic [9:0]  phi;
    logic [9:0]  z0;
    logic [17:0] calo_energy;
  } charged_record_t;

  typedef struct packed {
    logic [15:0] energy;
    logic [9:0]  eta;
    logic [9:0]  phi;
    logic [8:0]  shape;
    logic [2:0]  link_count;
  } neutral_record_t;

  // LINK PHASE RECORDS
  typedef struct packed {
    logic        valid;
    logic [15:0] pt;
    logic [9:0]  eta;
    logic [9:0]  phi;
  } track_link_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] energy;
    logic [9:0]  eta;
    logic [9:0]  phi;
  } cluster_link_t;

  typedef struct packed {
    logic       valid;
    logic [9:0] eta;
    logic [9:0] phi;
  } cluster_position_t;

  typedef struct packed {
    logic        pass;
    logic [15:0] energy;
    logic [2:0]  count;
  } neutral_result_t;

  // PIPELINE TOKEN
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
  } token_t;

endpackage
