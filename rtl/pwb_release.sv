// ==========================================================================
// pwb_release.sv  -  head lookup, first-fault order and release register
// ==========================================================================

module pwb_release
  import pwb_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           port_reset,

  // Head beat from the park queues
  input  logic                           head_valid,
  input  logic [LANES*PARK_WORD_W-1:0]   head_word,
  input  logic [SEQ_W-1:0]               head_seq,
  output logic                           head_take,

  // Merge table lookup
  output logic [LANES*ENTRY_NUM_W-1:0]   lookup_entry,
  input  logic [LANES-1:0]               lookup_ready,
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

  park_word_t [LANES-1:0]  word;
  logic [LANES-1:0]        lane_ready;
  logic                    head_ready;
  logic                    release_space;

  logic [LANES-1:0]        permission_fault;
  logic [LANES-1:0]        fault_raw;
  logic [LANES-1:0]        flag_set;
  logic [LANES-1:0]        flag_before;
  logic [LANES-1:0]        suppressed;
  logic [LANES-1:0]        fault;
  logic [LANES*PA_W-1:0]   pa;
  logic [GATHERS-1:0]      gather_flag;
  logic [GATHERS-1:0]      gather_flag_next;

  logic [3:0]              released_elements;
  logic [3:0]              released_faults;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_word
    assign word[lane]                                     = head_word[PARK_WORD_W*lane +: PARK_WORD_W];
    assign lookup_entry[ENTRY_NUM_W*lane +: ENTRY_NUM_W]  = word[lane].entry;
  end

  // ========================================================================
  // Readiness
  // ========================================================================

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ready[lane] = lookup_ready[lane] | ~word[lane].valid;
    end
  end

  assign head_ready    = head_valid & (&lane_ready);
  assign release_space = ~release_valid | release_ready;
  assign head_take     = head_ready & release_space;

  // ========================================================================
  // Permission and fault
  // ========================================================================

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      permission_fault[lane] = ~(lookup_r[lane] | (lookup_x[lane] & word[lane].mxr))
                             | (word[lane].user & ~lookup_u[lane])
                             | (~word[lane].user & lookup_u[lane] & ~word[lane].sum);
      fault_raw[lane]        = word[lane].valid & (lookup_fault[lane] | permission_fault[lane]);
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
    end else if (head_take) begin
      gather_flag <= gather_flag_next;
    end
  end

  // ========================================================================
  // Physical address
  // ========================================================================

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (word[lane].valid && !fault_raw[lane] && !suppressed[lane]) begin
        pa[PA_W*lane +: PA_W] = {lookup_ppn[PPN_W*lane +: PPN_W], word[lane].offset};
      end else begin
        pa[PA_W*lane +: PA_W] = '0;
      end
    end
  end

  // ========================================================================
  // Release register
  // ========================================================================

  // The data is loaded whenever there is room, ready or not, so that only
  // release_valid waits for the lookup's readiness tree.
  always_ff @(posedge clk) begin
    if (release_space) begin
      release_pa <= pa;
      for (int lane = 0; lane < LANES; lane++) begin
        release_element_valid[lane]                <= word[lane].valid;
        release_fault[lane]                        <= fault[lane];
        release_suppressed[lane]                   <= suppressed[lane];
        release_index[INDEX_W*lane +: INDEX_W]     <= word[lane].index;
        release_tag[TAG_W*lane +: TAG_W]           <= word[lane].tag;
        release_last[lane]                         <= word[lane].last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      release_valid <= 1'b0;
    end else if (release_space) begin
      release_valid <= head_ready;
    end
  end

  // ========================================================================
  // Table release and events
  // ========================================================================

  assign release_done = head_take;
  assign release_seq  = head_seq;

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
