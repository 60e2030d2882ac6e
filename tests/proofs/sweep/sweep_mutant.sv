// Mutant 18: address_q[2] inverted at its output (bcl_lane_sweep.sv line 12)
// Initial sweep: after reset, writes the initial state word to one address of all four banks per cycle
module bcl_lane_sweep_mutant (
  input  logic       clk,
  input  logic       rst_n,
  output logic       sweep_write,
  output logic [8:0] sweep_address,
  output logic       init_done
);

  logic [8:0] address_q;
  logic [8:0] address_seen;
  assign address_seen = address_q ^ 9'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      address_q <= address_seen + 9'd1;
      init_done <= (address_seen == 9'd511);
    end
  end

  assign sweep_write   = !init_done;
  assign sweep_address = address_seen;

endmodule
