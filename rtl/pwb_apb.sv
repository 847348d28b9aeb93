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

  localparam logic [9:0] WORD_CTRL       = 10'h000;
  localparam logic [9:0] WORD_WALK_LIMIT = 10'h001;
  localparam logic [9:0] WORD_FLUSH      = 10'h002;
  localparam logic [9:0] WORD_STATUS     = 10'h003;

  typedef enum logic [1:0] {
    CROSS_IDLE,
    CROSS_CONFIG,
    CROSS_COUNTER,
    CROSS_RELEASE
  } cross_state_t;

  // ========================================================================
  // Synchronizers
  // ========================================================================

  logic clk_reset_seen;
  logic config_acknowledge_seen;
  logic counter_acknowledge_seen;
  logic status_busy_seen;
  logic status_idle_seen;

  pwb_sync #(.WIDTH(1)) u_clk_reset_sync (
    .clk      (apb_clk),
    .data_in  (clk_reset),
    .data_out (clk_reset_seen)
  );

  pwb_sync #(.WIDTH(1)) u_config_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_seen)
  );

  pwb_sync #(.WIDTH(1)) u_counter_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (counter_acknowledge),
    .data_out (counter_acknowledge_seen)
  );

  pwb_sync #(.WIDTH(2)) u_status_sync (
    .clk      (apb_clk),
    .data_in  ({status_idle, status_busy}),
    .data_out ({status_idle_seen, status_busy_seen})
  );

  // ========================================================================
  // Address decode
  // ========================================================================

  // The bus holds address and data until PREADY, so the access is decoded
  // from the pins in every cycle in which it waits.
  logic       access;
  logic [9:0] word;
  logic       select_ctrl;
  logic       select_limit;
  logic       select_flush;
  logic       select_status;
  logic       select_counter;
  logic       write_lane;
  logic       access_error;
  logic       access_config;
  logic       access_counter;
  logic [3:0] write_limit;

  assign access         = apb_psel & apb_penable & ~apb_pready;
  assign word           = apb_paddr[11:2];
  assign select_ctrl    = word == WORD_CTRL;
  assign select_limit   = word == WORD_WALK_LIMIT;
  assign select_flush   = word == WORD_FLUSH;
  assign select_status  = word == WORD_STATUS;
  assign select_counter = (word[9:4] == 6'd0) & (word[3] ^ word[2]);
  assign write_lane     = apb_pstrb[0];

  // Writes that reach the clk domain, and counter reads
  assign access_config  = apb_pwrite & write_lane & (select_ctrl | select_limit | (select_flush & apb_pwdata[0]));
  assign access_counter = ~apb_pwrite & select_counter;

  // Unmapped words and writes to read-only registers
  assign access_error   = apb_pwrite ? ~(select_ctrl | select_limit | select_flush)
                                     : ~(select_ctrl | select_limit | select_flush | select_status | select_counter);

  always_comb begin
    if (apb_pwdata[3:0] == 4'd0) begin
      write_limit = 4'd1;
    end else if (apb_pwdata[3:0] > 4'd8) begin
      write_limit = 4'd8;
    end else begin
      write_limit = apb_pwdata[3:0];
    end
  end

  // ========================================================================
  // Registers
  // ========================================================================

  logic        ctrl_enable;
  logic        ctrl_cache_enable;
  logic [3:0]  walk_limit;
  logic        resend_pending;
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    if (select_ctrl) begin
      local_data[1:0] = {ctrl_cache_enable, ctrl_enable};
    end
    if (select_limit) begin
      local_data[3:0] = walk_limit;
    end
    if (select_status) begin
      local_data[2:0] = {status_idle_seen, clk_reset_seen, status_busy_seen | resend_pending};
    end
  end

  // ========================================================================
  // Crossing sequencer
  // ========================================================================

  cross_state_t cross_state;
  logic         cross_for_access;
  logic         start_resend;
  logic         start_access;
  logic         local_done;
  logic         cross_done;
  logic         cross_abort;

  // A resend after a reset goes ahead of a waiting access, which then
  // carries the newer value.
  assign start_resend = (cross_state == CROSS_IDLE) & resend_pending & ~clk_reset_seen;
  assign start_access = (cross_state == CROSS_IDLE) & ~start_resend & access & ~access_error
                      & (access_config | access_counter) & ~clk_reset_seen;
  assign local_done   = (cross_state == CROSS_IDLE) & ~start_resend & access
                      & (access_error | ~(access_config | access_counter) | clk_reset_seen);

  // An acknowledge wins over a clk reset seen in the same cycle, because the
  // clk domain took the transfer before it entered reset.
  assign cross_done  = ((cross_state == CROSS_CONFIG) & config_acknowledge_seen)
                     | ((cross_state == CROSS_COUNTER) & counter_acknowledge_seen);
  assign cross_abort = ((cross_state == CROSS_CONFIG) | (cross_state == CROSS_COUNTER))
                     & ~cross_done & clk_reset_seen;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      cross_state      <= CROSS_IDLE;
      config_request   <= 1'b0;
      counter_request  <= 1'b0;
      cross_for_access <= 1'b0;
    end else begin
      case (cross_state)
        CROSS_IDLE: begin
          if (start_resend) begin
            cross_state      <= CROSS_CONFIG;
            config_request   <= 1'b1;
            cross_for_access <= 1'b0;
          end else if (start_access && access_config) begin
            cross_state      <= CROSS_CONFIG;
            config_request   <= 1'b1;
            cross_for_access <= 1'b1;
          end else if (start_access) begin
            cross_state      <= CROSS_COUNTER;
            counter_request  <= 1'b1;
            cross_for_access <= 1'b1;
          end
        end
        CROSS_CONFIG,
        CROSS_COUNTER: begin
          if (cross_done || cross_abort) begin
            cross_state     <= CROSS_RELEASE;
            config_request  <= 1'b0;
            counter_request <= 1'b0;
          end
        end
        default: begin
          if (!config_acknowledge_seen && !counter_acknowledge_seen) begin
            cross_state <= CROSS_IDLE;
          end
        end
      endcase
    end
  end

  // Held data, stable while a request is raised
  always_ff @(posedge apb_clk) begin
    if (start_resend) begin
      config_enable       <= ctrl_enable;
      config_cache_enable <= ctrl_cache_enable;
      config_walk_limit   <= walk_limit;
      config_flush        <= 1'b0;
    end else if (start_access) begin
      config_enable       <= select_ctrl ? apb_pwdata[0] : ctrl_enable;
      config_cache_enable <= select_ctrl ? apb_pwdata[1] : ctrl_cache_enable;
      config_walk_limit   <= select_limit ? write_limit : walk_limit;
      config_flush        <= select_flush;
      counter_select      <= {word[3], word[1:0]};
    end
  end

  // Resend after either reset, and while the clk domain is in reset
  always_ff @(posedge apb_clk) begin
    if (apb_reset || clk_reset_seen) begin
      resend_pending <= 1'b1;
    end else if (cross_done && !cross_for_access) begin
      resend_pending <= 1'b0;
    end
  end

  // A register write takes effect only once the clk domain has it.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      ctrl_enable       <= 1'b1;
      ctrl_cache_enable <= 1'b1;
      walk_limit        <= 4'd8;
    end else if (cross_done && cross_for_access && cross_state == CROSS_CONFIG) begin
      ctrl_enable       <= config_enable;
      ctrl_cache_enable <= config_cache_enable;
      walk_limit        <= config_walk_limit;
    end
  end

  // ========================================================================
  // Response
  // ========================================================================

  always_ff @(posedge apb_clk) begin
    if (apb_port_reset) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready  <= local_done | ((cross_done | cross_abort) & cross_for_access);
      apb_pslverr <= (local_done & (access_error | ((access_config | access_counter) & clk_reset_seen)))
                   | (cross_abort & cross_for_access);
    end
  end

  always_ff @(posedge apb_clk) begin
    if (local_done) begin
      apb_prdata <= apb_pwrite ? 32'd0 : local_data;
    end else if (cross_done && cross_for_access) begin
      apb_prdata <= cross_state == CROSS_COUNTER ? counter_value : 32'd0;
    end
  end

endmodule
