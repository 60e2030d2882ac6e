// Original and mutant bank bus on the same inputs, compared in the cycle that uses a read word
module bank_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_write,
  input  logic [8:0]  sweep_address,
  input  logic        read_request,
  input  logic [10:0] read_index,
  input  logic        write_request,
  input  logic [10:0] write_index,
  input  logic [63:0] write_word,
  output logic        bad
);
  logic [63:0] read_gold, read_mutant;
  logic [5:0]  used_q;

  bcl_lane_bank_bus u_gold (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .sweep_write(sweep_write), .sweep_address(sweep_address),
    .read_request(read_request), .read_index(read_index), .write_request(write_request),
    .write_index(write_index), .write_word(write_word), .read_word(read_gold)
  );
  bcl_lane_bank_bus_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .sweep_write(sweep_write), .sweep_address(sweep_address),
    .read_request(read_request), .read_index(read_index), .write_request(write_request),
    .write_index(write_index), .write_word(write_word), .read_word(read_mutant)
  );

  // In the lane a read issues only after the sweep, and a reset drops the reads under way
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_q <= '0;
    end else begin
      used_q <= {used_q[4:0], read_request & !sweep_write};
    end
  end

  assign bad = used_q[5] && (read_gold != read_mutant);
endmodule
