# Release 3.1: release 3.0 with the handshake reset mend (fast31/rtl.patch)
# and its test (fast31/tb.patch), synthesized and laid out anew by the
# grade's flow and settings in a build folder of its own. Every target of
# release 3.0 runs on it under the same name with fast31- in front, for
# example make fast31, make fast31-signoff and make fast31-checks. The gated
# register count compares it with release 3.0, whose layout make fast
# builds, and the power table with release 2.1's recorded parts, as release
# 3.0's does.

FAST31_DIR ?= build/fast31
FAST31_PATCHES := fast/tb.patch fast31/rtl.patch $(wildcard fast31/tb.patch)
FAST31_SYNTH_PATCHES := fast/tb.patch fast31/rtl.patch

fast31_make = $(MAKE) --no-print-directory FAST_DIR=$(FAST31_DIR) FAST_PATCHES="$(FAST31_PATCHES)" \
	FAST_SYNTH_PATCHES="$(FAST31_SYNTH_PATCHES)" FAST_VARIANT=flow/fast31.tcl FAST_DESIGN=fast31/design.json \
	FAST_BENCH_DESIGN=fast31/design.json FAST_SIGNOFF_CONFIG=signoff/im2c_fast31.toml FAST_RELEASE=3.1 \
	FAST_REFERENCE_FLOW=$(FAST_DIR) FAST_REFERENCE_RELEASE=3.0 FAST_PICTURE=doc/im2c_fast31_routed.png

.PHONY: fast31

fast31:
	$(fast31_make) fast

fast31-%:
	$(fast31_make) fast-$*
include tools/fast31_bench.mk
