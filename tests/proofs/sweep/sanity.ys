read_verilog -sv rtl/lane/bcl_lane_sweep.sv
read_verilog -sv tests/proofs/sweep/sweep_mutant.sv
read_verilog -sv tests/proofs/sweep/sweep_pair.sv
hierarchy -top sweep_pair
proc
flatten
async2sync
opt_clean

# Plain equality of the addresses: must fail in the base case
sat -tempinduct -maxsteps 1 -prove u_gold.sweep_address u_mutant.sweep_address -set-init-zero -verify -show-inputs -show-outputs
