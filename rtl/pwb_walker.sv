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

  assign flush_hold      = 1'b0;
  assign mark_stale      = 1'b0;
  assign flush_busy      = 1'b0;
  assign walker_idle     = 1'b1;
  assign walk_req_ready  = 1'b0;
  assign walk_done_valid = 1'b0;
  assign walk_done_entry = '0;
  assign walk_done_ppn   = '0;
  assign walk_done_fault = 1'b0;
  assign walk_done_r     = 1'b0;
  assign walk_done_x     = 1'b0;
  assign walk_done_u     = 1'b0;
  assign l2_req_valid    = 1'b0;
  assign l2_req_addr     = '0;
  assign l2_req_id       = '0;
  assign l2_rsp_ready    = 1'b0;
  assign event_walks     = 1'b0;
  assign event_pwc_hits  = 1'b0;
  assign event_l2_reads  = 1'b0;

endmodule
