// ==========================================================================
// pwb.sv  -  vector page-walk batcher, top level
// ==========================================================================

module pwb
  import pwb_pkg::*;
#(
  parameter int ENTRIES = 24
) (
  // Clocks and resets
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     apb_clk,
  input  logic                     apb_rst_n,

  // Intake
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

  // Release
  output logic                     release_valid,
  input  logic                     release_ready,
  output logic [LANES-1:0]         release_element_valid,
  output logic [LANES*PA_W-1:0]    release_pa,
  output logic [LANES-1:0]         release_fault,
  output logic [LANES-1:0]         release_suppressed,
  output logic [LANES*INDEX_W-1:0] release_index,
  output logic [LANES*TAG_W-1:0]   release_tag,
  output logic [LANES-1:0]         release_last,

  // L2 walker port
  output logic                     l2_req_valid,
  input  logic                     l2_req_ready,
  output logic [PA_W-1:0]          l2_req_addr,
  output logic [SLOT_W-1:0]        l2_req_id,
  input  logic                     l2_rsp_valid,
  output logic                     l2_rsp_ready,
  input  logic [63:0]              l2_rsp_data,
  input  logic [SLOT_W-1:0]        l2_rsp_id,
  input  logic                     l2_rsp_error,

  // APB4
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  input  logic [3:0]               apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]               apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]              apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  // Test
  input  logic                     scan_enable,
  input  logic                     scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]               scan_out
);

  // ========================================================================
  // Resets
  // ========================================================================

  logic port_reset;
  logic reset;
  logic apb_port_reset;
  logic apb_reset;

  pwb_reset_sync u_reset_sync (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .scan_mode   (scan_mode),
    .port_reset  (port_reset),
    .reset       (reset)
  );

  pwb_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .raw_reset_n (apb_rst_n),
    .scan_mode   (scan_mode),
    .port_reset  (apb_port_reset),
    .reset       (apb_reset)
  );

  // ========================================================================
  // Internal nets
  // ========================================================================

  // Configuration and flush
  logic                         cfg_enable;
  logic                         cfg_cache_enable;
  logic [3:0]                   cfg_walk_limit;
  logic                         cfg_received;
  logic                         flush_request;
  logic                         flush_hold;
  logic                         flush_busy;
  logic                         mark_stale;
  logic                         pending_none;
  logic                         walker_idle;
  logic                         accept_enable;
  logic                         front_empty;
  logic                         block_idle;

  // Intake to sorter
  logic                         beat_valid;
  logic [LANES-1:0]             beat_element_valid;
  logic [LANES*VA_W-1:0]        beat_va;
  logic [ASID_W-1:0]            beat_asid;
  logic [LANES*INDEX_W-1:0]     beat_index;
  logic [LANES*TAG_W-1:0]       beat_tag;
  logic [LANES-1:0]             beat_first_fault;
  logic [LANES-1:0]             beat_last;
  logic [PPN_W-1:0]             beat_root;
  logic                         beat_user;
  logic                         beat_sum;
  logic                         beat_mxr;
  logic [SEQ_W-1:0]             beat_seq;
  logic                         intake_empty;
  logic                         credit_return;
  logic                         stall;

  // Sorter to merge table
  logic                         sort_valid;
  logic [LANES-1:0]             sort_page_valid;
  logic [LANES*VPN_W-1:0]       sort_page_vpn;
  logic [LANES*LANE_W-1:0]      sort_elem_slot;
  logic [LANES-1:0]             sort_element_valid;
  logic [ASID_W-1:0]            sort_asid;
  logic [PPN_W-1:0]             sort_root;
  logic                         sort_user;
  logic                         sort_sum;
  logic                         sort_mxr;
  logic [SEQ_W-1:0]             sort_seq;
  logic [LANES*INDEX_W-1:0]     sort_index;
  logic [LANES*OFFSET_W-1:0]    sort_offset;
  logic [LANES*TAG_W-1:0]       sort_tag;
  logic [LANES-1:0]             sort_first_fault;
  logic [LANES-1:0]             sort_last;
  logic                         sort_empty;

  // Merge table to park
  logic                         alloc_valid;
  logic [LANES*ENTRY_NUM_W-1:0] alloc_elem_entry;
  logic [LANES-1:0]             alloc_element_valid;
  logic [LANES*INDEX_W-1:0]     alloc_index;
  logic [LANES*OFFSET_W-1:0]    alloc_offset;
  logic [LANES*TAG_W-1:0]       alloc_tag;
  logic [LANES-1:0]             alloc_first_fault;
  logic [LANES-1:0]             alloc_last;
  logic                         alloc_user;
  logic                         alloc_sum;
  logic                         alloc_mxr;
  logic [SEQ_W-1:0]             alloc_seq;
  logic                         table_front_empty;

  // Park to release
  logic                         head_valid;
  logic [LANES*PARK_WORD_W-1:0] head_word;
  logic [LANES*ENTRIES-1:0]     head_select;
  logic [SEQ_W-1:0]             head_seq;
  logic                         head_take;
  logic                         park_empty;

  // Release lookup
  logic [LANES*ENTRY_NUM_W-1:0] lookup_entry;
  logic [ENTRIES-1:0]           entry_ready;
  logic [LANES*PPN_W-1:0]       lookup_ppn;
  logic [LANES-1:0]             lookup_fault;
  logic [LANES-1:0]             lookup_r;
  logic [LANES-1:0]             lookup_x;
  logic [LANES-1:0]             lookup_u;
  logic                         release_done;
  logic [SEQ_W-1:0]             release_seq;

  // Walk requests and results
  logic                         walk_req_valid;
  logic                         walk_req_ready;
  logic [ENTRY_NUM_W-1:0]       walk_req_entry;
  logic [ASID_W-1:0]            walk_req_asid;
  logic [VPN_W-1:0]             walk_req_vpn;
  logic [PPN_W-1:0]             walk_req_root;
  logic                         walk_done_valid;
  logic [ENTRY_NUM_W-1:0]       walk_done_entry;
  logic [PPN_W-1:0]             walk_done_ppn;
  logic                         walk_done_fault;
  logic                         walk_done_r;
  logic                         walk_done_x;
  logic                         walk_done_u;

  // Counter events
  logic [3:0]                   event_elements_in;
  logic [3:0]                   event_elements_out;
  logic [3:0]                   event_faults;
  logic [3:0]                   event_merge_hits;
  logic                         event_stall;
  logic                         event_walks;
  logic                         event_pwc_hits;
  logic                         event_l2_reads;

  // Register crossings
  logic                         config_request;
  logic                         config_acknowledge;
  logic                         config_enable;
  logic                         config_cache_enable;
  logic [3:0]                   config_walk_limit;
  logic                         config_flush;
  logic                         counter_request;
  logic                         counter_acknowledge;
  logic [2:0]                   counter_select;
  logic [31:0]                  counter_value;
  logic                         status_busy;
  logic                         status_idle;

  // ========================================================================
  // Glue
  // ========================================================================

  assign accept_enable = cfg_enable & cfg_received & ~flush_hold;
  assign front_empty   = intake_empty & sort_empty & table_front_empty;
  assign block_idle    = front_empty & park_empty & ~release_valid & walker_idle;

  // Chains are stitched in the flow
  assign scan_out = '0;

  // ========================================================================
  // Beat path
  // ========================================================================

  pwb_intake u_intake (
    .clk                  (clk),
    .reset                (reset),
    .port_reset           (port_reset),
    .test_enable          (scan_enable),
    .intake_valid         (intake_valid),
    .intake_ready         (intake_ready),
    .intake_element_valid (intake_element_valid),
    .intake_va            (intake_va),
    .intake_asid          (intake_asid),
    .intake_index         (intake_index),
    .intake_tag           (intake_tag),
    .intake_first_fault   (intake_first_fault),
    .intake_last          (intake_last),
    .intake_root          (intake_root),
    .intake_user          (intake_user),
    .intake_sum           (intake_sum),
    .intake_mxr           (intake_mxr),
    .accept_enable        (accept_enable),
    .hold                 (stall),
    .credit_return        (credit_return),
    .beat_valid           (beat_valid),
    .beat_element_valid   (beat_element_valid),
    .beat_va              (beat_va),
    .beat_asid            (beat_asid),
    .beat_index           (beat_index),
    .beat_tag             (beat_tag),
    .beat_first_fault     (beat_first_fault),
    .beat_last            (beat_last),
    .beat_root            (beat_root),
    .beat_user            (beat_user),
    .beat_sum             (beat_sum),
    .beat_mxr             (beat_mxr),
    .beat_seq             (beat_seq),
    .intake_empty         (intake_empty),
    .event_elements_in    (event_elements_in)
  );

  pwb_sorter u_sorter (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (scan_enable),
    .hold               (stall),
    .beat_valid         (beat_valid),
    .beat_element_valid (beat_element_valid),
    .beat_va            (beat_va),
    .beat_asid          (beat_asid),
    .beat_index         (beat_index),
    .beat_tag           (beat_tag),
    .beat_first_fault   (beat_first_fault),
    .beat_last          (beat_last),
    .beat_root          (beat_root),
    .beat_user          (beat_user),
    .beat_sum           (beat_sum),
    .beat_mxr           (beat_mxr),
    .beat_seq           (beat_seq),
    .sort_valid         (sort_valid),
    .sort_page_valid    (sort_page_valid),
    .sort_page_vpn      (sort_page_vpn),
    .sort_elem_slot     (sort_elem_slot),
    .sort_element_valid (sort_element_valid),
    .sort_asid          (sort_asid),
    .sort_root          (sort_root),
    .sort_user          (sort_user),
    .sort_sum           (sort_sum),
    .sort_mxr           (sort_mxr),
    .sort_seq           (sort_seq),
    .sort_index         (sort_index),
    .sort_offset        (sort_offset),
    .sort_tag           (sort_tag),
    .sort_first_fault   (sort_first_fault),
    .sort_last          (sort_last),
    .sort_empty         (sort_empty)
  );

  pwb_merge_table #(
    .ENTRIES (ENTRIES)
  ) u_merge_table (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_enable),
    .sort_valid          (sort_valid),
    .sort_page_valid     (sort_page_valid),
    .sort_page_vpn       (sort_page_vpn),
    .sort_elem_slot      (sort_elem_slot),
    .sort_element_valid  (sort_element_valid),
    .sort_asid           (sort_asid),
    .sort_root           (sort_root),
    .sort_user           (sort_user),
    .sort_sum            (sort_sum),
    .sort_mxr            (sort_mxr),
    .sort_seq            (sort_seq),
    .sort_index          (sort_index),
    .sort_offset         (sort_offset),
    .sort_tag            (sort_tag),
    .sort_first_fault    (sort_first_fault),
    .sort_last           (sort_last),
    .stall               (stall),
    .alloc_valid         (alloc_valid),
    .alloc_elem_entry    (alloc_elem_entry),
    .alloc_element_valid (alloc_element_valid),
    .alloc_index         (alloc_index),
    .alloc_offset        (alloc_offset),
    .alloc_tag           (alloc_tag),
    .alloc_first_fault   (alloc_first_fault),
    .alloc_last          (alloc_last),
    .alloc_user          (alloc_user),
    .alloc_sum           (alloc_sum),
    .alloc_mxr           (alloc_mxr),
    .alloc_seq           (alloc_seq),
    .walk_req_valid      (walk_req_valid),
    .walk_req_ready      (walk_req_ready),
    .walk_req_entry      (walk_req_entry),
    .walk_req_asid       (walk_req_asid),
    .walk_req_vpn        (walk_req_vpn),
    .walk_req_root       (walk_req_root),
    .walk_done_valid     (walk_done_valid),
    .walk_done_entry     (walk_done_entry),
    .walk_done_ppn       (walk_done_ppn),
    .walk_done_fault     (walk_done_fault),
    .walk_done_r         (walk_done_r),
    .walk_done_x         (walk_done_x),
    .walk_done_u         (walk_done_u),
    .lookup_entry        (lookup_entry),
    .entry_ready         (entry_ready),
    .lookup_ppn          (lookup_ppn),
    .lookup_fault        (lookup_fault),
    .lookup_r            (lookup_r),
    .lookup_x            (lookup_x),
    .lookup_u            (lookup_u),
    .release_done        (release_done),
    .release_seq         (release_seq),
    .mark_stale          (mark_stale),
    .pending_none        (pending_none),
    .front_empty         (table_front_empty),
    .event_merge_hits    (event_merge_hits),
    .event_stall         (event_stall)
  );

  pwb_park #(
    .ENTRIES (ENTRIES)
  ) u_park (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_enable),
    .alloc_valid         (alloc_valid),
    .alloc_elem_entry    (alloc_elem_entry),
    .alloc_element_valid (alloc_element_valid),
    .alloc_index         (alloc_index),
    .alloc_offset        (alloc_offset),
    .alloc_tag           (alloc_tag),
    .alloc_first_fault   (alloc_first_fault),
    .alloc_last          (alloc_last),
    .alloc_user          (alloc_user),
    .alloc_sum           (alloc_sum),
    .alloc_mxr           (alloc_mxr),
    .alloc_seq           (alloc_seq),
    .head_valid          (head_valid),
    .head_word           (head_word),
    .head_select         (head_select),
    .head_seq            (head_seq),
    .head_take           (head_take),
    .credit_return       (credit_return),
    .park_empty          (park_empty)
  );

  pwb_release #(
    .ENTRIES (ENTRIES)
  ) u_release (
    .clk                   (clk),
    .reset                 (reset),
    .port_reset            (port_reset),
    .test_enable           (scan_enable),
    .head_valid            (head_valid),
    .head_word             (head_word),
    .head_select           (head_select),
    .head_seq              (head_seq),
    .head_take             (head_take),
    .entry_ready           (entry_ready),
    .lookup_entry          (lookup_entry),
    .lookup_ppn            (lookup_ppn),
    .lookup_fault          (lookup_fault),
    .lookup_r              (lookup_r),
    .lookup_x              (lookup_x),
    .lookup_u              (lookup_u),
    .release_done          (release_done),
    .release_seq           (release_seq),
    .release_valid         (release_valid),
    .release_ready         (release_ready),
    .release_element_valid (release_element_valid),
    .release_pa            (release_pa),
    .release_fault         (release_fault),
    .release_suppressed    (release_suppressed),
    .release_index         (release_index),
    .release_tag           (release_tag),
    .release_last          (release_last),
    .event_elements_out    (event_elements_out),
    .event_faults          (event_faults)
  );

  // ========================================================================
  // Walker
  // ========================================================================

  pwb_walker u_walker (
    .clk              (clk),
    .reset            (reset),
    .port_reset       (port_reset),
    .scan_enable      (scan_enable),
    .cfg_cache_enable (cfg_cache_enable),
    .cfg_walk_limit   (cfg_walk_limit),
    .flush_request    (flush_request),
    .front_empty      (front_empty),
    .pending_none     (pending_none),
    .flush_hold       (flush_hold),
    .mark_stale       (mark_stale),
    .flush_busy       (flush_busy),
    .walker_idle      (walker_idle),
    .walk_req_valid   (walk_req_valid),
    .walk_req_ready   (walk_req_ready),
    .walk_req_entry   (walk_req_entry),
    .walk_req_asid    (walk_req_asid),
    .walk_req_vpn     (walk_req_vpn),
    .walk_req_root    (walk_req_root),
    .walk_done_valid  (walk_done_valid),
    .walk_done_entry  (walk_done_entry),
    .walk_done_ppn    (walk_done_ppn),
    .walk_done_fault  (walk_done_fault),
    .walk_done_r      (walk_done_r),
    .walk_done_x      (walk_done_x),
    .walk_done_u      (walk_done_u),
    .l2_req_valid     (l2_req_valid),
    .l2_req_ready     (l2_req_ready),
    .l2_req_addr      (l2_req_addr),
    .l2_req_id        (l2_req_id),
    .l2_rsp_valid     (l2_rsp_valid),
    .l2_rsp_ready     (l2_rsp_ready),
    .l2_rsp_data      (l2_rsp_data),
    .l2_rsp_id        (l2_rsp_id),
    .l2_rsp_error     (l2_rsp_error),
    .event_walks      (event_walks),
    .event_pwc_hits   (event_pwc_hits),
    .event_l2_reads   (event_l2_reads)
  );

  // ========================================================================
  // Registers and counters
  // ========================================================================

  pwb_apb u_apb (
    .apb_clk             (apb_clk),
    .apb_reset           (apb_reset),
    .apb_port_reset      (apb_port_reset),
    .clk_reset           (reset),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr),
    .apb_pwdata          (apb_pwdata),
    .apb_pstrb           (apb_pstrb),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .config_request      (config_request),
    .config_acknowledge  (config_acknowledge),
    .config_enable       (config_enable),
    .config_cache_enable (config_cache_enable),
    .config_walk_limit   (config_walk_limit),
    .config_flush        (config_flush),
    .counter_request     (counter_request),
    .counter_acknowledge (counter_acknowledge),
    .counter_select      (counter_select),
    .counter_value       (counter_value),
    .status_busy         (status_busy),
    .status_idle         (status_idle)
  );

  pwb_counters u_counters (
    .clk                 (clk),
    .reset               (reset),
    .apb_reset           (apb_reset),
    .config_request      (config_request),
    .config_acknowledge  (config_acknowledge),
    .config_enable       (config_enable),
    .config_cache_enable (config_cache_enable),
    .config_walk_limit   (config_walk_limit),
    .config_flush        (config_flush),
    .counter_request     (counter_request),
    .counter_acknowledge (counter_acknowledge),
    .counter_select      (counter_select),
    .counter_value       (counter_value),
    .cfg_enable          (cfg_enable),
    .cfg_cache_enable    (cfg_cache_enable),
    .cfg_walk_limit      (cfg_walk_limit),
    .cfg_received        (cfg_received),
    .flush_request       (flush_request),
    .flush_busy          (flush_busy),
    .block_idle          (block_idle),
    .status_busy         (status_busy),
    .status_idle         (status_idle),
    .event_elements_in   (event_elements_in),
    .event_elements_out  (event_elements_out),
    .event_walks         (event_walks),
    .event_pwc_hits      (event_pwc_hits),
    .event_l2_reads      (event_l2_reads),
    .event_faults        (event_faults),
    .event_merge_hits    (event_merge_hits),
    .event_stall         (event_stall)
  );

endmodule
