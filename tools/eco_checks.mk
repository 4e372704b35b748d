# Tool commands of the own checks on the ECO layout. eco/checks.mk names only
# the steps.

# $(call eco_layout_check,SCRIPT): one of the project's own layout checks, read in OpenROAD
eco_layout_check = PLATFORM_DIR=$(PLATFORM_DIR) openroad -threads 1 -exit -no_init $(1)

# the layout proof of the ECO takes each library clock gate as the enable of its registers
eco_equiv_settings = EQUIV_LAYOUT_CLOCK_GATES=as_enables
