// ==========================================================================
// pwb_counters.sv  -  event counters and clk side of crossings
// ==========================================================================

module pwb_counters (
  input  logic        clk,
  input  logic        reset,
  input  logic        apb_reset,

  // Configuration crossing
  input  logic        config_request,
  output logic        config_acknowledge,
  input  logic        config_enable,
  input  logic        config_cache_enable,
  input  logic [3:0]  config_walk_limit,
  input  logic        config_flush,

  // Counter read crossing
  input  logic        counter_request,
  output logic        counter_acknowledge,
  input  logic [2:0]  counter_select,
  output logic [31:0] counter_value,

  // Configuration copies
  output logic        cfg_enable,
  output logic        cfg_cache_enable,
  output logic [3:0]  cfg_walk_limit,
  output logic        cfg_received,
  output logic        flush_request,

  // Status towards APB
  input  logic        flush_busy,
  input  logic        block_idle,
  output logic        status_busy,
  output logic        status_idle,

  // Events
  input  logic [3:0]  event_elements_in,
  input  logic [3:0]  event_elements_out,
  input  logic        event_walks,
  input  logic        event_pwc_hits,
  input  logic        event_l2_reads,
  input  logic [3:0]  event_faults,
  input  logic [3:0]  event_merge_hits,
  input  logic        event_stall
);

  assign config_acknowledge  = 1'b0;
  assign counter_acknowledge = 1'b0;
  assign counter_value       = '0;
  assign cfg_enable          = 1'b1;
  assign cfg_cache_enable    = 1'b1;
  assign cfg_walk_limit      = 4'd8;
  assign cfg_received        = 1'b1;
  assign flush_request       = 1'b0;
  assign status_busy         = 1'b0;
  assign status_idle         = 1'b1;

endmodule
