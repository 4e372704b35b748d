# Release 3.0 sources: the patched copy of release 2.1 with the grade's
# testbench patch on top. rtl/, eco/, compact_lp/ and the copy of release 2.1
# stay as they are.

FAST_DIR ?= build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PATCHES := $(wildcard fast/tb.patch)
fast_source_key = $(call content_key,$(ECO_RELEASED) $(ECO_PATCHES) eco/source.mk $(COMPACT_LP_PATCHES) \
	compact_lp/source.mk $(FAST_PATCHES) fast/source.mk)

.PHONY: fast-source
fast-source: compact-lp-source
	@$(MAKE) --no-print-directory $(FAST_SRC)/key.$(fast_source_key)

# a patch that does not apply exactly stops the build
$(FAST_SRC)/key.%:
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r $(COMPACT_LP_SRC)/rtl $(COMPACT_LP_SRC)/tb $(COMPACT_LP_SRC)/constraints $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do \
		patch -d $(FAST_SRC) -p1 --forward --no-backup-if-mismatch --fuzz=0 -s < $$patch || exit 1; done
	! find $(FAST_SRC) -name '*.rej' | grep -q .
	touch $@
