// ==========================================================================
// pwb_tb_apb.sv  -  APB4 master for the register tests
// ==========================================================================

module pwb_tb_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  output logic [2:0]  apb_pprot,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int WAIT_LIMIT = 4000;

  int error_count = 0;
  int in_reset    = 0;
  int accesses    = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 10)
      $display("ERROR %0t apb: %s", $time, message);
  endfunction

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    apb_pprot   = '0;
  end

  // ------------------------------------------------------------------------
  // Port closed in reset
  // ------------------------------------------------------------------------
  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      in_reset++;
      if (in_reset >= 4 && apb_pready)
        fail("apb_pready high in reset");
    end else begin
      in_reset = 0;
    end
  end

  // ------------------------------------------------------------------------
  // Ready only in an access phase
  // ------------------------------------------------------------------------
  always @(posedge apb_clk) begin
    if (apb_rst_n && apb_pready && !(apb_psel && apb_penable))
      fail("apb_pready high outside an access phase");
  end

  // ------------------------------------------------------------------------
  // Transfers
  // ------------------------------------------------------------------------
  // One process runs every transfer, and callers queue a request and wait
  // for it, because Verilator inlines a task at each of its call sites.
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } request_t;

  request_t    requests [$];
  int          issued    = 0;
  int          completed = 0;
  logic [31:0] result_data;
  bit          result_error;
  bit          result_aborted;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [3:0] strobe, output logic [31:0] read_data,
                        output bit error, output bit aborted);
    int ticket;
    ticket = issued;
    issued++;
    requests.push_back('{write, address, data, strobe});
    wait (completed > ticket);
    read_data = result_data;
    error     = result_error;
    aborted   = result_aborted;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    bit          aborted;
    access(1'b1, address, data, 4'hf, ignored, error, aborted);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    access(1'b0, address, 32'd0, 4'h0, data, error, aborted);
  endtask

  // Inputs change 1 ns after the apb_clk edge, because Verilator makes a
  // non-blocking assignment in an initial block blocking.  An APB reset
  // during the transfer drops PSEL and reports it aborted, as the
  // interconnect would.
  initial begin
    request_t request;
    int       waited;
    forever begin
      @(posedge apb_clk);
      if (requests.size() > 0) begin
        request        = requests.pop_front();
        waited         = 0;
        result_aborted = 0;
        result_error   = 0;
        result_data    = '0;
        #1.0;
        apb_psel    = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite  = request.write;
        apb_paddr   = request.address;
        apb_pwdata  = request.data;
        apb_pstrb   = request.strobe;
        apb_pprot   = 3'($urandom);
        @(posedge apb_clk);
        if (!apb_rst_n) begin
          result_aborted = 1;
        end else begin
          #1.0;
          apb_penable = 1'b1;
          forever begin
            @(posedge apb_clk);
            if (!apb_rst_n) begin
              result_aborted = 1;
              break;
            end
            if (apb_pready) begin
              result_data  = apb_prdata;
              result_error = apb_pslverr;
              break;
            end
            waited++;
            if (waited > WAIT_LIMIT) begin
              fail($sformatf("transfer to %h never completed", request.address));
              result_aborted = 1;
              break;
            end
          end
        end
        accesses++;
        completed++;
        #1.0;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwdata  = $urandom;
        apb_paddr   = 12'($urandom);
      end
    end
  end

endmodule
