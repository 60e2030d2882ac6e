// Event counters of the register map, 32 bits, wrapping.
// Each cycle's increments are registered before they are added, because the count pulses are
// decoded from frame control, FIFO and lane status logic that leaves no time for a 16-bit carry in
// the same cycle. A counter therefore shows an event one clk cycle after it; a clear also drops
// the increments registered in its cycles, so the counts are those of the unregistered design.
module bcl_top_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             count_frame,
  input  logic             count_beat,
  input  logic             count_call,
  input  logic             count_short,
  input  logic             count_overrun,
  input  logic             count_stall,
  input  logic [3:0]       lane_unconverged,
  input  logic [3:0]       lane_clamped,
  input  logic [3:0]       lane_dim,
  input  logic [3:0]       lane_short_pulse,
  // FRAMES, BEATS, CALLS, SHORT_FRAMES, OVERRUN, STALLS, UNCONVERGED, CLAMPED, DIM, SHORT_PULSES
  output logic [9:0][31:0] counters
);

  function automatic logic [2:0] ones(input logic [3:0] pulses);
    ones = 3'(pulses[0]) + 3'(pulses[1]) + 3'(pulses[2]) + 3'(pulses[3]);
  endfunction

  logic [9:0][2:0]  increment;
  logic [9:0][2:0]  increment_q;
  logic [9:0][15:0] low_q;
  logic [9:0]       carry_q;
  logic [9:0][15:0] high_q;

  assign increment[0] = 3'(count_frame);
  assign increment[1] = 3'(count_beat);
  assign increment[2] = 3'(count_call);
  assign increment[3] = 3'(count_short);
  assign increment[4] = 3'(count_overrun);
  assign increment[5] = 3'(count_stall);
  assign increment[6] = ones(lane_unconverged);
  assign increment[7] = ones(lane_clamped);
  assign increment[8] = ones(lane_dim);
  assign increment[9] = ones(lane_short_pulse);

  // Registered carry between the halves: the registered increment ripples through the low 16 bits
  // only, and the high half adds the carry of the cycle before from registers. The high half is read
  // with its pending carry added, so that the value stays exact in every cycle.
  logic [9:0][16:0] low_sum;
  logic [9:0][15:0] high_value;

  always_comb begin
    for (int index = 0; index < 10; index++) begin
      low_sum[index]    = 17'(low_q[index]) + 17'(increment_q[index]);
      high_value[index] = high_q[index] + 16'(carry_q[index]);
      counters[index]   = {high_value[index], low_q[index]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_q <= '0;
      low_q       <= '0;
      carry_q     <= '0;
      high_q      <= '0;
    end else begin
      for (int index = 0; index < 10; index++) begin
        increment_q[index] <= clear ? 3'd0 : increment[index];
        low_q[index]       <= clear ? 16'd0 : low_sum[index][15:0];
        carry_q[index]     <= clear ? 1'b0 : low_sum[index][16];
        high_q[index]      <= clear ? 16'd0 : high_value[index];
      end
    end
  end

endmodule
