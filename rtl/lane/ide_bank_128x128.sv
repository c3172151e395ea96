// ============================================================================
// ide_bank_128x128.sv  128-word key bank on two 128x64 macros
// ============================================================================

module ide_bank_128x128 (
  input  logic         clk,

  // datapath
  input  logic         read,
  input  logic [6:0]   read_addr,
  input  logic         write,
  input  logic [6:0]   write_addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,

  // bank clear and memory BIST
  input  logic         maintenance_select,
  input  logic         maintenance_read,
  input  logic         maintenance_write,
  input  logic [6:0]   maintenance_addr,
  input  logic         maintenance_pattern,
  input  logic         clear,
  output logic [127:0] raw_data
);

  logic         macro_read;
  logic [6:0]   macro_read_addr;
  logic         macro_write;
  logic [6:0]   macro_write_addr;
  logic [127:0] macro_write_data;

  // port owner
  assign macro_read       = maintenance_select ? maintenance_read  : read;
  assign macro_read_addr  = maintenance_select ? maintenance_addr  : read_addr;
  assign macro_write      = maintenance_select ? maintenance_write : write;
  assign macro_write_addr = maintenance_select ? maintenance_addr  : write_addr;
  assign macro_write_data = maintenance_select ? {128{maintenance_pattern}} : write_data;

  // macros
  for (genvar half = 0; half < 2; half++) begin : g_macro
    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .raddr_in  (macro_read_addr),
      .waddr_in  (macro_write_addr),
      .wdata_in  (macro_write_data[64 * half +: 64]),
      .wmask_in  ({64{1'b1}}),
      .wen_in    (macro_write),
      .ren_in    (macro_read),
      .rdata_out (raw_data[64 * half +: 64])
    );
  end

  // read force after the BIST tap
  assign read_data = raw_data & {128{!clear}};

endmodule
