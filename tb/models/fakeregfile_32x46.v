// ============================================================================
// fakeregfile_32x46.v  behavioural model of the kit's 32 x 46 register file
// ============================================================================

// One read port and one write port. A read returns the word as it was
// before a write at the same edge, and the read data hold while ren_in is
// low. Defining FAKEREGFILE_32X46_STUCK_BIT plants a stuck-at-1 bit in every
// word of every instance, for the memory BIST failure test. Every write
// also keeps the census in ide_bank_census_pkg up to date.

module fakeregfile_32x46 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire [4:0]  raddr_in,
  input  wire [4:0]  waddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  output reg  [45:0] rdata_out
);

  import ide_bank_census_pkg::adjust_occupied;

`ifdef FAKEREGFILE_32X46_STUCK_BIT
  localparam [45:0] STUCK_MASK = 46'd1 << `FAKEREGFILE_32X46_STUCK_BIT;
`else
  localparam [45:0] STUCK_MASK = 46'd0;
`endif

  reg [45:0] memory   [0:31];
  reg        occupied [0:31];
  reg [45:0] written;
  integer    word;

  // census, every word counts until its first write
  initial begin
    for (int entry = 0; entry < 32; entry++)
      occupied[entry] = 1'b1;
    adjust_occupied(32);
  end

  // write, an unknown enable or address spoils the whole array
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (word = 0; word < 32; word = word + 1) begin
        memory[word] <= {46{1'bx}};
        if (!occupied[word])
          adjust_occupied(1);
        occupied[word] = 1'b1;
      end
    end else if (wen_in) begin
      written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      memory[waddr_in] <= written;
      if (occupied[waddr_in] && written === 46'd0)
        adjust_occupied(-1);
      if (!occupied[waddr_in] && written !== 46'd0)
        adjust_occupied(1);
      occupied[waddr_in] = written !== 46'd0;
    end
  end

  // read
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx)) begin
      rdata_out <= {46{1'bx}};
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in] | STUCK_MASK;
    end
  end

endmodule
