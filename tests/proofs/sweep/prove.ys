read_verilog -sv rtl/lane/bcl_lane_sweep.sv
read_verilog -sv tests/proofs/sweep/sweep_mutant.sv
read_verilog -sv tests/proofs/sweep/sweep_pair.sv
hierarchy -top sweep_pair
proc
flatten
async2sync
opt_clean

sat -tempinduct -maxsteps 1 -prove ok 1 -set-init-zero -verify -show-inputs -show-outputs
