// ==========================================================================
// pwb_tb.sv  -  self-checking testbench of the page-walk batcher
// ==========================================================================

`timescale 1ns/1ps

module pwb_tb;

  import pwb_tb_pkg::*;

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [11:0] CTRL         = 12'h000;
  localparam logic [11:0] WALK_LIMIT   = 12'h004;
  localparam logic [11:0] FLUSH        = 12'h008;
  localparam logic [11:0] STATUS       = 12'h00c;
  localparam logic [11:0] ELEMENTS_IN  = 12'h010;
  localparam logic [11:0] ELEMENTS_OUT = 12'h014;
  localparam logic [11:0] WALKS        = 12'h018;
  localparam logic [11:0] PWC_HITS     = 12'h01c;
  localparam logic [11:0] L2_READS     = 12'h020;
  localparam logic [11:0] FAULTS       = 12'h024;
  localparam logic [11:0] MERGE_HITS   = 12'h028;
  localparam logic [11:0] STALL_CYCLES = 12'h02c;

  localparam real RESET_NS = 80.0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real  period_ns = 1.176;
  logic clk       = 1'b0;
  logic apb_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic apb_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    #0.1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic                intake_valid;
  logic                intake_ready;
  logic [7:0]          intake_element_valid;
  logic [8*48-1:0]     intake_va;
  logic [11:0]         intake_asid;
  logic [8*11-1:0]     intake_index;
  logic [8*3-1:0]      intake_tag;
  logic [7:0]          intake_first_fault;
  logic [7:0]          intake_last;
  logic [39:0]         intake_root;
  logic                intake_user;
  logic                intake_sum;
  logic                intake_mxr;

  logic                release_valid;
  logic                release_ready;
  logic [7:0]          release_element_valid;
  logic [8*52-1:0]     release_pa;
  logic [7:0]          release_fault;
  logic [7:0]          release_suppressed;
  logic [8*11-1:0]     release_index;
  logic [8*3-1:0]      release_tag;
  logic [7:0]          release_last;

  logic                l2_req_valid;
  logic                l2_req_ready;
  logic [51:0]         l2_req_addr;
  logic [2:0]          l2_req_id;
  logic                l2_rsp_valid;
  logic                l2_rsp_ready;
  logic [63:0]         l2_rsp_data;
  logic [2:0]          l2_rsp_id;
  logic                l2_rsp_error;

  logic                apb_psel;
  logic                apb_penable;
  logic                apb_pwrite;
  logic [11:0]         apb_paddr;
  logic [31:0]         apb_pwdata;
  logic [3:0]          apb_pstrb;
  logic [2:0]          apb_pprot;
  logic [31:0]         apb_prdata;
  logic                apb_pready;
  logic                apb_pslverr;

  logic [7:0]          scan_out;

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
    .scan_enable           (1'b0),
    .scan_mode             (1'b0),
    .scan_in               (8'd0),
    .scan_out              (scan_out)
  );

  longint cycle = 0;

  pwb_tb_l2 l2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .cycle        (cycle),
    .l2_req_valid (l2_req_valid),
    .l2_req_ready (l2_req_ready),
    .l2_req_addr  (l2_req_addr),
    .l2_req_id    (l2_req_id),
    .l2_rsp_valid (l2_rsp_valid),
    .l2_rsp_ready (l2_rsp_ready),
    .l2_rsp_data  (l2_rsp_data),
    .l2_rsp_id    (l2_rsp_id),
    .l2_rsp_error (l2_rsp_error)
  );

  pwb_tb_apb apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string     test_name;
  int        seed;
  int        error_count = 0;
  bit        started     = 0;

  // Intake
  beat_t     send_queue [$];
  accepted_t expected   [$];
  bit        presenting     = 0;
  int        gap_percent    = 0;
  int        ready_percent  = 100;
  int        release_quota  = -1;
  bit        intake_closed  = 0;
  bit        flush_waiting  = 0;
  longint    waiting_since  = 0;
  bit        traffic_on     = 0;
  int        traffic_valid  = 85;

  // Resets as seen by the bench
  int        clk_reset_edges = 0;
  int        clk_run_edges   = 0;

  // Scoreboard
  bit        ff_flag [8]     = '{default: 0};
  int        barrier_version = 0;
  int        ceiling_version = -1;
  int        epoch           = 0;
  bit        table_full      = 0;
  int        allocated       = 0;
  bit        resident_page [logic [47:0]];
  bit        seen_page     [logic [47:0]];
  longint    last_ready_low  = 0;
  longint    last_release    = 0;
  bit        release_held    = 0;
  logic [8*(1+52+1+1+11+3+1)-1:0] held_bundle;
  longint    elements_in     = 0;
  longint    elements_out    = 0;
  longint    faults_out      = 0;
  longint    beats_in        = 0;
  longint    beats_out       = 0;
  int        latency_max     = 0;
  int        latency_count   = 0;

  // Throughput window
  bit        window_open     = 0;
  longint    window_cycles   = 0;
  longint    window_in       = 0;
  longint    window_out      = 0;

  // Cases file
  logic [63:0] case_expected [0:16383];
  int          case_beats = 0;

  wire [8*(1+52+1+1+11+3+1)-1:0] release_bundle = {release_element_valid, release_pa, release_fault,
                                                   release_suppressed, release_index, release_tag,
                                                   release_last};

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic int total_errors();
    return error_count + l2.error_count + apb.error_count;
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 10)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE resident_latency_cycles %0d", latency_max);
    $display("FIGURE max_resident_latency_cycles %0d", latency_max);
    $display("NOTE %s: %0d beats in, %0d out, %0d resident beats timed, %0d L2 reads, %0d APB transfers",
             test_name, beats_in, beats_out, latency_count, l2.reads, apb.accesses);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", total_errors());
    $finish;
  endtask

  // ==========================================================================
  // Clock step: monitors, intake driver, release_ready
  // ==========================================================================
  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_step();
    if (started) begin
      release_step();
      intake_step();
      progress_step();
    end
    if (window_open) begin
      window_cycles++;
      if (intake_valid && intake_ready)
        window_in += $countones(intake_element_valid);
      if (release_valid && release_ready)
        window_out += $countones(release_element_valid);
    end
    if (traffic_on && send_queue.size() < 4)
      send_queue.push_back(source.random_beat($urandom_range(source.space_count() - 1), traffic_valid,
                                       $urandom_range(8, 1)));
    if (release_quota >= 0)
      release_ready <= release_quota > 0;
    else
      release_ready <= ($urandom_range(99) < ready_percent);
    if (total_errors() >= 10)
      finish_run();
  end

  // --------------------------------------------------------------------------
  // Ports closed in reset, state discarded
  // --------------------------------------------------------------------------
  task automatic reset_step();
    if (!rst_n) begin
      clk_reset_edges++;
      clk_run_edges = 0;
      if (clk_reset_edges >= 4 && (intake_ready || release_valid))
        fail("intake_ready or release_valid high in clk reset");
      if (clk_reset_edges == 4)
        discard_all();
    end else begin
      clk_reset_edges = 0;
      clk_run_edges++;
      // Walks after the reset read the memory as it is now
      if (clk_run_edges == 1)
        barrier_version = tables.memory_version;
    end
  endtask

  function automatic void discard_all();
    expected.delete();
    foreach (ff_flag[i])
      ff_flag[i] = 0;
    resident_page.delete();
    seen_page.delete();
    table_full      = 0;
    l2.table_full   = 0;
    allocated       = 0;
    epoch          += 2;
    release_held    = 0;
    barrier_version = tables.memory_version;
    elements_in     = 0;
    elements_out    = 0;
    faults_out      = 0;
    l2.reads        = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Release monitor and scoreboard
  // --------------------------------------------------------------------------
  task automatic release_step();
    if (!rst_n) begin
      release_held = 0;
      return;
    end
    if (release_held) begin
      if (!release_valid)
        fail("release_valid withdrawn before release_ready");
      else if (release_bundle != held_bundle)
        fail("release outputs changed while release_ready was low");
    end
    release_held = release_valid && !release_ready;
    held_bundle  = release_bundle;
    if (release_valid && expected.size() > 0 && expected[0].seen_cycle < 0)
      expected[0].seen_cycle = cycle;
    if (release_valid && release_ready)
      check_release();
    if (!release_ready)
      last_ready_low = cycle;
  endtask

  function automatic void check_release();
    accepted_t   head;
    beat_t       beat;
    logic [2:0]  tag;
    logic [52:0] result;
    logic [52:0] observed;
    bit          matched;
    int          high;
    int          latency;

    last_release = cycle;
    if (release_quota > 0)
      release_quota--;
    if (expected.size() == 0) begin
      fail("release with no accepted beat outstanding");
      return;
    end
    head = expected.pop_front();
    beat = head.beat;
    beats_out++;

    if (release_element_valid != beat.element_valid)
      fail($sformatf("beat %0d: release_element_valid %b, expected %b", beats_out,
                     release_element_valid, beat.element_valid));
    if (release_last != beat.last)
      fail($sformatf("beat %0d: release_last %b, expected %b", beats_out, release_last, beat.last));
    for (int lane = 0; lane < LANES; lane++) begin
      if (release_index[11*lane +: 11] != beat.index[lane] || release_tag[3*lane +: 3] != beat.tag[lane])
        fail($sformatf("beat %0d lane %0d: index/tag %0d/%0d, expected %0d/%0d", beats_out, lane,
                       release_index[11*lane +: 11], release_tag[3*lane +: 3], beat.index[lane],
                       beat.tag[lane]));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      tag      = beat.tag[lane];
      observed = {release_fault[lane], release_pa[52*lane +: 52]};
      if (!beat.element_valid[lane]) begin
        if (observed != '0 || release_suppressed[lane])
          fail($sformatf("beat %0d lane %0d: invalid lane with fault, suppressed or address", beats_out, lane));
      end else if (beat.first_fault[lane] && ff_flag[tag]) begin
        if (observed != '0 || !release_suppressed[lane])
          fail($sformatf("beat %0d lane %0d: expected suppressed (tag %0d), got fault %b suppressed %b pa %h",
                         beats_out, lane, tag, release_fault[lane], release_suppressed[lane],
                         release_pa[52*lane +: 52]));
      end else begin
        matched = 0;
        result  = '0;
        high = head.high_version >= 0 ? head.high_version : tables.memory_version;
        for (int version = head.low_version; version <= high && !matched; version++) begin
          result  = tables.element_result(beat.root, beat.va[lane], beat.user, beat.sum, beat.mxr, version);
          matched = (observed == result);
        end
        if (!matched || release_suppressed[lane])
          fail($sformatf("beat %0d lane %0d: va %h asid %h mode u%0d s%0d m%0d: got fault %b suppressed %b pa %h, expected fault %b pa %h",
                         beats_out, lane, beat.va[lane], beat.asid, beat.user, beat.sum, beat.mxr,
                         release_fault[lane], release_suppressed[lane], release_pa[52*lane +: 52],
                         result[52], result[51:0]));
        if (beat.first_fault[lane] && result[52])
          ff_flag[tag] = 1;
        if (release_fault[lane])
          faults_out++;
      end
      if (beat.last[lane])
        ff_flag[tag] = 0;
    end
    elements_out += $countones(beat.element_valid);

    if (head.case_number >= 0)
      check_case(head.case_number);

    // Resident latency
    if (head.resident && last_ready_low < head.window_start && head.seen_cycle > 0) begin
      latency = int'(head.seen_cycle - 1 - head.accept_cycle);
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > LATENCY_MAX)
        fail($sformatf("resident beat took %0d cycles from intake to release register", latency));
    end

    // Pages become resident once released in the same flush period
    if (head.epoch == epoch && epoch % 2 == 0 && !table_full)
      for (int lane = 0; lane < LANES; lane++)
        if (beat.element_valid[lane])
          resident_page[{beat.asid, beat.va[lane][47:12]}] = 1;
  endfunction

  function automatic void check_case(int number);
    logic [63:0] word;
    for (int lane = 0; lane < LANES; lane++) begin
      word = case_expected[1 + LANES * number + lane];
      if (release_element_valid[lane] != word[54] || release_suppressed[lane] != word[53] ||
          release_fault[lane] != word[52] || release_pa[52*lane +: 52] != word[51:0])
        fail($sformatf("case beat %0d lane %0d: got v%0d f%0d s%0d pa %h, model gives v%0d f%0d s%0d pa %h",
                       number, lane, release_element_valid[lane], release_fault[lane],
                       release_suppressed[lane], release_pa[52*lane +: 52], word[54], word[52],
                       word[53], word[51:0]));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Intake driver
  // --------------------------------------------------------------------------
  task automatic intake_step();
    if (intake_valid && intake_ready) begin
      if (intake_closed)
        fail("beat accepted while CTRL.enable was 0");
      if (flush_waiting && l2.busy_count() > 0)
        fail("beat accepted while a flush waited for a walk");
      accept(send_queue.pop_front());
      presenting = 0;
    end
    if (!presenting && send_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
      drive(send_queue[0]);
      presenting    = 1;
      waiting_since = cycle;
    end else if (!presenting) begin
      intake_valid         <= 1'b0;
      intake_element_valid <= 8'($urandom);
      intake_va            <= {12{$urandom}};
      intake_asid          <= 12'($urandom);
      intake_root          <= {$urandom, $urandom};
    end
  endtask

  task automatic drive(beat_t beat);
    intake_valid         <= 1'b1;
    intake_element_valid <= beat.element_valid;
    intake_va            <= beat.va;
    intake_asid          <= beat.asid;
    intake_index         <= beat.index;
    intake_tag           <= beat.tag;
    intake_first_fault   <= beat.first_fault;
    intake_last          <= beat.last;
    intake_root          <= beat.root;
    intake_user          <= beat.user;
    intake_sum           <= beat.sum;
    intake_mxr           <= beat.mxr;
  endtask

  int next_case_number = -1;

  function automatic void accept(beat_t beat);
    accepted_t entry;
    bit        resident;
    logic [47:0] page;
    entry.beat         = beat;
    entry.accept_cycle = cycle;
    entry.seen_cycle   = -1;
    entry.low_version  = barrier_version;
    entry.high_version = ceiling_version;
    entry.epoch        = epoch;
    entry.case_number  = -1;
    if (next_case_number >= 0) begin
      entry.case_number = next_case_number;
      next_case_number++;
    end
    resident = (epoch % 2 == 0);
    foreach (expected[i])
      resident &= expected[i].resident;
    entry.window_start = (expected.size() > 0) ? expected[0].accept_cycle : cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      if (beat.element_valid[lane]) begin
        page = {beat.asid, beat.va[lane][47:12]};
        resident &= resident_page.exists(page);
        if (!seen_page.exists(page))
          allocated++;
        seen_page[page] = 1;
      end
    end
    // Until a reset, stale entries are victims as good as translated ones,
    // so only allocations since the reset show that no entry was replaced.
    if (allocated > SAFE_ENTRIES) begin
      table_full    = 1;
      l2.table_full = 1;
    end
    entry.resident = resident && !table_full;
    expected.push_back(entry);
    beats_in++;
    elements_in += $countones(beat.element_valid);
  endfunction

  // --------------------------------------------------------------------------
  // Progress
  // --------------------------------------------------------------------------
  localparam int STUCK_CYCLES = 20000;

  task automatic progress_step();
    if (!rst_n || intake_closed)
      waiting_since = cycle;
    if (presenting && cycle - waiting_since > STUCK_CYCLES) begin
      fail("intake_ready stayed low with a beat waiting");
      finish_run();
    end
    if (expected.size() == 0 || !rst_n)
      last_release = cycle;
    if (cycle - last_release > STUCK_CYCLES) begin
      fail($sformatf("no release for %0d cycles with %0d beats outstanding", STUCK_CYCLES, expected.size()));
      finish_run();
    end
  endtask

  // ==========================================================================
  // Sequencing tasks
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send(beat_t beat);
    send_queue.push_back(beat);
  endtask

  task automatic drain(int limit = 30000);
    int waited;
    waited = 0;
    while ((send_queue.size() > 0 || presenting || expected.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain: %0d queued, %0d outstanding", send_queue.size(), expected.size()));
    wait_cycles(4);
  endtask

  task automatic wait_idle();
    drain();
    while (l2.busy_count() > 0 || l2.queue.size() > 0)
      @(posedge clk);
    wait_cycles(40);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    bit error;
    apb.write(address, data, error);
    if (error != expect_error)
      fail($sformatf("APB write %h to %h: PSLVERR %0d, expected %0d", data, address, error, expect_error));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    apb.read(address, data, error);
    if (error != expect_error)
      fail($sformatf("APB read of %h: PSLVERR %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic reg_check(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %h reads %h, expected %h", address, data & mask, value & mask));
  endtask

  // A higher limit can take effect before the write completes, a lower one
  // only once the busy slots have finished.
  task automatic set_walk_limit(int limit);
    if (limit < l2.limit)
      l2.check_limit = 0;
    else
      l2.limit = limit;
    reg_write(WALK_LIMIT, limit);
    l2.limit = limit;
  endtask

  // Disable intake, let accepted beats drain, check it stays closed
  task automatic intake_off();
    reg_write(CTRL, 32'h2);
    wait_cycles(3);
    intake_closed = 1;
  endtask

  task automatic intake_on(logic cache_enable = 1'b1);
    intake_closed = 0;
    reg_write(CTRL, {30'd0, cache_enable, 1'b1});
  endtask

  task automatic wait_status_clear(int limit_transfers = 2000);
    logic [31:0] status;
    int          count;
    count  = 0;
    status = 32'h1;
    repeat (4) @(posedge apb_clk);
    while (status[0] && count < limit_transfers) begin
      reg_read(STATUS, status);
      count++;
    end
    if (status[0])
      fail("STATUS.busy never cleared");
  endtask

  // A flush and the bench's own record of it
  task automatic flush_tables();
    int version;
    version = tables.memory_version;
    epoch++;
    l2.new_epoch();
    resident_page.delete();
    seen_page.delete();
    reg_write(FLUSH, 32'h1);
    barrier_version = version;
    wait_status_clear();
    epoch++;
    l2.new_epoch();
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic [31:0] walks;
    logic [31:0] hits;
    wait_idle();
    reg_check(ELEMENTS_IN, 32'(elements_in));
    reg_check(ELEMENTS_OUT, 32'(elements_out));
    reg_check(FAULTS, 32'(faults_out));
    reg_check(L2_READS, 32'(l2.reads));
    reg_read(WALKS, walks);
    reg_read(PWC_HITS, hits);
    if (hits > walks || walks > l2.reads)
      fail($sformatf("counters: %0d walks, %0d cache hits, %0d L2 reads", walks, hits, l2.reads));
    reg_check(STATUS, 32'h4, 32'h7);
  endtask

  // Clock-domain and APB-domain resets, asserted between edges
  task automatic pulse_clk_reset(real length = RESET_NS);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(real length = RESET_NS);
    apb_rst_n      = 1'b0;
    l2.check_limit = 0;
    intake_closed  = 0;
    #(length);
    apb_rst_n = 1'b1;
  endtask

  task automatic wait_intake_open(int limit = 5000);
    int waited;
    waited = 0;
    while (!intake_ready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!intake_ready)
      fail("intake_ready never rose after reset");
  endtask

  // ==========================================================================
  // Common start
  // ==========================================================================
  task automatic start_block();
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_NS + 20.0 + $urandom_range(100) / 10.0);
    rst_n = 1'b1;
    #($urandom_range(100) / 10.0);
    apb_rst_n = 1'b1;
    wait (clk_run_edges > 2);
    @(posedge clk);
    started = 1;
    wait_intake_open();
    wait_status_clear();
  endtask

  // A few beats on pages already translated, at full rate, so that every
  // run measures the resident latency.
  task automatic latency_probe(int space);
    logic [35:0] vpn [8];
    int          saved;
    saved         = ready_percent;
    ready_percent = 100;
    for (int i = 0; i < 8; i++)
      vpn[i] = source.space_page(space, i % 4);
    send(source.page_beat(space, vpn, 8'hff, 1'b0, 1'b1, 1'b1));
    drain();
    for (int i = 0; i < 12; i++)
      send(source.page_beat(space, vpn, 8'hff, i % 2, 1'b1, 1'b0));
    send(source.closing_beat());
    drain();
    ready_percent = saved;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  `include "pwb_tb_tests.svh"

  initial begin
    intake_valid = 1'b0;
    intake_element_valid = '0;
    intake_va = '0;
    intake_asid = '0;
    intake_index = '0;
    intake_tag = '0;
    intake_first_fault = '0;
    intake_last = '0;
    intake_root = '0;
    intake_user = 1'b0;
    intake_sum = 1'b0;
    intake_mxr = 1'b0;
    release_ready = 1'b0;
    foreach (source.gathers[i])
      source.gathers[i] = '{0, 0, 11'd0, 0};
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    tables.clear_memory();
    run_test();
    finish_run();
  end

  // Watchdog on simulated time
  initial begin
    #2_000_000;
    fail("watchdog: run did not finish in 2 ms of simulated time");
    finish_run();
  end

endmodule
