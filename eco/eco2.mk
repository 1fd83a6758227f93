# Release 1.4: the limit flag, made in the metal layers alone on release 1.3's
# final database
#
# The patches are applied to a copy of the RTL, testbench and model in the
# ECO's folder. A target eco2-NAME runs the target NAME of the Makefile on that
# folder and copy (ECO_MODE).

ECO_BUILD = build/$(TOP)_eco2
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.v)))
ECO_BENCH = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(wildcard tb/*.sv))
ECO_VARS = ECO_MODE=1 BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" BENCH="$(ECO_BENCH)" BENCH_INC=$(ECO_SRC)/tb \
	MODEL_DIR=$(ECO_SRC)/model

.PHONY: eco2-src eco2-bench

ifndef ECO_MODE

# Patched copy
$(ECO_SRC)/patched: $(wildcard rtl/*.v tb/* model/*.py) $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco2-src: $(ECO_SRC)/patched

# The ECO's testbench through the sign-off command, as CI runs it
eco2-bench: $(ECO_SRC)/patched
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench -j $(THREADS) --out build/signoff/eco2_bench

eco2-%: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory $(ECO_VARS) $*

endif
