# Edisto-SR from RTL to the hand-off views; tool commands come from tools/tools.mk

include tools/tools.mk

TOP = edisto_sr

# Speed grade: 125 MHz core, AXI4-Lite at half that, in the two-bank derivative
# edisto_sr_125_two_bank (release 3.0). Earlier releases rebuild from their own
# commits (README, "Releases").
LEVEL = edisto_sr_125_two_bank
CORE_PERIOD = 8.0
OUTLINE = two_bank
BUILD = build/$(TOP)
FEEDS = signoff/$(LEVEL).feeds.toml
PIN_TABLE = flow/pins_two_bank.txt
export EDISTO_OUTLINE = $(OUTLINE)
RTL = $(sort $(wildcard rtl/*.v))
SDC = constraints/func.sdc constraints/shift.sdc constraints/common.sdc

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS = 512x16 64x64 256x64 2048x64 1024x32
MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach size,$(SRAMS),$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

.PHONY: all cases lint sim synth eqcheck eqcheck-place eqcheck-route reset-check \
	floorplan scan_swap pins pdn global_place scan_stitch spares place cts route eco finish \
	layout-check layout-check-bad picture picture-route gds views handoff ports-check ports-check-bad \
	clock-report clock-report-bad early signoff feeds clean FORCE
.DELETE_ON_ERROR:

all: gds views

# Test cases
cases:
	python3 model/gen_cases.py --out tests/cases

# RTL checks
$(BUILD)/lint/cells.v: $(MODELS)
	@mkdir -p $(@D)
	$(call lint_cells,$(filter-out %_udp.v %_behavioral_bm_bist.v,$(MODELS)),$@)

lint: $(BUILD)/lint/cells.v
	$(call lint_run,$(TOP),$(RTL),$<)
	verilator --lint-only --top-module $(TOP) $(BUILD)/lint/cells.v $(RTL)

# Testbench runs
BENCH_TOP = edisto_sr_tb
BENCH = $(wildcard tb/*.sv)
BENCH_INC = tb
TESTS = workload idle quarter pixelrate frames backpressure backpressure2 reset_core reset_axi tables framing arith
# Every run reads its cases from tests/cases, the LIMITED expectations included,
# and runs at the grade's clock
BENCH_ARGS = +eco_cases=tests/cases/ +period_ns=$(CORE_PERIOD)

sim: $(addprefix sim-,$(TESTS))

sim-backpressure: PLUSARGS = +seed=1
sim-backpressure2: TEST = backpressure
sim-backpressure2: PLUSARGS = +seed=2
sim-framing: PLUSARGS = +then=limited
sim-%:
	@mkdir -p $(BUILD)/sim
	$(call sim_run,$(BENCH_TOP),$(BENCH) $(RTL) $(addprefix -v ,$(MODELS)),$(BENCH_INC),+test=$(or $(TEST),$*) $(PLUSARGS) $(BENCH_ARGS)) \
		> $(BUILD)/sim/$*.log 2>&1 && grep -q '^BENCH PASS' $(BUILD)/sim/$*.log || (tail -20 $(BUILD)/sim/$*.log; false)

# Port traces with the unit clock gates working and with every gate held open,
# compared cycle for cycle for each run, on the probe bench. A run that does not
# end with BENCH PASS fails its comparison too. The bad target holds the search
# unit's gate shut for a stretch of the workload, and passes only if the
# comparison fails on a difference.
PROBE_TOP = edisto_sr_tb_probes
TRACE_DIR = $(BUILD)/trace
TRACE_RUNS = $(TESTS) sparse
trace_test = $(if $(filter backpressure2,$(1)),backpressure,$(1))
trace_seed = $(if $(filter backpressure,$(1)),+seed=1)$(if $(filter backpressure2,$(1)),+seed=2)$(if $(filter framing,$(1)),+then=limited)
trace_run = $(call sim_run,$(PROBE_TOP),$(BENCH) $(RTL) $(addprefix -v ,$(MODELS)),$(BENCH_INC),+test=$(call trace_test,$(1)) \
	$(call trace_seed,$(1)) $(3) $(BENCH_ARGS) +trace=$(2).trace) > $(2).log 2>&1
TRACE_COMPARE = python3 checks/trace_compare.py

.PHONY: trace-compare trace-compare-bad

sim: sim-sparse

trace-compare: $(addprefix trace-compare-,$(TRACE_RUNS))

trace-compare-%:
	@mkdir -p $(TRACE_DIR)
	-$(call trace_run,$*,$(TRACE_DIR)/$*.gated)
	-$(call trace_run,$*,$(TRACE_DIR)/$*.open,+gates=open)
	$(TRACE_COMPARE) $(TRACE_DIR)/$*.gated $(TRACE_DIR)/$*.open

trace-compare-bad:
	@mkdir -p $(TRACE_DIR)/bad
	-$(call trace_run,workload,$(TRACE_DIR)/bad/workload.gated)
	-$(call trace_run,workload,$(TRACE_DIR)/bad/workload.shut,+gates=shut:search)
	$(TRACE_COMPARE) $(TRACE_DIR)/bad/workload.gated $(TRACE_DIR)/bad/workload.shut \
		> $(TRACE_DIR)/bad/compare.log; status=$$?; cat $(TRACE_DIR)/bad/compare.log; \
		test $$status -ne 0 && grep -q '^FAIL trace .* cycles differ' $(TRACE_DIR)/bad/compare.log

# Synthesis; LANES overrides the RTL's default
SYNTH_DIR = $(BUILD)/synth
NETLIST = $(SYNTH_DIR)/$(TOP).v

synth: $(NETLIST)

$(NETLIST): $(RTL) $(SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	$(call synth_run,$(SYNTH_DIR),$(LANES),$(RTL)) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -20 $(SYNTH_DIR)/synth.log; false)
	cat $(SYNTH_DIR)/units.txt

reset-check: $(NETLIST)
	UNIT_GATES=6 NETLIST=$(NETLIST) TOP=$(TOP) sta -no_init -exit checks/reset_check.tcl

# Equivalence with the RTL, of the synthesized and of the placed netlist
eqcheck: $(NETLIST)
	$(call equiv_run,$(BUILD)/eqcheck/synth,$(NETLIST),$(SYNTH_DIR)/stages,$(LANES),,$(RTL))

eqcheck-place: $(BUILD)/place.v
	$(call equiv_run,$(BUILD)/eqcheck/place,$(BUILD)/place.v,$(SYNTH_DIR)/stages,$(LANES),-scan,$(RTL))

eqcheck-route: $(BUILD)/final.v
	$(call equiv_run,$(BUILD)/eqcheck/route,$(BUILD)/final.v,$(SYNTH_DIR)/stages,$(LANES),-scan,$(RTL))

# Pin table, from release 2.0's pins and the top's ports, in release 2.1's order.
# pin-order regenerates it and fails if the committed table differs. The bad
# target gives the generator a table with a port's row removed and one with a row
# for a port that the design does not have, and passes only if both are refused.
PIN_ORDER = python3 flow/pin_order.py --rtl rtl/$(TOP).v --top $(TOP) --die 2328.48 1663.20
PIN_BAD = $(BUILD)/checks/pin_order_bad

.PHONY: pin-order pin-order-bad

pin-order:
	@mkdir -p $(BUILD)/checks
	$(PIN_ORDER) --release flow/pins_release_1_3.txt --out $(BUILD)/checks/$(notdir $(PIN_TABLE))
	diff $(PIN_TABLE) $(BUILD)/checks/$(notdir $(PIN_TABLE)) && echo "pin order: committed table equals a fresh generation"

pin-order-bad:
	@mkdir -p $(PIN_BAD)
	grep -v '^det_tlast ' flow/pins_release_1_3.txt > $(PIN_BAD)/missing.txt
	{ cat flow/pins_release_1_3.txt; echo 'det_tkeep Metal3 2328.120 1193.220 0.720 0.200'; } > $(PIN_BAD)/unknown.txt
	! $(PIN_ORDER) --release $(PIN_BAD)/missing.txt --out $(PIN_BAD)/missing.out > $(PIN_BAD)/missing.log 2>&1
	grep -x 'pin order: ports without a row: det_tlast' $(PIN_BAD)/missing.log
	! $(PIN_ORDER) --release $(PIN_BAD)/unknown.txt --out $(PIN_BAD)/unknown.out > $(PIN_BAD)/unknown.log 2>&1
	grep -x 'pin order: rows that are no port of $(TOP): det_tkeep' $(PIN_BAD)/unknown.log

# Layout, one database a stage
# Each stage has a stamp that holds its command and the checksums of its script,
# the common settings, its constraints and its input, and the stamp is rewritten
# only when these change. A stage thus reruns on a change of content, and a new
# date alone (a checkout, a synthesis that gives the same netlist) reruns nothing.
FLOW = flow/common.tcl
FLOW_SDC = constraints/func.sdc constraints/common.sdc
STAMPS = $(BUILD)/stamps
PLACE_STAGES = floorplan scan_swap pins pdn global_place scan_stitch spares place
export EDISTO_NETLIST = $(NETLIST)
export EDISTO_SDC = constraints/func.sdc
export EDISTO_RESULTS = $(BUILD)
export EDISTO_REPORTS = $(BUILD)/reports
export EDISTO_THREADS = $(THREADS)

$(PLACE_STAGES): %: $(BUILD)/%.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
finish: $(BUILD)/final.odb

$(STAMPS)/floorplan.sum: $(NETLIST) flow/macros_$(OUTLINE).tcl
$(STAMPS)/scan_swap.sum: $(BUILD)/floorplan.odb
$(STAMPS)/pins.sum: $(BUILD)/scan_swap.odb $(PIN_TABLE)
$(STAMPS)/pdn.sum: $(BUILD)/pins.odb
$(STAMPS)/global_place.sum: $(BUILD)/pdn.odb $(FLOW_SDC)
$(STAMPS)/scan_stitch.sum: $(BUILD)/global_place.odb $(FLOW_SDC)
$(STAMPS)/spares.sum: $(BUILD)/scan_stitch.odb
$(STAMPS)/place.sum: $(BUILD)/spares.odb $(FLOW_SDC)

FORCE:

$(STAMPS)/%.sum: flow/%.tcl $(FLOW) FORCE
	@mkdir -p $(@D)
	@{ echo 'outline $(OUTLINE): $(call pnr_run,flow/$*.tcl,$(BUILD)/logs/$*.log)'; sha256sum $(sort $(filter-out FORCE,$^)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(addprefix $(BUILD)/,$(addsuffix .odb,$(PLACE_STAGES))): $(BUILD)/%.odb: $(STAMPS)/%.sum
	@mkdir -p $(BUILD)/logs
	$(call pnr_run,flow/$*.tcl,$(BUILD)/logs/$*.log) > /dev/null || (tail -20 $(BUILD)/logs/$*.log; false)

# Databases that stages write beside their own
$(BUILD)/floorplan.def: $(BUILD)/floorplan.odb ;
$(BUILD)/pdn.def: $(BUILD)/pdn.odb ;
$(BUILD)/scan_chains.txt: $(BUILD)/scan_stitch.odb ;
$(BUILD)/place.v $(BUILD)/place.def: $(BUILD)/place.odb ;

# Placed layout against the floorplan, scan and spare cell targets. The first
# bad copy turns bank 0 by 90 degrees and moves det_tdata[0] to the west edge,
# and the bad target passes only if the check fails on both. Two plan faults
# move bank 0 one channel west and unmirror the overlap macro, and the check
# must fail on that macro's own line for each. Each spare fault
# of checks/bad_layout.tcl then has a copy of its own, on which the check must
# fail with the problem lines that the script expects.
LAYOUT_CHECK = openroad -no_init -no_splash -exit checks/layout_check.tcl
BAD_LAYOUT = $(BUILD)/checks/layout/place_bad.def
SPARE_FAULTS = untied tie_loads clock_net chain unit mix unfixed
# Two-bank plans that load and break one target each, with the macro line
# that must fail on each
PLAN_FAULTS = bank_west overlap_r0
PLAN_EXPECT = bank_west=macro_u_bank0_ram overlap_r0=macro_u_overlap_ram

layout-check: $(BUILD)/place.def
	EDISTO_CHECK_DEF=$(BUILD)/place.def $(LAYOUT_CHECK)

layout-check-bad: $(BUILD)/place.def
	@mkdir -p $(dir $(BAD_LAYOUT))
	EDISTO_CHECK_DEF=$(BUILD)/place.def EDISTO_BAD_DEF=$(BAD_LAYOUT) \
		openroad -no_init -no_splash -exit checks/bad_layout.tcl > $(dir $(BAD_LAYOUT))bad_layout.log
	EDISTO_CHECK_DEF=$(BAD_LAYOUT) $(LAYOUT_CHECK) > $(dir $(BAD_LAYOUT))layout_check.log 2>&1; \
		status=$$?; grep -E '^(FAIL|layout check)' $(dir $(BAD_LAYOUT))layout_check.log; \
		test $$status -ne 0 && grep -q '^FAIL  *macro_u_bank0_ram ' $(dir $(BAD_LAYOUT))layout_check.log \
			&& grep -q '^FAIL  *pins ' $(dir $(BAD_LAYOUT))layout_check.log
	@failed=0; for fault in $(PLAN_FAULTS); do \
		copy=$(dir $(BAD_LAYOUT))plan_$$fault; \
		EDISTO_CHECK_DEF=$(BUILD)/place.def EDISTO_BAD_DEF=$$copy.def EDISTO_BAD_FAULT=$$fault \
			openroad -no_init -no_splash -exit checks/bad_layout.tcl > $$copy.bad.log 2>&1 \
			|| { tail -5 $$copy.bad.log; exit 1; }; \
		EDISTO_CHECK_DEF=$$copy.def $(LAYOUT_CHECK) > $$copy.log 2>&1; status=$$?; \
		echo "$$fault: check exit $$status"; grep -E '^(FAIL|layout check)' $$copy.log; \
		expect=$$(echo '$(PLAN_EXPECT)' | tr ' ' '\n' | grep "^$$fault=" | cut -d= -f2-); \
		if test $$status -eq 0 || ! grep -q "^FAIL  *$$expect " $$copy.log; then \
			echo "$$fault: expected FAIL $$expect"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0
	@failed=0; for fault in $(SPARE_FAULTS); do \
		copy=$(dir $(BAD_LAYOUT))spare_$$fault; \
		EDISTO_CHECK_DEF=$(BUILD)/place.def EDISTO_BAD_DEF=$$copy.def EDISTO_BAD_FAULT=$$fault \
			openroad -no_init -no_splash -exit checks/bad_layout.tcl > $$copy.bad.log 2>&1 \
			|| { tail -5 $$copy.bad.log; exit 1; }; \
		EDISTO_CHECK_DEF=$$copy.def $(LAYOUT_CHECK) > $$copy.log 2>&1; status=$$?; \
		missing=$$(grep -vxF -f $$copy.log $$copy.expect); \
		echo "$$fault: check exit $$status"; grep -xF -f $$copy.expect $$copy.log; \
		if test $$status -eq 0 || ! test -s $$copy.expect || test -n "$$missing"; then \
			echo "$$fault: expected and not found:"; echo "$$missing"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

# Two-cycle reads: every A_DOUT bit of both coefficient banks and the overlap
# macro must reach its capture register at the second edge on the placed
# database. The bad target selects the macros by the 1024-word pattern of the
# four-bank releases, which the 2048x64 banks do not match, and passes only if
# the check fails on bank 0 captured at the first edge.
TWO_CYCLE_DIR = $(BUILD)/checks/two_cycle

.PHONY: two-cycle-paths two-cycle-paths-bad

two-cycle-paths: $(BUILD)/place.odb
	@mkdir -p $(TWO_CYCLE_DIR)
	$(call pnr_run,checks/two_cycle_paths.tcl,$(TWO_CYCLE_DIR)/check.log) > /dev/null; status=$$?; \
		grep -E '^(u_|FAIL|TWO-CYCLE)' $(TWO_CYCLE_DIR)/check.log; \
		test $$status -eq 0 && grep -q '^TWO-CYCLE PATHS PASS$$' $(TWO_CYCLE_DIR)/check.log

two-cycle-paths-bad: $(BUILD)/place.odb
	@mkdir -p $(TWO_CYCLE_DIR)/bad
	cp constraints/func.sdc constraints/common.sdc $(TWO_CYCLE_DIR)/bad/
	sed -i 's/ref_name == RM_IHPSG13_1P_2048x64_c2_bm_bist/ref_name =~ RM_IHPSG13_1P_1024x*/' $(TWO_CYCLE_DIR)/bad/common.sdc
	! cmp -s constraints/common.sdc $(TWO_CYCLE_DIR)/bad/common.sdc
	EDISTO_SDC=$(TWO_CYCLE_DIR)/bad/func.sdc $(call pnr_run,checks/two_cycle_paths.tcl,$(TWO_CYCLE_DIR)/bad/check.log) > /dev/null; \
		status=$$?; grep -E '^(u_|FAIL|TWO-CYCLE)' $(TWO_CYCLE_DIR)/bad/check.log | head -6; \
		test $$status -ne 0 && grep -q '^FAIL u_regress.u_bank0_ram.u_macro: A_DOUT.* captured at the first edge' $(TWO_CYCLE_DIR)/bad/check.log

# Dont_touch of the spare cells and their tie nets, which DEF does not carry,
# read by the router from the placed and the final database. The bad copy of
# the placed database has it cleared on one spare gate, and its target passes
# only if the check fails with the problem line that the copy expects.
SPARE_BAD = $(BUILD)/checks/spare_bad

.PHONY: spare-dont-touch spare-dont-touch-bad

spare-dont-touch: $(BUILD)/place.odb $(BUILD)/final.odb
	@mkdir -p $(BUILD)/logs
	@failed=0; for stage in place final; do \
		EDISTO_SPARE_DB=$(BUILD)/$$stage.odb \
			$(call pnr_run,checks/spare_dont_touch.tcl,$(BUILD)/logs/spare_dont_touch_$$stage.log) > /dev/null \
			|| failed=$$((failed + 1)); \
		grep -E '^(ok|FAIL|info|  spare|spare dont_touch)' $(BUILD)/logs/spare_dont_touch_$$stage.log; \
	done; test $$failed -eq 0

spare-dont-touch-bad: $(BUILD)/place.odb
	@mkdir -p $(SPARE_BAD)
	EDISTO_SPARE_DB=$(BUILD)/place.odb EDISTO_BAD_DB=$(SPARE_BAD)/place_bad.odb \
		$(call pnr_run,checks/bad_spare_db.tcl,$(SPARE_BAD)/bad_spare_db.log) > /dev/null \
		|| (tail -5 $(SPARE_BAD)/bad_spare_db.log; false)
	EDISTO_SPARE_DB=$(SPARE_BAD)/place_bad.odb \
		$(call pnr_run,checks/spare_dont_touch.tcl,$(SPARE_BAD)/spare_dont_touch.log) > /dev/null; \
		status=$$?; grep -E '^(FAIL|  spare|spare dont_touch)' $(SPARE_BAD)/spare_dont_touch.log; \
		test $$status -ne 0 && test -s $(SPARE_BAD)/place_bad.expect \
			&& ! grep -vxF -f $(SPARE_BAD)/spare_dont_touch.log $(SPARE_BAD)/place_bad.expect

# Layout picture of the placed design
PICTURE = $(BUILD)/reports/place.png

picture: $(PICTURE)

$(PICTURE): $(BUILD)/place.def flow/picture.tcl $(FLOW)
	@mkdir -p $(BUILD)/logs
	EDISTO_PICTURE=$@ EDISTO_PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 \
		|| (tail -20 $(BUILD)/logs/picture.log; false)

# Placement with each unit in a colour of its own, and the cell density on 100 um
# tiles, for reading a floorplan trial
UNIT_PICTURE = $(BUILD)/reports/place_units.png

.PHONY: unit-picture congestion-map

unit-picture: $(UNIT_PICTURE)

$(UNIT_PICTURE): $(BUILD)/place.def flow/unit_picture.py flow/spares_picture.py
	@mkdir -p $(@D)
	python3 flow/unit_picture.py --def $< --lef $(PICTURE_LEF) --picture $@ > $(@:.png=_density.txt)
	cat $(@:.png=_density.txt)

# Tracks over the global router's adjusted capacity by 100 um tile
congestion-map: $(BUILD)/route.odb
	python3 flow/congestion_map.py $(BUILD)/reports/grt_congestion.rpt --die $$(awk '/^die/ {print $$2, $$4}' $(BUILD)/reports/floorplan.txt)

# Layout picture of the routed design, with its wires
ROUTE_PICTURE = $(BUILD)/reports/final.png

picture-route: $(ROUTE_PICTURE)

$(ROUTE_PICTURE): $(BUILD)/final.def flow/picture.tcl $(FLOW)
	@mkdir -p $(BUILD)/logs
	EDISTO_PICTURE_STAGE=final EDISTO_PICTURE=$@ EDISTO_PICTURE_WIDTH=900 EDISTO_PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture_route.log 2>&1 \
		|| (tail -20 $(BUILD)/logs/picture_route.log; false)

# Layout picture of the routed design with the spare cells bright, and a close
# view of the first cluster
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PICTURE_LEF = $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(foreach size,$(SRAMS),$(firstword $(wildcard $(PLATFORM_LEF)/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
		$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef))
SPARES_PICTURE = $(BUILD)/reports/spares.png

.PHONY: spares-picture

spares-picture: $(SPARES_PICTURE)

$(SPARES_PICTURE): $(BUILD)/final.def flow/spares_picture.py
	@mkdir -p $(@D)
	python3 flow/spares_picture.py --def $< --lef $(PICTURE_LEF) --picture $@ --close $(@:.png=_close.png)

# Clock tree, routing, the routing ECO and finishing, with stamps as for the
# stages above. These stages time both corners in one session, with the settings
# of flow/corners.tcl.
ROUTE_FLOW = flow/corners.tcl $(FLOW_SDC)

$(STAMPS)/cts.sum: $(BUILD)/place.odb $(ROUTE_FLOW) flow/scan_order.tcl
$(STAMPS)/route.sum: $(BUILD)/cts.odb $(ROUTE_FLOW) tools/route_repair.tcl
$(STAMPS)/eco.sum: $(BUILD)/route.odb $(ROUTE_FLOW)
$(STAMPS)/finish.sum: $(BUILD)/eco.odb $(ROUTE_FLOW)

$(BUILD)/cts.odb: $(STAMPS)/cts.sum
$(BUILD)/route.odb: $(STAMPS)/route.sum
$(BUILD)/eco.odb: $(STAMPS)/eco.sum
$(BUILD)/final.odb: $(STAMPS)/finish.sum

$(BUILD)/cts.odb $(BUILD)/route.odb $(BUILD)/eco.odb $(BUILD)/final.odb:
	@mkdir -p $(BUILD)/logs
	$(call pnr_run,flow/$(basename $(notdir $<)).tcl,$(BUILD)/logs/$(basename $(notdir $<)).log) > /dev/null \
		|| (tail -20 $(BUILD)/logs/$(basename $(notdir $<)).log; false)

# Finishing also writes the final DEF, netlist and parasitics.
$(BUILD)/cts.def $(BUILD)/scan_chains_cts.txt: $(BUILD)/cts.odb ;
$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;

# Hand-off views: the GDS, a Liberty model for each corner in a session of its
# own, and the LEF abstract and functional SDC, written in the slow corner's session
gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	@mkdir -p $(BUILD)/logs
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@ > $(BUILD)/logs/gds.log 2>&1 \
		|| (tail -20 $(BUILD)/logs/gds.log; false)

CORNERS = slow typ fast
VIEWS = $(foreach corner,$(CORNERS),$(BUILD)/views/$(TOP)_$(corner).lib) $(BUILD)/views/$(TOP).lef $(BUILD)/views/$(TOP).sdc

views: $(VIEWS)

$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/final.odb $(BUILD)/final.spef flow/views.tcl $(FLOW) $(FLOW_SDC)
	@mkdir -p $(BUILD)/logs
	EDISTO_CORNER=$* $(call pnr_run,flow/views.tcl,$(BUILD)/logs/views_$*.log) > /dev/null \
		|| (tail -20 $(BUILD)/logs/views_$*.log; false)

$(BUILD)/views/$(TOP).lef $(BUILD)/views/$(TOP).sdc: $(BUILD)/views/$(TOP)_slow.lib ;

# Hand-off of the block: every view of the final layout in one folder, with the
# netlist that carries the supply pins and the SDC of each mode, each written in
# a session of its own, the power of the three activity runs, the tables of the
# integration notes and a note on what was built. The ports of all views must
# agree for the hand-off to pass. The power ratios are handed off as they stand,
# met or not, but a ratio check that ends without its verdict stops the hand-off.
HANDOFF = $(BUILD)/handoff
MODES = func shift
HANDOFF_VIEWS = $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v _pg.v .spef $(CORNERS:%=_%.lib) $(MODES:%=_%.sdc))
HANDOFF_TABLES = $(addprefix $(HANDOFF)/,power.txt power_ratios.txt pins.rst port_timing.rst spare_list.csv scan_chains.txt)
ports_check = python3 checks/ports_check.py --top $(TOP) --lef $(1)/$(TOP).lef --netlist $(1)/$(TOP).v \
	--supply-netlist $(1)/$(TOP)_pg.v $(foreach corner,$(CORNERS),--liberty $(1)/$(TOP)_$(corner).lib)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_TABLES)
	$(call ports_check,$(HANDOFF)) > $(HANDOFF)/ports_check.txt; \
		status=$$?; cat $(HANDOFF)/ports_check.txt; test $$status -eq 0
	commit=$$(git describe --always --dirty) && { \
	printf '%s\n\n' "Hand-off views of $(TOP), built by make handoff from commit $$commit."; \
	printf '%-32s %s\n' \
		$(TOP).gds "layout with the standard cells and the six SRAMs merged" \
		$(TOP).lef "abstract: signal pins on the edges, VDD and VSS straps on TopMetal1" \
		$(TOP).v "final netlist without supply pins or fill cells" \
		$(TOP)_pg.v "final netlist with VDD and VSS on every cell and SRAM, for LVS" \
		"$(TOP)_slow, _typ, _fast.lib" "timing models at the slow, typical and fast corners" \
		$(TOP).spef "parasitics of the routed layout" \
		"$(TOP)_func, _shift.sdc" "constraints of the functional and the scan shift mode" \
		power.txt "power of the workload, idle and quarter runs at the typical corner" \
		power_ratios.txt "idle and quarter power against full load, and the share of gated flops" \
		ports_check.txt "ports of the LEF, both netlists and the three models compared" \
		"pins.rst, port_timing.rst" "pin and port timing tables of the integration notes" \
		spare_list.csv "spare cells of the final layout by cluster and unit, with cell, kind, place and use" \
		scan_chains.txt "scan chains of the final netlist, each from its scan_in to its scan_out port"; \
	echo; \
	printf '%s\n' "The SPEF was extracted once, with the flow platform's rcx_patterns.rules. These" \
		"extraction rules of the kit are nominal only. The flow's final timing reads the SPEF" \
		"unscaled at both its corners, slow and fast (flow/finish.tcl, flow/corners.tcl), and" \
		"the three models were written from it unscaled, so only the cell and SRAM" \
		"libraries differ between them. The sign-off extracts the layout again and scales" \
		"the nominal capacitance by 1.12 for its maximum and by 0.88 for its minimum RC" \
		"corner. Chip timing that wants RC corners must scale this SPEF in the same way." ""; \
	printf '%s\n' "Each model was written in a session of its own, from the functional constraints" \
		"without set_driving_cell, and holds no clock uncertainty. The SDC files are the" \
		"block's own constraints, drivers and loads included, written after the routed" \
		"parasitics were read, with each port budget counted from a register at the mean" \
		"clock arrival (-reference_pin)." "" "Power ratios, as checked:"; \
	grep -E '^(PASS|FAIL) ' $(HANDOFF)/power_ratios.txt; } > $(HANDOFF)/README.txt
	ls -l $(HANDOFF)

# Copies of the final layout and its views
$(HANDOFF)/$(TOP).gds: $(BUILD)/final.gds
$(HANDOFF)/$(TOP).v: $(BUILD)/final.v
$(HANDOFF)/$(TOP).spef: $(BUILD)/final.spef
$(HANDOFF)/power.txt: $(BUILD)/power/power.txt
$(HANDOFF)/spare_list.csv: $(BUILD)/reports/spare_list.csv
$(HANDOFF)/scan_chains.txt: $(BUILD)/scan_chains_cts.txt

$(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).v $(HANDOFF)/$(TOP).spef $(HANDOFF)/power.txt $(HANDOFF)/spare_list.csv \
		$(HANDOFF)/scan_chains.txt:
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%: $(BUILD)/views/%
	@mkdir -p $(@D)
	cp $< $@

# Netlist with supply pins, and the SDC of a mode
$(BUILD)/views/$(TOP)_pg.v: $(BUILD)/final.odb flow/views.tcl $(FLOW)
	@mkdir -p $(BUILD)/logs
	EDISTO_VIEW=supply_netlist $(call pnr_run,flow/views.tcl,$(BUILD)/logs/views_pg.log) > /dev/null \
		|| (tail -20 $(BUILD)/logs/views_pg.log; false)

$(MODES:%=$(BUILD)/views/$(TOP)_%.sdc): $(BUILD)/views/$(TOP)_%.sdc: $(BUILD)/final.odb $(BUILD)/final.spef \
		flow/views.tcl $(FLOW) $(SDC)
	@mkdir -p $(BUILD)/logs
	EDISTO_VIEW=sdc EDISTO_MODE=$* $(call pnr_run,flow/views.tcl,$(BUILD)/logs/views_$*.log) > /dev/null \
		|| (tail -20 $(BUILD)/logs/views_$*.log; false)

# Power ratios of the routed layout. The ratio check exits 1 on a missed limit
# as well as on a fault, so its last line tells which.
$(HANDOFF)/power_ratios.txt: $(BUILD)/power/power.txt $(BUILD)/final.v checks/power_ratios.py
	@mkdir -p $(@D)
	$(call power_ratios,$<) > $@.new; cat $@.new; \
		tail -n 1 $@.new | grep -qxE 'POWER RATIOS (PASS|FAIL)' && mv $@.new $@

# Tables of the integration notes
$(HANDOFF)/pins.rst: $(HANDOFF)/$(TOP).lef checks/pin_table.py checks/ports_check.py
	python3 checks/pin_table.py --top $(TOP) $< > $@

$(HANDOFF)/port_timing.rst: $(HANDOFF)/$(TOP)_slow.lib $(HANDOFF)/$(TOP)_fast.lib signoff/$(LEVEL).limits.toml \
		checks/port_timing.py checks/ports_check.py
	python3 checks/port_timing.py --top $(TOP) --limits signoff/$(LEVEL).limits.toml \
		--liberty slow=$(HANDOFF)/$(TOP)_slow.lib --liberty fast=$(HANDOFF)/$(TOP)_fast.lib > $@

# Spare cells of the final layout, one row a cell with its cluster, unit, cell,
# kind and place. The bad target gives the floorplan, which has no spares, and
# passes only if the list refuses it.
SPARE_LIST = $(BUILD)/reports/spare_list.csv
CELL_LEF = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
spare_list = python3 checks/spare_list.py --lef $(CELL_LEF) --def $(1) --out $(2) $(if $(SPARES_USED),--spares-used $(SPARES_USED))

.PHONY: spare-list spare-list-bad

spare-list: $(SPARE_LIST)

$(SPARE_LIST): $(BUILD)/final.def checks/spare_list.py checks/flow_settings.py $(FLOW)
	$(call spare_list,$<,$@)

spare-list-bad: $(BUILD)/floorplan.def
	@mkdir -p $(BUILD)/checks/spare_list_bad
	$(call spare_list,$<,$(BUILD)/checks/spare_list_bad/spare_list.csv) > $(BUILD)/checks/spare_list_bad/spare_list.log; \
		status=$$?; cat $(BUILD)/checks/spare_list_bad/spare_list.log; \
		test $$status -ne 0 && grep -q '^SPARE LIST FAIL: .*: no spare cells' $(BUILD)/checks/spare_list_bad/spare_list.log

# Ports of the hand-off views. The bad copy turns det_tready into an output in
# the LEF and renames pix_tuser in the netlist, and its target passes only if
# the check finds both.
PORTS_BAD = $(BUILD)/checks/ports_bad

ports-check: $(HANDOFF_VIEWS)
	$(call ports_check,$(HANDOFF))

ports-check-bad: $(HANDOFF_VIEWS)
	@mkdir -p $(PORTS_BAD)
	awk '/^  PIN det_tready$$/ { pin = 1 } pin && /DIRECTION INPUT/ { sub(/INPUT/, "OUTPUT"); pin = 0 } { print }' \
		$(HANDOFF)/$(TOP).lef > $(PORTS_BAD)/$(TOP).lef
	sed -e 's/^    pix_tuser,$$/    pix_tuser_n,/' -e 's/^ input pix_tuser;$$/ input pix_tuser_n;/' \
		$(HANDOFF)/$(TOP).v > $(PORTS_BAD)/$(TOP).v
	for view in $(TOP)_pg.v $(CORNERS:%=$(TOP)_%.lib); do ln -sf $(abspath $(HANDOFF))/$$view $(PORTS_BAD)/$$view; done
	$(call ports_check,$(PORTS_BAD)) > $(PORTS_BAD)/ports_check.log; \
		status=$$?; grep -E '^(FAIL|ports check)' $(PORTS_BAD)/ports_check.log; \
		test $$status -eq 1 && grep -q '^FAIL  det_tready: direction output in $(TOP).lef;' $(PORTS_BAD)/ports_check.log \
			&& grep -q '^FAIL  pix_tuser: missing from $(TOP).v$$' $(PORTS_BAD)/ports_check.log

# Clock insertion, skew and port registers of the routed layout at both corners,
# on wires that the check extracts itself. The bad target measures the placed
# layout, which has no clock tree, and passes only if the check fails on it.
CLOCK_REPORT = openroad -no_init -no_splash -exit checks/clock_report.tcl
CLOCK_BAD = $(BUILD)/checks/clock_bad

clock-report: $(BUILD)/final.def
	@mkdir -p $(BUILD)/logs
	EDISTO_CLOCK_DEF=$(BUILD)/final.def $(CLOCK_REPORT) > $(BUILD)/logs/clock_report.log 2>&1; \
		status=$$?; grep -E '^(ok|FAIL|info|clock report)' $(BUILD)/logs/clock_report.log; exit $$status

clock-report-bad: $(BUILD)/place.def
	@mkdir -p $(CLOCK_BAD)
	EDISTO_CLOCK_DEF=$(BUILD)/place.def EDISTO_CLOCK_REPORT=$(CLOCK_BAD)/clock_report.txt \
		$(CLOCK_REPORT) > $(CLOCK_BAD)/clock_report.log 2>&1; \
		status=$$?; grep -E '^(FAIL|clock report)' $(CLOCK_BAD)/clock_report.log; \
		test $$status -ne 0 && grep -q '^FAIL  *slow core_clk: insertion' $(CLOCK_BAD)/clock_report.log

# Setup and hold of the coefficient banks' and the overlap macro's paths at the
# slow and fast corners, a session each. The bad target adds 0.5 ns of
# uncertainty, which the fast corner's hold into the banks cannot absorb, and
# passes only if the check fails.
MACRO_PATHS = openroad -no_init -no_splash -exit checks/macro_paths.tcl

.PHONY: macro-paths macro-paths-bad

macro-paths: $(BUILD)/final.def $(BUILD)/final.spef
	@mkdir -p $(BUILD)/logs
	for corner in slow fast; do \
		EDISTO_MACRO_CORNER=$$corner $(MACRO_PATHS) > $(BUILD)/logs/macro_paths_$$corner.log 2>&1; \
		status=$$?; grep -E '^(ok|FAIL|macro paths)' $(BUILD)/logs/macro_paths_$$corner.log; \
		test $$status -eq 0 || exit 1; done

macro-paths-bad: $(BUILD)/final.def $(BUILD)/final.spef
	@mkdir -p $(BUILD)/logs
	EDISTO_MACRO_CORNER=fast EDISTO_MACRO_EXTRA=0.5 $(MACRO_PATHS) > $(BUILD)/logs/macro_paths_bad.log 2>&1; \
		status=$$?; grep -E '^(FAIL|macro paths)' $(BUILD)/logs/macro_paths_bad.log; \
		test $$status -ne 0 && grep -q '^FAIL  *fast u_regress.u_bank0_ram.u_macro into pins, hold' $(BUILD)/logs/macro_paths_bad.log

# Sign-off
early: $(BUILD)/place.def
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place.def -j $(THREADS)

# The whole sign-off, once every stage to GDS, the hand-off views and the
# project's own checks of the routed design have passed
signoff: gds views handoff reset-check eqcheck eqcheck-route clock-report macro-paths two-cycle-paths layout-check \
		power-ratios trace-compare spare-dont-touch spare-list
	$(MAKE) --no-print-directory scan-flush reset-xsim CHECK_NETLIST=$(BUILD)/final.v
	signoff run signoff/$(LEVEL).toml

# Supply feed points for the static drop, from the routed DEF (a committed,
# generated file that the sign-off configuration includes)
feeds: $(BUILD)/final.def
	python3 checks/feed_points.py $< $(FEEDS)

clean:
	rm -rf $(BUILD)

# Scan shift through every chain, and the outputs after reset in four states.
# CHECK_NETLIST may name any netlist with stitched chains, and CHECK_CHAINS its
# chain order: the stitching stage's scan_chains.txt up to placement, and the
# order of the clock tree stage (scan_chains_cts.txt) for a netlist after it.
# The bad targets pass only where the check fails.
CHECK_NETLIST ?= $(BUILD)/place.v
CHECK_CHAINS ?= $(if $(filter %/place.v,$(CHECK_NETLIST)),$(dir $(CHECK_NETLIST))scan_chains.txt,$(dir $(CHECK_NETLIST))scan_chains_cts.txt)
CHECKS_DIR ?= $(BUILD)/checks
check_sim = SIM_COMMAND='$(call sim_run,$(1),$(addprefix -v ,$(MODELS)))'

.PHONY: scan-flush scan-flush-bad reset-xsim reset-xsim-bad model-check reset-check-bad bench ci

scan-flush: $(CHECK_NETLIST)
	$(call check_sim,scan_flush_tb) python3 checks/scan_flush.py --chains $(CHECK_CHAINS) --work $(CHECKS_DIR)/scan_flush $(CHECK_NETLIST)

scan-flush-bad: $(CHECK_NETLIST)
	$(call check_sim,scan_flush_tb) python3 checks/scan_flush.py --bad --chains $(CHECK_CHAINS) --work $(CHECKS_DIR)/scan_flush_bad $(CHECK_NETLIST)

reset-xsim: $(CHECK_NETLIST)
	$(call check_sim,reset_xsim_tb) python3 checks/reset_xsim.py --work $(CHECKS_DIR)/reset_xsim $(CHECK_NETLIST)

reset-xsim-bad: $(CHECK_NETLIST)
	$(call check_sim,reset_xsim_tb) python3 checks/reset_xsim.py --bad --work $(CHECKS_DIR)/reset_xsim_bad $(CHECK_NETLIST)

# Power at the typical corner, from netlist runs of the testbench. The routed
# layout and its SPEF are the default. An empty POWER_SPEF estimates the
# parasitics from the placement instead, for a placed layout.
POWER_DIR ?= $(BUILD)/power
POWER_NETLIST ?= $(BUILD)/final.v
POWER_DEF ?= $(BUILD)/final.def
POWER_SPEF ?= $(BUILD)/final.spef
POWER_RUNS = workload idle quarter
# Runs of the rate top (edisto_sr_tb_rate, the held bench as its instance tb):
# quarter81 is the quarter run paced at 81 cycles a pixel, 20 frames/s at 125 MHz
POWER_RATE_RUNS = quarter81
power_rate_test = $(if $(filter quarter81,$(1)),+test=quarter +source_interval=81)
POWER_LIBERTY = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
power_report = EDISTO_POWER_DIR=$(1) EDISTO_POWER_DEF=$(POWER_DEF) EDISTO_POWER_SPEF=$(POWER_SPEF) \
	EDISTO_POWER_RUNS="$(POWER_RUNS) $(POWER_RATE_RUNS)" $(call pnr_run,checks/power.tcl,$(1)/report.log) > /dev/null || (tail -20 $(1)/report.log; false)
power_ratios = python3 checks/power_ratios.py --report $(1) --netlist $(POWER_NETLIST) --liberty $(POWER_LIBERTY) \
	$(if $(SPARES_USED),--spares-used $(SPARES_USED))

.PHONY: power power-ratios power-ratios-bad power-ratios81-bad

power: $(POWER_DIR)/power.txt

# Each run leaves its log beside the dump, for the window it prints.
$(POWER_DIR)/%.vcd: $(POWER_NETLIST) $(BENCH) $(wildcard $(BENCH_INC)/*.svh)
	@mkdir -p $(@D)
	$(call sim_run,$(BENCH_TOP),$(BENCH) $(POWER_NETLIST) $(addprefix -v ,$(MODELS)),$(BENCH_INC),+test=$* $(BENCH_ARGS) $(call sim_dump,$@)) \
		> $(POWER_DIR)/$*.log 2>&1 && grep -q '^BENCH PASS' $(POWER_DIR)/$*.log || (tail -20 $(POWER_DIR)/$*.log; false)

$(POWER_RATE_RUNS:%=$(POWER_DIR)/%.vcd): $(POWER_DIR)/%.vcd: $(POWER_NETLIST) $(BENCH) $(wildcard $(BENCH_INC)/*.svh)
	@mkdir -p $(@D)
	$(call sim_run,$(RATE_TOP),$(BENCH) $(POWER_NETLIST) $(addprefix -v ,$(MODELS)),$(BENCH_INC),$(call power_rate_test,$*) $(BENCH_ARGS) $(call sim_dump,$@)) \
		> $(POWER_DIR)/$*.log 2>&1 && grep -q '^BENCH PASS' $(POWER_DIR)/$*.log || (tail -20 $(POWER_DIR)/$*.log; false)

$(POWER_DIR)/power.txt: $(foreach run,$(POWER_RUNS) $(POWER_RATE_RUNS),$(POWER_DIR)/$(run).vcd) $(POWER_DEF) $(POWER_SPEF) \
		checks/power.tcl $(SDC)
	$(call power_report,$(POWER_DIR))

power-ratios: $(POWER_DIR)/power.txt $(POWER_NETLIST)
	$(call power_ratios,$<)

# The bad set takes the workload's dump as the idle one, over the idle run's
# window, and its target passes only if the ratio check fails on the idle ratio.
# The 81-cycle bad set takes it as the quarter81 one, over that run's window, and
# passes only if the check fails on quarter81_ratio; a report without the
# quarter81 run must make the check fail too, as one that cannot run.
BAD_POWER = $(POWER_DIR)/bad
BAD_POWER81 = $(POWER_DIR)/bad81

power-ratios-bad: $(POWER_DIR)/power.txt $(POWER_NETLIST)
	@mkdir -p $(BAD_POWER)
	for file in workload.vcd workload.log idle.log quarter.vcd quarter.log quarter81.vcd quarter81.log; do \
		ln -sf $(abspath $(POWER_DIR))/$$file $(BAD_POWER)/$$file; done
	ln -sf $(abspath $(POWER_DIR))/workload.vcd $(BAD_POWER)/idle.vcd
	$(call power_report,$(BAD_POWER))
	$(call power_ratios,$(BAD_POWER)/power.txt) > $(BAD_POWER)/ratios.log; \
		status=$$?; cat $(BAD_POWER)/ratios.log; \
		test $$status -ne 0 && grep -q '^FAIL idle_ratio ' $(BAD_POWER)/ratios.log

power-ratios81-bad: $(POWER_DIR)/power.txt $(POWER_NETLIST)
	@mkdir -p $(BAD_POWER81)
	for file in workload.vcd workload.log idle.vcd idle.log quarter.vcd quarter.log quarter81.log; do \
		ln -sf $(abspath $(POWER_DIR))/$$file $(BAD_POWER81)/$$file; done
	ln -sf $(abspath $(POWER_DIR))/workload.vcd $(BAD_POWER81)/quarter81.vcd
	$(call power_report,$(BAD_POWER81))
	$(call power_ratios,$(BAD_POWER81)/power.txt) > $(BAD_POWER81)/ratios.log; \
		status=$$?; cat $(BAD_POWER81)/ratios.log; \
		test $$status -ne 0 && grep -q '^FAIL quarter81_ratio ' $(BAD_POWER81)/ratios.log
	grep -v '^POWER quarter81 ' $(POWER_DIR)/power.txt > $(BAD_POWER81)/no_quarter81.txt
	$(call power_ratios,$(BAD_POWER81)/no_quarter81.txt) > $(BAD_POWER81)/no_quarter81.log; \
		status=$$?; cat $(BAD_POWER81)/no_quarter81.log; \
		test $$status -ne 0 && grep -qx 'POWER RATIOS FAIL: .*: no power of the quarter81 run' $(BAD_POWER81)/no_quarter81.log

# Reference model: its own examples, and the committed cases against a fresh generation
# limited/ holds each folder's LIMITED expectations, which the model reads with that folder
CASE_DIRS = $(filter-out tests/cases/reset_check tests/cases/limited,$(patsubst %/,%,$(wildcard tests/cases/*/)))
MODEL_DIR = model

model-check:
	python3 $(MODEL_DIR)/test_model.py
	python3 $(MODEL_DIR)/edisto_model.py $(CASE_DIRS)
	@rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 $(MODEL_DIR)/gen_cases.py --out $(BUILD)/cases > $(BUILD)/cases.log
	@for dir in $(CASE_DIRS) tests/cases/limited; do diff -r -q $$dir $(BUILD)/cases/$$(basename $$dir) || exit 1; done
	@echo "committed cases equal a fresh generation"

# The reset check must refuse a netlist whose flop takes a raw reset
reset-check-bad:
	NETLIST=tests/cases/reset_check/good.v TOP=$(TOP) sta -no_init -exit checks/reset_check.tcl
	! NETLIST=tests/cases/reset_check/bad.v TOP=$(TOP) sta -no_init -exit checks/reset_check.tcl
	! NETLIST=tests/cases/reset_check/unit_bad.v TOP=$(TOP) sta -no_init -exit checks/reset_check.tcl

# Testbench through the sign-off command
SIGNOFF_CHECKS = lock,design,bench,mutants,coverage

bench:
	signoff run signoff/$(LEVEL).toml --only $(SIGNOFF_CHECKS) -j $(THREADS) --out build/signoff/bench

# Continuous integration; every step runs, and the tally is the last line
CI_STEPS = model-check lint bench trace-compare trace-compare-bad wrapper-check wrapper-check-bad reset-check reset-check-bad \
	place layout-check layout-check-bad spare-dont-touch-bad eqcheck-place early scan-flush scan-flush-bad reset-xsim reset-xsim-bad

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Power of each activity run by clock branch, checked against the power report.
# The bad target feeds the workload dump under the idle name and passes only if
# the check refuses it.
BAD_BRANCHES = $(POWER_DIR)/bad_branches
power_branches = EDISTO_POWER_DIR=$(1) EDISTO_POWER_RUN=$(2) EDISTO_POWER_DEF=$(POWER_DEF) EDISTO_POWER_SPEF=$(POWER_SPEF) \
	$(call pnr_run,checks/power_branches.tcl,$(1)/branches_$(2).log)

.PHONY: power-branches power-branches-bad

power-branches: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/branches_$(run).txt)

$(POWER_DIR)/branches_%.txt: $(POWER_DIR)/power.txt $(POWER_DEF) $(POWER_SPEF) checks/power_branches.tcl
	$(call power_branches,$(POWER_DIR),$*) > /dev/null || (tail -20 $(POWER_DIR)/branches_$*.log; false)

power-branches-bad: $(POWER_DIR)/power.txt
	@mkdir -p $(BAD_BRANCHES)
	for file in idle.log power.txt; do ln -sf $(abspath $(POWER_DIR))/$$file $(BAD_BRANCHES)/$$file; done
	ln -sf $(abspath $(POWER_DIR))/workload.vcd $(BAD_BRANCHES)/idle.vcd
	$(call power_branches,$(BAD_BRANCHES),idle) > /dev/null; \
		status=$$?; grep -E '^(FAIL|Error)' $(BAD_BRANCHES)/branches_idle.log; \
		test $$status -ne 0 && grep -q '^FAIL idle: .* mW of standard cells here against' $(BAD_BRANCHES)/branches_idle.log

# Hold-fix cells of the routed layout by the class of their endpoint, with the
# skew and on-chip variation of each class at the fast corner, in a session that
# loads that corner alone. The bad target reads the floorplan, which has
# no hold-fix cell, and passes only if the report refuses it.
HOLD_CLASSES = $(BUILD)/reports/hold_classes.txt
HOLD_BAD = $(BUILD)/checks/hold_bad

.PHONY: hold-classes hold-classes-bad

hold-classes: $(HOLD_CLASSES)

$(HOLD_CLASSES): $(BUILD)/final.odb $(BUILD)/final.spef checks/hold_classes.tcl $(FLOW) flow/corners.tcl $(FLOW_SDC)
	@mkdir -p $(BUILD)/logs
	EDISTO_HOLD_REPORT=$@ $(call pnr_run,checks/hold_classes.tcl,$(BUILD)/logs/hold_classes.log) > /dev/null \
		|| (tail -20 $(BUILD)/logs/hold_classes.log; false)
	sed -n '/^Class/,/^total/p' $@

hold-classes-bad: $(BUILD)/floorplan.odb $(BUILD)/final.spef
	@mkdir -p $(HOLD_BAD)
	EDISTO_HOLD_DB=$(BUILD)/floorplan.odb EDISTO_HOLD_REPORT=$(HOLD_BAD)/hold_classes.txt \
		$(call pnr_run,checks/hold_classes.tcl,$(HOLD_BAD)/hold_classes.log) > /dev/null; \
		status=$$?; grep -E 'hold classes:' $(HOLD_BAD)/hold_classes.log; \
		test $$status -ne 0 && grep -q 'hold classes: no hold-fix cell in' $(HOLD_BAD)/hold_classes.log

# Two-cycle reads of the 2048x64 and 1024x32 wrappers on the kit's models: a read at
# edge n must find A_MEN low at n+1 and load the read-data register at n+2 with the
# word read, and at no other edge. The timer and the bench cannot see a capture one
# edge early, since the models change A_DOUT at the edge. The bad target makes
# copies of the 2048x64 wrapper, one that captures at the first edge, one that lets
# an access through at the edge after a read, and one whose read_first is not reset,
# and passes only if the check fails on each with the line that the copy expects.
WRAPPER_TB = checks/sram_two_cycle_tb.sv
WRAPPER_DIR = $(BUILD)/checks/wrapper
WRAPPER_BANK = rtl/edisto_sram_2048x64.v
WRAPPER_RTL = $(WRAPPER_BANK) rtl/edisto_sram_1024x32.v rtl/edisto_clock_gate.v
wrapper_check = $(call sim_run,sram_two_cycle_tb,$(WRAPPER_TB) $(1) $(addprefix -v ,$(MODELS)),,+seed=1) > $(2) 2>&1
wrapper_edit_first_edge = s/\.enable(read_second)/.enable(read_first)/
wrapper_edit_unmasked = s/macro_enable = enable & ~read_first;/macro_enable = enable;/
wrapper_edit_unreset = /read_first <= 1.b0;/d
wrapper_expect_first_edge = ^FAIL 2048x64 edge [0-9]*: read_data loaded 1 edge after a read
wrapper_expect_unmasked = ^FAIL 2048x64 edge [0-9]*: A_MEN high 1 edge after a read
wrapper_expect_unreset = ^FAIL 2048x64 edge [0-9]*: A_MEN 0 for a request with enable 1

.PHONY: wrapper-check wrapper-check-bad

wrapper-check: $(WRAPPER_TB) $(WRAPPER_RTL)
	@mkdir -p $(WRAPPER_DIR)
	$(call wrapper_check,$(WRAPPER_RTL),$(WRAPPER_DIR)/check.log); \
		status=$$?; grep -E '^(FAIL|WRAPPER)' $(WRAPPER_DIR)/check.log; \
		test $$status -eq 0 && grep -q '^WRAPPER CHECK PASS$$' $(WRAPPER_DIR)/check.log

wrapper-check-bad: wrapper-check-bad-first_edge wrapper-check-bad-unmasked wrapper-check-bad-unreset

wrapper-check-bad-%: $(WRAPPER_TB) $(WRAPPER_RTL)
	@mkdir -p $(WRAPPER_DIR)/$*
	sed -e '$(wrapper_edit_$*)' $(WRAPPER_BANK) > $(WRAPPER_DIR)/$*/$(notdir $(WRAPPER_BANK))
	! cmp -s $(WRAPPER_BANK) $(WRAPPER_DIR)/$*/$(notdir $(WRAPPER_BANK))
	$(call wrapper_check,$(WRAPPER_DIR)/$*/$(notdir $(WRAPPER_BANK)) $(filter-out $(WRAPPER_BANK),$(WRAPPER_RTL)),$(WRAPPER_DIR)/$*/check.log); \
		grep -E '^(FAIL|WRAPPER)' $(WRAPPER_DIR)/$*/check.log | head -3; \
		grep -q '^WRAPPER CHECK FAIL' $(WRAPPER_DIR)/$*/check.log && grep -q '$(wrapper_expect_$*)' $(WRAPPER_DIR)/$*/check.log

# Pixel rate of the 125 MHz grade: the pixelrate run at 65 cycles a pixel, which is
# 25 frames/s at 8.0 ns, on a top of its own that sets the held bench's pacing. Its
# case, three back-to-back textured frames 320 pixels wide, is generated into the
# build folder, and the bench reads it there ahead of tests/cases. The 69-cycle run
# is 20 frames/s at 106 MHz. The bad target paces it at 40 cycles, faster than the
# engine can take pixels, and passes only if the bench fails on a pixel kept waiting.
RATE_TOP = edisto_sr_tb_rate
RATE_CASES = $(BUILD)/cases_rate
RATE_ARGS = +test=pixelrate +eco_cases=$(RATE_CASES)/ +period_ns=$(CORE_PERIOD)
rate_run = $(call sim_run,$(RATE_TOP),$(BENCH) $(RTL) $(addprefix -v ,$(MODELS)),$(BENCH_INC),$(RATE_ARGS) $(2)) > $(1) 2>&1
rate_report = grep -E '^RATE|worst pixel wait' $(1)

$(RATE_CASES)/pixelrate/counts.hex: model/gen_cases.py model/edisto_model.py
	@rm -rf $(RATE_CASES) && mkdir -p $(RATE_CASES)
	python3 model/gen_cases.py --set rate --out $(RATE_CASES) > $(RATE_CASES)/gen.log

.PHONY: sim-rate65 sim-rate69 sim-rate65-bad

sim-rate65 sim-rate69: sim-rate%: $(RATE_CASES)/pixelrate/counts.hex
	@mkdir -p $(BUILD)/sim
	$(call rate_run,$(BUILD)/sim/rate$*.log,+source_interval=$*); \
		status=$$?; $(call rate_report,$(BUILD)/sim/rate$*.log); \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(BUILD)/sim/rate$*.log \
		|| (grep -m 3 '^ERROR' $(BUILD)/sim/rate$*.log; grep '^BENCH' $(BUILD)/sim/rate$*.log; false)

sim-rate65-bad: $(RATE_CASES)/pixelrate/counts.hex
	@mkdir -p $(BUILD)/sim
	-$(call rate_run,$(BUILD)/sim/rate65_bad.log,+source_interval=40)
	$(call rate_report,$(BUILD)/sim/rate65_bad.log); \
		grep -m 1 'cycles for pix_tready' $(BUILD)/sim/rate65_bad.log; \
		! grep -q '^BENCH PASS' $(BUILD)/sim/rate65_bad.log \
		&& grep -q 'waited [0-9]* cycles for pix_tready' $(BUILD)/sim/rate65_bad.log

# Sustained rate: the workload run on a frame of 320x240 and one of 320x160, input
# always valid and output always ready, on a top that lets the run pass the held
# bench's watchdog. Two full frames do not fit the bench's arrays, and the figure
# is taken between the two frames' first beats. Not in CI, since it runs for minutes.
SUSTAINED_TOP = edisto_sr_tb_long
SUSTAINED_CASES = $(BUILD)/cases_sustained

$(SUSTAINED_CASES)/workload/counts.hex: model/gen_cases.py model/edisto_model.py
	@rm -rf $(SUSTAINED_CASES) && mkdir -p $(SUSTAINED_CASES)
	python3 model/gen_cases.py --set sustained --out $(SUSTAINED_CASES) > $(SUSTAINED_CASES)/gen.log

.PHONY: sim-sustained

sim-sustained: $(SUSTAINED_CASES)/workload/counts.hex
	@mkdir -p $(BUILD)/sim
	$(call sim_run,$(SUSTAINED_TOP),$(BENCH) $(RTL) $(addprefix -v ,$(MODELS)),$(BENCH_INC),+test=workload \
		+eco_cases=$(SUSTAINED_CASES)/ +period_ns=$(CORE_PERIOD)) > $(BUILD)/sim/sustained.log 2>&1; \
		status=$$?; grep -E '^FIGURE cycles_per_pixel|cycles a pixel$$' $(BUILD)/sim/sustained.log; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(BUILD)/sim/sustained.log \
		|| (grep -m 3 '^ERROR' $(BUILD)/sim/sustained.log; grep '^BENCH' $(BUILD)/sim/sustained.log; false)

# Register writes around a pix_tuser inside a frame, on a bench of its own that
# compares every detail beat with the model's frames for each part of the case
SAMPLE_TOP = edisto_sr_tb_sample
SAMPLE_CASES = $(BUILD)/cases_sample

$(SAMPLE_CASES)/sample/script.hex: model/gen_cases.py model/edisto_model.py
	@rm -rf $(SAMPLE_CASES) && mkdir -p $(SAMPLE_CASES)
	python3 model/gen_cases.py --set sample --out $(SAMPLE_CASES) > $(SAMPLE_CASES)/gen.log

.PHONY: sim-sample

sim-sample: $(SAMPLE_CASES)/sample/script.hex
	@mkdir -p $(BUILD)/sim
	$(call sim_run,$(SAMPLE_TOP),$(BENCH) $(RTL) $(addprefix -v ,$(MODELS)),$(BENCH_INC),+sample_cases=$(SAMPLE_CASES)/sample/ \
		+period_ns=$(CORE_PERIOD)) > $(BUILD)/sim/sample.log 2>&1; \
		status=$$?; grep -E '^(PART|BENCH)' $(BUILD)/sim/sample.log; \
		test $$status -eq 0 && grep -q '^BENCH PASS' $(BUILD)/sim/sample.log \
		|| (awk '/^ERROR/ && !seen[$$6]++' $(BUILD)/sim/sample.log; false)

CI_STEPS += sim-rate65 sim-rate69 sim-rate65-bad sim-sample pin-order pin-order-bad two-cycle-paths two-cycle-paths-bad
