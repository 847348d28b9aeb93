// ==========================================================================
// pwb_tb_tests.svh  -  test sequences of the testbench
// ==========================================================================

  // ==========================================================================
  // Shared pieces
  // ==========================================================================
  task automatic send_random(int count, int valid_percent = 85);
    for (int i = 0; i < count; i++)
      send(source.random_beat($urandom_range(source.space_count() - 1), valid_percent, $urandom_range(8, 1)));
  endtask

  task automatic wait_queue_below(int count);
    while (send_queue.size() >= count)
      @(posedge clk);
  endtask

  task automatic wait_outstanding_empty(int limit = 30000);
    int waited;
    waited = 0;
    while ((presenting && !intake_closed || expected.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail("accepted beats did not drain");
  endtask

  // Change the last PTE that a page's walk reads, keeping its kind
  task automatic change_page(int space, logic [35:0] vpn, int kind = -1);
    logic [51:0] address;
    logic [63:0] pte;
    int          level;
    address = tables.final_slot(source.spaces[space].root, vpn, level);
    pte     = tables.pte_now(address);
    if (kind < 0)
      kind = $urandom_range(2);
    case (kind)
      0: pte[49:10] = pte[49:10] ^ (40'h1 << (9 * level + $urandom_range(8)));
      1: pte[PTE_U] = ~pte[PTE_U];
      default: pte[PTE_V] = ~pte[PTE_V];
    endcase
    tables.pte_change(address, pte);
  endtask

  task automatic finish_traffic();
    traffic_on = 0;
    send(source.closing_beat());
    drain();
  endtask

  // Clock cycles that one register write spends crossing to the clk domain
  task automatic measure_crossing(output int length);
    longint start;
    start = cycle;
    reg_write(CTRL, 32'h3);
    length = int'(cycle - start);
  endtask

  // ==========================================================================
  // workload: sustained resident traffic at full rate
  // ==========================================================================
  task automatic test_workload();
    int          first;
    int          steady;
    int          tail;
    logic [35:0] vpn [8];
    real         intake_rate;
    real         release_rate;

    first = source.add_space(12'h015);
    void'(source.add_space(12'h2a0));
    source.add_pages(0, 8, 0, 0);
    source.add_pages(1, 8, 0, 0);
    start_block();
    latency_probe(0);

    for (int space = 0; space < 2; space++) begin
      for (int i = 0; i < 8; i++)
        vpn[i] = source.space_page(space, i);
      send(source.page_beat(space, vpn, 8'hff, 1'b0, 1'b1, 1'b1));
    end
    drain();

    steady = 3000;
    first  = int'(beats_in);
    for (int i = 0; i < steady; i++)
      send(source.random_beat(i % 2, 100, $urandom_range(8, 1)));
    wait (beats_in >= first + 200);
    window_open = 1;
    wait (beats_in >= first + steady - 200);
    window_open = 0;
    drain();
    intake_rate  = real'(window_in) / real'(window_cycles);
    release_rate = real'(window_out) / real'(window_cycles);
    $display("FIGURE intake_elements_per_cycle %0.3f", intake_rate);
    $display("FIGURE release_elements_per_cycle %0.3f", release_rate);
    if (intake_rate < 8.0 || release_rate < 8.0)
      fail($sformatf("resident throughput %0.3f in, %0.3f out, below 8 elements per cycle",
                     intake_rate, release_rate));

    // Walker activity for the power estimate
    tail = source.add_space(12'h3c3);
    source.add_pages(tail, 48, 5, 5);
    ready_percent = 95;
    for (int i = 0; i < 300; i++)
      send(source.random_beat(i % 3 == 0 ? tail : i % 2, 100, $urandom_range(8, 1)));
    send(source.closing_beat());
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // random: mixed traffic with faults, superpages and configuration changes
  // ==========================================================================
  task automatic test_random();
    for (int space = 0; space < 4; space++) begin
      void'(source.add_space(12'($urandom)));
      source.add_pages(space, 40, 20, 10);
    end
    l2.ready_percent = 70;
    l2.delay_min     = 1;
    l2.delay_max     = 30;
    start_block();
    latency_probe(0);

    gap_percent   = 15;
    ready_percent = 80;
    send_random(700);
    wait_queue_below(350);
    reg_write(CTRL, 32'h1);
    wait_queue_below(100);
    reg_write(CTRL, 32'h3);
    send_random(700);
    wait_queue_below(300);
    set_walk_limit(3);
    wait_queue_below(100);
    set_walk_limit(8);
    send_random(700, 60);
    send(source.closing_beat());
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // first_fault: first-fault source.gathers, suppression and flag clearing
  // ==========================================================================
  task automatic test_first_fault();
    int          space;
    logic [35:0] bad;
    logic [35:0] good;
    logic [35:0] other;
    beat_t       beat;

    space = source.add_space(12'h0f1);
    source.add_pages(space, 20, 35, 5);
    bad   = {27'h123_4567, 9'h011};
    good  = {27'h123_4567, 9'h012};
    other = {27'h123_4567, 9'h013};
    tables.map_page(source.spaces[space].root, bad, 0, tables.make_pte({4'd0, source.random_ppn()}, FLAGS_RWXU & ~8'h01));
    tables.map_page(source.spaces[space].root, good, 0, tables.make_pte({4'd0, source.random_ppn()}, FLAGS_RWXU));
    tables.map_page(source.spaces[space].root, other, 0, tables.make_pte({4'd0, source.random_ppn()}, FLAGS_R));
    start_block();
    latency_probe(space);

    // Fault on lane 2: lanes 3 to 7 and the next beat are suppressed
    beat = source.mode_beat(space, 1'b1, 1'b0, 1'b0);
    for (int lane = 0; lane < LANES; lane++)
      beat = source.set_lane(beat, lane, 1'b1, lane == 2 ? bad : good, lane, 3, 1'b1, 1'b0);
    send(beat);

    // The gather ends on an invalid lane, which must still clear the flag
    beat = source.mode_beat(space, 1'b1, 1'b0, 1'b0);
    for (int lane = 0; lane < 4; lane++)
      beat = source.set_lane(beat, lane, 1'b1, good, 8 + lane, 3, 1'b1, 1'b0);
    beat = source.set_lane(beat, 5, 1'b0, good, 12, 3, 1'b1, 1'b1);
    send(beat);

    // A new first-fault gather on tag 3 completes
    beat = source.mode_beat(space, 1'b1, 1'b0, 1'b0);
    for (int lane = 0; lane < 4; lane++)
      beat = source.set_lane(beat, lane, 1'b1, good, lane, 3, 1'b1, lane == 3);
    send(beat);

    // Faults of a normal gather touch no flag; a user element on a supervisor page faults
    beat = source.mode_beat(space, 1'b1, 1'b0, 1'b0);
    beat = source.set_lane(beat, 0, 1'b1, bad, 0, 4, 1'b0, 1'b0);
    beat = source.set_lane(beat, 1, 1'b1, other, 0, 5, 1'b1, 1'b0);
    beat = source.set_lane(beat, 2, 1'b1, good, 1, 4, 1'b0, 1'b0);
    beat = source.set_lane(beat, 3, 1'b1, good, 1, 5, 1'b1, 1'b0);
    beat = source.set_lane(beat, 4, 1'b1, good, 0, 6, 1'b1, 1'b0);
    beat = source.set_lane(beat, 5, 1'b1, bad, 2, 4, 1'b0, 1'b1);
    beat = source.set_lane(beat, 6, 1'b0, good, 2, 5, 1'b1, 1'b1);
    beat = source.set_lane(beat, 7, 1'b1, bad, 1, 6, 1'b1, 1'b1);
    send(beat);
    drain();

    // Fault on lane 0 of the second beat of a gather
    beat = source.mode_beat(space, 1'b1, 1'b0, 1'b0);
    for (int lane = 0; lane < LANES; lane++)
      beat = source.set_lane(beat, lane, 1'b1, good, lane, 2, 1'b1, 1'b0);
    send(beat);
    beat = source.mode_beat(space, 1'b1, 1'b0, 1'b0);
    for (int lane = 0; lane < LANES; lane++)
      beat = source.set_lane(beat, lane, 1'b1, lane == 0 ? bad : good, 8 + lane, 2, 1'b1, lane == 7);
    send(beat);
    drain();

    source.ff_percent        = 80;
    source.gather_length_max = 12;
    source.invalid_last      = 30;
    gap_percent       = 10;
    ready_percent     = 85;
    l2.delay_max      = 20;
    send_random(1500, 70);
    send(source.closing_beat());
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // backpressure: release_ready, intake gaps and L2 ready all throttled
  // ==========================================================================
  task automatic test_backpressure();
    for (int space = 0; space < 2; space++) begin
      void'(source.add_space(12'h100 + 12'(space)));
      source.add_pages(space, 12, 10, 5);
    end
    l2.ready_percent = 25;
    l2.delay_min     = 5;
    l2.delay_max     = 60;
    start_block();
    latency_probe(0);

    // Park queues fill while release_ready is low
    ready_percent = 0;
    send_random(300, 90);
    wait_cycles(1500);
    ready_percent = 100;
    drain();

    ready_percent = 30;
    gap_percent   = 40;
    send_random(500);
    drain();

    gap_percent = 0;
    send_random(600);
    while (send_queue.size() > 0) begin
      ready_percent = 0;
      wait_cycles($urandom_range(80, 10));
      ready_percent = 100;
      wait_cycles($urandom_range(40, 5));
    end
    send(source.closing_beat());
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // flush: flushes, PTE changes, WALK_LIMIT and CTRL.enable in mid-traffic
  // ==========================================================================
  task automatic test_flush();
    int          space;
    int          big;
    int          page;
    logic [35:0] target;
    logic [35:0] vpn [8];
    int          version;
    bit          flush_written;

    for (space = 0; space < 2; space++) begin
      void'(source.add_space(12'h200 + 12'(space)));
      source.add_pages(space, 12, 10, 10);
    end
    big = source.add_space(12'h2ff);
    source.add_pages(big, 64, 0, 0);
    l2.delay_max = 25;
    start_block();
    latency_probe(0);

    gap_percent   = 10;
    ready_percent = 80;
    for (int round = 0; round < 8; round++) begin
      send_random(120);
      wait_cycles($urandom_range(400, 100));
      page = source.random_page_of(round % 2);
      change_page(source.pages[page].space, source.pages[page].vpn);
      flush_tables();
      case (round % 4)
        0: begin
          set_walk_limit(1);
          flush_tables();
          l2.check_limit = 1;
        end
        1: begin
          set_walk_limit(8);
        end
        2: begin
          set_walk_limit(2);
          flush_tables();
          l2.check_limit = 1;
        end
        default: begin
          // Back to back, so that the CTRL write cannot complete on the
          // acknowledge of the one before
          set_walk_limit(8);
          intake_off();
          wait_outstanding_empty();
          wait_cycles(100);
          reg_check(STATUS, 32'h4, 32'h7);
          wait_cycles(200);
          intake_on();
          set_walk_limit(8);
        end
      endcase
      drain();
    end

    // Flush with beats parked and release_ready low throughout
    ready_percent = 0;
    gap_percent   = 0;
    send_random(10, 100);
    wait_cycles(300);
    page   = source.random_page_of(0);
    target = source.pages[page].vpn;
    change_page(0, target, 0);
    send(source.single_page_beat(0, target, 1'b0, 1'b1, 1'b1));
    flush_tables();
    send(source.single_page_beat(0, target, 1'b0, 1'b1, 1'b1));
    send(source.single_page_beat(0, target, 1'b1, 1'b0, 1'b0));
    wait_cycles(300);
    ready_percent = 100;
    drain();

    // A second FLUSH while the first runs
    send_random(60);
    wait_cycles(50);
    change_page(1, source.pages[source.random_page_of(1)].vpn);
    epoch++;
    l2.new_epoch();
    resident_page.delete();
    seen_page.delete();
    version = tables.memory_version;
    reg_write(FLUSH, 32'h1);
    page = source.random_page_of(1);
    change_page(1, source.pages[page].vpn);
    reg_write(FLUSH, 32'h1);
    barrier_version = tables.memory_version;
    wait_status_clear();
    epoch++;
    l2.new_epoch();
    send(source.single_page_beat(1, source.pages[page].vpn, 1'b0, 1'b1, 1'b1));
    drain();

    // A beat sent once the FLUSH write completes must not hit the old
    // translation, even while the flush still waits for a slow walk
    ready_percent = 100;
    target = source.pages[source.random_page_of(0)].vpn;
    send(source.single_page_beat(0, target, 1'b0, 1'b1, 1'b1));
    drain();
    l2.delay_min = 600;
    l2.delay_max = 600;
    send(source.single_page_beat(big, source.space_page(big, 63), 1'b0, 1'b1, 1'b1));
    wait_cycles(20);
    change_page(0, target, 0);
    version = tables.memory_version;
    epoch++;
    l2.new_epoch();
    resident_page.delete();
    seen_page.delete();
    flush_written = 0;
    fork
      begin
        reg_write(FLUSH, 32'h1);
        flush_written = 1;
      end
    join_none
    #200.0;
    barrier_version = version;
    flush_waiting   = 1;
    send(source.single_page_beat(0, target, 1'b0, 1'b1, 1'b1));
    send(source.single_page_beat(0, target, 1'b1, 1'b1, 1'b1));
    while (l2.busy_count() > 0)
      @(posedge clk);
    flush_waiting = 0;
    wait (flush_written);
    wait_status_clear();
    epoch++;
    l2.new_epoch();
    l2.delay_min = 2;
    l2.delay_max = 25;
    drain();

    // Flush behind a stall of A: every entry in use, release_ready low.  The
    // first beat walks the target before the change, so it keeps the old
    // translation.  The beats held behind the stall may see either.
    flush_tables();
    ready_percent   = 0;
    ceiling_version = tables.memory_version;
    target = source.space_page(big, 0);
    for (int i = 0; i < 8; i++)
      vpn[i] = i == 0 ? target : source.space_page(big, i);
    send(source.page_beat(big, vpn, 8'hff, 1'b0, 1'b1, 1'b1));
    while (presenting || send_queue.size() > 0)
      @(posedge clk);
    ceiling_version = -1;
    for (int b = 1; b < 8; b++) begin
      for (int i = 0; i < 8; i++)
        vpn[i] = source.space_page(big, 8 * b + i);
      send(source.page_beat(big, vpn, 8'hff, 1'b0, 1'b1, 1'b1));
    end
    send(source.single_page_beat(big, target, 1'b0, 1'b1, 1'b1));
    wait_cycles(400);
    while (l2.busy_count() > 0 || l2.queue.size() > 0)
      @(posedge clk);
    wait_cycles(50);
    change_page(big, target, 0);
    version = tables.memory_version;
    epoch++;
    l2.new_epoch();
    resident_page.delete();
    seen_page.delete();
    flush_written = 0;
    fork
      begin
        reg_write(FLUSH, 32'h1);
        flush_written = 1;
      end
    join_none
    #200.0;
    // The flush request has reached the clk domain, so intake now holds
    barrier_version = version;
    send(source.single_page_beat(big, target, 1'b0, 1'b1, 1'b1));
    send(source.single_page_beat(big, target, 1'b1, 1'b1, 1'b1));
    wait_cycles(300);
    ready_percent = 100;
    wait (flush_written);
    wait_status_clear();
    epoch++;
    l2.new_epoch();
    drain();

    ready_percent = 80;
    send_random(100);
    send(source.closing_beat());
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // capacity: more distinct source.pages than entries, at full rate
  // ==========================================================================
  task automatic test_capacity();
    int          space;
    int          probe_space;
    logic [35:0] vpn [8];
    logic [35:0] recent [$];
    logic [35:0] held;
    logic [35:0] fresh;
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    int          next;

    space = source.add_space(12'h0c0);
    source.add_pages(space, 320, 0, 0);
    probe_space = source.add_space(12'h0c1);
    source.add_pages(probe_space, 8, 0, 0);
    l2.delay_min = 1;
    l2.delay_max = 6;
    start_block();
    latency_probe(probe_space);

    // Eight new source.pages in every beat, back to back
    next = 0;
    for (int b = 0; b < 24; b++) begin
      for (int i = 0; i < 8; i++)
        vpn[i] = source.space_page(space, next++);
      send(source.page_beat(space, vpn, 8'hff, 1'b0, 1'b1, 1'b1));
    end
    drain();

    // Full table, hit and miss source.pages mixed in each beat
    for (int b = 0; b < 400; b++) begin
      for (int i = 0; i < 8; i++) begin
        if (i < 4 && recent.size() > 0)
          vpn[i] = recent[$urandom_range(recent.size() - 1)];
        else
          vpn[i] = source.space_page(space, $urandom_range(319));
        recent.push_back(vpn[i]);
        if (recent.size() > 30)
          void'(recent.pop_front());
      end
      send(source.page_beat(space, vpn, 8'($urandom) | 8'h11, 1'($urandom), 1'b1, 1'($urandom)));
    end
    drain();

    // A hit on an entry that is first in the victim list, then a miss in the next beat
    flush_tables();
    for (int pair = 0; pair < 12; pair++) begin
      held  = source.space_page(space, pair);
      fresh = source.space_page(space, 200 + pair);
      send(source.single_page_beat(space, held, 1'b0, 1'b1, 1'b1));
      drain();
      send(source.single_page_beat(space, held, 1'b0, 1'b1, 1'b1));
      send(source.single_page_beat(space, fresh, 1'b0, 1'b1, 1'b1));
      drain();
    end
    held = source.space_page(space, 100);
    send(source.single_page_beat(space, held, 1'b0, 1'b1, 1'b1));
    drain();
    for (int pair = 0; pair < 60; pair++) begin
      fresh = source.space_page(space, 101 + pair);
      send(source.single_page_beat(space, held, 1'b0, 1'b1, 1'b1));
      send(source.single_page_beat(space, fresh, 1'b0, 1'b1, 1'b1));
      drain();
      held = fresh;
    end

    // One new page a beat, each page in two beats in a row: victims are
    // always there, so A must never stall
    reg_read(STALL_CYCLES, stalls_before);
    for (int b = 0; b < 60; b++) begin
      fresh = source.space_page(space, 260 + b / 2);
      send(source.single_page_beat(space, fresh, 1'b0, 1'b1, 1'b1));
    end
    drain();
    reg_read(STALL_CYCLES, stalls_after);
    if (stalls_after != stalls_before)
      fail($sformatf("A stalled %0d cycles with free victims", stalls_after - stalls_before));

    // Full table under back-pressure, so that parked beats hold their entries
    ready_percent = 40;
    for (int b = 0; b < 300; b++) begin
      for (int i = 0; i < 8; i++)
        vpn[i] = source.space_page(space, $urandom_range(319));
      send(source.page_beat(space, vpn, 8'($urandom) | 8'h01, 1'($urandom), 1'b1, 1'($urandom)));
    end
    drain();
    ready_percent = 100;

    // Every entry in use: A must stall and count it
    reg_read(STALL_CYCLES, stalls_before);
    ready_percent = 0;
    next = 0;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 8; i++)
        vpn[i] = source.space_page(space, 250 + next++ % 70);
      send(source.page_beat(space, vpn, 8'hff, 1'b0, 1'b1, 1'b1));
    end
    wait_cycles(600);
    reg_read(STALL_CYCLES, stalls_after);
    if (stalls_after == stalls_before)
      fail("STALL_CYCLES did not count with every entry in use");
    ready_percent = 100;
    drain();

    entry_claims();

    send(source.closing_beat());
    drain();
    check_counters();
  endtask

  // ==========================================================================
  // Entry claims: each entry held by parked beats, then freed alone
  // ==========================================================================
  localparam int ENTRIES_MAX = 48;
  localparam int CLAIM_PAGES = 160;

  // A beat in the lookup or release register no longer holds its entries, so
  // four padding beats go ahead of the beats that must hold them.
  localparam int UNPARKED_BEATS = 4;

  task automatic hold_releases();
    release_quota = 0;
    wait_cycles(4);
  endtask

  task automatic entry_claims();
    int          space;
    logic [35:0] pages [$];
    logic [35:0] resident [$];
    logic [35:0] others [$];
    logic [35:0] vpn [8];
    logic [35:0] held;
    logic [35:0] freed;
    logic [35:0] fresh;
    longint      reads;
    int          entries;
    int          next;
    int          waited;

    space = source.add_space(12'h0c2);
    for (int i = 0; i < CLAIM_PAGES; i++) begin
      pages.push_back({27'h2a_5a5a, 9'(i)});
      tables.map_page(source.spaces[space].root, pages[i], 0, tables.make_pte({4'd0, source.random_ppn()}, FLAGS_R));
    end

    // Table size from the walks that start while nothing is released
    next = 0;
    hold_releases();
    reads = l2.leaf_reads;
    repeat (UNPARKED_BEATS)
      send(source.blank_beat(space));
    for (int i = 0; i <= ENTRIES_MAX; i++)
      send(source.single_page_beat(space, pages[next++], 1'b0, 1'b1, 1'b1));
    wait_cycles(800);
    entries = int'(l2.leaf_reads - reads);
    $display("NOTE the merge table holds %0d entries", entries);
    if (entries < 24 || entries > ENTRIES_MAX) begin
      fail($sformatf("%0d pages walked with every beat parked, expected 24 to %0d entries", entries, ENTRIES_MAX));
      release_quota = -1;
      drain();
      return;
    end
    release_quota = -1;
    drain();

    // New pages while nothing is released take every entry
    hold_releases();
    reads = l2.leaf_reads;
    repeat (UNPARKED_BEATS)
      send(source.blank_beat(space));
    for (int i = 0; i < entries; i += 8) begin
      for (int lane = 0; lane < LANES; lane++)
        vpn[lane] = pages[next + (i + lane < entries ? i + lane : i)];
      send(source.page_beat(space, vpn, 8'hff, 1'b0, 1'b1, 1'b1));
    end
    for (int i = 0; i < entries; i++)
      resident.push_back(pages[next++]);
    wait_cycles(400);
    if (l2.leaf_reads - reads != entries)
      fail($sformatf("%0d new pages filled %0d entries", entries, l2.leaf_reads - reads));
    release_quota = -1;
    drain();

    // The held page is in every beat and the freed page only in the first
    // after the padding. A miss behind them must wait until that beat has
    // left, and then take the freed page's entry, so the contents stay known.
    // Each later beat is sent twice in a row, so that the copy takes its pages
    // through the bypass.
    for (int position = 0; position < entries; position++) begin
      held  = resident[position];
      freed = resident[(position + 1) % entries];
      others.delete();
      foreach (resident[i])
        if (i != position && i != (position + 1) % entries)
          others.push_back(resident[i]);
      hold_releases();
      reads = l2.reads;
      repeat (UNPARKED_BEATS)
        send(source.single_page_beat(space, held, 1'b0, 1'b1, 1'b1));
      vpn = '{held, held, held, held, freed, freed, freed, freed};
      send(source.page_beat(space, vpn, 8'hff, 1'b0, 1'b1, 1'b1));
      repeat (UNPARKED_BEATS)
        send(source.single_page_beat(space, held, 1'b0, 1'b1, 1'b1));
      for (int i = 0; i < others.size(); i += 7) begin
        vpn[0] = held;
        for (int lane = 1; lane < LANES; lane++)
          vpn[lane] = i + lane - 1 < others.size() ? others[i + lane - 1] : held;
        send(source.page_beat(space, vpn, 8'hff, 1'b0, 1'b1, 1'b1));
        send(source.page_beat(space, vpn, 8'hff, 1'b0, 1'b1, 1'b1));
      end
      fresh = pages[next++];
      send(source.single_page_beat(space, fresh, 1'b0, 1'b1, 1'b1));
      wait_cycles(300);
      if (l2.reads != reads)
        fail($sformatf("entry claims, position %0d: a walk started while every entry was held by a parked beat",
                       position));

      release_quota = UNPARKED_BEATS + 1;
      wait (release_quota == 0);
      waited = 0;
      while (l2.reads == reads && waited < 400) begin
        @(posedge clk);
        waited++;
      end
      if (l2.reads == reads)
        fail($sformatf("entry claims, position %0d: the entry freed by its last beat was not given to the waiting miss",
                       position));
      release_quota = -1;
      drain();
      resident[(position + 1) % entries] = fresh;
    end
  endtask

  // ==========================================================================
  // l2: out-of-order and failing responses, superpages, permissions
  // ==========================================================================
  task automatic test_l2();
    int          giant;
    int          checks;
    logic [35:0] vpn [8];
    logic [35:0] kernel_page;
    logic [35:0] user_page;
    logic [35:0] exec_user;
    logic [35:0] exec_kernel;
    logic [35:0] fresh;
    logic [51:0] address;
    int          level;

    for (int space = 0; space < 2; space++) begin
      void'(source.add_space(12'h300 + 12'(space)));
      source.add_pages(space, 24, 25, 25);
    end
    foreach (source.pages[i]) begin
      address = tables.final_slot(source.spaces[source.pages[i].space].root, source.pages[i].vpn, level);
      if ($urandom_range(99) < 8)
        tables.pte_error[address] = 1;
    end

    // 512 GiB leaves in the root table
    giant = source.add_space(12'h3a0);
    tables.pte_poke(tables.pte_address(source.spaces[giant].root, {9'h0a5, 27'd0}, 3),
             tables.make_pte({4'd0, 13'h0abc, 27'd0}, FLAGS_RX));
    tables.pte_poke(tables.pte_address(source.spaces[giant].root, {9'h0a6, 27'd0}, 3),
             tables.make_pte({4'd0, 13'h0abd, 27'd32}, FLAGS_RX));
    tables.pte_poke(tables.pte_address(source.spaces[giant].root, {9'h0a7, 27'd0}, 3),
             tables.make_pte({4'd0, 13'h0abe, 27'd0}, FLAGS_R & ~8'h40));
    for (int i = 0; i < 6; i++)
      source.pages.push_back('{giant, {9'h0a5 + 9'(i % 3), 27'($urandom)}});

    // Permission source.pages
    checks      = source.add_space(12'h3b0);
    kernel_page = {27'h0aa_0001, 9'h001};
    user_page   = {27'h0aa_0001, 9'h002};
    exec_user   = {27'h0aa_0001, 9'h003};
    exec_kernel = {27'h0aa_0001, 9'h004};
    fresh       = {27'h0aa_0001, 9'h005};
    tables.map_page(source.spaces[checks].root, kernel_page, 0, tables.make_pte({4'd0, source.random_ppn()}, FLAGS_R));
    tables.map_page(source.spaces[checks].root, user_page, 0, tables.make_pte({4'd0, source.random_ppn()}, FLAGS_RU));
    tables.map_page(source.spaces[checks].root, exec_user, 0, tables.make_pte({4'd0, source.random_ppn()}, FLAGS_XU));
    tables.map_page(source.spaces[checks].root, exec_kernel, 0, tables.make_pte({4'd0, source.random_ppn()}, FLAGS_X));
    tables.map_page(source.spaces[checks].root, fresh, 0, tables.make_pte({4'd0, source.random_ppn()}, FLAGS_R));
    l2.ready_percent = 50;
    l2.delay_min     = 0;
    l2.delay_max     = 80;
    start_block();
    latency_probe(0);

    // Each mode against each permission
    for (int user = 0; user < 2; user++)
      for (int sum = 0; sum < 2; sum++)
        for (int mxr = 0; mxr < 2; mxr++) begin
          vpn = '{kernel_page, user_page, exec_user, exec_kernel, kernel_page, user_page, exec_user, exec_kernel};
          send(source.page_beat(checks, vpn, 8'hff, 1'(user), 1'(sum), 1'(mxr)));
        end
    drain();

    // A supervisor walk first, then user beats on the same page hit it and fault
    send(source.single_page_beat(checks, fresh, 1'b0, 1'b0, 1'b0));
    send(source.single_page_beat(checks, fresh, 1'b1, 1'b1, 1'b1));
    drain();
    send(source.single_page_beat(checks, fresh, 1'b1, 1'b1, 1'b0));
    drain();

    // Level-3 superpages, aligned and misaligned
    for (int i = 0; i < 8; i++)
      vpn[i] = {9'h0a5 + 9'(i % 3), 27'($urandom)};
    send(source.page_beat(giant, vpn, 8'hff, 1'b0, 1'b0, 1'b1));
    drain();

    gap_percent   = 10;
    ready_percent = 90;
    send_random(500);
    wait_queue_below(200);
    reg_write(CTRL, 32'h1);
    wait_queue_below(50);
    reg_write(CTRL, 32'h3);
    send_random(400);
    wait_queue_below(100);
    set_walk_limit(3);
    flush_tables();
    l2.check_limit = 1;
    send_random(400);
    send(source.closing_beat());
    drain();
    l2.check_limit = 0;
    set_walk_limit(8);
    check_counters();
  endtask

  // ==========================================================================
  // apb: registers, error responses and counters
  // ==========================================================================
  task automatic test_apb();
    int          space;
    int          probe;
    logic [35:0] page_a;
    logic [35:0] page_b;
    logic [35:0] page_c;
    logic [35:0] page_d;
    logic [35:0] page_e;
    logic [35:0] page_f;
    logic [35:0] page_g;
    logic [35:0] vpn [8];
    logic [35:0] ways [10];
    logic [31:0] first_count [12];
    logic [31:0] last_count  [12];
    logic [31:0] value;
    beat_t       beat;

    space  = source.add_space(12'h777);
    page_a = {9'h011, 9'h022, 9'h033, 9'h044};
    page_b = {9'h011, 9'h022, 9'h033, 9'h045};
    page_c = {9'h011, 9'h022, 9'h034, 9'h046};
    page_d = {9'h011, 9'h023, 9'h035, 9'h047};
    page_e = {9'h012, 9'h024, 9'h036, 9'h048};
    page_f = {9'h011, 9'h022, 9'h033, 9'h049};
    page_g = {9'h011, 9'h022, 9'h033, 9'h04a};
    foreach (vpn[i])
      vpn[i] = '0;
    tables.map_page(source.spaces[space].root, page_a, 0, tables.make_pte({4'd0, source.random_ppn()}, FLAGS_R));
    tables.map_page(source.spaces[space].root, page_b, 0, tables.make_pte({4'd0, source.random_ppn()}, FLAGS_R));
    tables.map_page(source.spaces[space].root, page_c, 0, tables.make_pte({4'd0, source.random_ppn()}, FLAGS_R));
    tables.map_page(source.spaces[space].root, page_d, 0, tables.make_pte({4'd0, source.random_ppn()}, FLAGS_R));
    tables.map_page(source.spaces[space].root, page_e, 0, tables.make_pte({4'd0, source.random_ppn()}, FLAGS_R));
    tables.map_page(source.spaces[space].root, page_f, 0, tables.make_pte({4'd0, source.random_ppn()}, FLAGS_R));
    tables.map_page(source.spaces[space].root, page_g, 0, tables.make_pte({4'd0, source.random_ppn()}, FLAGS_R));
    // Level-1 pointers of four 2 MiB regions share one cache set, visited
    // in the order 1 2 3 4 3 4 1 2 1 2
    foreach (ways[i]) begin
      ways[i] = {9'h021, i < 2 || i >= 6 ? 9'h011 : 9'h111, i % 2 == 0 ? 9'h055 : 9'h155, 9'(i + 1)};
      tables.map_page(source.spaces[space].root, ways[i], 0,
                      tables.make_pte({4'd0, source.random_ppn()}, FLAGS_R));
    end
    probe = source.add_space(12'h778);
    source.add_pages(probe, 8, 0, 0);
    l2.delay_min = 10;
    l2.delay_max = 40;
    start_block();

    // Reset values
    reg_check(CTRL, 32'h3, 32'h3);
    reg_check(WALK_LIMIT, 32'h8, 32'hf);
    reg_check(FLUSH, 32'h0);
    reg_check(STATUS, 32'h4, 32'h7);
    for (int i = 4; i < 12; i++)
      reg_check(12'(4 * i), 32'h0);

    // Register fields
    reg_write(WALK_LIMIT, 32'h0);
    reg_check(WALK_LIMIT, 32'h1, 32'hf);
    reg_write(WALK_LIMIT, 32'h5);
    reg_check(WALK_LIMIT, 32'h5, 32'hf);
    reg_write(WALK_LIMIT, 32'h9);
    reg_check(WALK_LIMIT, 32'h8, 32'hf);
    reg_write(WALK_LIMIT, 32'h2);
    reg_write(WALK_LIMIT, 32'hf);
    reg_check(WALK_LIMIT, 32'h8, 32'hf);
    begin
      logic [31:0] ignored;
      bit          error;
      bit          aborted;
      apb.access(1'b1, WALK_LIMIT, 32'h3, 4'b1110, ignored, error, aborted);
      if (error)
        fail("write with PSTRB[0] low got PSLVERR");
    end
    reg_check(WALK_LIMIT, 32'h8, 32'hf);
    reg_write(CTRL, 32'h1);
    reg_check(CTRL, 32'h1, 32'h3);
    reg_write(CTRL, 32'h3);
    reg_check(CTRL, 32'h3, 32'h3);
    reg_check(FLUSH, 32'h0);

    // Error responses
    reg_write(STATUS, 32'h7, 1);
    for (int i = 4; i < 12; i++)
      reg_write(12'(4 * i), 32'hffff_ffff, 1);
    reg_read(12'h030, value, 1);
    reg_write(12'h030, 32'h1, 1);
    reg_read(12'h800, value, 1);
    reg_write(12'hffc, 32'h1, 1);
    reg_check(CTRL, 32'h3, 32'h3);
    reg_check(WALK_LIMIT, 32'h8, 32'hf);
    for (int i = 4; i < 12; i++)
      reg_check(12'(4 * i), 32'h0);

    latency_probe(probe);
    check_counters();

    // Counter deltas from a known sequence of single walks
    set_walk_limit(1);
    flush_tables();
    l2.check_limit = 1;
    for (int i = 0; i < 12; i++)
      reg_read(12'(4 * i), first_count[i]);
    send(source.single_page_beat(space, page_a, 1'b0, 1'b0, 1'b0));
    drain();
    send(source.single_page_beat(space, page_b, 1'b0, 1'b0, 1'b0));
    drain();
    send(source.single_page_beat(space, page_c, 1'b0, 1'b0, 1'b0));
    drain();
    send(source.single_page_beat(space, page_d, 1'b0, 1'b0, 1'b0));
    drain();
    send(source.single_page_beat(space, page_e, 1'b0, 1'b0, 1'b0));
    drain();
    send(source.single_page_beat(space, page_a, 1'b0, 1'b0, 1'b0));
    drain();
    vpn = '{page_a, page_a, page_b, page_b, page_a, page_b, page_a, page_b};
    send(source.page_beat(space, vpn, 8'hff, 1'b0, 1'b0, 1'b0));
    drain();
    send(source.single_page_beat(space, page_g, 1'b0, 1'b0, 1'b0));
    send(source.single_page_beat(space, page_g, 1'b0, 1'b0, 1'b0));
    drain();
    reg_write(CTRL, 32'h1);
    send(source.single_page_beat(space, page_f, 1'b0, 1'b0, 1'b0));
    drain();
    reg_write(CTRL, 32'h3);
    wait_idle();
    for (int i = 0; i < 12; i++)
      reg_read(12'(4 * i), last_count[i]);
    if (last_count[6] - first_count[6] != 7)
      fail($sformatf("WALKS counted %0d walks, expected 7", last_count[6] - first_count[6]));
    if (last_count[7] - first_count[7] != 4)
      fail($sformatf("PWC_HITS counted %0d, expected 4", last_count[7] - first_count[7]));
    if (last_count[8] - first_count[8] != 19)
      fail($sformatf("L2_READS counted %0d, expected 19", last_count[8] - first_count[8]));
    if (last_count[10] - first_count[10] != 4)
      fail($sformatf("MERGE_HITS counted %0d, expected 4", last_count[10] - first_count[10]));
    if (last_count[11] != first_count[11])
      fail("STALL_CYCLES counted without a stall");
    if (last_count[4] - first_count[4] != 80 || last_count[5] - first_count[5] != 80)
      fail($sformatf("ELEMENTS_IN/OUT counted %0d/%0d, expected 80", last_count[4] - first_count[4], last_count[5] - first_count[5]));
    check_counters();

    // Round-robin replacement keeps the last two pointers of a set
    flush_tables();
    for (int i = 0; i < 12; i++)
      reg_read(12'(4 * i), first_count[i]);
    foreach (ways[i]) begin
      send(source.single_page_beat(space, ways[i], 1'b0, 1'b0, 1'b0));
      drain();
    end
    wait_idle();
    for (int i = 0; i < 12; i++)
      reg_read(12'(4 * i), last_count[i]);
    if (last_count[6] - first_count[6] != 10 || last_count[7] - first_count[7] != 9 ||
        last_count[8] - first_count[8] != 19)
      fail($sformatf("cache set replacement: %0d walks, %0d cache hits, %0d L2 reads; expected 10, 9, 19",
                     last_count[6] - first_count[6], last_count[7] - first_count[7],
                     last_count[8] - first_count[8]));

    // clk domain in reset: its registers answer PSLVERR and keep their values
    fork
      pulse_clk_reset(3000.0);
    join_none
    #1.0;
    value = 32'h0;
    while (!value[1])
      reg_read(STATUS, value);
    reg_write(WALK_LIMIT, 32'h4, 1);
    reg_write(CTRL, 32'h1, 1);
    reg_write(FLUSH, 32'h1, 1);
    reg_read(ELEMENTS_IN, value, 1);
    reg_read(L2_READS, value, 1);
    reg_check(WALK_LIMIT, 32'h1, 32'hf);
    reg_check(CTRL, 32'h3, 32'h3);
    reg_check(STATUS, 32'h2, 32'h2);
    wait (rst_n);
    wait_status_clear();
    reg_check(STATUS, 32'h4, 32'h7);
    for (int i = 4; i < 12; i++)
      reg_check(12'(4 * i), 32'h0);

    // The configuration is sent again: WALK_LIMIT 1 holds after the reset
    l2.check_limit = 1;
    l2.most_busy   = 0;
    l2.delay_min   = 30;
    l2.delay_max   = 60;
    send(source.page_beat(probe, '{source.space_page(probe, 0), source.space_page(probe, 1), source.space_page(probe, 2),
                            source.space_page(probe, 3), source.space_page(probe, 4), source.space_page(probe, 5),
                            source.space_page(probe, 6), source.space_page(probe, 7)}, 8'hff, 1'b0, 1'b1, 1'b1));
    drain();

    // CTRL.enable of 0 survives a clk reset
    intake_off();
    send(source.single_page_beat(probe, source.space_page(probe, 0), 1'b0, 1'b1, 1'b1));
    wait_cycles(20);
    pulse_clk_reset();
    wait_cycles(1500);
    intake_on();
    drain();
    l2.check_limit = 0;
    set_walk_limit(8);
    check_counters();
  endtask

  // ==========================================================================
  // Reset sweeps over a register crossing
  // ==========================================================================
  // kind 0: clk reset, 1: APB reset, 2: both.  The reset starts at offset
  // cycles after PSEL of a transfer whose type rotates with the offset.
  task automatic reset_during_transfer(int kind, int offset);
    logic [31:0] old_limit;
    logic [31:0] old_ctrl;
    logic [31:0] data;
    logic [31:0] value;
    bit          error;
    bit          aborted;
    bit          write;
    logic [11:0] address;
    int          variant;

    variant = offset % 3;
    reg_read(WALK_LIMIT, old_limit);
    reg_read(CTRL, old_ctrl);
    case (variant)
      0: begin
        write   = 1;
        address = WALK_LIMIT;
        value   = old_limit[3:0] == 4'd2 ? 32'h8 : 32'h2;
      end
      1: begin
        write   = 1;
        address = CTRL;
        value   = 32'h2;
      end
      default: begin
        write   = 0;
        address = ELEMENTS_OUT;
        value   = 32'h0;
      end
    endcase
    l2.check_limit = 0;
    fork
      apb.access(write, address, value, 4'hf, data, error, aborted);
      begin
        real delay;
        delay = (offset + $urandom_range(999) / 1000.0) * period_ns;
        wait (apb_psel);
        #(delay);
        if (kind != 1) begin
          rst_n = 1'b0;
          // New level-0 tables while the page-walk cache still holds pointers to the old ones
          if (source.spaces.size() > 0) begin
            int page;
            page = source.random_page_of(0);
            void'(tables.move_leaf_table(source.spaces[0].root, source.pages[page].vpn));
          end
        end
        if (kind != 0) begin
          apb_rst_n     = 1'b0;
          intake_closed = 0;
        end
        #(RESET_NS);
        rst_n     = 1'b1;
        apb_rst_n = 1'b1;
      end
    join

    // First APB access right after the reset ends
    if (kind != 0) begin
      reg_check(CTRL, 32'h3, 32'h3);
      reg_check(WALK_LIMIT, 32'h8, 32'hf);
    end else begin
      if (write && !aborted && !error)
        reg_check(address, value, address == CTRL ? 32'h3 : 32'hf);
      else if (write)
        reg_check(address, address == CTRL ? old_ctrl : old_limit, address == CTRL ? 32'h3 : 32'hf);
    end
    if (aborted && kind == 0)
      fail("register transfer lost during a clk reset");

    reg_read(CTRL, data);
    if (!data[0]) begin
      intake_closed = 1;
      wait_cycles(400);
      intake_on();
    end
    reg_read(WALK_LIMIT, data);
    if (kind == 0 && data[3:0] < 8) begin
      l2.limit       = data[3:0];
      l2.check_limit = 1;
    end
    wait_intake_open();
    wait_cycles($urandom_range(300, 100));
  endtask

  task automatic reset_sweep(int kind);
    int length;
    for (int space = 0; space < 2; space++) begin
      void'(source.add_space(12'h400 + 12'(space)));
      source.add_pages(space, 12, 10, 10);
    end
    l2.delay_max = 20;
    start_block();
    latency_probe(0);
    measure_crossing(length);
    $display("NOTE a CTRL write takes %0d clk cycles from PSEL to PREADY", length);
    traffic_on    = 1;
    ready_percent = 90;
    for (int offset = 0; offset <= length + 2; offset++) begin
      wait_cycles($urandom_range(60, 20));
      reset_during_transfer(kind, offset);
    end
    l2.check_limit = 0;
    set_walk_limit(8);
    finish_traffic();
    check_counters();
  endtask

  task automatic test_reset_clk();
    reset_sweep(0);
  endtask

  // Besides the sweep, an APB reset must return the clk-domain copies of
  // WALK_LIMIT and CTRL to their reset values.
  task automatic test_reset_apb();
    int          fresh;
    logic [35:0] vpn [8];
    reset_sweep(1);
    fresh = source.add_space(12'h4f0);
    source.add_pages(fresh, 16, 0, 0);
    l2.delay_min = 40;
    l2.delay_max = 60;
    set_walk_limit(1);
    reg_write(CTRL, 32'h2);
    intake_closed = 1;
    send(source.single_page_beat(0, source.space_page(0, 0), 1'b0, 1'b1, 1'b1));
    wait_cycles(100);
    pulse_apb_reset();
    l2.most_busy = 0;
    for (int i = 0; i < 8; i++)
      vpn[i] = source.space_page(fresh, i);
    send(source.page_beat(fresh, vpn, 8'hff, 1'b0, 1'b1, 1'b1));
    drain();
    if (l2.most_busy < 2)
      fail("WALK_LIMIT of 1 still held in the clk domain after an APB reset");
    check_counters();
  endtask

  task automatic test_reset_both();
    reset_sweep(2);
  endtask

  // ==========================================================================
  // cases: beats and expected results written by the reference model
  // ==========================================================================
  logic [63:0] case_memory [0:65535];
  logic [63:0] case_beat   [0:16383];

  task automatic test_cases();
    int          words;
    int          probe;
    logic [63:0] header;
    logic [63:0] lane_word;
    beat_t       beat;

    $readmemh("tests/cases/pwb_cases_memory.hex", case_memory);
    $readmemh("tests/cases/pwb_cases_beats.hex", case_beat);
    $readmemh("tests/cases/pwb_cases_expected.hex", case_expected);
    words = int'(case_memory[0]);
    for (int i = 0; i < words; i++) begin
      tables.pte_poke(case_memory[1 + 3 * i][51:0], case_memory[2 + 3 * i]);
      tables.table_level[case_memory[1 + 3 * i][51:12]] = int'(case_memory[3 + 3 * i][7:4]);
      if (case_memory[3 + 3 * i][0])
        tables.pte_error[case_memory[1 + 3 * i][51:0]] = 1;
    end
    case_beats = int'(case_beat[0]);
    if (case_beats == 0 || int'(case_expected[0]) != case_beats)
      fail("cases files are empty or disagree");

    probe = source.add_space(12'hfff);
    source.add_pages(probe, 8, 0, 0);
    start_block();
    latency_probe(probe);

    l2.delay_max     = 30;
    l2.ready_percent = 80;
    ready_percent    = 85;
    gap_percent      = 5;
    next_case_number = 0;
    for (int number = 0; number < case_beats; number++) begin
      header = case_beat[1 + 9 * number];
      if (header[63]) begin
        drain();
        flush_tables();
      end
      beat.asid          = header[11:0];
      beat.root          = header[51:12];
      beat.user          = header[52];
      beat.sum           = header[53];
      beat.mxr           = header[54];
      beat.element_valid = header[62:55];
      for (int lane = 0; lane < LANES; lane++) begin
        lane_word              = case_beat[2 + 9 * number + lane];
        beat.va[lane]          = lane_word[47:0];
        beat.index[lane]       = lane_word[58:48];
        beat.tag[lane]         = lane_word[61:59];
        beat.first_fault[lane] = lane_word[62];
        beat.last[lane]        = lane_word[63];
      end
      send(beat);
    end
    drain();
    next_case_number = -1;
    check_counters();
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  task automatic run_test();
    $display("NOTE run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":    test_workload();
      "random":      test_random();
      "first_fault": test_first_fault();
      "backpressure": test_backpressure();
      "flush":       test_flush();
      "capacity":    test_capacity();
      "l2":          test_l2();
      "apb":         test_apb();
      "reset_clk":   test_reset_clk();
      "reset_apb":   test_reset_apb();
      "reset_both":  test_reset_both();
      "cases":       test_cases();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
