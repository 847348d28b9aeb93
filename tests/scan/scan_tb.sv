// ==========================================================================
// scan_tb.sv  -  shift a pattern through every scan chain
// ==========================================================================

`timescale 1ps/1ps

module scan_tb;

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int CHAINS       = 8;
  localparam int APB_CHAIN    = 7;
  localparam int HALF_PS      = 5000;
  localparam int APB_SKEW_PS  = 2500;
  localparam int DRIVE_PS     = 1000;
  localparam int EXTRA_BITS   = 64;
  localparam int MAX_BITS     = 65536;
  localparam int MAX_REPORTS  = 5;

  // ========================================================================
  // Chain lengths and inversion from the netlist trace
  // ========================================================================

  int   length [CHAINS];
  int   invert [CHAINS];
  int   bits   [CHAINS];
  logic pattern[CHAINS][MAX_BITS];
  int   compared[CHAINS];
  int   wrong   [CHAINS];
  logic ready = 1'b0;

  initial begin
    logic [31:0] state;
    int          given_length;
    int          given_invert;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("SCAN FAIL: no length or inversion given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      bits[chain] = length[chain] + EXTRA_BITS;
      if (length[chain] < 1 || bits[chain] > MAX_BITS) begin
        $display("SCAN FAIL: chain %0d length %0d is out of range", chain, length[chain]);
        $finish;
      end

      // Each chain gets its own pseudo-random pattern
      state = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      for (int position = 0; position < bits[chain]; position++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][position] = state[0];
      end
      compared[chain] = 0;
      wrong[chain]    = 0;
    end
    ready = 1'b1;
  end

  // ========================================================================
  // Clocks and inputs
  // ========================================================================

  // Both clocks run at 100 MHz in shift. Each starts high, so its first
  // falling edge lies inside cycle 0, before the first shift.
  logic clk     = 1'b1;
  logic apb_clk = 1'b1;

  always #(HALF_PS) clk = ~clk;

  initial begin
    #(APB_SKEW_PS);
    forever #(HALF_PS) apb_clk = ~apb_clk;
  end

  logic [7:0] scan_in = '0;

  // ========================================================================
  // Device in shift mode
  // ========================================================================

  wire [7:0] scan_out;

  pwb dut (
    .clk                   (clk),
    .rst_n                 (1'b1),
    .apb_clk               (apb_clk),
    .apb_rst_n             (1'b1),
    .intake_valid          (1'b0),
    .intake_ready          (),
    .intake_element_valid  (8'd0),
    .intake_va             (384'd0),
    .intake_asid           (12'd0),
    .intake_index          (88'd0),
    .intake_tag            (24'd0),
    .intake_first_fault    (8'd0),
    .intake_last           (8'd0),
    .intake_root           (40'd0),
    .intake_user           (1'b0),
    .intake_sum            (1'b0),
    .intake_mxr            (1'b0),
    .release_valid         (),
    .release_ready         (1'b1),
    .release_element_valid (),
    .release_pa            (),
    .release_fault         (),
    .release_suppressed    (),
    .release_index         (),
    .release_tag           (),
    .release_last          (),
    .l2_req_valid          (),
    .l2_req_ready          (1'b1),
    .l2_req_addr           (),
    .l2_req_id             (),
    .l2_rsp_valid          (1'b0),
    .l2_rsp_ready          (),
    .l2_rsp_data           (64'd0),
    .l2_rsp_id             (3'd0),
    .l2_rsp_error          (1'b0),
    .apb_psel              (1'b0),
    .apb_penable           (1'b0),
    .apb_pwrite            (1'b0),
    .apb_paddr             (12'd0),
    .apb_pwdata            (32'd0),
    .apb_pstrb             (4'd0),
    .apb_pprot             (3'd0),
    .apb_prdata            (),
    .apb_pready            (),
    .apb_pslverr           (),
    .scan_enable           (1'b1),
    .scan_mode             (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // ========================================================================
  // Shift
  // ========================================================================

  // In cycle c the chain input carries pattern bit c, and a chain of length
  // L returns bit c - L, inverted when L inverting stages lie on the way.
  task automatic shift_domain(input logic apb_domain);
    int last_cycle;
    int source;

    wait (ready);
    last_cycle = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ((chain == APB_CHAIN) == apb_domain && length[chain] + bits[chain] > last_cycle) begin
        last_cycle = length[chain] + bits[chain];
      end
    end

    for (int cycle = 0; cycle < last_cycle; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain == APB_CHAIN) == apb_domain) begin
          scan_in[chain] = cycle < bits[chain] ? pattern[chain][cycle] : 1'b0;
        end
      end

      if (apb_domain) @(negedge apb_clk); else @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - length[chain];
        if ((chain == APB_CHAIN) == apb_domain && source >= 0 && source < bits[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][source] ^ invert[chain][0])) begin
            wrong[chain]++;
            if (wrong[chain] <= MAX_REPORTS) begin
              $display("scan: chain %0d cycle %0d: scan_out = %b, expected %b",
                       chain, cycle, scan_out[chain], pattern[chain][source] ^ invert[chain][0]);
            end
          end
        end
      end

      if (apb_domain) @(posedge apb_clk); else @(posedge clk);
      #(DRIVE_PS);
    end
  endtask

  // ========================================================================
  // Verdict
  // ========================================================================

  initial begin
    int failed;

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d: %0d flops, %0s, %0d bits compared, %0d wrong",
               chain, length[chain], invert[chain] ? "inverting" : "not inverting",
               compared[chain], wrong[chain]);
      if (wrong[chain] != 0 || compared[chain] != bits[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains did not return the pattern", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
