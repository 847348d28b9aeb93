// ==========================================================================
// pwb_intake.sv  -  intake register, skid register and park credits
// ==========================================================================

module pwb_intake
  import pwb_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     port_reset,
  input  logic                     test_enable,

  // Load unit
  input  logic                     intake_valid,
  output logic                     intake_ready,
  input  logic [LANES-1:0]         intake_element_valid,
  input  logic [LANES*VA_W-1:0]    intake_va,
  input  logic [ASID_W-1:0]        intake_asid,
  input  logic [LANES*INDEX_W-1:0] intake_index,
  input  logic [LANES*TAG_W-1:0]   intake_tag,
  input  logic [LANES-1:0]         intake_first_fault,
  input  logic [LANES-1:0]         intake_last,
  input  logic [PPN_W-1:0]         intake_root,
  input  logic                     intake_user,
  input  logic                     intake_sum,
  input  logic                     intake_mxr,

  // Control
  input  logic                     accept_enable,
  input  logic                     hold,
  input  logic                     credit_return,

  // Beat to the sorter
  output logic                     beat_valid,
  output logic [LANES-1:0]         beat_element_valid,
  output logic [LANES*VA_W-1:0]    beat_va,
  output logic [ASID_W-1:0]        beat_asid,
  output logic [LANES*INDEX_W-1:0] beat_index,
  output logic [LANES*TAG_W-1:0]   beat_tag,
  output logic [LANES-1:0]         beat_first_fault,
  output logic [LANES-1:0]         beat_last,
  output logic [PPN_W-1:0]         beat_root,
  output logic                     beat_user,
  output logic                     beat_sum,
  output logic                     beat_mxr,
  output logic [SEQ_W-1:0]         beat_seq,

  // Status and events
  output logic                     intake_empty,
  output logic [3:0]               event_elements_in
);

  typedef struct packed {
    logic               element_valid;
    logic [VA_W-1:0]    va;
    logic [INDEX_W-1:0] index;
    logic [TAG_W-1:0]   tag;
    logic               first_fault;
    logic               last;
  } lane_t;

  typedef struct packed {
    logic [ASID_W-1:0] asid;
    logic [PPN_W-1:0]  root;
    logic              user;
    logic              sum;
    logic              mxr;
  } common_t;

  // Park words from the intake register to the end of the park macro
  localparam int CREDIT_W = $clog2(PARK_DEPTH) + 1;

  lane_t [LANES-1:0]   pin_lane;
  lane_t [LANES-1:0]   skid_lane;
  common_t             pin_common;
  common_t             skid_common;
  logic [LANES:0]      intake_clk;
  logic                skid_valid;
  logic                intake_valid_q;
  logic [SEQ_W-1:0]    next_seq;
  logic [CREDIT_W-1:0] credits_used;

  logic                accept;
  logic                intake_free;
  logic                intake_load;
  logic                skid_valid_next;
  logic [CREDIT_W-1:0] credits_next;
  logic                ready_next;
  logic [3:0]          accepted_elements;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pin
    assign pin_lane[lane].element_valid = intake_element_valid[lane];
    assign pin_lane[lane].va            = intake_va[VA_W*lane +: VA_W];
    assign pin_lane[lane].index         = intake_index[INDEX_W*lane +: INDEX_W];
    assign pin_lane[lane].tag           = intake_tag[TAG_W*lane +: TAG_W];
    assign pin_lane[lane].first_fault   = intake_first_fault[lane];
    assign pin_lane[lane].last          = intake_last[lane];
  end

  assign pin_common.asid = intake_asid;
  assign pin_common.root = intake_root;
  assign pin_common.user = intake_user;
  assign pin_common.sum  = intake_sum;
  assign pin_common.mxr  = intake_mxr;

  // ========================================================================
  // Handshake
  // ========================================================================

  assign accept          = intake_valid & intake_ready;
  assign intake_free     = ~intake_valid_q | ~hold;
  assign intake_load     = intake_free & (skid_valid | accept);
  assign skid_valid_next = ~intake_free & (skid_valid | accept);

  // ========================================================================
  // Skid register
  // ========================================================================

  // The skid samples the pins whenever it is empty, so its enable does not
  // wait for the hold from the merge table.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_lane   <= pin_lane;
      skid_common <= pin_common;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  // ========================================================================
  // Intake register
  // ========================================================================

  // The hold from the table arrives late and would fan out to every flop
  // of the register, so it reaches them through one clock gate per lane and
  // one for the beat-wide fields.
  for (genvar group = 0; group <= LANES; group++) begin : g_gate
    pwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (intake_load),
      .test_enable (test_enable),
      .gated_clk   (intake_clk[group])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_t intake_lane;

    always_ff @(posedge intake_clk[lane]) begin
      intake_lane <= skid_valid ? skid_lane[lane] : pin_lane[lane];
    end

    assign beat_element_valid[lane]            = intake_lane.element_valid;
    assign beat_va[VA_W*lane +: VA_W]          = intake_lane.va;
    assign beat_index[INDEX_W*lane +: INDEX_W] = intake_lane.index;
    assign beat_tag[TAG_W*lane +: TAG_W]       = intake_lane.tag;
    assign beat_first_fault[lane]              = intake_lane.first_fault;
    assign beat_last[lane]                     = intake_lane.last;
  end

  common_t intake_common;

  always_ff @(posedge intake_clk[LANES]) begin
    intake_common <= skid_valid ? skid_common : pin_common;
    beat_seq      <= next_seq;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_valid_q <= 1'b0;
      next_seq       <= '0;
    end else begin
      if (intake_free) begin
        intake_valid_q <= skid_valid | accept;
      end
      if (intake_load) begin
        next_seq <= next_seq + 1'b1;
      end
    end
  end

  // ========================================================================
  // Park credits
  // ========================================================================

  always_comb begin
    credits_next = credits_used;
    if (accept && !credit_return) begin
      credits_next = credits_used + 1'b1;
    end else if (!accept && credit_return) begin
      credits_next = credits_used - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_next;
    end
  end

  // ========================================================================
  // Ready
  // ========================================================================

  assign ready_next = accept_enable
                    & ~skid_valid_next
                    & (credits_next < CREDIT_W'(PARK_DEPTH));

  always_ff @(posedge clk) begin
    if (port_reset) begin
      intake_ready <= 1'b0;
    end else begin
      intake_ready <= ready_next;
    end
  end

  // ========================================================================
  // Outputs
  // ========================================================================

  always_comb begin
    accepted_elements = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      accepted_elements = accepted_elements + 4'(intake_element_valid[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_elements_in <= '0;
    end else begin
      event_elements_in <= accept ? accepted_elements : '0;
    end
  end

  assign beat_valid         = intake_valid_q;
  assign beat_asid          = intake_common.asid;
  assign beat_root          = intake_common.root;
  assign beat_user          = intake_common.user;
  assign beat_sum           = intake_common.sum;
  assign beat_mxr           = intake_common.mxr;
  assign intake_empty       = ~intake_valid_q & ~skid_valid;

endmodule
