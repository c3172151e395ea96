// ============================================================================
// ide_lane_key_registers.sv  ingress round key 0 and Hin^8, both sets
// ============================================================================

// Key-zone flops: no scan, asynchronous clear.

module ide_lane_key_registers (
  input  logic         clk,
  input  logic         key_clear,

  input  logic         write,
  input  logic         write_set,
  input  logic         write_hash_key,
  input  logic [127:0] write_data,

  input  logic         read_set,
  output logic [127:0] round_key,
  output logic [127:0] hash_key
);

  logic [1:0][127:0] round_key_set;
  logic [1:0][127:0] hash_key_set;

  always_ff @(posedge clk or posedge key_clear) begin
    if (key_clear) begin
      round_key_set <= '0;
      hash_key_set  <= '0;
    end else if (write) begin
      if (write_hash_key) begin
        hash_key_set[write_set] <= write_data;
      end else begin
        round_key_set[write_set] <= write_data;
      end
    end
  end

  assign round_key = round_key_set[read_set];
  assign hash_key  = hash_key_set[read_set];

endmodule
