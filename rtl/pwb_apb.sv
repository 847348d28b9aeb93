// ==========================================================================
// pwb_apb.sv  -  APB4 slave, registers and request side of crossings
// ==========================================================================

module pwb_apb (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        apb_port_reset,
  input  logic        clk_reset,

  // APB4
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Configuration crossing
  output logic        config_request,
  input  logic        config_acknowledge,
  output logic        config_enable,
  output logic        config_cache_enable,
  output logic [3:0]  config_walk_limit,
  output logic        config_flush,

  // Counter read crossing
  output logic        counter_request,
  input  logic        counter_acknowledge,
  output logic [2:0]  counter_select,
  input  logic [31:0] counter_value,

  // Status from clk domain
  input  logic        status_busy,
  input  logic        status_idle
);

  assign apb_prdata          = '0;
  assign apb_pready          = 1'b0;
  assign apb_pslverr         = 1'b0;
  assign config_request      = 1'b0;
  assign config_enable       = 1'b1;
  assign config_cache_enable = 1'b1;
  assign config_walk_limit   = 4'd8;
  assign config_flush        = 1'b0;
  assign counter_request     = 1'b0;
  assign counter_select      = '0;

endmodule
