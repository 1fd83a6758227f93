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
	MODEL_DIR=$(ECO_SRC)/model SPARES_USED=$(ECO_BUILD)/reports/spares_used.csv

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

ifndef ECO_MODE

# Terms of the event, the clear and the read, found in release 1.3's final
# netlist by function. The bad target searches for terms that the netlist
# lacks and passes only if the search fails.
ECO_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_BUILD)/terms.tcl: $(BUILD)/final.v eco/find_terms.py
	@mkdir -p $(@D)
	python3 eco/find_terms.py --netlist $< --liberty $(ECO_LIBERTY) --out $@ > $(@:.tcl=.log) \
		|| (cat $(@:.tcl=.log); false)
	cat $(@:.tcl=.log)

.PHONY: eco2 eco2-terms-bad eco2-signoff

eco2-terms-bad: $(BUILD)/final.v
	@mkdir -p $(ECO_BUILD)/checks
	python3 eco/find_terms.py --bad --netlist $< --liberty $(ECO_LIBERTY) --out $(ECO_BUILD)/checks/terms_bad.tcl \
		> $(ECO_BUILD)/checks/terms_bad.log; status=$$?; cat $(ECO_BUILD)/checks/terms_bad.log; \
		test $$status -ne 0 && grep -q '^FAIL first_clamped: no net' $(ECO_BUILD)/checks/terms_bad.log

# The ECO stage, with a stamp of its inputs' content as the flow's stages have
ECO_STAMP = $(ECO_BUILD)/stamps/eco2.sum
ECO_INPUTS = eco/eco2.tcl $(FLOW) $(ROUTE_FLOW) $(BUILD)/final.odb $(BUILD)/scan_chains_cts.txt $(ECO_BUILD)/terms.tcl
eco_run = EDISTO_RESULTS=$(ECO_BUILD) EDISTO_REPORTS=$(ECO_BUILD)/reports EDISTO_ECO_START=$(BUILD)/final.odb \
	EDISTO_ECO_CHAINS=$(BUILD)/scan_chains_cts.txt EDISTO_ECO_TERMS=$(ECO_BUILD)/terms.tcl \
	$(call pnr_run,eco/eco2.tcl,$(ECO_BUILD)/logs/eco2.log)

$(ECO_STAMP): $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ echo '$(eco_run)'; sha256sum $(sort $(filter-out FORCE,$^)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/final.odb: $(ECO_STAMP)
	@mkdir -p $(ECO_BUILD)/logs
	$(eco_run) > /dev/null || (tail -20 $(ECO_BUILD)/logs/eco2.log; false)

$(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(ECO_BUILD)/scan_chains_eco.txt \
	$(ECO_BUILD)/reports/spares_used.csv $(ECO_BUILD)/reports/eco2_changes.csv: $(ECO_BUILD)/final.odb ;

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$@ > $(ECO_BUILD)/logs/gds.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/logs/gds.log; false)

eco2: $(ECO_BUILD)/final.gds

# The ECO's project checks on its layout, with those of the spares in use and
# their bad inputs, then its sign-off. Every step runs, a failed one is named,
# and the target fails if any step or the sign-off failed.
ECO_CHECKS = reset-check eqcheck eqcheck-route macro-paths trace-compare handoff

eco2-signoff: eco2 $(ECO_SRC)/patched
	@failed=""; \
	for step in $(ECO_CHECKS); do \
		$(MAKE) --no-print-directory $(ECO_VARS) $$step || failed="$$failed eco2-$$step"; done; \
	for step in eco2-checks eco2-checks-bad eco2-terms-bad; do \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	$(MAKE) --no-print-directory $(ECO_VARS) reset-xsim CHECK_NETLIST=$(ECO_BUILD)/final.v || failed="$$failed eco2-reset-xsim"; \
	signoff run signoff/$(TOP)_eco2.toml || failed="$$failed sign-off"; \
	if test -n "$$failed"; then echo "release 1.4 failed:$$failed"; exit 1; fi

include eco/eco2_checks.mk
include eco/eco2_picture.mk

endif
