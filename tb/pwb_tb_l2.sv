// ==========================================================================
// pwb_tb_l2.sv  -  L2 walker port model with out-of-order responses
// ==========================================================================

module pwb_tb_l2
  import pwb_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic        l2_req_valid,
  output logic        l2_req_ready,
  input  logic [51:0] l2_req_addr,
  input  logic [2:0]  l2_req_id,
  output logic        l2_rsp_valid,
  input  logic        l2_rsp_ready,
  output logic [63:0] l2_rsp_data,
  output logic [2:0]  l2_rsp_id,
  output logic        l2_rsp_error
);

  // ------------------------------------------------------------------------
  // Settings written by the test
  // ------------------------------------------------------------------------
  int  ready_percent = 100;
  int  delay_min     = 2;
  int  delay_max     = 6;
  int  limit         = 8;
  bit  check_limit   = 0;
  bit  check_rewalk  = 1;
  bit  table_full    = 0;
  int  epoch         = 0;

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------
  typedef struct {
    logic [2:0]  id;
    logic [63:0] data;
    logic        error;
    longint      due;
  } response_t;

  response_t   queue [$];
  response_t   current;
  bit          presenting  = 0;
  bit          busy [8]    = '{default: 0};
  int          leaf_epoch [logic [51:0]];
  int          out_of_reset = 0;
  int          in_reset     = 0;
  int          error_count  = 0;
  longint      reads        = 0;
  longint      leaf_reads   = 0;
  int          most_busy    = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 10)
      $display("ERROR %0t l2: %s", $time, message);
  endfunction

  function automatic int busy_count();
    int count;
    count = 0;
    foreach (busy[i])
      count += busy[i];
    return count;
  endfunction

  // The bench calls this when a flush starts or ends and at a reset
  function automatic void new_epoch();
    epoch++;
  endfunction

  // ------------------------------------------------------------------------
  // Port
  // ------------------------------------------------------------------------
  initial begin
    l2_req_ready = 1'b0;
    l2_rsp_valid = 1'b0;
    l2_rsp_data  = '0;
    l2_rsp_id    = '0;
    l2_rsp_error = 1'b0;
  end

  always @(posedge clk) begin
    response_t response;
    int        pick;
    int        due_count;

    // Reset of the L2 side goes with rst_n
    if (!rst_n) begin
      in_reset++;
      out_of_reset = 0;
      queue.delete();
      presenting = 0;
      foreach (busy[i])
        busy[i] = 0;
      leaf_epoch.delete();
      if (in_reset >= 4 && (l2_req_valid || l2_rsp_ready))
        fail("l2_req_valid or l2_rsp_ready high in reset");
      l2_rsp_valid <= 1'b0;
      l2_req_ready <= ($urandom_range(99) < ready_percent);
    end else begin
      in_reset = 0;
      out_of_reset++;

      if (out_of_reset > 6 && !l2_rsp_ready)
        fail("l2_rsp_ready low out of reset");

      // Response taken
      if (l2_rsp_valid && presenting && l2_rsp_ready) begin
        busy[current.id] = 0;
        presenting       = 0;
      end

      // Request taken
      if (l2_req_valid && l2_req_ready) begin
        reads++;
        if (busy[l2_req_id])
          fail($sformatf("second outstanding read on id %0d", l2_req_id));
        if (l2_req_addr[2:0] != 3'd0)
          fail($sformatf("unaligned PTE read %h", l2_req_addr));
        if (!tables.table_level.exists(l2_req_addr[51:12])) begin
          fail($sformatf("read %h outside the page tables", l2_req_addr));
        end else if (tables.table_level[l2_req_addr[51:12]] == 0) begin
          leaf_reads++;
          if (check_rewalk && !table_full && epoch % 2 == 0 && leaf_epoch.exists(l2_req_addr) &&
              leaf_epoch[l2_req_addr] == epoch)
            fail($sformatf("page walked twice, leaf PTE %h", l2_req_addr));
          leaf_epoch[l2_req_addr] = epoch;
        end
        busy[l2_req_id] = 1;
        response.id     = l2_req_id;
        response.data   = tables.pte_now(l2_req_addr);
        response.error  = tables.pte_error.exists(l2_req_addr);
        response.due    = cycle + longint'($urandom_range(delay_max, delay_min));
        queue.push_back(response);
        if (busy_count() > most_busy)
          most_busy = busy_count();
        if (check_limit && busy_count() > limit)
          fail($sformatf("%0d reads outstanding with WALK_LIMIT %0d", busy_count(), limit));
      end

      // Next response, any due one
      if (!presenting) begin
        due_count = 0;
        foreach (queue[i])
          if (queue[i].due <= cycle)
            due_count++;
        if (due_count > 0) begin
          pick = $urandom_range(due_count - 1);
          foreach (queue[i]) begin
            if (queue[i].due <= cycle) begin
              if (pick == 0) begin
                current = queue[i];
                queue.delete(i);
                break;
              end
              pick--;
            end
          end
          presenting = 1;
        end
      end
      if (presenting) begin
        l2_rsp_valid <= 1'b1;
        l2_rsp_id    <= current.id;
        l2_rsp_data  <= current.data;
        l2_rsp_error <= current.error;
      end else begin
        l2_rsp_valid <= 1'b0;
        l2_rsp_id    <= 3'($urandom);
        l2_rsp_data  <= {$urandom, $urandom};
        l2_rsp_error <= 1'($urandom);
      end
      l2_req_ready <= ($urandom_range(99) < ready_percent);
    end
  end

endmodule
