# Kit SRAM models, functional view
set sram_models $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
yosys read_verilog -DFUNCTIONAL -DUNIT_DELAY= $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# Bank bus pair, bank 2 of the mutant on PROOF_SRAM
yosys read_verilog tests/proofs/cells.v
yosys read_slang -j 1 --top bank_pair --single-unit rtl/common/bcl_clock_gate.sv rtl/common/bcl_sram_512x64.sv \
  $::env(PROOF_SRAM) rtl/lane/bcl_lane_pkg.sv rtl/lane/bcl_lane_bank_bus.sv tests/proofs/sram/bank_bus_mutant.sv \
  tests/proofs/sram/bank_pair.sv
yosys hierarchy -top bank_pair
yosys proc
yosys flatten
yosys opt_clean

# Memories to flip-flops
yosys memory_map
# Drop the output of opt, which lists every flip-flop enable that it adds (some 260,000 lines).
yosys tee -q opt -fast
yosys async2sync
yosys techmap
yosys tee -q opt -fast

# AIG from a start of zeros
yosys dffunmap
yosys aigmap
yosys setundef -zero -init
yosys opt_clean
yosys select -assert-none {t:$mem*} {t:$aldff} {t:$adff} {t:$_DFFE_*}
yosys stat
yosys write_aiger $::env(PROOF_AIG)
