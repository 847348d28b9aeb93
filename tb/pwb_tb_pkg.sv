// ==========================================================================
// pwb_tb_pkg.sv  -  page tables and translation for the testbench
// ==========================================================================

package pwb_tb_pkg;

  // ------------------------------------------------------------------------
  // Sizes and PTE bits
  // ------------------------------------------------------------------------
  // The bench cannot see ENTRIES, so it trusts the table to hold no more
  // distinct pages than the smallest legal size.
  localparam int LANES        = 8;
  localparam int LATENCY_MAX  = 12;
  localparam int SAFE_ENTRIES = 24;

  localparam int PTE_V = 0;
  localparam int PTE_R = 1;
  localparam int PTE_W = 2;
  localparam int PTE_X = 3;
  localparam int PTE_U = 4;
  localparam int PTE_A = 6;

  localparam logic [7:0] FLAGS_POINTER = 8'b0000_0001;
  localparam logic [7:0] FLAGS_R       = 8'b0100_0011;
  localparam logic [7:0] FLAGS_RX      = 8'b0100_1011;
  localparam logic [7:0] FLAGS_X       = 8'b0100_1001;
  localparam logic [7:0] FLAGS_RU      = 8'b0101_0011;
  localparam logic [7:0] FLAGS_XU      = 8'b0101_1001;
  localparam logic [7:0] FLAGS_RWXU    = 8'b0101_1111;

  // ------------------------------------------------------------------------
  // Beats and results
  // ------------------------------------------------------------------------
  typedef struct {
    logic [7:0]       element_valid;
    logic [7:0][47:0] va;
    logic [11:0]      asid;
    logic [7:0][10:0] index;
    logic [7:0][2:0]  tag;
    logic [7:0]       first_fault;
    logic [7:0]       last;
    logic [39:0]      root;
    logic             user;
    logic             sum;
    logic             mxr;
  } beat_t;

  typedef struct {
    beat_t  beat;
    longint accept_cycle;
    longint seen_cycle;
    longint window_start;
    int     low_version;
    int     high_version;
    int     epoch;
    bit     resident;
    int     case_number;
  } accepted_t;

  typedef struct packed {
    logic        fault;
    logic        r;
    logic        x;
    logic        u;
    logic [39:0] ppn;
  } walk_t;

  // Changes made while traffic runs are logged with a version number, so a
  // result can be checked against the memory as it was at any version.
  typedef struct {
    int          version;
    logic [51:0] address;
    logic [63:0] old_value;
  } change_t;

  typedef struct {
    logic [11:0] asid;
    logic [39:0] root;
  } space_t;

  typedef struct {
    int          space;
    logic [35:0] vpn;
  } page_t;

  typedef struct {
    bit          active;
    bit          first_fault;
    logic [10:0] next_index;
    int          remaining;
  } gather_t;

  // ==========================================================================
  // Page-table memory
  // ==========================================================================
  class page_tables;

    logic [63:0] pte_memory  [logic [51:0]];
    bit          pte_error   [logic [51:0]];
    int          table_level [logic [39:0]];
    change_t     change_log  [$];
    int          memory_version = 0;
    logic [39:0] next_table     = 40'h00_0010_0000;

    function void clear_memory();
      pte_memory.delete();
      pte_error.delete();
      table_level.delete();
      change_log.delete();
      memory_version = 0;
      next_table     = 40'h00_0010_0000;
    endfunction

    function logic [63:0] pte_at(logic [51:0] address, int version);
      foreach (change_log[i])
        if (change_log[i].version > version && change_log[i].address == address)
          return change_log[i].old_value;
      if (pte_memory.exists(address))
        return pte_memory[address];
      return 64'd0;
    endfunction

    function logic [63:0] pte_now(logic [51:0] address);
      return pte_at(address, memory_version);
    endfunction

    // Before traffic starts
    function void pte_poke(logic [51:0] address, logic [63:0] value);
      pte_memory[address] = value;
    endfunction

    // While traffic runs
    function void pte_change(logic [51:0] address, logic [63:0] value);
      change_t change;
      memory_version++;
      change.version   = memory_version;
      change.address   = address;
      change.old_value = pte_now(address);
      change_log.push_back(change);
      pte_memory[address] = value;
    endfunction

    // ------------------------------------------------------------------------
    // Table construction
    // ------------------------------------------------------------------------
    function logic [63:0] make_pte(logic [43:0] ppn, logic [7:0] flags);
      return {10'd0, ppn, 2'b00, flags};
    endfunction

    function logic [39:0] new_table(int level);
      logic [39:0] ppn;
      ppn = next_table;
      next_table++;
      table_level[ppn] = level;
      return ppn;
    endfunction

    function logic [51:0] pte_address(logic [39:0] table_ppn, logic [35:0] vpn, int level);
      return {table_ppn, vpn[9*level +: 9], 3'b000};
    endfunction

    function bit is_pointer(logic [63:0] pte);
      return pte[PTE_V] && !pte[PTE_R] && !pte[PTE_W] && !pte[PTE_X] && pte[63:54] == 0 &&
             table_level.exists(pte[49:10]);
    endfunction

    // Address of the PTE at leaf_level for vpn, creating pointer tables above it
    function logic [51:0] leaf_slot(logic [39:0] root, logic [35:0] vpn, int leaf_level);
      logic [39:0] table_ppn;
      logic [51:0] address;
      logic [63:0] pte;
      table_ppn = root;
      for (int level = 3; level > leaf_level; level--) begin
        address = pte_address(table_ppn, vpn, level);
        pte     = pte_now(address);
        if (is_pointer(pte)) begin
          table_ppn = pte[49:10];
        end else begin
          table_ppn = new_table(level - 1);
          pte_poke(address, make_pte({4'd0, table_ppn}, FLAGS_POINTER));
        end
      end
      return pte_address(table_ppn, vpn, leaf_level);
    endfunction

    function void map_page(logic [39:0] root, logic [35:0] vpn, int leaf_level, logic [63:0] leaf);
      pte_poke(leaf_slot(root, vpn, leaf_level), leaf);
    endfunction

    // Address of the last PTE that a walk of vpn reads
    function logic [51:0] final_slot(logic [39:0] root, logic [35:0] vpn, output int level);
      logic [39:0] table_ppn;
      logic [51:0] address;
      table_ppn = root;
      for (level = 3; level > 0; level--) begin
        address = pte_address(table_ppn, vpn, level);
        if (!is_pointer(pte_now(address)))
          return address;
        table_ppn = pte_now(address)[49:10];
      end
      level = 0;
      return pte_address(table_ppn, vpn, 0);
    endfunction

    // Move the level-0 table under vpn to a copy with other page numbers by
    // changing only the level-1 pointer.  Returns 0 when vpn has no level-0 table.
    function bit move_leaf_table(logic [39:0] root, logic [35:0] vpn);
      logic [39:0] table_ppn;
      logic [39:0] copy;
      logic [51:0] address;
      logic [63:0] pte;
      int          level;
      address = final_slot(root, vpn, level);
      if (level != 0)
        return 0;
      copy = new_table(0);
      for (int slot = 0; slot < 512; slot++) begin
        pte = pte_now({address[51:12], 9'(slot), 3'b000});
        if (pte[PTE_R] || pte[PTE_X])
          pte[49:10] = pte[49:10] ^ 40'h55_0000_0000;
        if (pte != 0)
          pte_poke({copy, 9'(slot), 3'b000}, pte);
        if (pte_error.exists({address[51:12], 9'(slot), 3'b000}))
          pte_error[{copy, 9'(slot), 3'b000}] = 1;
      end
      table_ppn = root;
      for (level = 3; level > 1; level--)
        table_ppn = pte_now(pte_address(table_ppn, vpn, level))[49:10];
      pte_change(pte_address(table_ppn, vpn, 1), make_pte({4'd0, copy}, FLAGS_POINTER));
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Translation
    // ------------------------------------------------------------------------
    function walk_t walk(logic [39:0] root, logic [35:0] vpn, int version);
      walk_t       result;
      logic [39:0] table_ppn;
      logic [51:0] address;
      logic [63:0] pte;
      logic [39:0] mask;
      result    = '0;
      table_ppn = root;
      for (int level = 3; level >= 0; level--) begin
        address = pte_address(table_ppn, vpn, level);
        pte     = pte_at(address, version);
        if (pte_error.exists(address) || pte[63:54] != 0 || pte[53:50] != 0 || !pte[PTE_V] ||
            (!pte[PTE_R] && pte[PTE_W])) begin
          result.fault = 1'b1;
          return result;
        end
        if (pte[PTE_R] || pte[PTE_X]) begin
          mask = (40'd1 << (9 * level)) - 40'd1;
          if (!pte[PTE_A] || (pte[49:10] & mask) != 0) begin
            result.fault = 1'b1;
            return result;
          end
          result.ppn = (pte[49:10] & ~mask) | ({4'd0, vpn} & mask);
          result.r   = pte[PTE_R];
          result.x   = pte[PTE_X];
          result.u   = pte[PTE_U];
          return result;
        end
        if (level == 0) begin
          result.fault = 1'b1;
          return result;
        end
        table_ppn = pte[49:10];
      end
      return result;
    endfunction

    function logic permission_fault(walk_t entry, logic user, logic sum, logic mxr);
      if (!(entry.r || (entry.x && mxr)))
        return 1'b1;
      if (user && !entry.u)
        return 1'b1;
      if (!user && entry.u && !sum)
        return 1'b1;
      return 1'b0;
    endfunction

    // {fault, pa} of one element
    function logic [52:0] element_result(logic [39:0] root, logic [47:0] va, logic user,
                                                   logic sum, logic mxr, int version);
      walk_t entry;
      entry = walk(root, va[47:12], version);
      if (entry.fault || permission_fault(entry, user, sum, mxr))
        return {1'b1, 52'd0};
      return {1'b0, entry.ppn, va[11:0]};
    endfunction

  endclass

  page_tables tables = new();

  // ==========================================================================
  // Address spaces, pages and gathers
  // ==========================================================================
  class traffic;
    space_t spaces [$];
    page_t  pages  [$];

    function int space_count();
      return spaces.size();
    endfunction

    function int add_space(logic [11:0] asid);
      space_t space;
      space.asid = asid;
      space.root = tables.new_table(3);
      spaces.push_back(space);
      return spaces.size() - 1;
    endfunction

    function logic [39:0] random_ppn();
      return {8'($urandom), $urandom};
    endfunction

    function logic [7:0] random_flags();
      logic [7:0] flags;
      flags        = 8'($urandom) | 8'b0100_0001;
      flags[PTE_R] = $urandom_range(99) < 80;
      if (!flags[PTE_R]) begin
        flags[PTE_W] = 1'b0;
        flags[PTE_X] = 1'b1;
      end
      flags[PTE_U] = $urandom_range(99) < 60;
      return flags;
    endfunction

    // Pages in a few clustered regions, so that page-walk-cache entries are shared
    function void add_pages(int space, int count, int fault_percent, int super_percent);
      logic [26:0] region [4];
      logic [35:0] vpn;
      logic [51:0] slot;
      logic [63:0] leaf;
      logic [39:0] ppn;
      int          level;
      int          kind;
      region[0] = 27'($urandom);
      region[1] = {region[0][26:9], 9'($urandom)};
      region[2] = {region[0][26:18], 18'($urandom)};
      region[3] = 27'($urandom);
      for (int i = 0; i < count; i++) begin
        vpn  = {region[$urandom_range(3)], 9'($urandom)};
        ppn  = random_ppn();
        leaf = tables.make_pte({4'd0, ppn}, random_flags());
        if ($urandom_range(99) < super_percent) begin
          level = $urandom_range(2, 1);
          if ($urandom_range(3) != 0)
            ppn = ppn & ~((40'd1 << (9 * level)) - 40'd1);
          tables.map_page(spaces[space].root, vpn, level, tables.make_pte({4'd0, ppn}, random_flags()));
        end else if ($urandom_range(99) < fault_percent) begin
          kind = $urandom_range(9);
          case (kind)
            0: tables.map_page(spaces[space].root, vpn, 0, leaf & ~64'h1);
            1: tables.map_page(spaces[space].root, vpn, 0, leaf & ~64'h40);
            2: tables.map_page(spaces[space].root, vpn, 0, tables.make_pte({4'd0, ppn}, 8'b0100_0101));
            3: tables.map_page(spaces[space].root, vpn, 0, leaf | (64'd1 << $urandom_range(63, 54)));
            4: tables.map_page(spaces[space].root, vpn, 0, leaf | (64'd1 << $urandom_range(53, 50)));
            5: tables.map_page(spaces[space].root, vpn, 0, tables.make_pte({4'd0, ppn}, FLAGS_POINTER));
            6: begin
              slot = tables.leaf_slot(spaces[space].root, vpn, 0);
              tables.pte_poke(slot, leaf);
              tables.pte_error[slot] = 1;
            end
            7: begin
              tables.map_page(spaces[space].root, vpn, 0, leaf);
              tables.pte_error[tables.pte_address(spaces[space].root, vpn, 3)] = ($urandom_range(7) == 0);
            end
            8: vpn = {27'($urandom), 9'($urandom)};
            default: tables.map_page(spaces[space].root, vpn, 0, tables.make_pte({4'd0, ppn}, 8'b0100_0111));
          endcase
        end else begin
          tables.map_page(spaces[space].root, vpn, 0, leaf);
        end
        pages.push_back('{space, vpn});
      end
    endfunction

    // --------------------------------------------------------------------------
    // Gathers
    // --------------------------------------------------------------------------

    gather_t gathers [8];
    int      ff_percent         = 30;
    int      gather_length_max  = 40;
    int      invalid_last       = 10;

    function int pick_tag();
      int active [$];
      int idle   [$];
      int tag;
      for (int t = 0; t < 8; t++) begin
        if (gathers[t].active)
          active.push_back(t);
        else
          idle.push_back(t);
      end
      if (idle.size() > 0 && (active.size() == 0 || $urandom_range(99) < 25)) begin
        tag                        = idle[$urandom_range(idle.size() - 1)];
        gathers[tag].active        = 1;
        gathers[tag].first_fault   = $urandom_range(99) < ff_percent;
        gathers[tag].next_index    = 11'($urandom_range(1000));
        gathers[tag].remaining     = $urandom_range(gather_length_max, 1);
        return tag;
      end
      return active[$urandom_range(active.size() - 1)];
    endfunction

    function beat_t assign_gathers(beat_t beat);
      int tag;
      for (int lane = 0; lane < LANES; lane++) begin
        beat.last[lane] = 1'b0;
        if (beat.element_valid[lane]) begin
          tag                     = pick_tag();
          beat.tag[lane]          = 3'(tag);
          beat.index[lane]        = gathers[tag].next_index;
          beat.first_fault[lane]  = gathers[tag].first_fault;
          gathers[tag].next_index = gathers[tag].next_index + 11'd1;
          gathers[tag].remaining--;
          if (gathers[tag].remaining == 0) begin
            beat.last[lane]     = 1'b1;
            gathers[tag].active = 0;
          end
        end else begin
          beat.tag[lane]         = 3'($urandom);
          beat.index[lane]       = 11'($urandom);
          beat.first_fault[lane] = 1'($urandom);
          tag                    = beat.tag[lane];
          if (gathers[tag].active && $urandom_range(99) < invalid_last) begin
            beat.last[lane]     = 1'b1;
            gathers[tag].active = 0;
          end
        end
      end
      return beat;
    endfunction

    // A beat without valid elements that ends every open gather
    function beat_t closing_beat();
      beat_t beat;
      beat = blank_beat(0);
      for (int t = 0; t < 8; t++) begin
        beat.tag[t] = 3'(t);
        if (gathers[t].active) begin
          beat.last[t]      = 1'b1;
          gathers[t].active = 0;
        end
      end
      return beat;
    endfunction

    function beat_t blank_beat(int space);
      beat_t beat;
      beat.element_valid = '0;
      beat.va            = '0;
      beat.index         = '0;
      beat.tag           = '0;
      beat.first_fault   = '0;
      beat.last          = '0;
      beat.asid          = spaces.size() > 0 ? spaces[space].asid : 12'd0;
      beat.root          = spaces.size() > 0 ? spaces[space].root : 40'd0;
      beat.user          = 1'b0;
      beat.sum           = 1'b0;
      beat.mxr           = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        beat.va[lane]    = {$urandom, 16'($urandom)};
        beat.index[lane] = 11'($urandom);
      end
      return beat;
    endfunction

    function beat_t random_beat(int space, int valid_percent, int distinct);
      beat_t       beat;
      int          choices [$];
      logic [35:0] chosen [8];
      foreach (pages[i])
        if (pages[i].space == space)
          choices.push_back(i);
      beat      = blank_beat(space);
      beat.user = $urandom_range(1);
      beat.sum  = $urandom_range(1);
      beat.mxr  = $urandom_range(99) < 30;
      for (int i = 0; i < 8; i++)
        chosen[i] = pages[choices[$urandom_range(choices.size() - 1)]].vpn;
      for (int lane = 0; lane < LANES; lane++) begin
        beat.element_valid[lane] = $urandom_range(99) < valid_percent;
        if (beat.element_valid[lane])
          beat.va[lane] = {chosen[$urandom_range(distinct - 1)], 12'($urandom)};
      end
      return assign_gathers(beat);
    endfunction

    // One beat of explicit pages, lane i on vpn[i], one gather per beat
    function beat_t page_beat(int space, logic [35:0] vpn [8], logic [7:0] valid,
                                        logic user, logic sum, logic mxr);
      beat_t beat;
      beat      = blank_beat(space);
      beat.user = user;
      beat.sum  = sum;
      beat.mxr  = mxr;
      beat.element_valid = valid;
      for (int lane = 0; lane < LANES; lane++)
        if (valid[lane])
          beat.va[lane] = {vpn[lane], 12'($urandom)};
      return assign_gathers(beat);
    endfunction

    function logic [35:0] space_page(int space, int number);
      int count;
      count = 0;
      foreach (pages[i]) begin
        if (pages[i].space == space) begin
          if (count == number)
            return pages[i].vpn;
          count++;
        end
      end
      return '0;
    endfunction

    function beat_t set_lane(beat_t beat, int lane, logic valid, logic [35:0] vpn,
                                       int index, int tag, logic first_fault, logic last);
      beat.element_valid[lane] = valid;
      if (valid)
        beat.va[lane] = {vpn, 12'($urandom)};
      beat.index[lane]       = 11'(index);
      beat.tag[lane]         = 3'(tag);
      beat.first_fault[lane] = first_fault;
      beat.last[lane]        = last;
      return beat;
    endfunction

    function beat_t mode_beat(int space, logic user, logic sum, logic mxr);
      beat_t beat;
      beat      = blank_beat(space);
      beat.user = user;
      beat.sum  = sum;
      beat.mxr  = mxr;
      for (int lane = 0; lane < LANES; lane++)
        beat.tag[lane] = 3'd7;
      return beat;
    endfunction

    // Eight lanes on one page, as one closed gather on tag 7
    function beat_t single_page_beat(int space, logic [35:0] vpn, logic user, logic sum, logic mxr);
      beat_t beat;
      beat = mode_beat(space, user, sum, mxr);
      for (int lane = 0; lane < LANES; lane++)
        beat = set_lane(beat, lane, 1'b1, vpn, lane, 7, 1'b0, lane == 7);
      return beat;
    endfunction

    function int random_page_of(int space);
      int choices [$];
      foreach (pages[i])
        if (pages[i].space == space)
          choices.push_back(i);
      return choices[$urandom_range(choices.size() - 1)];
    endfunction

  endclass

  traffic source = new();

endpackage
