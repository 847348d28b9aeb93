// ==========================================================================
// pwb_release.sv  -  head lookup, first-fault order and release register
// ==========================================================================

module pwb_release
  import pwb_pkg::*;
#(
  parameter int ENTRIES = 24
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           port_reset,
  input  logic                           test_enable,

  // Head beat from the park queues
  input  logic                           head_valid,
  input  logic [LANES*PARK_WORD_W-1:0]   head_word,
  input  logic [LANES*ENTRIES-1:0]       head_select,
  input  logic [SEQ_W-1:0]               head_seq,
  output logic                           head_take,

  // Merge table state and lookup
  input  logic [ENTRIES-1:0]             entry_ready,
  output logic [LANES*ENTRY_NUM_W-1:0]   lookup_entry,
  input  logic [LANES*PPN_W-1:0]         lookup_ppn,
  input  logic [LANES-1:0]               lookup_fault,
  input  logic [LANES-1:0]               lookup_r,
  input  logic [LANES-1:0]               lookup_x,
  input  logic [LANES-1:0]               lookup_u,
  output logic                           release_done,
  output logic [SEQ_W-1:0]               release_seq,

  // Load unit
  output logic                           release_valid,
  input  logic                           release_ready,
  output logic [LANES-1:0]               release_element_valid,
  output logic [LANES*PA_W-1:0]          release_pa,
  output logic [LANES-1:0]               release_fault,
  output logic [LANES-1:0]               release_suppressed,
  output logic [LANES*INDEX_W-1:0]       release_index,
  output logic [LANES*TAG_W-1:0]         release_tag,
  output logic [LANES-1:0]               release_last,

  // Counter events
  output logic [3:0]                     event_elements_out,
  output logic [3:0]                     event_faults
);

  typedef struct packed {
    logic [PPN_W-1:0] ppn;
    logic             fault;
    logic             r;
    logic             x;
    logic             u;
    park_word_t       word;
  } lookup_lane_t;

  typedef struct packed {
    logic [PA_W-1:0]    pa;
    logic               pa_enable;
    logic               element_valid;
    logic               fault;
    logic               suppressed;
    logic [INDEX_W-1:0] index;
    logic [TAG_W-1:0]   tag;
    logic               last;
  } release_lane_t;

  park_word_t [LANES-1:0]   head;
  logic [LANES-1:0]         lane_ready;
  logic                     head_ready;
  logic                     lookup_space;
  logic [LANES-1:0]         lookup_clk;
  lookup_lane_t [LANES-1:0] lookup;
  logic                     lookup_valid;

  park_word_t [LANES-1:0]   word;
  logic                     release_space;
  logic [LANES-1:0]         release_clk;
  logic [LANES-1:0]         permission_fault;
  logic [LANES-1:0]         fault_raw;
  logic [LANES-1:0]         flag_set;
  logic [LANES-1:0]         flag_before;
  logic [LANES-1:0]         suppressed;
  logic [LANES-1:0]         fault;
  logic [LANES-1:0]         pa_enable;
  logic [GATHERS-1:0]       gather_flag;
  logic [GATHERS-1:0]       gather_flag_next;

  logic [3:0]               released_elements;
  logic [3:0]               released_faults;

  // ========================================================================
  // Readiness of the head beat
  // ========================================================================

  // Readiness is taken from the table's per-entry state with the one-hot
  // selects held beside the head word, so it does not wait for the entry
  // decode and the wide lookup multiplexers.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head[lane]       = head_word[PARK_WORD_W*lane +: PARK_WORD_W];
      lane_ready[lane] = ~head[lane].valid | (|(head_select[ENTRIES*lane +: ENTRIES] & entry_ready));
      lookup_entry[ENTRY_NUM_W*lane +: ENTRY_NUM_W] = head[lane].entry;
    end
  end

  assign head_ready   = head_valid & (&lane_ready);
  assign lookup_space = ~lookup_valid | release_space;
  assign head_take    = head_ready & lookup_space;

  // Entries may be replaced once their translations sit in the lookup register
  assign release_done = head_take;
  assign release_seq  = head_seq;

  // ========================================================================
  // Lookup register
  // ========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lookup
    pwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (lookup_space),
      .test_enable (test_enable),
      .gated_clk   (lookup_clk[lane])
    );

    lookup_lane_t lookup_lane;

    always_ff @(posedge lookup_clk[lane]) begin
      lookup_lane.ppn   <= lookup_ppn[PPN_W*lane +: PPN_W];
      lookup_lane.fault <= lookup_fault[lane];
      lookup_lane.r     <= lookup_r[lane];
      lookup_lane.x     <= lookup_x[lane];
      lookup_lane.u     <= lookup_u[lane];
      lookup_lane.word  <= head[lane];
    end

    assign lookup[lane] = lookup_lane;
    assign word[lane]   = lookup_lane.word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else if (lookup_space) begin
      lookup_valid <= head_ready;
    end
  end

  // ========================================================================
  // Permission and fault
  // ========================================================================

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      permission_fault[lane] = ~(lookup[lane].r | (lookup[lane].x & word[lane].mxr))
                             | (word[lane].user & ~lookup[lane].u)
                             | (~word[lane].user & lookup[lane].u & ~word[lane].sum);
      fault_raw[lane]        = word[lane].valid & (lookup[lane].fault | permission_fault[lane]);
      flag_set[lane]         = fault_raw[lane] & word[lane].first_fault;
    end
  end

  // ========================================================================
  // First-fault order
  // ========================================================================

  // Each lane sees its tag's flag as left by the nearest lower lane of the
  // same tag that set or cleared it, else the registered flag. This keeps
  // the lane order as a priority select rather than a chain of updates.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      flag_before[lane] = gather_flag[word[lane].tag];
      for (int lower = 0; lower < LANES; lower++) begin
        if (lower < lane && word[lower].tag == word[lane].tag && (word[lower].last || flag_set[lower])) begin
          flag_before[lane] = ~word[lower].last;
        end
      end
      suppressed[lane] = word[lane].valid & word[lane].first_fault & flag_before[lane];
      fault[lane]      = fault_raw[lane] & ~suppressed[lane];
      pa_enable[lane]  = word[lane].valid & ~fault_raw[lane] & ~suppressed[lane];
    end
  end

  always_comb begin
    gather_flag_next = gather_flag;
    for (int lane = 0; lane < LANES; lane++) begin
      if (word[lane].last) begin
        gather_flag_next[word[lane].tag] = 1'b0;
      end else if (flag_set[lane]) begin
        gather_flag_next[word[lane].tag] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_flag <= '0;
    end else if (lookup_valid && release_space) begin
      gather_flag <= gather_flag_next;
    end
  end

  // ========================================================================
  // Release register
  // ========================================================================

  assign release_space = ~release_valid | release_ready;

  // The data is loaded whenever there is room, ready or not, and
  // release_valid says whether it holds a beat. The room signal comes from
  // the release_ready pin, so a clock gate per lane carries it instead of a
  // load enable on every flop.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_release
    pwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (release_space),
      .test_enable (test_enable),
      .gated_clk   (release_clk[lane])
    );

    release_lane_t release_lane;

    always_ff @(posedge release_clk[lane]) begin
      release_lane.pa            <= {lookup[lane].ppn, word[lane].offset};
      release_lane.pa_enable     <= pa_enable[lane];
      release_lane.element_valid <= word[lane].valid;
      release_lane.fault         <= fault[lane];
      release_lane.suppressed    <= suppressed[lane];
      release_lane.index         <= word[lane].index;
      release_lane.tag           <= word[lane].tag;
      release_lane.last          <= word[lane].last;
    end

    // The address is zeroed after the register, which keeps the enable's
    // fan-out out of the stage. The port path has time for the gate.
    assign release_pa[PA_W*lane +: PA_W]          = release_lane.pa & {PA_W{release_lane.pa_enable}};
    assign release_element_valid[lane]            = release_lane.element_valid;
    assign release_fault[lane]                    = release_lane.fault;
    assign release_suppressed[lane]               = release_lane.suppressed;
    assign release_index[INDEX_W*lane +: INDEX_W] = release_lane.index;
    assign release_tag[TAG_W*lane +: TAG_W]       = release_lane.tag;
    assign release_last[lane]                     = release_lane.last;
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      release_valid <= 1'b0;
    end else if (release_space) begin
      release_valid <= lookup_valid;
    end
  end

  // ========================================================================
  // Counter events
  // ========================================================================

  always_comb begin
    released_elements = '0;
    released_faults   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      released_elements = released_elements + 4'(release_element_valid[lane]);
      released_faults   = released_faults + 4'(release_fault[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_elements_out <= '0;
      event_faults       <= '0;
    end else if (release_valid && release_ready) begin
      event_elements_out <= released_elements;
      event_faults       <= released_faults;
    end else begin
      event_elements_out <= '0;
      event_faults       <= '0;
    end
  end

endmodule
