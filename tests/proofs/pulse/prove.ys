# Original
read_verilog tests/proofs/cells.v
read_slang --top bcl_lane_pulse --single-unit rtl/common/bcl_clock_gate.sv rtl/lane/bcl_lane_pkg.sv rtl/lane/bcl_lane_pulse.sv
hierarchy -top bcl_lane_pulse
proc
flatten
async2sync
opt_clean
rename bcl_lane_pulse gold
design -stash gold

# Mutant 1
read_verilog tests/proofs/cells.v
read_slang --top bcl_lane_pulse_mutant --single-unit rtl/common/bcl_clock_gate.sv rtl/lane/bcl_lane_pkg.sv tests/proofs/pulse/pulse_mutant.sv
hierarchy -top bcl_lane_pulse_mutant
proc
flatten
async2sync
opt_clean
rename bcl_lane_pulse_mutant mutant

# Miter
design -copy-from gold -as gold gold
miter -equiv -flatten -make_outputs gold mutant miter
hierarchy -top miter

# A record enters the waiting register at step 1, and the output registers are compared at step 3.
# In record_result, info takes bits 95:18, so info.in_pulse is bit 39 and info.base bits 29:28.

# Any record: must differ
sat -falsify -seq 3 -set-init-zero -prove trigger 0 -prove-skip 2 -show-ports miter

# Record in a pulse
sat -verify -seq 3 -set-init-zero -set-at 1 in_record_result[39] 1 -prove trigger 0 -prove-skip 2 miter

# Record out of a pulse, base 0
sat -verify -seq 3 -set-init-zero -set-at 1 in_record_result[29:28] 2'b00 -prove trigger 0 -prove-skip 2 miter

# Original writes base 0 out of a pulse
sat -verify -seq 3 -set-init-zero -set-at 1 in_record_result[39] 1 -set-at 3 gold_write_word[53] 0 -prove gold_write_word[55:54] 2'b00 -prove-skip 2 miter
sat -verify -seq 3 -set-init-zero -set-at 1 in_record_result[29:28] 2'b00 -set-at 3 gold_write_word[53] 0 -prove gold_write_word[55:54] 2'b00 -prove-skip 2 miter
