// ============================================================================
// ide_gf_mult.sv  pipelined Karatsuba GF(2^128) multiplier
// ============================================================================

// Ports use the GCM bit order (bit 127 is the coefficient of x^0). Inside,
// bit i is the coefficient of x^i. A multiply takes four steps, one 64x64
// product each, in the order A1*B1, A0*B1, A1*B0, A0*B0 of the 64-bit halves.
// The first stage forms a step's three 32x32 Karatsuba products, each from
// three 16x16 ones, and registers them. The second stage combines them and
// accumulates the step into the partial product, shifting it by x^64 before
// the B0 steps.
//
// Busy covers the four first-stage steps, and a new start may come in the
// cycle after the last one. Ending marks the last accumulation, and the
// product is valid only in the done cycle after it.

module ide_gf_mult (
  input  logic         group_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [127:0] multiplicand,
  input  logic [127:0] multiplier,
  output logic         busy,
  output logic         last,
  output logic         done,
  output logic [127:0] product
);

  logic         active;
  logic         ending;
  logic [1:0]   step;
  logic [127:0] operand;
  logic [127:0] digits;
  logic [1:0]   accumulate_step;
  logic [62:0]  high;
  logic [62:0]  low;
  logic [62:0]  middle;
  logic [127:0] partial;
  logic [127:0] partial_n;

  // ==========================================================================
  // Carry-less products
  // ==========================================================================

  function automatic logic [30:0] multiply_16(logic [15:0] u, logic [15:0] v);
    logic [30:0] r;

    r = '0;
    for (int i = 0; i < 16; i++) begin
      r = r ^ ({15'd0, u & {16{v[i]}}} << i);
    end
    return r;
  endfunction

  function automatic logic [62:0] multiply_32(logic [31:0] u, logic [31:0] v);
    logic [30:0] u1v1;
    logic [30:0] u0v0;
    logic [30:0] mixed;

    u1v1  = multiply_16(u[31:16], v[31:16]);
    u0v0  = multiply_16(u[15:0], v[15:0]);
    mixed = multiply_16(u[31:16] ^ u[15:0], v[31:16] ^ v[15:0]) ^ u1v1 ^ u0v0;
    return {u1v1, 32'd0} ^ {16'd0, mixed, 16'd0} ^ {32'd0, u0v0};
  endfunction

  // ==========================================================================
  // First stage: three 32x32 products of the step's 64-bit halves
  // ==========================================================================

  // The operand rotates by 64 every step and the multiplier shifts by 64
  // after step 1, so both halves in use are always the top ones.
  logic [63:0] x;
  logic [63:0] y;

  assign x = operand[127:64];
  assign y = digits[127:64];

  logic digits_clk;

  ide_register_gate u_digits_gate (
    .clk       (group_clk),
    .enable    (start || (active && (step == 2'd1))),
    .scan_en   (scan_en),
    .clk_gated (digits_clk)
  );

  always_ff @(posedge digits_clk) begin
    if (start) begin
      for (int i = 0; i < 128; i++) begin
        digits[i] <= multiplier[127 - i];
      end
    end else begin
      digits <= {digits[63:0], 64'd0};
    end
  end

  // Outside a multiply the operand turns and the products are formed
  // without use, which saves their hold multiplexers.
  always_ff @(posedge group_clk) begin
    if (start) begin
      for (int i = 0; i < 128; i++) begin
        operand[i] <= multiplicand[127 - i];
      end
    end else begin
      operand <= {operand[63:0], operand[127:64]};
    end

    high   <= multiply_32(x[63:32], y[63:32]);
    low    <= multiply_32(x[31:0], y[31:0]);
    middle <= multiply_32(x[63:32] ^ x[31:0], y[63:32] ^ y[31:0]);
  end

  // ==========================================================================
  // Second stage: accumulate the 127-bit step product
  // ==========================================================================

  logic [62:0]  mixed;
  logic [126:0] term;
  logic [127:0] added;
  logic [127:0] shifted;
  logic [127:0] folded;

  always_comb begin
    mixed = middle ^ high ^ low;
    term  = {high, 64'd0} ^ {32'd0, mixed, 32'd0} ^ {64'd0, low};
    added = partial ^ {1'b0, term};

    // steps 0 and 2 shift by x^64, and x^128 = x^7 + x^2 + x + 1 folds the
    // 64 overflow bits back below x^71
    shifted = (accumulate_step == 2'd0) ? {1'b0, term} : added;
    folded  = {shifted[63:0], 64'd0}
            ^ {64'd0, shifted[127:64]}
            ^ {63'd0, shifted[127:64], 1'b0}
            ^ {62'd0, shifted[127:64], 2'b0}
            ^ {57'd0, shifted[127:64], 7'b0};
  end

  // The product is read only in the done cycle, so the partial product
  // loads in every cycle. It is held inverted, so that the flops' inverted
  // outputs drive the product port.
  always_ff @(posedge group_clk) begin
    partial_n <= ~(accumulate_step[0] ? added : folded);
  end

  assign partial = ~partial_n;

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge group_clk) begin
    if (!core_rst_n) begin
      active          <= 1'b0;
      step            <= 2'd0;
      accumulate_step <= 2'd0;
      ending          <= 1'b0;
      done            <= 1'b0;
    end else begin
      accumulate_step <= step;
      ending          <= last;
      done            <= ending;

      if (start) begin
        active <= 1'b1;
        step   <= 2'd0;
      end else if (active) begin
        step <= step + 2'd1;
        if (step == 2'd3) begin
          active <= 1'b0;
        end
      end
    end
  end

  assign busy = active;
  assign last = active & (step == 2'd3);

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      product[i] = partial[127 - i];
    end
  end

endmodule
