// ==========================================================================
// xprop_tb.sv  -  control outputs stay known after reset
// ==========================================================================

`timescale 1ps/1ps

module xprop_tb;

  // ========================================================================
  // Settings
  // ========================================================================

  localparam int CLK_HALF_PS      = 588;
  localparam int APB_HALF_PS      = 5000;
  localparam int APB_PERIOD_PS    = 2 * APB_HALF_PS;
  localparam int APB_OFFSET_PS    = 2500;
  localparam int DRIVE_PS         = 100;
  localparam int RESET_CYCLES     = 8;
  localparam int SETTLE_CYCLES    = 6;
  localparam int READY_TIMEOUT    = 4000;
  localparam int APB_TIMEOUT      = 40;
  localparam int TAIL_CYCLES      = 600;
  localparam int MAX_REPORTS      = 10;

  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] STATUS      = 12'h00c;
  localparam logic [11:0] ELEMENTS_IN = 12'h010;

  // ========================================================================
  // Clocks, resets and inputs
  // ========================================================================

  logic         clk       = 1'b0;
  logic         apb_clk   = 1'b0;
  logic         rst_n     = 1'b0;
  logic         apb_rst_n = 1'b0;

  logic         intake_valid         = 1'b0;
  logic [7:0]   intake_element_valid = '0;
  logic [383:0] intake_va            = '0;
  logic [11:0]  intake_asid          = '0;
  logic [87:0]  intake_index         = '0;
  logic [23:0]  intake_tag           = '0;
  logic [7:0]   intake_first_fault   = '0;
  logic [7:0]   intake_last          = '0;
  logic [39:0]  intake_root          = '0;
  logic         intake_user          = 1'b0;
  logic         intake_sum           = 1'b0;
  logic         intake_mxr           = 1'b0;
  logic         release_ready        = 1'b1;
  logic         l2_req_ready         = 1'b1;
  logic         l2_rsp_valid         = 1'b0;
  logic [63:0]  l2_rsp_data          = '0;
  logic [2:0]   l2_rsp_id            = '0;
  logic         l2_rsp_error         = 1'b0;
  logic         apb_psel             = 1'b0;
  logic         apb_penable          = 1'b0;
  logic         apb_pwrite           = 1'b0;
  logic [11:0]  apb_paddr            = '0;
  logic [31:0]  apb_pwdata           = '0;
  logic [3:0]   apb_pstrb            = '0;
  logic [2:0]   apb_pprot            = '0;
  logic         scan_enable          = 1'b0;
  logic         scan_mode            = 1'b0;
  logic [7:0]   scan_in              = '0;

  always #(CLK_HALF_PS) clk = ~clk;

  initial begin
    #(APB_OFFSET_PS);
    forever #(APB_HALF_PS) apb_clk = ~apb_clk;
  end

  // ========================================================================
  // Outputs
  // ========================================================================

  wire          intake_ready;
  wire          release_valid;
  wire [7:0]    release_element_valid;
  wire [415:0]  release_pa;
  wire [7:0]    release_fault;
  wire [7:0]    release_suppressed;
  wire [87:0]   release_index;
  wire [23:0]   release_tag;
  wire [7:0]    release_last;
  wire          l2_req_valid;
  wire [51:0]   l2_req_addr;
  wire [2:0]    l2_req_id;
  wire          l2_rsp_ready;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [7:0]    scan_out;

  pwb dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .apb_clk               (apb_clk),
    .apb_rst_n             (apb_rst_n),
    .intake_valid          (intake_valid),
    .intake_ready          (intake_ready),
    .intake_element_valid  (intake_element_valid),
    .intake_va             (intake_va),
    .intake_asid           (intake_asid),
    .intake_index          (intake_index),
    .intake_tag            (intake_tag),
    .intake_first_fault    (intake_first_fault),
    .intake_last           (intake_last),
    .intake_root           (intake_root),
    .intake_user           (intake_user),
    .intake_sum            (intake_sum),
    .intake_mxr            (intake_mxr),
    .release_valid         (release_valid),
    .release_ready         (release_ready),
    .release_element_valid (release_element_valid),
    .release_pa            (release_pa),
    .release_fault         (release_fault),
    .release_suppressed    (release_suppressed),
    .release_index         (release_index),
    .release_tag           (release_tag),
    .release_last          (release_last),
    .l2_req_valid          (l2_req_valid),
    .l2_req_ready          (l2_req_ready),
    .l2_req_addr           (l2_req_addr),
    .l2_req_id             (l2_req_id),
    .l2_rsp_valid          (l2_rsp_valid),
    .l2_rsp_ready          (l2_rsp_ready),
    .l2_rsp_data           (l2_rsp_data),
    .l2_rsp_id             (l2_rsp_id),
    .l2_rsp_error          (l2_rsp_error),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_pstrb             (apb_pstrb),
    .apb_pprot             (apb_pprot),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .scan_enable           (scan_enable),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // ========================================================================
  // Unknown-value monitor
  // ========================================================================

  logic checking     = 1'b0;
  int   unknowns     = 0;
  int   clk_checks   = 0;
  int   apb_checks   = 0;
  int   releases     = 0;
  int   apb_reads    = 0;
  logic apb_reading  = 1'b0;

  task automatic check(input string name, input logic [63:0] value, input int width);
    string bits;

    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= MAX_REPORTS) begin
        bits = $sformatf("%b", value);
        $display("xprop: %0t ps: %s = %0d'b%s", $time, name, width, bits.substr(64 - width, 63));
      end
    end
  endtask

  // Outputs are sampled mid-cycle, so a zero-delay glitch at an edge never counts.
  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      check("intake_ready", 64'(intake_ready), 1);
      check("release_valid", 64'(release_valid), 1);
      check("l2_req_valid", 64'(l2_req_valid), 1);
      check("l2_rsp_ready", 64'(l2_rsp_ready), 1);
      if (release_valid === 1'b1) begin
        releases++;
        check("release_element_valid", 64'(release_element_valid), 8);
        check("release_fault", 64'(release_fault), 8);
        check("release_suppressed", 64'(release_suppressed), 8);
        check("release_last", 64'(release_last), 8);
      end
      if (l2_req_valid === 1'b1) begin
        check("l2_req_id", 64'(l2_req_id), 3);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (checking) begin
      apb_checks++;
      check("apb_pready", 64'(apb_pready), 1);
      check("apb_pslverr", 64'(apb_pslverr), 1);
      if (apb_pready === 1'b1 && apb_reading) begin
        apb_reads++;
        check("apb_prdata", 64'(apb_prdata), 32);
      end
    end
  end

  // ========================================================================
  // APB master
  // ========================================================================

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;

    @(posedge apb_clk);
    #(DRIVE_PS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    apb_pstrb   = 4'hf;
    apb_reading = !write;

    @(posedge apb_clk);
    #(DRIVE_PS);
    apb_penable = 1'b1;

    waited = 0;
    forever begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
      waited++;
      if (waited > APB_TIMEOUT) begin
        $display("xprop: APB access to 0x%03h got no PREADY in %0d cycles", address, APB_TIMEOUT);
        finish_run(1'b0);
      end
    end

    #(DRIVE_PS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_reading = 1'b0;
  endtask

  // ========================================================================
  // Intake of one empty beat
  // ========================================================================

  // A beat with no valid element is released without a walk, so the release
  // outputs are exercised with the L2 port left idle.
  task automatic send_empty_beat();
    int waited;

    waited = 0;
    while (intake_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > READY_TIMEOUT) begin
        $display("xprop: intake_ready did not rise within %0d clk cycles of reset", READY_TIMEOUT);
        finish_run(1'b0);
      end
    end

    #(DRIVE_PS);
    intake_valid = 1'b1;
    intake_last  = 8'hff;
    intake_tag   = 24'hfac688;
    intake_index = {8{11'h5a5}};

    do begin
      @(posedge clk);
    end while (intake_ready !== 1'b1);
    #(DRIVE_PS);
    intake_valid = 1'b0;

    waited = 0;
    while (release_valid !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > READY_TIMEOUT) begin
        $display("xprop: the empty beat was not released within %0d clk cycles", READY_TIMEOUT);
        finish_run(1'b0);
      end
    end
  endtask

  // ========================================================================
  // Verdict
  // ========================================================================

  task automatic finish_run(input logic completed);
    $display("xprop: %0d clk and %0d apb_clk cycles checked, %0d with a release, %0d APB reads",
             clk_checks, apb_checks, releases, apb_reads);
    if (unknowns != 0) begin
      $display("XPROP FAIL: %0d unknown control output samples", unknowns);
    end else if (!completed) begin
      $display("XPROP FAIL: the sequence did not complete");
    end else if (releases == 0 || apb_reads == 0) begin
      $display("XPROP FAIL: release or APB read outputs were never sampled");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  endtask

  // ========================================================================
  // Sequence
  // ========================================================================

  // Both resets are asserted from time zero, with every flop unknown, and
  // held for the minimum length of 8 apb_clk cycles.
  initial begin
    #(SETTLE_CYCLES * APB_PERIOD_PS);
    checking = 1'b1;

    #((RESET_CYCLES - SETTLE_CYCLES) * APB_PERIOD_PS);
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    $display("xprop: resets released at %0t ps", $time);

    fork
      begin
        apb_access(1'b0, STATUS, 32'd0);
        apb_access(1'b1, CTRL, 32'h3);
        apb_access(1'b0, ELEMENTS_IN, 32'd0);
      end
      send_empty_beat();
    join

    repeat (TAIL_CYCLES) @(posedge clk);
    finish_run(1'b1);
  end

endmodule
