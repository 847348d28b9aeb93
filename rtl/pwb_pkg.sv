// ==========================================================================
// pwb_pkg.sv  -  shared sizes of the page-walk batcher
// ==========================================================================

package pwb_pkg;

  // ------------------------------------------------------------------------
  // Beat and element
  // ------------------------------------------------------------------------
  localparam int LANES     = 8;
  localparam int LANE_W    = 3;
  localparam int VA_W      = 48;
  localparam int VPN_W     = 36;
  localparam int OFFSET_W  = 12;
  localparam int ASID_W    = 12;
  localparam int PPN_W     = 40;
  localparam int PA_W      = 52;
  localparam int INDEX_W   = 11;
  localparam int TAG_W     = 3;
  localparam int GATHERS   = 8;

  // ------------------------------------------------------------------------
  // Queues and tables
  // ------------------------------------------------------------------------
  localparam int SEQ_W       = 8;
  localparam int PARK_DEPTH  = 128;
  localparam int PARK_ADDR_W = 7;
  localparam int PARK_RAM_W  = 64;
  localparam int ENTRY_NUM_W = 6;
  localparam int SLOTS       = 8;
  localparam int SLOT_W      = 3;
  localparam int PWC_SETS    = 256;
  localparam int PWC_INDEX_W = 8;

  // ------------------------------------------------------------------------
  // Page-table entry bits
  // ------------------------------------------------------------------------
  localparam int PTE_V = 0;
  localparam int PTE_R = 1;
  localparam int PTE_W = 2;
  localparam int PTE_X = 3;
  localparam int PTE_U = 4;
  localparam int PTE_A = 6;

  // ------------------------------------------------------------------------
  // Park word, one per lane and beat
  // ------------------------------------------------------------------------
  typedef struct packed {
    logic                   mxr;
    logic                   sum;
    logic                   user;
    logic                   last;
    logic                   first_fault;
    logic [TAG_W-1:0]       tag;
    logic [ENTRY_NUM_W-1:0] entry;
    logic [OFFSET_W-1:0]    offset;
    logic [INDEX_W-1:0]     index;
    logic                   valid;
  } park_word_t;

  localparam int PARK_WORD_W = $bits(park_word_t);

endpackage
