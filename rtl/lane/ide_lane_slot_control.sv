// ============================================================================
// ide_lane_slot_control.sv  round-unit phase allocation and round sequencing
// ============================================================================

// A block holds one phase of one round unit, the slot numbered
// 2 * unit + phase, where a phase is the value of the cycle toggle in the
// block's whitening cycle. The round step counts cycles from whitening and
// is odd whenever the block is in stage 1. The step counter is released at
// step 27, so the next block of the same phase can whiten while the last
// round and the result of the previous one are still in flight.

module ide_lane_slot_control #(
  parameter int ROUND_UNITS = 1,
  parameter int SLOTS       = 2 * ROUND_UNITS
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        slot_valid,

  // start of a block, the cycle before whitening
  output logic                        start_now,
  output logic                        start_late,

  // per-slot loads from the input register
  output logic [SLOTS-1:0]            load_schedule,
  output logic [SLOTS-1:0]            load_text,

  // stage control per unit, round 1 a cycle ahead
  output logic [ROUND_UNITS-1:0]      first_round_next,
  output logic [ROUND_UNITS-1:0]      last_round,

  // round key read of the stage-1 block per unit
  output logic [ROUND_UNITS-1:0]      read_valid,
  output logic [ROUND_UNITS-1:0][4:0] read_step,
  output logic [ROUND_UNITS-1:0]      read_phase,

  // result of a unit, and the phase it belongs to
  output logic [ROUND_UNITS-1:0]      finish,
  output logic                        finish_phase
);

  localparam logic [4:0] STEP_RELEASE = 5'd27;

  logic                   phase;
  logic                   pending;
  logic [SLOTS-1:0]       busy;
  logic [SLOTS-1:0][4:0]  step;
  logic [ROUND_UNITS-1:0] free;
  logic [SLOTS-1:0]       late_slot;
  logic [SLOTS-1:0]       start_slot;

  // phase of a block starting now
  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_free
    assign free[unit] = !busy[2 * unit + !phase] || step[2 * unit + !phase] == STEP_RELEASE;
  end

  // A second unit is taken only by a held slot that finds both phases of
  // every lower unit busy.
  always_comb begin
    late_slot = '0;
    for (int unit = ROUND_UNITS - 1; unit >= 0; unit--) begin
      if (free[unit]) begin
        late_slot    = '0;
        late_slot[2 * unit + !phase] = 1'b1;
      end
    end
  end

  assign start_now  = slot_valid && free[0] && !pending;
  assign start_late = pending && |free;

  always_comb begin
    start_slot = '0;
    if (start_now) begin
      start_slot[int'(!phase)] = 1'b1;
    end else if (start_late) begin
      start_slot = late_slot;
    end
  end

  // phase, held slot and step counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= 1'b0;
      pending       <= 1'b0;
      busy          <= '0;
      step          <= '0;
      load_schedule <= '0;
      load_text     <= '0;
    end else begin
      phase         <= !phase;
      pending       <= slot_valid && !start_now;
      load_schedule <= start_slot;
      load_text     <= load_schedule;

      for (int slot = 0; slot < SLOTS; slot++) begin
        if (start_slot[slot]) begin
          busy[slot] <= 1'b1;
          step[slot] <= 5'd0;
        end else if (busy[slot]) begin
          busy[slot] <= step[slot] != STEP_RELEASE;
          step[slot] <= step[slot] + 5'd1;
        end
      end
    end
  end

  // Stage controls are decoded from the block a cycle ahead, because they
  // fan out to every bit of the engines.
  for (genvar unit = 0; unit < ROUND_UNITS; unit++) begin : g_unit
    logic       stage_busy;
    logic [4:0] stage_step;
    logic       whiten_busy;
    logic [4:0] whiten_step;

    assign stage_busy  = busy[2 * unit + !phase];
    assign stage_step  = step[2 * unit + !phase];
    assign whiten_busy = busy[2 * unit + phase];
    assign whiten_step = step[2 * unit + phase];

    assign first_round_next[unit] = whiten_busy && whiten_step == 5'd0;
    assign read_valid[unit]       = stage_busy;
    assign read_step[unit]        = stage_step;
    assign read_phase[unit]       = !phase;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_round[unit] <= 1'b0;
        finish[unit]     <= 1'b0;
      end else begin
        last_round[unit] <= stage_busy && stage_step == STEP_RELEASE;
        finish[unit]     <= last_round[unit];
      end
    end
  end

  // The block finishing in a cycle is in stage-1 position, so its phase is
  // the opposite of the toggle.
  assign finish_phase = !phase;

  // slot spacing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!ide_check_pkg::reset_seen || !pending || start_late);
      assert (!ide_check_pkg::reset_seen || !(pending && slot_valid));
    end
  end

endmodule
