// ==========================================================================
// pwb_merge_table.sv  -  distinct-page table, probe, allocation, lookup
// ==========================================================================

module pwb_merge_table
  import pwb_pkg::*;
#(
  parameter int ENTRIES = 32
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_enable,

  // Sorted beat from the sorter (stage P)
  input  logic                        sort_valid,
  input  logic [SLOTS-1:0]            sort_page_valid,
  input  logic [SLOTS*VPN_W-1:0]      sort_page_vpn,
  input  logic [LANES*SLOT_W-1:0]     sort_elem_slot,
  input  logic [LANES-1:0]            sort_element_valid,
  input  logic [LANES*OFFSET_W-1:0]   sort_offset,
  input  logic [ASID_W-1:0]           sort_asid,
  input  logic [LANES*INDEX_W-1:0]    sort_index,
  input  logic [LANES*TAG_W-1:0]      sort_tag,
  input  logic [LANES-1:0]            sort_first_fault,
  input  logic [LANES-1:0]            sort_last,
  input  logic [PPN_W-1:0]            sort_root,
  input  logic                        sort_user,
  input  logic                        sort_sum,
  input  logic                        sort_mxr,
  input  logic [SEQ_W-1:0]            sort_seq,

  // Pipeline control
  output logic                        stall,
  output logic                        front_empty,

  // Allocated beat to the park queues (stage A)
  output logic                        alloc_valid,
  output logic [LANES*ENTRY_NUM_W-1:0] alloc_elem_entry,
  output logic [LANES-1:0]            alloc_element_valid,
  output logic [LANES*OFFSET_W-1:0]   alloc_offset,
  output logic [LANES*INDEX_W-1:0]    alloc_index,
  output logic [LANES*TAG_W-1:0]      alloc_tag,
  output logic [LANES-1:0]            alloc_first_fault,
  output logic [LANES-1:0]            alloc_last,
  output logic                        alloc_user,
  output logic                        alloc_sum,
  output logic                        alloc_mxr,
  output logic [SEQ_W-1:0]            alloc_seq,

  // Walk requests
  output logic                        walk_req_valid,
  input  logic                        walk_req_ready,
  output logic [ENTRY_NUM_W-1:0]      walk_req_entry,
  output logic [ASID_W-1:0]           walk_req_asid,
  output logic [VPN_W-1:0]            walk_req_vpn,
  output logic [PPN_W-1:0]            walk_req_root,

  // Walk results
  input  logic                        walk_done_valid,
  input  logic [ENTRY_NUM_W-1:0]      walk_done_entry,
  input  logic [PPN_W-1:0]            walk_done_ppn,
  input  logic                        walk_done_fault,
  input  logic                        walk_done_r,
  input  logic                        walk_done_x,
  input  logic                        walk_done_u,

  // Release lookup
  input  logic [LANES*ENTRY_NUM_W-1:0] lookup_entry,
  output logic [LANES*PPN_W-1:0]      lookup_ppn,
  output logic [LANES-1:0]            lookup_fault,
  output logic [LANES-1:0]            lookup_r,
  output logic [LANES-1:0]            lookup_x,
  output logic [LANES-1:0]            lookup_u,
  output logic [ENTRIES-1:0]          entry_ready,
  input  logic                        release_done,
  input  logic [SEQ_W-1:0]            release_seq,

  // Flush
  input  logic                        mark_stale,
  output logic                        pending_none,

  // Counter events
  output logic [3:0]                  event_merge_hits,
  output logic                        event_stall
);

  localparam int LEVELS  = $clog2(ENTRIES);
  localparam int COUNT_W = $clog2(ENTRIES);

  typedef logic [SLOTS-1:0] count_t;

  // Saturating add of two counts held as thermometer codes (bit k set: count > k)
  function automatic count_t count_add(input count_t a, input count_t b);
    count_t sum;
    for (int k = 0; k < SLOTS; k++) begin
      sum[k] = a[k] | b[k];
      for (int i = 0; i < k; i++) begin
        sum[k] = sum[k] | (a[i] & b[k-1-i]);
      end
    end
    return sum;
  endfunction

  // ==========================================================================
  // Table state
  // ==========================================================================

  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_pending;
  logic [ENTRIES-1:0]        entry_stale;
  logic [ENTRIES-1:0]        entry_in_use;
  logic [SEQ_W-1:0]          entry_seq   [ENTRIES];
  logic [ASID_W-1:0]         entry_asid  [ENTRIES];
  logic [VPN_W-1:0]          entry_vpn   [ENTRIES];
  logic [PPN_W-1:0]          entry_ppn   [ENTRIES];
  logic [ENTRIES-1:0]        entry_fault;
  logic [ENTRIES-1:0]        entry_r;
  logic [ENTRIES-1:0]        entry_x;
  logic [ENTRIES-1:0]        entry_u;

  // Stage A register
  logic                      a_valid;
  logic [SLOTS-1:0]          a_page_valid;
  logic [VPN_W-1:0]          a_page_vpn    [SLOTS];
  logic [SLOTS-1:0]          a_miss;
  logic [ENTRY_NUM_W-1:0]    a_hit_entry   [SLOTS];
  logic [SLOTS-1:0]          a_bypass;
  logic [SLOT_W-1:0]         a_bypass_slot [SLOTS];
  logic [ENTRIES-1:0]        a_own_hit;
  logic [ENTRIES-1:0]        a_bypass_own;
  logic [ASID_W-1:0]         a_asid;
  logic [PPN_W-1:0]          a_root;
  logic [SEQ_W-1:0]          a_seq;
  logic [LANES*SLOT_W-1:0]   a_elem_slot;
  logic [LANES-1:0]          a_element_valid;
  logic [LANES*OFFSET_W-1:0] a_offset;
  logic [LANES*INDEX_W-1:0]  a_index;
  logic [LANES*TAG_W-1:0]    a_tag;
  logic [LANES-1:0]          a_first_fault;
  logic [LANES-1:0]          a_last;
  logic                      a_user;
  logic                      a_sum;
  logic                      a_mxr;

  // Victim list, registered from the table flags of the previous cycle
  logic [ENTRIES-1:0]        candidate;
  count_t                    candidate_rank [ENTRIES];
  count_t                    candidate_count;
  logic                      allocated_last;

  // Entry of each page of the beat that left A as the current one entered
  logic [ENTRY_NUM_W-1:0]    previous_entry [SLOTS];

  // Hits of the beat in A, not yet in the in-use flags
  logic [ENTRIES-1:0]        hit_commit;

  // A outcome used by P in the same cycle
  logic [ENTRIES-1:0]        replace;
  logic [ENTRIES-1:0]        allocate;
  logic                      stall_raw;

  // ==========================================================================
  // Victim list
  // ==========================================================================

  logic [ENTRIES-1:0]        in_use;
  logic [ENTRIES-1:0]        reusable;
  count_t                    free_count;
  count_t                    prefix [LEVELS+1][ENTRIES];
  count_t                    rank_next [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      in_use[e]   = entry_in_use[e] || hit_commit[e];
      reusable[e] = entry_valid[e] && !entry_pending[e] && !in_use[e];
    end
    for (int k = 0; k < SLOTS; k++) begin
      free_count[k] = (k < ENTRIES) ? !entry_valid[ENTRIES-1-k] : 1'b0;
    end
  end

  // Parallel prefix count of reusable entries, seeded with the free count so
  // that every free entry ranks ahead of every reusable one.
  always_comb begin
    prefix[0][0] = count_add(free_count, count_t'(reusable[0]));
    for (int e = 1; e < ENTRIES; e++) begin
      prefix[0][e] = count_t'(reusable[e]);
    end
    for (int level = 1; level <= LEVELS; level++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if ((e >> (level - 1)) % 2 == 1) begin
          prefix[level][e] = count_add(prefix[level-1][e], prefix[level-1][((e >> (level - 1)) << (level - 1)) - 1]);
        end else begin
          prefix[level][e] = prefix[level-1][e];
        end
      end
    end
  end

  // Free entries sit above the valid ones, so a free entry ranks by its
  // distance from the lowest free entry.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_valid[e]) begin
        rank_next[e] = (e == 0) ? free_count : prefix[LEVELS][(e == 0) ? 0 : e - 1];
      end else begin
        for (int k = 0; k < SLOTS; k++) begin
          rank_next[e][k] = (e - k - 1 >= 0) ? !entry_valid[(e - k - 1 >= 0) ? e - k - 1 : 0] : 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate      <= '0;
      allocated_last <= 1'b0;
    end else begin
      candidate      <= ~entry_valid | reusable;
      allocated_last <= |allocate;
    end
  end

  always_ff @(posedge clk) begin
    candidate_count <= prefix[LEVELS][ENTRIES-1];
    for (int e = 0; e < ENTRIES; e++) begin
      candidate_rank[e] <= rank_next[e];
    end
  end

  // ==========================================================================
  // Stage P: probe
  // ==========================================================================

  logic [VPN_W-1:0]          probe_vpn [SLOTS];
  logic [ENTRIES-1:0]        probe_enable;
  logic [ENTRIES-1:0]        probe_match [SLOTS];
  logic [ENTRIES-1:0]        probe_kept [SLOTS];
  logic [SLOTS-1:0]          probe_hit;
  logic [ENTRY_NUM_W-1:0]    probe_entry [SLOTS];
  logic [ENTRIES-1:0]        probe_own_hit;
  logic [SLOTS-1:0]          probe_bypass;
  logic [SLOT_W-1:0]         probe_bypass_slot [SLOTS];
  logic [SLOTS-1:0]          probe_miss;
  logic                      bypass_asid_equal;

  // ASID and state once per entry
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      probe_enable[e] = entry_valid[e] && !entry_stale[e] && entry_asid[e] == sort_asid;
    end
  end

  // A hit on an entry that A replaces in this cycle counts as a miss
  always_comb begin
    probe_own_hit = '0;
    for (int s = 0; s < SLOTS; s++) begin
      probe_vpn[s] = sort_page_vpn[VPN_W*s +: VPN_W];
      probe_entry[s] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        probe_match[s][e] = sort_page_valid[s] && probe_enable[e] && entry_vpn[e] == probe_vpn[s];
        if (probe_match[s][e]) begin
          probe_entry[s] = probe_entry[s] | ENTRY_NUM_W'(e);
        end
      end
      probe_kept[s] = probe_match[s] & ~replace;
      probe_hit[s] = |probe_kept[s];
      probe_own_hit = probe_own_hit | probe_match[s];
    end
  end

  // Bypass against the pages of the beat in A
  assign bypass_asid_equal = a_valid && a_asid == sort_asid;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      probe_bypass[s] = 1'b0;
      probe_bypass_slot[s] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (sort_page_valid[s] && bypass_asid_equal && a_page_valid[j] && a_page_vpn[j] == probe_vpn[s]) begin
          probe_bypass[s] = 1'b1;
          probe_bypass_slot[s] = probe_bypass_slot[s] | SLOT_W'(j);
        end
      end
    end
    probe_miss = sort_page_valid & ~probe_bypass & ~probe_hit;
  end

  // ==========================================================================
  // Stage A register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else if (!stall) begin
      a_valid <= sort_valid;
    end
  end

  // The A register holds on stall through a clock gate, so the stall drives
  // one gate enable here rather than a multiplexer per flop.
  logic                      a_clk;

  pwb_clock_gate u_a_clock_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (test_enable),
    .gated_clk   (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_page_valid    <= sort_page_valid & {SLOTS{sort_valid}};
    a_miss          <= probe_miss & {SLOTS{sort_valid}};
    a_bypass        <= probe_bypass;
    a_own_hit       <= probe_own_hit & {ENTRIES{sort_valid}};
    a_asid          <= sort_asid;
    a_root          <= sort_root;
    a_seq           <= sort_seq;
    a_elem_slot     <= sort_elem_slot;
    a_element_valid <= sort_element_valid;
    a_offset        <= sort_offset;
    a_index         <= sort_index;
    a_tag           <= sort_tag;
    a_first_fault   <= sort_first_fault;
    a_last          <= sort_last;
    a_user          <= sort_user;
    a_sum           <= sort_sum;
    a_mxr           <= sort_mxr;
    for (int s = 0; s < SLOTS; s++) begin
      a_page_vpn[s]    <= probe_vpn[s];
      a_hit_entry[s]   <= probe_entry[s];
      a_bypass_slot[s] <= probe_bypass_slot[s];
    end
  end

  // ==========================================================================
  // Stage A: victims and stall
  // ==========================================================================

  count_t                    miss_count;
  count_t                    misses_before [SLOTS];
  count_t                    miss_pair [SLOTS/2];
  logic [SLOTS-1:0]          miss_rank [SLOTS];
  logic [SLOTS-1:0]          victim_rank [ENTRIES];
  logic [SLOTS-1:0]          own_hit_rank;
  logic                      own_hit_conflict;

  // Misses before each slot as thermometer codes, decoded to one-hot ranks.
  // The total has its own balanced tree because the stall waits on it.
  always_comb begin
    misses_before[0] = '0;
    for (int s = 1; s < SLOTS; s++) begin
      misses_before[s] = count_add(misses_before[s-1], count_t'(a_miss[s-1]));
    end
    for (int j = 0; j < SLOTS / 2; j++) begin
      miss_pair[j] = count_add(count_t'(a_miss[2*j]), count_t'(a_miss[2*j+1]));
    end
    miss_count = count_add(count_add(miss_pair[0], miss_pair[1]), count_add(miss_pair[2], miss_pair[3]));
    for (int s = 0; s < SLOTS; s++) begin
      miss_rank[s][0] = !misses_before[s][0];
      for (int k = 1; k < SLOTS; k++) begin
        miss_rank[s][k] = misses_before[s][k-1] && !misses_before[s][k];
      end
    end
  end

  // Miss of rank k takes the candidate of rank k
  always_comb begin
    own_hit_rank = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < SLOTS; k++) begin
        victim_rank[e][k] = candidate[e] && (k == 0 || candidate_rank[e][(k == 0) ? 0 : k - 1]) && !candidate_rank[e][k];
      end
      replace[e] = |(victim_rank[e] & miss_count);
      own_hit_rank = own_hit_rank | (victim_rank[e] & {SLOTS{a_own_hit[e]}});
    end
  end

  // The list predates the flags written at the end of the previous cycle.
  // Rather than correct it, A waits one cycle when the previous beat
  // allocated or when a victim would be one of its own hits. The conflict
  // test goes through the ranks of the hit entries to keep it off the
  // victim decode.
  assign own_hit_conflict = |(own_hit_rank & miss_count);
  assign stall_raw        = |(miss_count & ~candidate_count) || own_hit_conflict || (allocated_last && miss_count[0]);
  assign stall            = a_valid && stall_raw;

  // ==========================================================================
  // Stage A: allocation
  // ==========================================================================

  logic                      advance;
  logic [ENTRY_NUM_W-1:0]    victim_entry [SLOTS];
  logic [VPN_W-1:0]          rank_vpn [SLOTS];
  logic [VPN_W-1:0]          allocate_vpn [ENTRIES];
  logic [ENTRY_NUM_W-1:0]    slot_entry [SLOTS];
  logic [ENTRY_NUM_W-1:0]    early_entry [SLOTS];
  logic [ENTRY_NUM_W-1:0]    slot_victim [SLOTS];

  assign advance = a_valid && !stall_raw;

  // Victim entry and page of each miss rank
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      victim_entry[k] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (victim_rank[e][k]) begin
          victim_entry[k] = victim_entry[k] | ENTRY_NUM_W'(e);
        end
      end
      rank_vpn[k] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (a_miss[s] && miss_rank[s][k]) begin
          rank_vpn[k] = rank_vpn[k] | a_page_vpn[s];
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      allocate[e] = advance && replace[e];
      allocate_vpn[e] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (victim_rank[e][k]) begin
          allocate_vpn[e] = allocate_vpn[e] | rank_vpn[k];
        end
      end
    end
  end

  // Entry of each page: bypass, hit or victim
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      early_entry[s] = a_bypass[s] ? previous_entry[a_bypass_slot[s]] : a_hit_entry[s];
      slot_victim[s] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (miss_rank[s][k]) begin
          slot_victim[s] = slot_victim[s] | victim_entry[k];
        end
      end
      slot_entry[s] = a_miss[s] ? slot_victim[s] : early_entry[s];
    end
  end

  always_ff @(posedge a_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      previous_entry[s] <= slot_entry[s];
    end
  end

  // A bypassed entry is claimed like a hit from the edge that loads A. Its
  // in-use flag still carries the beat ahead, whose release would otherwise
  // offer it as a victim to this beat while it waits. The claim stays out of
  // the own-hit conflict, which is on the stall path: in the first cycle in A
  // the entry is either in use or was allocated, and A then waits anyway.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      a_bypass_own[e] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (a_bypass[s] && previous_entry[a_bypass_slot[s]] == ENTRY_NUM_W'(e)) begin
          a_bypass_own[e] = 1'b1;
        end
      end
    end
  end

  // Beat to the park queues
  logic [SLOT_W-1:0]         lane_slot;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_slot = a_elem_slot[SLOT_W*i +: SLOT_W];
      if (!a_element_valid[i]) begin
        alloc_elem_entry[ENTRY_NUM_W*i +: ENTRY_NUM_W] = '0;
      end else if (a_miss[lane_slot]) begin
        alloc_elem_entry[ENTRY_NUM_W*i +: ENTRY_NUM_W] = slot_victim[lane_slot];
      end else begin
        alloc_elem_entry[ENTRY_NUM_W*i +: ENTRY_NUM_W] = early_entry[lane_slot];
      end
    end
  end

  assign alloc_valid         = advance;
  assign alloc_element_valid = a_element_valid;
  assign alloc_offset        = a_offset;
  assign alloc_index         = a_index;
  assign alloc_tag           = a_tag;
  assign alloc_first_fault   = a_first_fault;
  assign alloc_last          = a_last;
  assign alloc_user          = a_user;
  assign alloc_sum           = a_sum;
  assign alloc_mxr           = a_mxr;
  assign alloc_seq           = a_seq;

  // ==========================================================================
  // Release of in-use flags
  // ==========================================================================

  // The release is registered to keep the release_ready port path short, so
  // in-use flags clear one cycle after the beat leaves.
  logic                      released;
  logic [SEQ_W-1:0]          released_seq;
  logic [ENTRIES-1:0]        release_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      released <= 1'b0;
    end else begin
      released <= release_done;
    end
  end

  always_ff @(posedge clk) begin
    released_seq <= release_seq;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      release_clear[e] = released && entry_seq[e] == released_seq;
    end
  end

  // ==========================================================================
  // Walk results
  // ==========================================================================

  logic [ENTRIES-1:0]        walk_write;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      walk_write[e] = walk_done_valid && walk_done_entry == ENTRY_NUM_W'(e);
    end
  end

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid   <= '0;
      entry_pending <= '0;
      entry_stale   <= '0;
      entry_in_use  <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (allocate[e]) begin
          entry_valid[e]   <= 1'b1;
          entry_pending[e] <= 1'b1;
          entry_stale[e]   <= 1'b0;
        end else if (walk_write[e]) begin
          entry_pending[e] <= 1'b0;
        end else if (mark_stale && entry_valid[e] && !entry_pending[e]) begin
          entry_stale[e]   <= 1'b1;
        end
        if (hit_commit[e] || allocate[e]) begin
          entry_in_use[e]  <= 1'b1;
        end else if (release_clear[e]) begin
          entry_in_use[e]  <= 1'b0;
        end
      end
    end
  end

  // Hits are written from the A register one cycle after the P compare,
  // which keeps the compare off the flag enables. Until then hit_commit
  // stands in for the flag, so the victim list sees a hit from the edge that
  // loads A, as before. A release cannot clear the flag in that cycle,
  // because the set wins.
  assign hit_commit = (a_own_hit | a_bypass_own) & {ENTRIES{a_valid}};

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (hit_commit[e] || allocate[e]) begin
        entry_seq[e] <= a_seq;
      end
    end
  end

  // Payload on one gated clock per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                    payload_clk;
    logic [ASID_W-1:0]       asid;
    logic [VPN_W-1:0]        vpn;
    logic [PPN_W-1:0]        ppn;
    logic                    fault;
    logic                    r;
    logic                    x;
    logic                    u;

    pwb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (allocate[e] | walk_write[e]),
      .test_enable (test_enable),
      .gated_clk   (payload_clk)
    );

    // The gated clock only runs on an allocation or a walk result, and the
    // two never meet on one entry (victims are never pending). The select is
    // the early walk_write, so the late allocate drives only the gate.
    always_ff @(posedge payload_clk) begin
      if (walk_write[e]) begin
        ppn   <= walk_done_ppn;
        fault <= walk_done_fault;
        r     <= walk_done_r;
        x     <= walk_done_x;
        u     <= walk_done_u;
      end else begin
        asid  <= a_asid;
        vpn   <= allocate_vpn[e];
        ppn   <= a_root;
        fault <= 1'b0;
        r     <= 1'b0;
        x     <= 1'b0;
        u     <= 1'b0;
      end
    end

    assign entry_asid[e]  = asid;
    assign entry_vpn[e]   = vpn;
    assign entry_ppn[e]   = ppn;
    assign entry_fault[e] = fault;
    assign entry_r[e]     = r;
    assign entry_x[e]     = x;
    assign entry_u[e]     = u;
  end

  // ==========================================================================
  // Walk request queue
  // ==========================================================================

  // New entries queue in allocation order, so the head is the oldest entry
  // that still needs a walk.
  logic [ENTRY_NUM_W-1:0]    walk_queue [ENTRIES];
  logic [COUNT_W-1:0]        walk_head;
  logic [COUNT_W-1:0]        walk_tail;
  logic [COUNT_W:0]          walk_queued;
  logic [SLOT_W:0]           walk_push_count;
  logic                      walk_pop;
  logic [COUNT_W-1:0]        walk_head_next;
  logic [COUNT_W:0]          walk_position [SLOTS];
  logic [COUNT_W:0]          walk_tail_sum;
  logic [COUNT_W:0]          walk_queued_pushed;
  logic [COUNT_W:0]          walk_queued_held;
  logic [COUNT_W-1:0]        walk_tail_next;
  logic [ENTRY_NUM_W-1:0]    head_entry;
  logic                      head_valid;
  logic [ENTRY_NUM_W-1:0]    head_number;
  logic                      head_move;

  // Sums are formed for a full push and selected by advance at the end,
  // because advance settles late.
  always_comb begin
    walk_push_count = '0;
    for (int k = 0; k < SLOTS; k++) begin
      walk_push_count = walk_push_count + (SLOT_W+1)'(miss_count[k]);
    end
    for (int k = 0; k < SLOTS; k++) begin
      walk_position[k] = (COUNT_W+1)'(walk_tail) + (COUNT_W+1)'(k);
      if (walk_position[k] >= (COUNT_W+1)'(ENTRIES)) begin
        walk_position[k] = walk_position[k] - (COUNT_W+1)'(ENTRIES);
      end
    end
    walk_tail_sum = (COUNT_W+1)'(walk_tail) + (COUNT_W+1)'(walk_push_count);
    if (walk_tail_sum >= (COUNT_W+1)'(ENTRIES)) begin
      walk_tail_sum = walk_tail_sum - (COUNT_W+1)'(ENTRIES);
    end
    walk_tail_next = COUNT_W'(walk_tail_sum);
    walk_pop = walk_queued != '0 && (!head_valid || head_move);
    walk_queued_pushed = walk_queued + (COUNT_W+1)'(walk_push_count) - (COUNT_W+1)'(walk_pop);
    walk_queued_held = walk_queued - (COUNT_W+1)'(walk_pop);
    walk_head_next = (walk_head == COUNT_W'(ENTRIES - 1)) ? '0 : walk_head + 1'b1;
    head_entry = walk_queue[walk_head];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_head   <= '0;
      walk_tail   <= '0;
      walk_queued <= '0;
    end else begin
      if (advance) begin
        walk_tail   <= walk_tail_next;
        walk_queued <= walk_queued_pushed;
      end else begin
        walk_queued <= walk_queued_held;
      end
      if (walk_pop) begin
        walk_head <= walk_head_next;
      end
    end
  end

  // Queue writes are selected from early terms and enabled by advance last
  logic [SLOTS-1:0]          queue_select [ENTRIES];
  logic [ENTRY_NUM_W-1:0]    queue_data   [ENTRIES];

  always_comb begin
    for (int q = 0; q < ENTRIES; q++) begin
      queue_data[q] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        queue_select[q][k] = miss_count[k] && walk_position[k] == (COUNT_W+1)'(q);
        if (queue_select[q][k]) begin
          queue_data[q] = queue_data[q] | victim_entry[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < ENTRIES; q++) begin
      if (advance && |queue_select[q]) begin
        walk_queue[q] <= queue_data[q];
      end
    end
  end

  // Head entry register, then request register. The table read sits
  // between them so that neither holds two 32-way selects in a row.
  logic [ASID_W-1:0]         head_asid;
  logic [VPN_W-1:0]          head_vpn;
  logic [PPN_W-1:0]          head_root;

  assign head_move = head_valid && (!walk_req_valid || walk_req_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (walk_pop) begin
      head_valid <= 1'b1;
    end else if (head_move) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_pop) begin
      head_number <= head_entry;
    end
  end

  always_comb begin
    head_asid = '0;
    head_vpn  = '0;
    head_root = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (head_number == ENTRY_NUM_W'(e)) begin
        head_asid = entry_asid[e];
        head_vpn  = entry_vpn[e];
        head_root = entry_ppn[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_req_valid <= 1'b0;
    end else if (head_move) begin
      walk_req_valid <= 1'b1;
    end else if (walk_req_ready) begin
      walk_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_move) begin
      walk_req_entry <= head_number;
      walk_req_asid  <= head_asid;
      walk_req_vpn   <= head_vpn;
      walk_req_root  <= head_root;
    end
  end

  // ==========================================================================
  // Release lookup
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lookup_ppn[PPN_W*i +: PPN_W] = '0;
      lookup_fault[i]              = 1'b0;
      lookup_r[i]                  = 1'b0;
      lookup_x[i]                  = 1'b0;
      lookup_u[i]                  = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (lookup_entry[ENTRY_NUM_W*i +: ENTRY_NUM_W] == ENTRY_NUM_W'(e)) begin
          lookup_ppn[PPN_W*i +: PPN_W] = entry_ppn[e];
          lookup_fault[i]              = entry_fault[e];
          lookup_r[i]                  = entry_r[e];
          lookup_x[i]                  = entry_x[e];
          lookup_u[i]                  = entry_u[e];
        end
      end
    end
  end

  // ==========================================================================
  // Status and events
  // ==========================================================================

  logic [3:0]                merge_hits;

  assign pending_none = !(|entry_pending);
  assign entry_ready  = entry_valid & ~entry_pending;
  assign front_empty  = !sort_valid && !a_valid;
  assign event_stall  = stall;

  always_comb begin
    merge_hits = '0;
    for (int s = 0; s < SLOTS; s++) begin
      merge_hits = merge_hits + 4'(a_page_valid[s] && !a_miss[s]);
    end
    event_merge_hits = advance ? merge_hits : '0;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [ENTRIES-1:0]        entry_live;
  logic [ENTRIES-1:0]        enter_hit;
  logic                      duplicate_page;
  logic                      checks_off;

  // Checks start after the first reset, because a run from random flop
  // contents can see the reset flop low before rst_n has reached it.
  /* verilator lint_off PROCASSINIT */
  bit                        reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  assign checks_off = reset || !reset_seen;
  assign enter_hit  = probe_own_hit & {ENTRIES{sort_valid && !stall}};

  always_comb begin
    entry_live = entry_valid & ~entry_stale;
    duplicate_page = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int f = 0; f < ENTRIES; f++) begin
        if (f > e && entry_live[e] && entry_live[f] && entry_asid[e] == entry_asid[f] && entry_vpn[e] == entry_vpn[f]) begin
          duplicate_page = 1'b1;
        end
      end
    end
  end

  unique_page: assert property (@(posedge clk) disable iff (checks_off) !duplicate_page);

  victim_free: assert property (@(posedge clk) disable iff (checks_off) (allocate & (entry_pending | in_use | a_own_hit | a_bypass_own)) == '0);

  victim_not_previous: assert property (@(posedge clk) disable iff (checks_off) (allocate & $past(allocate | hit_commit | enter_hit)) == '0);

  victims_distinct: assert property (@(posedge clk) disable iff (checks_off) $countones(allocate) == (advance ? $countones(a_miss) : 0));

  free_entries_on_top: assert property (@(posedge clk) disable iff (checks_off) (entry_valid & (entry_valid + 1'b1)) == '0);

  walk_not_victim: assert property (@(posedge clk) disable iff (checks_off) (allocate & walk_write) == '0);

  walk_on_pending: assert property (@(posedge clk) disable iff (checks_off) !walk_done_valid || (walk_write & entry_pending) != '0);

  stale_when_quiet: assert property (@(posedge clk) disable iff (checks_off) !mark_stale || (front_empty && pending_none));

endmodule
