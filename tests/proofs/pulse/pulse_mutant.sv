// Mutant 1: info.base[1] stuck at 0 where base_next keeps the stored base (bcl_lane_pulse.sv line 79)
// Pulse state machine and outputs: forms the new state word, the feature record and the counting pulses.
// The record is copied for one more window while the classifier works, then the state machine runs in the
// PHASE_RECORD cycle; the state word goes onto the bank bus in the following PHASE_WRITEBACK cycle.
module bcl_lane_pulse_mutant
  import bcl_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  phase,
  // Record and its classification
  input  logic        record_valid,
  input  logic [11:0] record_lifetime,
  input  fit_result_t record_result,
  input  logic [2:0]  best,
  input  logic [1:0]  dye,
  input  logic [7:0]  margin,
  // Write-back
  output logic        write_request,
  output logic [10:0] write_index,
  output logic [63:0] write_word,
  // Feature record
  output logic        ft_valid,
  output logic        ft_dim,
  output logic [2:0]  ft_class,
  output logic [4:0]  ft_region,
  output logic [11:0] ft_lifetime,
  output logic [11:0] ft_intensity,
  // Counting pulses
  output logic        st_unconverged,
  output logic        st_clamped,
  output logic        st_dim
);

  // Record, second window
  logic        waiting_valid_q;
  logic [11:0] waiting_lifetime_q;
  fit_result_t waiting_q;
  logic        waiting_clk;

  bcl_clock_gate u_waiting_gate (
    .clk      (clk),
    .enable   (phase == PHASE_RECORD),
    .scan_en  (scan_en),
    .gated_clk(waiting_clk)
  );

  always_ff @(posedge waiting_clk) begin
    waiting_lifetime_q <= record_lifetime;
    waiting_q          <= record_result;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_valid_q <= 1'b0;
    end else if (phase == PHASE_RECORD) begin
      waiting_valid_q <= record_valid;
    end
  end

  // State machine
  frame_context_t info;
  logic           in_pulse_next;
  logic [8:0]     length_next;
  logic [1:0]     base_next;
  logic [7:0]     margin_next;

  assign info = waiting_q.info;

  logic unused_info;
  assign unused_info = info.parity ^ info.cset;

  always_comb begin
    in_pulse_next = info.in_pulse;
    length_next   = info.length;
    base_next     = info.base;
    margin_next   = info.margin;
    if (!info.in_pulse) begin
      base_next = {1'b0, info.base[0]};
      if (info.start_ok && (best != 3'd4)) begin
        in_pulse_next = 1'b1;
        length_next   = 9'd1;
        base_next     = dye;
        margin_next   = margin;
      end
    end else if (info.end_low) begin
      in_pulse_next = 1'b0;
      length_next   = 9'd0;
      base_next     = 2'd0;
      margin_next   = 8'd0;
    end else begin
      if (info.length != 9'd511) begin
        length_next = info.length + 9'd1;
      end
      if (margin > info.margin) begin
        base_next   = dye;
        margin_next = margin;
      end
    end
  end

  // Write-back and feature registers
  logic done;
  logic output_clk;
  logic write_valid_q;

  assign done = (phase == PHASE_RECORD) && waiting_valid_q;

  bcl_clock_gate u_output_gate (
    .clk      (clk),
    .enable   (done),
    .scan_en  (scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    write_index  <= info.index;
    write_word   <= {margin_next, base_next, in_pulse_next, length_next, waiting_q.ratio[15:4], info.counts};
    ft_dim       <= info.dim;
    ft_class     <= best;
    ft_region    <= info.index[10:6];
    ft_lifetime  <= waiting_lifetime_q;
    ft_intensity <= 12'(info.intensity);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q  <= 1'b0;
      ft_valid       <= 1'b0;
      st_unconverged <= 1'b0;
      st_clamped     <= 1'b0;
      st_dim         <= 1'b0;
    end else begin
      if (phase == PHASE_RECORD) begin
        write_valid_q <= waiting_valid_q;
      end
      ft_valid       <= done;
      st_unconverged <= done && !waiting_q.done;
      st_clamped     <= done && waiting_q.clamped;
      st_dim         <= done && info.dim;
    end
  end

  assign write_request = write_valid_q && (phase == PHASE_WRITEBACK);

endmodule
