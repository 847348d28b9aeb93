// ==========================================================================
// pwb_intake.sv  -  intake register, skid register and park credits
// ==========================================================================

module pwb_intake
  import pwb_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     port_reset,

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
    logic [LANES-1:0]         element_valid;
    logic [LANES*VA_W-1:0]    va;
    logic [ASID_W-1:0]        asid;
    logic [LANES*INDEX_W-1:0] index;
    logic [LANES*TAG_W-1:0]   tag;
    logic [LANES-1:0]         first_fault;
    logic [LANES-1:0]         last;
    logic [PPN_W-1:0]         root;
    logic                     user;
    logic                     sum;
    logic                     mxr;
  } beat_t;

  // Park words from the intake register to the end of the park macro
  localparam int CREDIT_W = $clog2(PARK_DEPTH) + 1;

  beat_t               pin_beat;
  beat_t               skid_beat;
  beat_t               intake_beat;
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

  assign pin_beat.element_valid = intake_element_valid;
  assign pin_beat.va            = intake_va;
  assign pin_beat.asid          = intake_asid;
  assign pin_beat.index         = intake_index;
  assign pin_beat.tag           = intake_tag;
  assign pin_beat.first_fault   = intake_first_fault;
  assign pin_beat.last          = intake_last;
  assign pin_beat.root          = intake_root;
  assign pin_beat.user          = intake_user;
  assign pin_beat.sum           = intake_sum;
  assign pin_beat.mxr           = intake_mxr;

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
      skid_beat <= pin_beat;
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

  always_ff @(posedge clk) begin
    if (intake_load) begin
      intake_beat <= skid_valid ? skid_beat : pin_beat;
      beat_seq    <= next_seq;
    end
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
  assign beat_element_valid = intake_beat.element_valid;
  assign beat_va            = intake_beat.va;
  assign beat_asid          = intake_beat.asid;
  assign beat_index         = intake_beat.index;
  assign beat_tag           = intake_beat.tag;
  assign beat_first_fault   = intake_beat.first_fault;
  assign beat_last          = intake_beat.last;
  assign beat_root          = intake_beat.root;
  assign beat_user          = intake_beat.user;
  assign beat_sum           = intake_beat.sum;
  assign beat_mxr           = intake_beat.mxr;
  assign intake_empty       = ~intake_valid_q & ~skid_valid;

endmodule
