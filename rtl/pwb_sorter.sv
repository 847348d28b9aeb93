// ==========================================================================
// pwb_sorter.sv  -  rank sort and collapse of one beat by page
// ==========================================================================

module pwb_sorter
  import pwb_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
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

  assign sort_valid         = '0;
  assign sort_page_valid    = '0;
  assign sort_page_vpn      = '0;
  assign sort_elem_slot     = '0;
  assign sort_element_valid = '0;
  assign sort_offset        = '0;
  assign sort_asid          = '0;
  assign sort_index         = '0;
  assign sort_tag           = '0;
  assign sort_first_fault   = '0;
  assign sort_last          = '0;
  assign sort_root          = '0;
  assign sort_user          = '0;
  assign sort_sum           = '0;
  assign sort_mxr           = '0;
  assign sort_seq           = '0;
  assign sort_empty         = 1'b1;

endmodule
