# Tool command of the grade's own layout figures. fast/own_checks.mk names
# only the steps.

# $(call fast_gated_registers,DEF,LOG): register bits behind a gate on DEF
fast_gated_registers = DEF=$(1) PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash -threads 1 \
	scripts/gated_registers.tcl > $(2) 2>&1 || { tail -n 5 $(2); exit 1; }
