# ECO 1, the detail limit, made on release 1.1's routed database
#
# The patches are applied to a copy of the RTL, testbench and model in the
# ECO's folder. Every target eco1-NAME runs the target NAME of the Makefile on
# that folder and copy (ECO_MODE), where the ECO stage and finishing take the
# place of the flow's stages; eco1 builds the ECO's layout, GDS and views.

ECO_BUILD = build/$(TOP)_eco1
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(sort $(wildcard rtl/*.v))) $(ECO_SRC)/rtl/edisto_detail_clamp.v
ECO_BENCH = $(patsubst tb/%,$(ECO_SRC)/tb/%,$(wildcard tb/*.sv))
ECO_VARS = ECO_MODE=1 BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" BENCH="$(ECO_BENCH)" BENCH_INC=$(ECO_SRC)/tb \
	MODEL_DIR=$(ECO_SRC)/model
ECO_CHECKS = reset-check eqcheck eqcheck-route clock-report macro-paths eco-layout-check power-ratios trace-compare \
	handoff

.PHONY: eco1 eco1-src eco1-count eco1-signoff eco1-bench

ifndef ECO_MODE

# Patched copy
$(ECO_SRC)/patched: $(wildcard rtl/*.v tb/* model/*.py) $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco1-src: $(ECO_SRC)/patched

# Layout, GDS and views; release 1.1's routed database comes first
eco1: $(ECO_SRC)/patched $(BUILD)/eco.odb $(BUILD)/scan_chains_cts.txt
	$(MAKE) --no-print-directory $(ECO_VARS) gds views

# Logic that the patch adds in the modules it changes, from the two synthesized netlists
eco1-count: $(NETLIST) $(ECO_SRC)/patched
	$(MAKE) --no-print-directory $(ECO_VARS) synth > /dev/null
	python3 eco/count_added.py $(SYNTH_DIR)/units.txt $(ECO_BUILD)/synth/units.txt \
		--modules '(top)' u_regs u_linebuf u_feature u_order u_overlap

# The ECO's project checks, then its sign-off
eco1-signoff: eco1
	$(MAKE) --no-print-directory $(ECO_VARS) $(ECO_CHECKS)
	$(MAKE) --no-print-directory $(ECO_VARS) scan-flush reset-xsim CHECK_NETLIST=$(ECO_BUILD)/final.v
	signoff run signoff/$(TOP)_eco1.toml

# The ECO's testbench through the sign-off command, as CI runs it
eco1-bench: $(ECO_SRC)/patched
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench -j $(THREADS) --out build/signoff/eco1_bench

eco1-%: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory $(ECO_VARS) $*

else

# Release 1.1's routed database before fill, and its chain order
BASE_BUILD = build/$(TOP)
$(BUILD)/start.odb: $(BASE_BUILD)/eco.odb
	@mkdir -p $(@D)
	cp $< $@

# New logic beside the frozen cells, each module synthesized alone. The clamp
# is the patched RTL's own module, built for delay on the packer's path.
$(BUILD)/logic/registers.v: eco/logic/edisto_eco1_registers.v tools/eco_logic.tcl
	@mkdir -p $(@D)
	$(call eco_logic_run,edisto_eco1_registers,$@,$<) > $(@:.v=.log) 2>&1 || (tail -20 $(@:.v=.log); false)

$(BUILD)/logic/select.v: eco/logic/edisto_eco1_limit_select.v tools/eco_logic.tcl
	@mkdir -p $(@D)
	$(call eco_logic_run,edisto_eco1_limit_select,$@,$<) > $(@:.v=.log) 2>&1 || (tail -20 $(@:.v=.log); false)

$(BUILD)/logic/clamp.v: $(BUILD)/src/rtl/edisto_detail_clamp.v tools/eco_logic.tcl eco/eco1.mk
	@mkdir -p $(@D)
	$(call eco_logic_run,edisto_detail_clamp,$@,$<,-delay 0.5 -early 'limit*') > $(@:.v=.log) 2>&1 \
		|| (tail -20 $(@:.v=.log); false)

ECO_LOGIC = $(addprefix $(BUILD)/logic/,registers.v select.v clamp.v)

# The ECO stage, with a stamp of its inputs' content as the flow's stages have
$(STAMPS)/eco1.sum: eco/eco1.tcl $(BUILD)/start.odb $(ECO_LOGIC) $(BASE_BUILD)/scan_chains_cts.txt \
		tools/eco_repair.tcl $(FLOW) $(ROUTE_FLOW) FORCE
	@mkdir -p $(@D)
	@{ echo '$(call pnr_run,eco/eco1.tcl,$(BUILD)/logs/eco1.log)'; sha256sum $(sort $(filter-out FORCE,$^)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/eco.odb: $(STAMPS)/eco1.sum
	@mkdir -p $(BUILD)/logs
	EDISTO_ECO_CHAINS=$(BASE_BUILD)/scan_chains_cts.txt $(call pnr_run,eco/eco1.tcl,$(BUILD)/logs/eco1.log) \
		> /dev/null || (tail -20 $(BUILD)/logs/eco1.log; false)

$(BUILD)/start.def $(BUILD)/eco.def $(BUILD)/scan_chains_cts.txt: $(BUILD)/eco.odb ;

# Fill and the final views, with the flow's own finishing stage
$(STAMPS)/finish.sum: $(BUILD)/eco.odb $(ROUTE_FLOW)

$(BUILD)/final.odb: $(STAMPS)/finish.sum
	@mkdir -p $(BUILD)/logs
	$(call pnr_run,flow/finish.tcl,$(BUILD)/logs/finish.log) > /dev/null || (tail -20 $(BUILD)/logs/finish.log; false)

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;

# Layout picture with the new cells bright, and a close view of the packer
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
ECO_PICTURE_LEF = $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(foreach size,$(SRAMS),$(firstword $(wildcard $(PLATFORM_LEF)/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
		$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef))

eco-picture: $(BUILD)/eco.def $(BUILD)/start.def eco/eco1_picture.py
	@mkdir -p $(BUILD)/reports
	python3 eco/eco1_picture.py --start $(BUILD)/start.def --eco $(BUILD)/eco.def --lef $(ECO_PICTURE_LEF) \
		--picture $(BUILD)/reports/eco1.png --close $(BUILD)/reports/eco1_packer.png

# Floorplan and scan targets on the routed ECO layout before fill
eco-layout-check: $(BUILD)/eco.def
	EDISTO_CHECK_DEF=$(BUILD)/eco.def EDISTO_CHECK_FLOORPLAN=$(BASE_BUILD)/floorplan.def $(LAYOUT_CHECK)

endif
