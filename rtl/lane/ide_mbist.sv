// ============================================================================
// ide_mbist.sv  March C- memory BIST of the lane's macros
// ============================================================================

// Every element visits one address per cycle. A read and a write of the
// same address share the cycle, and the macro returns the word from before
// the write. The 32-word macros follow only the first 32 addresses. Read
// data are compared in the cycle after the read, and a mismatch reaches
// the fail flag one cycle later.

module ide_mbist #(
  parameter int WIDE_MACROS   = 4,
  parameter int NARROW_MACROS = 6
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           start,

  // maintenance port of every bank
  output logic                           test_read,
  output logic                           test_write,
  output logic [6:0]                     test_addr,
  output logic                           test_pattern,

  // raw read data, before the read force
  input  logic [WIDE_MACROS-1:0][63:0]   wide_data,
  input  logic [NARROW_MACROS-1:0][45:0] narrow_data,

  output logic                           done,
  output logic                           fail
);

  // elements: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic                                 running;
  logic [2:0]                           element;
  logic                                 descending;
  logic                                 element_end;
  logic                                 compare;
  logic                                 compare_narrow;
  logic                                 expect_one;
  logic [WIDE_MACROS+NARROW_MACROS-1:0] mismatch;
  logic [1:0]                           drain;

  assign descending   = element == 3'd3 || element == 3'd4;
  assign element_end  = descending ? test_addr == 7'd0 : test_addr == 7'd127;
  assign test_read    = running && element != 3'd0;
  assign test_write   = running && element != ELEMENT_LAST;
  assign test_pattern = element[0];

  // address and element
  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      running   <= 1'b0;
      element   <= 3'd0;
      test_addr <= 7'd0;
      drain     <= 2'd0;
      done      <= 1'b0;
    end else if (!running && !done && drain == 2'd0) begin
      running <= 1'b1;
    end else if (running) begin
      if (element_end) begin
        running   <= element != ELEMENT_LAST;
        drain     <= (element == ELEMENT_LAST) ? 2'd2 : 2'd0;
        element   <= element + 3'd1;
        test_addr <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
      end else begin
        test_addr <= descending ? test_addr - 7'd1 : test_addr + 7'd1;
      end
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
      done  <= drain == 2'd1;
    end
  end

  // compare a cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      compare <= 1'b0;
    end else begin
      compare <= test_read;
    end
  end

  always_ff @(posedge clk) begin
    compare_narrow <= test_addr[6:5] == 2'd0;
    expect_one     <= !element[0];
  end

  for (genvar macro = 0; macro < WIDE_MACROS; macro++) begin : g_wide
    always_ff @(posedge clk) begin
      mismatch[macro] <= compare && (expect_one ? !(&wide_data[macro]) : |wide_data[macro]);
    end
  end

  for (genvar macro = 0; macro < NARROW_MACROS; macro++) begin : g_narrow
    always_ff @(posedge clk) begin
      mismatch[WIDE_MACROS + macro] <= compare && compare_narrow
                          && (expect_one ? !(&narrow_data[macro]) : |narrow_data[macro]);
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      fail <= 1'b0;
    end else if (|mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
