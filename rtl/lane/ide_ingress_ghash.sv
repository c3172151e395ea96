// ============================================================================
// ide_ingress_ghash.sv  ingress accumulator, two partials by epoch parity
// ============================================================================

// A = A * Hin^8 ^ X by Horner's rule, 16 bits of A per cycle, highest
// powers first. The step inputs come from the lane input register, which
// holds them until the next slot, 14 cycles on. The digit is registered a
// cycle ahead, the first one from the slot port, to keep the slice
// multiplexer out of the multiplier path.

module ide_ingress_ghash (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              slot_valid,
  input  logic              slot_parity,

  input  logic              step,
  input  logic              step_first,
  input  logic              step_parity,
  input  logic [127:0]      text,
  input  logic [127:0]      hash_key,

  output logic [1:0][127:0] partial,
  output logic              busy
);

  logic         running;
  logic [2:0]   digit_index;
  logic [2:0]   next_index;
  logic [127:0] partial_selected;
  logic [15:0]  digit_arriving;
  logic [15:0]  digit;
  logic [127:0] accumulator;
  logic [127:0] product;
  logic [127:0] product_sum;

  // slice 0 holds x^112 to x^127
  assign next_index       = running ? digit_index + 3'd1 : 3'd1;
  assign partial_selected = partial[step_parity];
  assign digit_arriving   = slot_parity ? partial[1][15:0] : partial[0][15:0];
  assign accumulator      = running ? product_sum : '0;

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      digit <= digit_arriving;
    end else begin
      digit <= partial_selected[16 * next_index +: 16];
    end
  end

  ide_ghash_digit_step #(
    .DIGIT (16),
    .SHIFT (16)
  ) u_digit_step (
    .digit       (digit),
    .operand     (hash_key),
    .accumulator (accumulator),
    .result      (product)
  );

  always_ff @(posedge clk) begin
    product_sum <= product;
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      digit_index <= 3'd0;
    end else if (step && !step_first) begin
      running     <= 1'b1;
      digit_index <= 3'd1;
    end else if (running) begin
      running     <= digit_index != 3'd7;
      digit_index <= digit_index + 3'd1;
    end
  end

  // partials
  always_ff @(posedge clk) begin
    if (step && step_first) begin
      partial[step_parity] <= text;
    end else if (running && digit_index == 3'd7) begin
      partial[step_parity] <= product ^ text;
    end
  end

  assign busy = step || running;

endmodule
