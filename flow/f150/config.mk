# Synthesis settings of the 150 MHz grade: release 1.0's, with the grade's clock and
# optimization across module boundaries

include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export SDC_FILE = $(PROJECT_DIR)/flow/f150/synth.sdc

# Propagate constants and unused ports across the kept modules, so that no gate is left with a
# tied input where one module's constant output meets another's logic
export SYNTH_OPT_HIER = 1
