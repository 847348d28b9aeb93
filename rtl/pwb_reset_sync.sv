// ==========================================================================
// pwb_reset_sync.sv  -  reset synchronizer with early port reset
// ==========================================================================

module pwb_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic scan_mode,
  output logic port_reset,
  output logic reset
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // Assertion and release both pass through the flops, so the pin needs no
  // asynchronous reset path and the flops stay plain.
  always_ff @(posedge clk) begin
    first_stage  <= ~raw_reset_n;
    second_stage <= first_stage;
    third_stage  <= second_stage;
  end

  // The port reset covers both stages, so ports close one cycle before the
  // logic enters reset and open only once it has left.
  assign port_reset = scan_mode ? ~raw_reset_n : (second_stage | third_stage);
  assign reset      = scan_mode ? ~raw_reset_n : third_stage;

endmodule
