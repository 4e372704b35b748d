# Release 1.1 sources: copies of the released rtl/, tb/ and constraints/ with
# the ECO's patches applied. The released folders are never edited, so the
# release 1.0 build stays as it was.

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_RELEASED := $(RTL) $(SDC) $(sort $(wildcard tb/*.sv tb/models/*))
eco_source_key = $(call content_key,$(ECO_RELEASED) $(ECO_PATCHES) eco/source.mk)

.PHONY: eco-source
eco-source:
	@$(MAKE) --no-print-directory $(ECO_SRC)/key.$(eco_source_key)

# a patch that does not apply exactly stops the build
$(ECO_SRC)/key.%:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --fuzz=0 -s < $$patch || exit 1; done
	! find $(ECO_SRC) -name '*.rej' | grep -q .
	touch $@
