// ==========================================================================
// pwb_park_ram.sv  -  one lane of park queue storage
// ==========================================================================

module pwb_park_ram
  import pwb_pkg::*;
(
  input  logic                   wclk,
  input  logic                   rclk,
  input  logic                   write_enable,
  input  logic [PARK_ADDR_W-1:0] write_address,
  input  logic [PARK_RAM_W-1:0]  write_data,
  input  logic                   read_enable,
  input  logic [PARK_ADDR_W-1:0] read_address,
  output logic [PARK_RAM_W-1:0]  read_data
);

  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .rclk      (rclk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({PARK_RAM_W{1'b1}}),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
