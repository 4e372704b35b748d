# Release 2.1 sources: the patched copy of release 1.1 with a second RTL
# patch on top. rtl/, eco/ and the copy of release 1.1 stay as they are.

COMPACT_LP_DIR ?= build/compact_lp
COMPACT_LP_SRC := $(COMPACT_LP_DIR)/src
COMPACT_LP_PATCHES := compact_lp/rtl.patch
compact_lp_source_key = $(call content_key,$(ECO_RELEASED) $(ECO_PATCHES) eco/source.mk $(COMPACT_LP_PATCHES) compact_lp/source.mk)

.PHONY: compact-lp-source
compact-lp-source: eco-source
	@$(MAKE) --no-print-directory $(COMPACT_LP_SRC)/key.$(compact_lp_source_key)

# a patch that does not apply exactly stops the build
$(COMPACT_LP_SRC)/key.%:
	rm -rf $(COMPACT_LP_SRC)
	mkdir -p $(COMPACT_LP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/constraints $(COMPACT_LP_SRC)/
	for patch in $(COMPACT_LP_PATCHES); do \
		patch -d $(COMPACT_LP_SRC) -p1 --forward --no-backup-if-mismatch --fuzz=0 -s < $$patch || exit 1; done
	! find $(COMPACT_LP_SRC) -name '*.rej' | grep -q .
	touch $@
