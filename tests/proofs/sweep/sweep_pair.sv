module sweep_pair (
  input  logic clk,
  input  logic rst_n,
  output logic ok
);
  logic       write_gold, write_mutant, done_gold, done_mutant;
  logic [8:0] address_gold, address_mutant;

  bcl_lane_sweep u_gold (
    .clk(clk), .rst_n(rst_n), .sweep_write(write_gold), .sweep_address(address_gold), .init_done(done_gold)
  );
  bcl_lane_sweep_mutant u_mutant (
    .clk(clk), .rst_n(rst_n), .sweep_write(write_mutant), .sweep_address(address_mutant), .init_done(done_mutant)
  );

  // Same cycles, and the mutant's address is the original's with bit 2 flipped on even addresses
  assign ok = (done_gold == done_mutant) && (write_gold == write_mutant)
              && (address_mutant == (address_gold ^ {6'b0, ~address_gold[0], 2'b0}));
endmodule
