# Tool commands of the own checks on the ECO layout. eco/checks.mk names only
# the steps.

# $(call eco_layout_check,SCRIPT): one of the project's own layout checks, read in OpenROAD
eco_layout_check = PLATFORM_DIR=$(PLATFORM_DIR) openroad -threads 1 -exit -no_init $(1)
