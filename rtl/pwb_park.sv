// ==========================================================================
// pwb_park.sv  -  park queues, read pipeline and head register
// ==========================================================================

module pwb_park
  import pwb_pkg::*;
#(
  parameter int ENTRIES = 24
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           test_enable,

  // Beat leaving stage A
  input  logic                           alloc_valid,
  input  logic [LANES*ENTRY_NUM_W-1:0]   alloc_elem_entry,
  input  logic [LANES-1:0]               alloc_element_valid,
  input  logic [LANES*INDEX_W-1:0]       alloc_index,
  input  logic [LANES*OFFSET_W-1:0]      alloc_offset,
  input  logic [LANES*TAG_W-1:0]         alloc_tag,
  input  logic [LANES-1:0]               alloc_first_fault,
  input  logic [LANES-1:0]               alloc_last,
  input  logic                           alloc_user,
  input  logic                           alloc_sum,
  input  logic                           alloc_mxr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SEQ_W-1:0]               alloc_seq,
  /* verilator lint_on UNUSEDSIGNAL */

  // Head beat to release
  output logic                           head_valid,
  output logic [LANES*PARK_WORD_W-1:0]   head_word,
  output logic [LANES*ENTRIES-1:0]       head_select,
  output logic [SEQ_W-1:0]               head_seq,
  input  logic                           head_take,

  // Credits and status
  output logic                           credit_return,
  output logic                           park_empty
);

  // Head register plus two skid words, so that a read can be issued
  // without waiting for head_take.
  localparam int BUFFERED = 3;

  park_word_t [LANES-1:0]      alloc_word;
  park_word_t [LANES-1:0]      write_word;
  logic                        write_valid;
  logic [PARK_ADDR_W-1:0]      write_address;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES*PARK_RAM_W-1:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  park_word_t [LANES-1:0]      read_word;
  logic [PARK_ADDR_W-1:0]      read_pointer;
  logic                        read_issue;
  logic                        read_pending;
  logic [PARK_ADDR_W:0]        stored;

  park_word_t [LANES-1:0]      skid_word [2];
  logic [1:0]                  skid_count;
  logic                        skid_write_slot;
  logic                        skid_read_slot;
  logic                        skid_push;
  logic                        skid_pop;

  park_word_t [LANES-1:0]      head;
  logic                        head_valid_q;
  logic                        head_load;
  logic [LANES-1:0]            head_clk;
  logic [1:0]                  buffered;

  // ========================================================================
  // W register
  // ========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= alloc_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_word
    assign alloc_word[lane].valid       = alloc_element_valid[lane];
    assign alloc_word[lane].index       = alloc_index[INDEX_W*lane +: INDEX_W];
    assign alloc_word[lane].offset      = alloc_offset[OFFSET_W*lane +: OFFSET_W];
    assign alloc_word[lane].entry       = alloc_elem_entry[ENTRY_NUM_W*lane +: ENTRY_NUM_W];
    assign alloc_word[lane].tag         = alloc_tag[TAG_W*lane +: TAG_W];
    assign alloc_word[lane].first_fault = alloc_first_fault[lane];
    assign alloc_word[lane].last        = alloc_last[lane];
    assign alloc_word[lane].user        = alloc_user;
    assign alloc_word[lane].sum         = alloc_sum;
    assign alloc_word[lane].mxr         = alloc_mxr;
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      write_address <= alloc_seq[PARK_ADDR_W-1:0];
      write_word    <= alloc_word;
    end
  end

  // ========================================================================
  // Lane macros
  // ========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pwb_park_ram u_ram (
      .wclk          (clk),
      .rclk          (clk),
      .write_enable  (write_valid),
      .write_address (write_address),
      .write_data    (PARK_RAM_W'(write_word[lane])),
      .read_enable   (read_issue),
      .read_address  (read_pointer),
      .read_data     (read_data[PARK_RAM_W*lane +: PARK_RAM_W])
    );

    assign read_word[lane] = read_data[PARK_RAM_W*lane +: PARK_WORD_W];
  end

  // ========================================================================
  // Read issue
  // ========================================================================

  // The macro count includes a word written at the previous edge, so a beat
  // is read one cycle after its write and never at the write edge.
  assign buffered   = 2'(head_valid_q) + skid_count + 2'(read_pending);
  assign read_issue = (stored != '0) & (buffered < 2'(BUFFERED));

  always_ff @(posedge clk) begin
    if (reset) begin
      stored       <= '0;
      read_pointer <= '0;
      read_pending <= 1'b0;
    end else begin
      stored       <= stored + (PARK_ADDR_W+1)'(write_valid) - (PARK_ADDR_W+1)'(read_issue);
      read_pointer <= read_pointer + PARK_ADDR_W'(read_issue);
      read_pending <= read_issue;
    end
  end

  assign credit_return = read_issue;

  // ========================================================================
  // Read skid
  // ========================================================================

  assign head_load = ~head_valid_q | head_take;
  assign skid_pop  = head_load & (skid_count != 2'd0);
  assign skid_push = read_pending & ~(head_load & (skid_count == 2'd0));

  // Every returning word is written to the free skid slot, and counts only
  // when the head does not take it. This keeps head_take, which arrives
  // late from the lookup, off the skid enables.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      skid_word[skid_write_slot] <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count      <= '0;
      skid_write_slot <= 1'b0;
      skid_read_slot  <= 1'b0;
    end else begin
      skid_count      <= skid_count + 2'(skid_push) - 2'(skid_pop);
      skid_write_slot <= skid_write_slot ^ skid_push;
      skid_read_slot  <= skid_read_slot ^ skid_pop;
    end
  end

  // ========================================================================
  // Head register
  // ========================================================================

  // One clock gate per lane carries the load enable, for the same reason.
  // The entry number is also held decoded, one bit per table entry, for the
  // readiness check in the release.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_head
    pwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (test_enable),
      .gated_clk   (head_clk[lane])
    );

    park_word_t         next_word;
    logic [ENTRIES-1:0] next_select;
    park_word_t         head_lane;
    logic [ENTRIES-1:0] select_lane;

    assign next_word = (skid_count != 2'd0) ? skid_word[skid_read_slot][lane] : read_word[lane];

    always_comb begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        next_select[entry] = next_word.valid & (next_word.entry == ENTRY_NUM_W'(entry));
      end
    end

    always_ff @(posedge head_clk[lane]) begin
      head_lane   <= next_word;
      select_lane <= next_select;
    end

    assign head[lane]                           = head_lane;
    assign head_select[ENTRIES*lane +: ENTRIES] = select_lane;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      head_seq     <= '0;
    end else begin
      if (head_load) begin
        head_valid_q <= (skid_count != 2'd0) | read_pending;
      end
      if (head_take) begin
        head_seq <= head_seq + 1'b1;
      end
    end
  end

  assign head_valid = head_valid_q;
  assign head_word  = head;
  assign park_empty = ~write_valid
                    & (stored == '0)
                    & ~read_pending
                    & (skid_count == 2'd0)
                    & ~head_valid_q;

endmodule
