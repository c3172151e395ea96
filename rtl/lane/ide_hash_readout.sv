// ============================================================================
// ide_hash_readout.sv  partial-hash read port, four 32-bit beats
// ============================================================================

// A read waits while a step to the same entry or partial is in progress,
// and an epoch bank read waits a cycle for a step's own read. The word is
// then held and shifted out, bits [31:0] first.

module ide_hash_readout (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              hash_req,
  input  logic              hash_kind,
  input  logic [4:0]        hash_addr,

  // ingress partials
  input  logic [1:0][127:0] ingress_partial,
  input  logic              ingress_busy,
  input  logic              ingress_parity,

  // epoch bank
  output logic [4:0]        check_addr,
  input  logic              check_busy,
  input  logic              entry_port_busy,
  output logic              entry_read,
  input  logic [137:0]      entry_data,

  output logic              hash_valid,
  output logic [31:0]       hash_data,
  output logic [8:0]        hash_count,
  output logic              hash_poison
);

  logic         request;
  logic         request_kind;
  logic [4:0]   request_addr;
  logic         partial_load;
  logic         entry_loading;
  logic         beat_first;
  logic [1:0]   beat;
  logic [127:0] word;
  logic [8:0]   word_count;
  logic         word_poison;

  assign check_addr   = request_addr;
  assign partial_load = request && request_kind
                     && !(ingress_busy && ingress_parity == request_addr[0]);
  assign entry_read   = request && !request_kind && !check_busy && !entry_port_busy;

  // request and beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request       <= 1'b0;
      entry_loading <= 1'b0;
      hash_valid    <= 1'b0;
      beat          <= 2'd0;
    end else begin
      if (hash_req) begin
        request <= 1'b1;
      end else if (partial_load || entry_read) begin
        request <= 1'b0;
      end

      entry_loading <= entry_read;

      if (partial_load || entry_loading) begin
        hash_valid <= 1'b1;
        beat       <= 2'd0;
      end else if (hash_valid) begin
        hash_valid <= beat != 2'd3;
        beat       <= beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hash_req) begin
      request_kind <= hash_kind;
      request_addr <= hash_addr;
    end
  end

  // held word
  always_ff @(posedge clk) begin
    if (partial_load) begin
      word        <= ingress_partial[request_addr[0]];
      word_count  <= 9'd0;
      word_poison <= 1'b0;
    end else if (entry_loading) begin
      word        <= entry_data[127:0];
      word_count  <= entry_data[136:128];
      word_poison <= entry_data[137];
    end else if (hash_valid) begin
      word        <= word >> 32;
    end
  end

  // outputs are zero outside a read
  assign beat_first  = hash_valid && beat == 2'd0;
  assign hash_data   = word[31:0] & {32{hash_valid}};
  assign hash_count  = word_count & {9{beat_first}};
  assign hash_poison = word_poison & beat_first;

  // one read at a time, the next request from the last beat on
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!ide_check_pkg::reset_seen || !(hash_req && (request || entry_loading || (hash_valid && beat != 2'd3))));
    end
  end

endmodule
