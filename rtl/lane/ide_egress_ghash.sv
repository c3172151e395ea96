// ============================================================================
// ide_egress_ghash.sv  egress accumulator, epoch bank read-modify-write
// ============================================================================

// P = P * Hs^4 ^ X, 32 bits of P per cycle, lowest powers first, with P
// shifted up by a digit and Hs^4 multiplied by x^32 after each digit. The sum starts at X, which is taken
// from the lane output register within four cycles of the step, before the
// next slot result can replace it. Hs^4 is read from pair B in the first
// cycle that the egress engine leaves the port free, at most two cycles
// late.
//
// A step reads its entry in the cycle after the port, so the previous step
// (seven cycles earlier) may not have written it yet. The previous result
// stays in the sum register until the new step loads its own start value,
// and a step to the same entry takes it from there.

module ide_egress_ghash (
  input  logic         clk,
  input  logic         key_clk,
  input  logic         key_clear,
  input  logic         rst_n,
  input  logic         bank_clear,

  // step
  input  logic         step_valid,
  input  logic [4:0]   step_addr,
  input  logic [3:0]   step_sched,
  input  logic         step_own,
  input  logic         step_first,
  input  logic         step_poison,
  input  logic [127:0] text,

  // Hs^4 read on pair B
  input  logic         power_port_busy,
  output logic         power_read,
  output logic [3:0]   power_sched,
  input  logic [127:0] power_data,

  // epoch bank
  output logic         entry_read,
  output logic [4:0]   entry_read_addr,
  input  logic [137:0] entry_data,
  output logic         entry_write,
  output logic [4:0]   entry_write_addr,
  output logic [137:0] entry_write_data,

  // entry with a step in progress
  input  logic [4:0]   check_addr,
  output logic         check_busy
);

  function automatic logic [127:0] multiply_x32(input logic [127:0] value);
    logic [159:0] wide;
    logic [127:0] folded;
    wide = '0;
    for (int i = 0; i < 128; i++) begin
      wide[i + 32] = value[127 - i];
    end
    folded = wide[127:0];
    for (int m = 0; m < 32; m++) begin
      folded[m]     = folded[m]     ^ wide[128 + m];
      folded[m + 1] = folded[m + 1] ^ wide[128 + m];
      folded[m + 2] = folded[m + 2] ^ wide[128 + m];
      folded[m + 7] = folded[m + 7] ^ wide[128 + m];
    end
    for (int i = 0; i < 128; i++) begin
      multiply_x32[127 - i] = folded[i];
    end
  endfunction

  logic         pending;
  logic [4:0]   pending_addr;
  logic [3:0]   pending_sched;
  logic         pending_own;
  logic         pending_first;
  logic         pending_poison;
  logic         read_due;
  logic         entry_loading;
  logic         power_loading;
  logic         write_pending;
  logic         result_valid;
  logic [4:0]   result_addr;
  logic [8:0]   result_count;
  logic         result_poison;
  logic         running;
  logic [1:0]   digit_index;
  logic         write_due;
  logic         bypass;
  logic [127:0] source_partial;
  logic [8:0]   source_count;
  logic         source_poison;
  logic [127:0] operand;
  logic [127:0] power;
  logic [127:0] sum;
  logic [127:0] product;

  // step register and reads
  assign power_read      = pending && !power_port_busy;
  assign power_sched     = pending_sched;
  assign entry_read      = read_due;
  assign entry_read_addr = pending_addr;

  always_ff @(posedge clk) begin
    if (step_valid) begin
      pending_addr   <= step_addr;
      pending_sched  <= step_sched;
      pending_own    <= step_own;
      pending_first  <= step_first;
      pending_poison <= step_poison;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      read_due      <= 1'b0;
      entry_loading <= 1'b0;
      power_loading <= 1'b0;
    end else begin
      pending       <= step_valid || (pending && !power_read);
      read_due      <= step_valid;
      entry_loading <= read_due;
      power_loading <= power_read;
    end
  end

  // entry load, through the bypass for a repeated entry
  assign bypass         = result_valid && result_addr == pending_addr;
  assign source_partial = bypass ? sum           : entry_data[127:0];
  assign source_count   = bypass ? result_count  : entry_data[136:128];
  assign source_poison  = bypass ? result_poison : entry_data[137];

  always_ff @(posedge clk) begin
    if (entry_loading) begin
      operand <= pending_first ? '0 : source_partial;
    end else if (running) begin
      operand <= operand << 32;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_loading) begin
      result_addr   <= pending_addr;
      result_count  <= (pending_first ? 9'd0 : source_count) + 9'd1;
      result_poison <= (pending_first ? 1'b0 : source_poison) | pending_poison;
    end
  end

  // multiply
  ide_ghash_digit_step #(
    .DIGIT (32),
    .SHIFT (0)
  ) u_digit_step (
    .digit       (operand[127:96]),
    .operand     (power),
    .accumulator (sum),
    .result      (product)
  );

  always_ff @(posedge clk) begin
    if (power_loading) begin
      sum <= pending_own ? text : '0;
    end else if (running) begin
      sum <= product;
    end
  end

  // Hs^4 is key material, so it lives in key-zone flops
  always_ff @(posedge key_clk or posedge key_clear) begin
    if (key_clear) begin
      power <= '0;
    end else if (power_loading) begin
      power <= power_data;
    end else if (running) begin
      power <= multiply_x32(power);
    end
  end

  // sequence and write back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running       <= 1'b0;
      digit_index   <= 2'd0;
      write_due     <= 1'b0;
      write_pending <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      if (power_loading) begin
        running     <= 1'b1;
        digit_index <= 2'd0;
      end else if (running) begin
        running     <= digit_index != 2'd3;
        digit_index <= digit_index + 2'd1;
      end

      write_due <= running && digit_index == 2'd3;

      if (entry_loading) begin
        write_pending <= 1'b1;
      end else if (write_due) begin
        write_pending <= 1'b0;
      end

      if (bank_clear) begin
        result_valid <= 1'b0;
      end else if (entry_loading) begin
        result_valid <= 1'b1;
      end
    end
  end

  assign entry_write      = write_due;
  assign entry_write_addr = result_addr;
  assign entry_write_data = {result_poison, result_count, sum};

  assign check_busy = ((pending || read_due || entry_loading) && pending_addr == check_addr)
                   || (write_pending && result_addr == check_addr);

  // steps at least seven cycles apart
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!ide_check_pkg::reset_seen || !(step_valid && (pending || read_due || entry_loading)));
    end
  end

endmodule
