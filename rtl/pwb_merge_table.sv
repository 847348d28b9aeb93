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
  output logic [LANES-1:0]            lookup_ready,
  output logic [LANES*PPN_W-1:0]      lookup_ppn,
  output logic [LANES-1:0]            lookup_fault,
  output logic [LANES-1:0]            lookup_r,
  output logic [LANES-1:0]            lookup_x,
  output logic [LANES-1:0]            lookup_u,
  input  logic                        release_done,
  input  logic [SEQ_W-1:0]            release_seq,

  // Flush
  input  logic                        mark_stale,
  output logic                        pending_none,

  // Counter events
  output logic [3:0]                  event_merge_hits,
  output logic                        event_stall
);

  assign stall               = 1'b0;
  assign front_empty         = 1'b1;
  assign alloc_valid         = 1'b0;
  assign alloc_elem_entry    = '0;
  assign alloc_element_valid = '0;
  assign alloc_offset        = '0;
  assign alloc_index         = '0;
  assign alloc_tag           = '0;
  assign alloc_first_fault   = '0;
  assign alloc_last          = '0;
  assign alloc_user          = 1'b0;
  assign alloc_sum           = 1'b0;
  assign alloc_mxr           = 1'b0;
  assign alloc_seq           = '0;
  assign walk_req_valid      = 1'b0;
  assign walk_req_entry      = '0;
  assign walk_req_asid       = '0;
  assign walk_req_vpn        = '0;
  assign walk_req_root       = '0;
  assign lookup_ready        = '0;
  assign lookup_ppn          = '0;
  assign lookup_fault        = '0;
  assign lookup_r            = '0;
  assign lookup_x            = '0;
  assign lookup_u            = '0;
  assign pending_none        = 1'b1;
  assign event_merge_hits    = '0;
  assign event_stall         = 1'b0;

endmodule
