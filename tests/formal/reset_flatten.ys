# Flatten the core-reset mutant for the reset-value checks
read_slang @RELEASE_DEFINES@ --top rcor_mutant sg13g2_slgcp_1.sv sram_free.sv rcor_sync.sv rcor_reset_sync.sv rcor_clock_gate.sv rcor_bank.sv rcor_twiddle.sv rcor_lane.sv rcor_formatter.sv rcor_sequencer.sv rcor_crossbar.sv rcor_peak.sv rcor_result.sv rcor_regs.sv rcor_cdc.sv rcor_m97.sv
hierarchy -top rcor_mutant
proc
memory
flatten
opt_clean
write_json rcor_m97_flat.json
