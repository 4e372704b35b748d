# Tool command of release 2.1's layout reports. compact_lp/layout.mk names
# only the steps.

# $(call compact_lp_report,SCRIPT,LOG): one of the project's reports, read in OpenROAD
compact_lp_report = PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit -no_splash -threads 2 $(1) > $(2) 2>&1 \
	|| { grep -v 'STA-1212' $(2) | tail -n 5; exit 1; }
