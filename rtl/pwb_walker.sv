// ==========================================================================
// pwb_walker.sv  -  walk slots, page-walk cache and L2 port
// ==========================================================================

module pwb_walker
  import pwb_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   scan_enable,

  // Configuration and flush
  input  logic                   cfg_cache_enable,
  input  logic [3:0]             cfg_walk_limit,
  input  logic                   flush_request,
  input  logic                   front_empty,
  input  logic                   pending_none,
  output logic                   flush_hold,
  output logic                   mark_stale,
  output logic                   flush_busy,
  output logic                   walker_idle,

  // Walk requests and results
  input  logic                   walk_req_valid,
  output logic                   walk_req_ready,
  input  logic [ENTRY_NUM_W-1:0] walk_req_entry,
  input  logic [ASID_W-1:0]      walk_req_asid,
  input  logic [VPN_W-1:0]       walk_req_vpn,
  input  logic [PPN_W-1:0]       walk_req_root,
  output logic                   walk_done_valid,
  output logic [ENTRY_NUM_W-1:0] walk_done_entry,
  output logic [PPN_W-1:0]       walk_done_ppn,
  output logic                   walk_done_fault,
  output logic                   walk_done_r,
  output logic                   walk_done_x,
  output logic                   walk_done_u,

  // L2 walker port
  output logic                   l2_req_valid,
  input  logic                   l2_req_ready,
  output logic [PA_W-1:0]        l2_req_addr,
  output logic [SLOT_W-1:0]      l2_req_id,
  input  logic                   l2_rsp_valid,
  output logic                   l2_rsp_ready,
  input  logic [63:0]            l2_rsp_data,
  input  logic [SLOT_W-1:0]      l2_rsp_id,
  input  logic                   l2_rsp_error,

  // Counter events
  output logic                   event_walks,
  output logic                   event_pwc_hits,
  output logic                   event_l2_reads
);

  localparam int TAG_BITS   = 34;
  localparam int ENTRY_BITS = 64;

  typedef enum logic [2:0] {
    SLOT_FREE,
    SLOT_LOOKUP,
    SLOT_REQUEST,
    SLOT_WAIT,
    SLOT_FILL
  } slot_state_t;

  // ========================================================================
  // Cache key helpers
  // ========================================================================

  // Pointer key by level, set index in bits 7:0
  function automatic logic [26:0] pointer_key(input logic [1:0]  level,
                                              input logic [26:0] upper_vpn);
    case (level)
      2'd1:    pointer_key = upper_vpn;
      2'd2:    pointer_key = {9'd0, upper_vpn[26:9]};
      default: pointer_key = {18'd0, upper_vpn[26:18]};
    endcase
  endfunction

  // PTE index within the table of a level
  function automatic logic [8:0] table_index(input logic [1:0]       level,
                                             input logic [VPN_W-1:0] vpn);
    case (level)
      2'd0:    table_index = vpn[8:0];
      2'd1:    table_index = vpn[17:9];
      2'd2:    table_index = vpn[26:18];
      default: table_index = vpn[35:27];
    endcase
  endfunction

  // ========================================================================
  // Slot state
  // ========================================================================

  slot_state_t             slot_state [SLOTS];
  logic [SLOTS-1:0]        slot_busy;
  logic [SLOTS-1:0]        slot_clk;
  logic [SLOTS-1:0]        slot_update;

  // Payload, clock-gated per slot
  logic [ENTRY_NUM_W-1:0]  slot_entry       [SLOTS];
  logic [ASID_W-1:0]       slot_asid        [SLOTS];
  logic [VPN_W-1:0]        slot_vpn         [SLOTS];
  logic                    slot_cache_on    [SLOTS];
  logic [PPN_W-1:0]        slot_table       [SLOTS];
  logic [1:0]              slot_level       [SLOTS];
  logic [1:0]              slot_lookups     [SLOTS];
  logic [3:1][1:0]         slot_way_valid   [SLOTS];

  // Per-slot events of this cycle
  logic [SLOTS-1:0]        allocate;
  logic [SLOTS-1:0]        lookup_grant;
  logic [SLOTS-1:0]        lookup_result;
  logic [SLOTS-1:0]        fill_grant;
  logic [SLOTS-1:0]        l2_grant;
  logic [SLOTS-1:0]        response_for;

  // Sweep and flush
  logic                    sweep_active;
  logic [PWC_INDEX_W-1:0]  sweep_index;
  logic [1:0]              flush_settle;
  logic                    flush_again;
  logic                    flush_ready;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = slot_state[s] != SLOT_FREE;
    end
  end

  assign walker_idle = ~|slot_busy;

  // ========================================================================
  // Slot allocation
  // ========================================================================

  logic [3:0] busy_count;
  logic       below_limit;
  logic       below_limit_after;

  always_comb begin
    busy_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      busy_count = busy_count + {3'd0, slot_busy[s]};
    end
  end

  // Ready is a flop, so a freed slot counts as busy for one more cycle.
  // With the limit at most 8, a count below it also means a free slot.
  assign below_limit       = busy_count < cfg_walk_limit;
  assign below_limit_after = busy_count + 4'd1 < cfg_walk_limit;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_req_ready <= 1'b0;
    end else if (walk_req_valid && walk_req_ready) begin
      walk_req_ready <= ~sweep_active & ~flush_ready & below_limit_after;
    end else begin
      walk_req_ready <= ~sweep_active & ~flush_ready & below_limit;
    end
  end

  always_comb begin
    allocate = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_busy[s]) begin
        allocate    = '0;
        allocate[s] = walk_req_valid & walk_req_ready;
      end
    end
  end

  assign event_walks = |allocate;

  // ========================================================================
  // Cache port arbitration
  // ========================================================================

  // Sweep writes first, then fills, then lookups, lowest slot first
  logic [SLOTS-1:0]       fill_request;
  logic [SLOTS-1:0]       lookup_request;
  logic [SLOTS-1:0]       port_request;
  logic [SLOTS-1:0]       grant_onehot;
  logic                   grant_fill;
  logic                   grant_lookup;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      fill_request[s]   = slot_state[s] == SLOT_FILL;
      lookup_request[s] = (slot_state[s] == SLOT_LOOKUP) & (slot_lookups[s] != 2'd3);
    end
  end

  assign port_request = |fill_request ? fill_request : lookup_request;
  assign grant_onehot = port_request & (~port_request + SLOTS'(1));
  assign grant_fill   = ~sweep_active & |fill_request;
  assign grant_lookup = ~sweep_active & ~|fill_request & |lookup_request;
  assign fill_grant   = grant_onehot & {SLOTS{grant_fill}};
  assign lookup_grant = grant_onehot & {SLOTS{grant_lookup}};

  // The grant is registered and selects the slot words one cycle later,
  // because it fans out to every payload bit. The payload still describes
  // the granted operation then, with the lookup count already advanced.
  logic [SLOTS-1:0]       grant_held;
  logic                   grant_held_fill;
  logic                   grant_held_lookup;

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_held        <= '0;
      grant_held_fill   <= 1'b0;
      grant_held_lookup <= 1'b0;
    end else begin
      grant_held        <= grant_onehot;
      grant_held_fill   <= grant_fill;
      grant_held_lookup <= grant_lookup;
    end
  end

  logic [1:0]             offer_level [SLOTS];
  logic [26:0]            offer_key   [SLOTS];
  logic [1:0]             offer_ways  [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      offer_level[s] = grant_held_fill ? slot_level[s] + 2'd1 : slot_lookups[s];
      offer_key[s]   = pointer_key(offer_level[s], slot_vpn[s][35:9]);
      offer_ways[s]  = slot_way_valid[s][offer_level[s]];
    end
  end

  // Operation of the granted slot
  logic [SLOT_W-1:0]      grant_slot;
  logic [1:0]             grant_level;
  logic [26:0]            grant_key;
  logic [ASID_W-1:0]      grant_asid;
  logic [PPN_W-1:0]       grant_table;
  logic [1:0]             grant_way_valid;
  logic [1:0]             fill_way;
  logic                   replace_way;

  always_comb begin
    grant_slot      = '0;
    grant_level     = '0;
    grant_key       = '0;
    grant_asid      = '0;
    grant_table     = '0;
    grant_way_valid = '0;
    for (int s = 0; s < SLOTS; s++) begin
      grant_slot      = grant_slot      | (SLOT_W'(s) & {SLOT_W{grant_held[s]}});
      grant_level     = grant_level     | (offer_level[s] & {2{grant_held[s]}});
      grant_key       = grant_key       | (offer_key[s] & {27{grant_held[s]}});
      grant_asid      = grant_asid      | (slot_asid[s] & {ASID_W{grant_held[s]}});
      grant_table     = grant_table     | (slot_table[s] & {PPN_W{grant_held[s]}});
      grant_way_valid = grant_way_valid | (offer_ways[s] & {2{grant_held[s]}});
    end
  end

  always_comb begin
    if (!grant_way_valid[0]) begin
      fill_way = 2'b01;
    end else if (!grant_way_valid[1]) begin
      fill_way = 2'b10;
    end else begin
      fill_way = replace_way ? 2'b10 : 2'b01;
    end
  end

  // ========================================================================
  // Cache port registers and macros
  // ========================================================================

  logic [1:0]              port_tag_enable;
  logic [1:0]              port_entry_enable;
  logic                    port_write;
  logic [PWC_INDEX_W-1:0]  port_address;
  logic [TAG_BITS-1:0]     port_tag_data;
  logic [PPN_W-1:0]        port_entry_data;
  logic                    port_lookup;
  logic [SLOT_W-1:0]       port_slot;
  logic [1:0]              port_level;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_tag_enable   <= '0;
      port_entry_enable <= '0;
      port_write        <= 1'b0;
      port_lookup       <= 1'b0;
      replace_way       <= 1'b0;
    end else if (sweep_active) begin
      port_tag_enable   <= 2'b11;
      port_entry_enable <= 2'b00;
      port_write        <= 1'b1;
      port_lookup       <= 1'b0;
    end else if (grant_held_fill) begin
      port_tag_enable   <= fill_way;
      port_entry_enable <= fill_way;
      port_write        <= 1'b1;
      port_lookup       <= 1'b0;
      if (&grant_way_valid) begin
        replace_way <= ~replace_way;
      end
    end else begin
      port_tag_enable   <= {2{grant_held_lookup}};
      port_entry_enable <= {2{grant_held_lookup}};
      port_write        <= 1'b0;
      port_lookup       <= grant_held_lookup;
    end
  end

  // A lookup keeps its compare word in the tag data register.
  always_ff @(posedge clk) begin
    if (sweep_active) begin
      port_address  <= sweep_index;
      port_tag_data <= '0;
    end else begin
      port_address  <= grant_key[7:0];
      port_tag_data <= {1'b1, grant_level, grant_asid, grant_key[26:8]};
    end
    port_entry_data <= grant_table;
    port_slot       <= grant_slot;
    port_level      <= grant_level;
  end

  logic [TAG_BITS-1:0]    tag_read   [2];
  logic [ENTRY_BITS-1:0]  entry_read [2];

  for (genvar w = 0; w < 2; w++) begin : g_way
    pwb_pwc_tag_ram u_tag_ram (
      .clk          (clk),
      .enable       (port_tag_enable[w]),
      .write_enable (port_write),
      .address      (port_address),
      .write_data   (port_tag_data),
      .read_data    (tag_read[w])
    );

    pwb_pwc_entry_ram u_entry_ram (
      .clk          (clk),
      .enable       (port_entry_enable[w]),
      .write_enable (port_write),
      .address      (port_address),
      .write_data   ({{(ENTRY_BITS - PPN_W){1'b0}}, port_entry_data}),
      .read_data    (entry_read[w])
    );
  end

  // ========================================================================
  // Lookup result
  // ========================================================================

  logic                   read_valid;
  logic [SLOT_W-1:0]      read_slot;
  logic [1:0]             read_level;
  logic [TAG_BITS-1:0]    read_tag;
  logic [1:0]             read_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= port_lookup;
    end
  end

  always_ff @(posedge clk) begin
    read_slot  <= port_slot;
    read_level <= port_level;
    read_tag   <= port_tag_data;
  end

  assign read_hit[0] = tag_read[0] == read_tag;
  assign read_hit[1] = tag_read[1] == read_tag;

  // The compare is registered before it reaches the slots, because the
  // macro output time leaves too little of the cycle for the slot fan-out.
  logic                   result_valid;
  logic [SLOT_W-1:0]      result_slot;
  logic [1:0]             result_level;
  logic                   result_hit;
  logic [1:0]             result_way_valid;
  logic [PPN_W-1:0]       result_pointer;
  logic                   result_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_slot         <= read_slot;
    result_level        <= read_level;
    result_hit          <= |read_hit;
    result_way_valid[0] <= tag_read[0][TAG_BITS-1];
    result_way_valid[1] <= tag_read[1][TAG_BITS-1];
    result_pointer      <= read_hit[0] ? entry_read[0][PPN_W-1:0] : entry_read[1][PPN_W-1:0];
  end

  assign result_done = result_hit | (result_level == 2'd3);

  // A slot leaves lookup on its first hit, and the results of its deeper
  // lookups still in the port pipeline are dropped by the state check. The
  // last of them arrives three cycles later, and a slot needs at least four
  // (L2 request, response, release, new allocation) to be in lookup again.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      lookup_result[s] = result_valid & (result_slot == SLOT_W'(s)) & (slot_state[s] == SLOT_LOOKUP);
    end
  end

  assign event_pwc_hits = |lookup_result & result_hit;

  // ========================================================================
  // L2 request arbiter and port register
  // ========================================================================

  logic [SLOTS-1:0]       l2_request;
  logic [SLOTS-1:0]       l2_after;
  logic [SLOTS-1:0]       l2_masked;
  logic [SLOTS-1:0]       l2_onehot;
  logic [SLOT_W-1:0]      l2_pick;
  logic                   l2_pick_valid;
  logic [PA_W-1:0]        l2_pick_addr;
  logic                   skid_valid;
  logic [PA_W-1:0]        skid_addr;
  logic [SLOT_W-1:0]      skid_id;
  logic                   output_free;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      l2_request[s] = slot_state[s] == SLOT_REQUEST;
    end
  end

  // Round robin: the lowest request above the last grant, else the lowest
  assign l2_masked = l2_request & l2_after;
  assign l2_onehot = |l2_masked ? l2_masked & (~l2_masked + SLOTS'(1)) : l2_request & (~l2_request + SLOTS'(1));

  // A new grant waits while the skid register is full, so the slots never
  // see l2_req_ready, which arrives late from outside.
  assign l2_pick_valid = |l2_request & ~skid_valid;
  assign output_free   = ~l2_req_valid | l2_req_ready;
  assign l2_grant      = l2_onehot & {SLOTS{~skid_valid}};

  always_comb begin
    l2_pick      = '0;
    l2_pick_addr = '0;
    for (int s = 0; s < SLOTS; s++) begin
      l2_pick      = l2_pick | (SLOT_W'(s) & {SLOT_W{l2_onehot[s]}});
      l2_pick_addr = l2_pick_addr | ({slot_table[s], table_index(slot_level[s], slot_vpn[s]), 3'b000} & {PA_W{l2_onehot[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      l2_after <= '0;
    end else if (l2_pick_valid) begin
      l2_after <= ~((l2_onehot << 1) - SLOTS'(1));
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      l2_req_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (output_free) begin
      l2_req_valid <= skid_valid | l2_pick_valid;
      skid_valid   <= 1'b0;
    end else begin
      skid_valid   <= skid_valid | l2_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      l2_req_addr <= skid_valid ? skid_addr : l2_pick_addr;
      l2_req_id   <= skid_valid ? skid_id : l2_pick;
    end
    if (!output_free && !skid_valid) begin
      skid_addr <= l2_pick_addr;
      skid_id   <= l2_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_l2_reads <= 1'b0;
    end else begin
      event_l2_reads <= l2_req_valid & l2_req_ready;
    end
  end

  // ========================================================================
  // L2 response register and PTE checks
  // ========================================================================

  logic                   response_valid;
  logic [63:0]            response_data;
  logic [SLOT_W-1:0]      response_id;
  logic                   response_error;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      l2_rsp_ready <= 1'b0;
    end else begin
      l2_rsp_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= l2_rsp_valid & l2_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    response_data  <= l2_rsp_data;
    response_id    <= l2_rsp_id;
    response_error <= l2_rsp_error;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      response_for[s] = response_valid & (response_id == SLOT_W'(s)) & (slot_state[s] == SLOT_WAIT);
    end
  end

  // PTE fields
  logic [1:0]             pte_level;
  logic [26:0]            pte_vpn;
  logic [PPN_W-1:0]       pte_ppn;
  logic                   pte_leaf;
  logic [26:0]            superpage_mask;
  logic                   pte_fault;
  logic                   walk_ends;

  assign pte_level = slot_level[response_id];
  assign pte_vpn   = slot_vpn[response_id][26:0];
  assign pte_ppn   = response_data[49:10];
  assign pte_leaf  = response_data[PTE_R] | response_data[PTE_X];

  always_comb begin
    case (pte_level)
      2'd0:    superpage_mask = 27'h0;
      2'd1:    superpage_mask = 27'h1ff;
      2'd2:    superpage_mask = 27'h3ffff;
      default: superpage_mask = 27'h7ffffff;
    endcase
  end

  // Fault causes
  always_comb begin
    pte_fault = response_error;
    pte_fault = pte_fault | ~response_data[PTE_V];
    pte_fault = pte_fault | (~response_data[PTE_R] & response_data[PTE_W]);
    pte_fault = pte_fault | |response_data[63:54];
    pte_fault = pte_fault | |response_data[53:50];
    pte_fault = pte_fault | (pte_leaf & ~response_data[PTE_A]);
    pte_fault = pte_fault | (pte_leaf & |(pte_ppn[26:0] & superpage_mask));
    pte_fault = pte_fault | (~pte_leaf & (pte_level == 2'd0));
  end

  assign walk_ends = pte_fault | pte_leaf;

  // ========================================================================
  // Walk result
  // ========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_done_valid <= 1'b0;
    end else begin
      walk_done_valid <= |response_for & walk_ends;
    end
  end

  // Superpage PPN from the VPN
  always_ff @(posedge clk) begin
    walk_done_entry <= slot_entry[response_id];
    walk_done_ppn   <= {pte_ppn[39:27], (pte_ppn[26:0] & ~superpage_mask) | (pte_vpn[26:0] & superpage_mask)};
    walk_done_fault <= pte_fault;
    walk_done_r     <= response_data[PTE_R];
    walk_done_x     <= response_data[PTE_X];
    walk_done_u     <= response_data[PTE_U];
  end

  // ========================================================================
  // Slot state machines
  // ========================================================================

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (reset) begin
        slot_state[s] <= SLOT_FREE;
      end else begin
        case (slot_state[s])
          SLOT_FREE: begin
            if (allocate[s] && cfg_cache_enable) begin
              slot_state[s] <= SLOT_LOOKUP;
            end else if (allocate[s]) begin
              slot_state[s] <= SLOT_REQUEST;
            end
          end
          SLOT_LOOKUP: begin
            if (lookup_result[s] && result_done) begin
              slot_state[s] <= SLOT_REQUEST;
            end
          end
          SLOT_REQUEST: begin
            if (l2_grant[s]) begin
              slot_state[s] <= SLOT_WAIT;
            end
          end
          SLOT_WAIT: begin
            if (response_for[s]) begin
              if (walk_ends) begin
                slot_state[s] <= SLOT_FREE;
              end else if (slot_cache_on[s]) begin
                slot_state[s] <= SLOT_FILL;
              end else begin
                slot_state[s] <= SLOT_REQUEST;
              end
            end
          end
          SLOT_FILL: begin
            if (fill_grant[s]) begin
              slot_state[s] <= SLOT_REQUEST;
            end
          end
          default: begin
            slot_state[s] <= SLOT_FREE;
          end
        endcase
      end
    end
  end

  // ========================================================================
  // Slot payload
  // ========================================================================

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign slot_update[s] = allocate[s] | lookup_grant[s] | lookup_result[s] | response_for[s];

    pwb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_update[s]),
      .test_enable (scan_enable),
      .gated_clk   (slot_clk[s])
    );

    logic [ENTRY_NUM_W-1:0] entry;
    logic [ASID_W-1:0]      asid;
    logic [VPN_W-1:0]       vpn;
    logic                   cache_on;
    logic [PPN_W-1:0]       table_ppn;
    logic [1:0]             level;
    logic [1:0]             lookups;
    logic [3:1][1:0]        way_valid;

    always_ff @(posedge slot_clk[s]) begin
      if (allocate[s]) begin
        entry     <= walk_req_entry;
        asid      <= walk_req_asid;
        vpn       <= walk_req_vpn;
        cache_on  <= cfg_cache_enable;
        table_ppn <= walk_req_root;
        level     <= 2'd3;
        lookups   <= 2'd0;
      end

      if (lookup_grant[s]) begin
        lookups <= lookups + 2'd1;
      end

      if (lookup_result[s]) begin
        way_valid[result_level] <= result_way_valid;
        if (result_hit) begin
          table_ppn <= result_pointer;
          level     <= result_level - 2'd1;
        end
      end

      if (response_for[s]) begin
        table_ppn <= pte_ppn;
        level     <= pte_level - 2'd1;
      end
    end

    assign slot_entry[s]     = entry;
    assign slot_asid[s]      = asid;
    assign slot_vpn[s]       = vpn;
    assign slot_cache_on[s]  = cache_on;
    assign slot_table[s]     = table_ppn;
    assign slot_level[s]     = level;
    assign slot_lookups[s]   = lookups;
    assign slot_way_valid[s] = way_valid;
  end

  // ========================================================================
  // Sweep and flush sequencer
  // ========================================================================

  // The checks start two cycles into the hold, because intake_ready is a
  // flop and one more beat can enter in the first cycle.
  assign flush_ready = flush_hold & flush_settle[1] & front_empty & pending_none & walker_idle & ~walk_done_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_index  <= '0;
      flush_hold   <= 1'b0;
      flush_settle <= '0;
      flush_again  <= 1'b0;
      mark_stale   <= 1'b0;
    end else begin
      mark_stale <= flush_ready;

      if (flush_ready) begin
        sweep_active <= 1'b1;
        sweep_index  <= '0;
      end else if (sweep_active) begin
        sweep_active <= sweep_index != 8'hff;
        sweep_index  <= sweep_index + 8'd1;
      end

      if (flush_ready) begin
        flush_hold <= 1'b0;
      end else if (!flush_hold && !sweep_active && (flush_request || flush_again)) begin
        flush_hold <= 1'b1;
      end

      if (flush_hold) begin
        flush_settle <= {flush_settle[0], 1'b1};
      end else begin
        flush_settle <= '0;
      end

      if (flush_request && (flush_hold || sweep_active)) begin
        flush_again <= 1'b1;
      end else if (!flush_hold && !sweep_active) begin
        flush_again <= 1'b0;
      end
    end
  end

  assign flush_busy = flush_hold | sweep_active | flush_again;

endmodule
