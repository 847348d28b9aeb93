// ==========================================================================
// pwb_sorter.sv  -  rank sort and collapse of one beat by page
// ==========================================================================

module pwb_sorter
  import pwb_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        test_enable,
  input  logic                        hold,

  // Beat from intake
  input  logic                        beat_valid,
  input  logic [LANES-1:0]            beat_element_valid,
  input  logic [LANES*VA_W-1:0]       beat_va,
  input  logic [ASID_W-1:0]           beat_asid,
  input  logic [LANES*INDEX_W-1:0]    beat_index,
  input  logic [LANES*TAG_W-1:0]      beat_tag,
  input  logic [LANES-1:0]            beat_first_fault,
  input  logic [LANES-1:0]            beat_last,
  input  logic [PPN_W-1:0]            beat_root,
  input  logic                        beat_user,
  input  logic                        beat_sum,
  input  logic                        beat_mxr,
  input  logic [SEQ_W-1:0]            beat_seq,

  // Sorted beat to the merge table
  output logic                        sort_valid,
  output logic [SLOTS-1:0]            sort_page_valid,
  output logic [SLOTS*VPN_W-1:0]      sort_page_vpn,
  output logic [LANES*SLOT_W-1:0]     sort_elem_slot,
  output logic [LANES-1:0]            sort_element_valid,
  output logic [LANES*OFFSET_W-1:0]   sort_offset,
  output logic [ASID_W-1:0]           sort_asid,
  output logic [LANES*INDEX_W-1:0]    sort_index,
  output logic [LANES*TAG_W-1:0]      sort_tag,
  output logic [LANES-1:0]            sort_first_fault,
  output logic [LANES-1:0]            sort_last,
  output logic [PPN_W-1:0]            sort_root,
  output logic                        sort_user,
  output logic                        sort_sum,
  output logic                        sort_mxr,
  output logic [SEQ_W-1:0]            sort_seq,
  output logic                        sort_empty
);

  // Saturating add of two counts held as thermometer codes
  function automatic logic [SLOTS-1:0] count_add(input logic [SLOTS-1:0] a, input logic [SLOTS-1:0] b);
    logic [SLOTS-1:0] sum;
    for (int k = 0; k < SLOTS; k++) begin
      sum[k] = a[k] | b[k];
      for (int i = 0; i < k; i++) begin
        sum[k] = sum[k] | (a[i] & b[k-1-i]);
      end
    end
    return sum;
  endfunction

  // --------------------------------------------------------------------------
  // S1: pairwise page compares
  // --------------------------------------------------------------------------

  logic [VPN_W-1:0]          beat_vpn [LANES];
  logic [LANES-1:0]          beat_lower [LANES];
  logic [LANES-1:0]          beat_equal [LANES];
  logic [LANES-1:0]          beat_leader;
  logic [LANES-1:0]          beat_below [LANES];

  // 28 compares, row i column j for i < j
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      beat_vpn[i] = beat_va[VA_W*i+OFFSET_W +: VPN_W];
    end
    for (int i = 0; i < LANES; i++) begin
      beat_lower[i] = '0;
      beat_equal[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (j > i) begin
          beat_lower[i][j] = beat_vpn[i] < beat_vpn[j];
          beat_equal[i][j] = beat_vpn[i] == beat_vpn[j];
        end
      end
    end
  end

  // below[i][j]: page of lane j sorts before page of lane i
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      beat_below[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          beat_below[i][j] = beat_lower[j][i];
        end else if (j > i) begin
          beat_below[i][j] = !beat_lower[i][j] && !beat_equal[i][j];
        end
      end
    end
  end

  // First valid lane of each page leads it
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      beat_leader[i] = beat_element_valid[i];
      for (int j = 0; j < LANES; j++) begin
        if (j < i && beat_element_valid[j] && beat_equal[j][i]) begin
          beat_leader[i] = 1'b0;
        end
      end
    end
  end

  // S1 register, held through its clock gate
  logic                        s1_valid;
  logic [LANES-1:0]            s1_element_valid;
  logic [VPN_W-1:0]            s1_vpn [LANES];
  logic [LANES-1:0]            s1_leader;
  logic [LANES-1:0]            s1_below [LANES];
  logic [LANES*OFFSET_W-1:0]   s1_offset;
  logic [ASID_W-1:0]           s1_asid;
  logic [LANES*INDEX_W-1:0]    s1_index;
  logic [LANES*TAG_W-1:0]      s1_tag;
  logic [LANES-1:0]            s1_first_fault;
  logic [LANES-1:0]            s1_last;
  logic [PPN_W-1:0]            s1_root;
  logic                        s1_user;
  logic                        s1_sum;
  logic                        s1_mxr;
  logic [SEQ_W-1:0]            s1_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else if (!hold) begin
      s1_valid <= beat_valid;
    end
  end

  logic                        s1_clk;

  pwb_clock_gate u_s1_clock_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_element_valid <= beat_element_valid;
    s1_leader        <= beat_leader;
    s1_asid          <= beat_asid;
    s1_index         <= beat_index;
    s1_tag           <= beat_tag;
    s1_first_fault   <= beat_first_fault;
    s1_last          <= beat_last;
    s1_root          <= beat_root;
    s1_user          <= beat_user;
    s1_sum           <= beat_sum;
    s1_mxr           <= beat_mxr;
    s1_seq           <= beat_seq;
    for (int i = 0; i < LANES; i++) begin
      s1_below[i]                       <= beat_below[i];
      s1_vpn[i]                         <= beat_vpn[i];
      s1_offset[OFFSET_W*i +: OFFSET_W] <= beat_va[VA_W*i +: OFFSET_W];
    end
  end

  // --------------------------------------------------------------------------
  // S2: ranks and collapse
  // --------------------------------------------------------------------------

  logic [SLOTS-1:0]          below_count [LANES];
  logic [SLOTS-1:0]          slot_select [LANES];
  logic [SLOT_W-1:0]         slot [LANES];
  logic [SLOTS-1:0]          below_pair [LANES/2];
  logic [SLOTS-1:0]          leader_pair [LANES/2];
  logic [SLOTS-1:0]          page_valid;
  logic [VPN_W-1:0]          page_vpn [SLOTS];
  logic [LANES*SLOT_W-1:0]   elem_slot;

  // Slot of a lane counts the distinct pages below it, kept as a
  // thermometer code (bit k set: more than k pages below)
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES / 2; j++) begin
        below_pair[j] = count_add(SLOTS'(s1_leader[2*j] && s1_below[i][2*j]), SLOTS'(s1_leader[2*j+1] && s1_below[i][2*j+1]));
      end
      below_count[i] = count_add(count_add(below_pair[0], below_pair[1]), count_add(below_pair[2], below_pair[3]));
      slot_select[i][0] = !below_count[i][0];
      for (int s = 1; s < SLOTS; s++) begin
        slot_select[i][s] = below_count[i][s-1] && !below_count[i][s];
      end
      slot[i] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_select[i][s]) begin
          slot[i] = slot[i] | SLOT_W'(s);
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES / 2; j++) begin
      leader_pair[j] = count_add(SLOTS'(s1_leader[2*j]), SLOTS'(s1_leader[2*j+1]));
    end
    page_valid = count_add(count_add(leader_pair[0], leader_pair[1]), count_add(leader_pair[2], leader_pair[3]));
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      page_vpn[s] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (s1_leader[i] && slot_select[i][s]) begin
          page_vpn[s] = page_vpn[s] | s1_vpn[i];
        end
      end
    end
    for (int i = 0; i < LANES; i++) begin
      elem_slot[SLOT_W*i +: SLOT_W] = s1_element_valid[i] ? slot[i] : '0;
    end
  end

  // S2 register, held through its clock gate
  always_ff @(posedge clk) begin
    if (reset) begin
      sort_valid <= 1'b0;
    end else if (!hold) begin
      sort_valid <= s1_valid;
    end
  end

  logic                        s2_clk;

  pwb_clock_gate u_s2_clock_gate (
    .clk         (clk),
    .enable      (!hold),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    sort_page_valid    <= page_valid & {SLOTS{s1_valid}};
    sort_elem_slot     <= elem_slot;
    sort_element_valid <= s1_element_valid;
    sort_offset        <= s1_offset;
    sort_asid          <= s1_asid;
    sort_index         <= s1_index;
    sort_tag           <= s1_tag;
    sort_first_fault   <= s1_first_fault;
    sort_last          <= s1_last;
    sort_root          <= s1_root;
    sort_user          <= s1_user;
    sort_sum           <= s1_sum;
    sort_mxr           <= s1_mxr;
    sort_seq           <= s1_seq;
    for (int s = 0; s < SLOTS; s++) begin
      sort_page_vpn[VPN_W*s +: VPN_W] <= page_vpn[s];
    end
  end

  assign sort_empty = !s1_valid && !sort_valid;

endmodule
