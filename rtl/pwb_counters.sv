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

  localparam int COUNTERS = 8;

  // ========================================================================
  // Synchronizers
  // ========================================================================

  logic apb_reset_seen;
  logic config_request_seen;
  logic counter_request_seen;

  pwb_sync #(.WIDTH(1)) u_apb_reset_sync (
    .clk      (clk),
    .data_in  (apb_reset),
    .data_out (apb_reset_seen)
  );

  pwb_sync #(.WIDTH(1)) u_config_request_sync (
    .clk      (clk),
    .data_in  (config_request),
    .data_out (config_request_seen)
  );

  pwb_sync #(.WIDTH(1)) u_counter_request_sync (
    .clk      (clk),
    .data_in  (counter_request),
    .data_out (counter_request_seen)
  );

  // ========================================================================
  // Configuration receiver
  // ========================================================================

  logic config_capture;

  assign config_capture = config_request_seen & ~config_acknowledge;

  // While the APB domain is in reset the copies keep their reset values and
  // count as received, so traffic goes on without a register block.
  always_ff @(posedge clk) begin
    if (reset) begin
      config_acknowledge <= 1'b0;
      cfg_enable         <= 1'b1;
      cfg_cache_enable   <= 1'b1;
      cfg_walk_limit     <= 4'd8;
      cfg_received       <= 1'b0;
      flush_request      <= 1'b0;
    end else if (apb_reset_seen) begin
      config_acknowledge <= 1'b0;
      cfg_enable         <= 1'b1;
      cfg_cache_enable   <= 1'b1;
      cfg_walk_limit     <= 4'd8;
      cfg_received       <= 1'b1;
      flush_request      <= 1'b0;
    end else begin
      config_acknowledge <= config_request_seen;
      flush_request      <= config_capture & config_flush;
      if (config_capture) begin
        cfg_enable       <= config_enable;
        cfg_cache_enable <= config_cache_enable;
        cfg_walk_limit   <= config_walk_limit;
        cfg_received     <= 1'b1;
      end
    end
  end

  // ========================================================================
  // Event registers
  // ========================================================================

  logic [3:0] increment [COUNTERS];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment[i] <= '0;
      end
    end else begin
      increment[0] <= event_elements_in;
      increment[1] <= event_elements_out;
      increment[2] <= {3'd0, event_walks};
      increment[3] <= {3'd0, event_pwc_hits};
      increment[4] <= {3'd0, event_l2_reads};
      increment[5] <= event_faults;
      increment[6] <= event_merge_hits;
      increment[7] <= {3'd0, event_stall};
    end
  end

  // ========================================================================
  // Counters and snapshot
  // ========================================================================

  logic [31:0] count [COUNTERS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (reset) begin
        count[i] <= '0;
      end else begin
        count[i] <= count[i] + {28'd0, increment[i]};
      end
    end
  end

  // The snapshot has no reset, so it stays stable while the APB side
  // samples it even if the clk domain enters reset.
  always_ff @(posedge clk) begin
    if (reset || apb_reset_seen) begin
      counter_acknowledge <= 1'b0;
    end else begin
      counter_acknowledge <= counter_request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset && !apb_reset_seen && counter_request_seen && !counter_acknowledge) begin
      counter_value <= count[counter_select];
    end
  end

  // ========================================================================
  // Status
  // ========================================================================

  // A captured flush counts as busy from the edge that acknowledges it, so
  // a STATUS read after the FLUSH write completes cannot miss it.
  always_ff @(posedge clk) begin
    status_busy <= flush_busy | flush_request | (config_capture & config_flush);
    status_idle <= block_idle & ~flush_busy;
  end

endmodule
