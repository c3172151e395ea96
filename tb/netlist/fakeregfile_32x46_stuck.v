// ============================================================================
// fakeregfile_32x46_stuck.v  32x46 register file with a stuck bit
// ============================================================================

// Stands in for tb/models/fakeregfile_32x46.v in the memory BIST failure
// run. The instance whose path ends in +stuck_macro reads bit +stuck_bit of
// every word as +stuck_value. Backslashes and spaces of escaped names are
// ignored and a slash counts as a dot, so one name serves the synthesized
// and the flat netlists.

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

  reg [45:0] memory [0:31];
  reg [45:0] stuck_mask;
  reg [45:0] stuck_ones;
  string     here;
  string     target;
  integer    bit_index;
  integer    value;
  integer    word;

  // path without escapes
  function automatic string plain_path(input string path);
    string result;
    result = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == "/")
        result = {result, "."};
      else if (path[index] != "\\" && path[index] != " ")
        result = $sformatf("%s%c", result, path[index]);
    end
    return result;
  endfunction

  // Stuck bit of this instance. The variables are the module's own,
  // because a block with its own declarations adds a scope to %m.
  initial begin
    stuck_mask = {46{1'b0}};
    stuck_ones = {46{1'b0}};
    here       = plain_path($sformatf("%m"));
    if ($value$plusargs("stuck_macro=%s", target) && $value$plusargs("stuck_bit=%d", bit_index)) begin
      if (!$value$plusargs("stuck_value=%d", value))
        value = 1;
      target = plain_path(target);
      if (target.len() <= here.len() && here.substr(here.len() - target.len(), here.len() - 1) == target) begin
        stuck_mask[bit_index] = 1'b1;
        stuck_ones[bit_index] = value[0];
        $display("NOTE bit %0d of %s reads as %0d", bit_index, here, value[0]);
      end
    end
  end

  // write, an unknown enable or address spoils the whole array
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (word = 0; word < 32; word = word + 1) begin
        memory[word] <= {46{1'bx}};
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx)) begin
      rdata_out <= {46{1'bx}};
    end else if (ren_in) begin
      rdata_out <= (memory[raddr_in] & ~stuck_mask) | stuck_ones;
    end
  end

endmodule
