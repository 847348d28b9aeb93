// ==========================================================================
// pwb_park.sv  -  park queues, read pipeline and head register
// ==========================================================================

module pwb_park
  import pwb_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,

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
  output logic [SEQ_W-1:0]               head_seq,
  input  logic                           head_take,

  // Credits and status
  output logic                           credit_return,
  output logic                           park_empty
);

  // Head register plus two skid words: with a read in flight this lets
  // the read be issued without looking at head_take.
  localparam int BUFFERED = 3;

  park_word_t [LANES-1:0]     alloc_word;
  park_word_t [LANES-1:0]     write_word;
  logic                       write_valid;
  logic [PARK_ADDR_W-1:0]     write_address;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES*PARK_RAM_W-1:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  park_word_t [LANES-1:0]     read_word;
  logic [PARK_ADDR_W-1:0]     read_pointer;
  logic                       read_issue;
  logic                       read_pending;
  logic [PARK_ADDR_W:0]       stored;

  park_word_t [LANES-1:0]     skid_first;
  park_word_t [LANES-1:0]     skid_second;
  logic [1:0]                 skid_count;
  logic [1:0]                 skid_count_next;
  logic                       skid_first_load;
  logic                       skid_second_load;

  park_word_t [LANES-1:0]     head;
  logic                       head_valid_q;
  logic                       head_load;
  logic [1:0]                 buffered;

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

  // A nonempty skid always has a valid head, so a read lands in the second
  // word only while the head holds.
  always_comb begin
    skid_first_load  = 1'b0;
    skid_second_load = 1'b0;
    skid_count_next  = skid_count;
    if (head_load && skid_count != 2'd0) begin
      skid_first_load = 1'b1;
      skid_count_next = skid_count - 2'd1 + 2'(read_pending);
    end else if (!head_load && read_pending) begin
      skid_first_load  = skid_count == 2'd0;
      skid_second_load = skid_count == 2'd1;
      skid_count_next  = skid_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_first_load) begin
      skid_first <= (skid_count == 2'd2) ? skid_second : read_word;
    end
    if (skid_second_load) begin
      skid_second <= read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // ========================================================================
  // Head register
  // ========================================================================

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= (skid_count != 2'd0) ? skid_first : read_word;
    end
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
