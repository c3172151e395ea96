// ============================================================================
// ide_bank_32x138.sv  32-word bank on three 32x46 macros
// ============================================================================

// Maintenance addresses run over 128 words for the large banks. This bank
// takes part only in the first 32 of them, in either direction.

module ide_bank_32x138 (
  input  logic         clk,

  // datapath
  input  logic         read,
  input  logic [4:0]   read_addr,
  input  logic         write,
  input  logic [4:0]   write_addr,
  input  logic [137:0] write_data,
  output logic [137:0] read_data,

  // bank clear and memory BIST
  input  logic         maintenance_select,
  input  logic         maintenance_read,
  input  logic         maintenance_write,
  input  logic [6:0]   maintenance_addr,
  input  logic         maintenance_pattern,
  input  logic         clear,
  output logic [137:0] raw_data
);

  logic         maintenance_here;
  logic         macro_read;
  logic [4:0]   macro_read_addr;
  logic         macro_write;
  logic [4:0]   macro_write_addr;
  logic [137:0] macro_write_data;

  assign maintenance_here = maintenance_addr[6:5] == 2'd0;

  // port owner
  assign macro_read       = maintenance_select ? maintenance_read  && maintenance_here : read;
  assign macro_read_addr  = maintenance_select ? maintenance_addr[4:0] : read_addr;
  assign macro_write      = maintenance_select ? maintenance_write && maintenance_here : write;
  assign macro_write_addr = maintenance_select ? maintenance_addr[4:0] : write_addr;
  assign macro_write_data = maintenance_select ? {138{maintenance_pattern}} : write_data;

  // macros
  for (genvar part = 0; part < 3; part++) begin : g_macro
    fakeregfile_32x46 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .raddr_in  (macro_read_addr),
      .waddr_in  (macro_write_addr),
      .wdata_in  (macro_write_data[46 * part +: 46]),
      .wmask_in  ({46{1'b1}}),
      .wen_in    (macro_write),
      .ren_in    (macro_read),
      .rdata_out (raw_data[46 * part +: 46])
    );
  end

  // read force after the BIST tap
  assign read_data = raw_data & {138{!clear}};

endmodule
