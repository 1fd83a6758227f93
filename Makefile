# Edisto-SR from RTL to the hand-off views; tool commands come from tools/tools.mk

include tools/tools.mk

TOP = edisto_sr
BUILD = build/$(TOP)
RTL = $(sort $(wildcard rtl/*.v))
SDC = constraints/func.sdc constraints/shift.sdc constraints/common.sdc

KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS = 512x16 64x64 256x64 1024x64 1024x32
MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach size,$(SRAMS),$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

.PHONY: all cases lint sim synth eqcheck eqcheck-place reset-check \
	floorplan place cts route finish gds views early signoff clean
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
TESTS = workload idle quarter pixelrate frames backpressure reset_core reset_axi tables framing arith

sim: $(addprefix sim-,$(TESTS))

sim-backpressure: PLUSARGS = +seed=1
sim-%:
	@mkdir -p $(BUILD)/sim
	$(call sim_run,$(BENCH_TOP),$(BENCH) $(RTL) $(addprefix -v ,$(MODELS)),tb,+test=$* $(PLUSARGS)) \
		> $(BUILD)/sim/$*.log 2>&1 || (tail -20 $(BUILD)/sim/$*.log; false)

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
	NETLIST=$(NETLIST) TOP=$(TOP) sta -no_init -exit checks/reset_check.tcl

# Equivalence with the RTL, of the synthesized and of the placed netlist
eqcheck: $(NETLIST)
	$(call equiv_run,$(BUILD)/eqcheck/synth,$(NETLIST),$(SYNTH_DIR)/stages,$(LANES),,$(RTL))

eqcheck-place: $(BUILD)/place.v
	$(call equiv_run,$(BUILD)/eqcheck/place,$(BUILD)/place.v,$(SYNTH_DIR)/stages,$(LANES),-scan,$(RTL))

# Layout, one database a stage
FLOW = flow/common.tcl
export EDISTO_NETLIST = $(NETLIST)
export EDISTO_SDC = constraints/func.sdc
export EDISTO_RESULTS = $(BUILD)
export EDISTO_REPORTS = $(BUILD)/reports
export EDISTO_THREADS = $(THREADS)

floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
finish: $(BUILD)/final.odb

$(BUILD)/floorplan.odb: $(NETLIST) $(SDC) flow/floorplan.tcl $(FLOW)
	@mkdir -p $(BUILD)/logs
	$(call pnr_run,flow/floorplan.tcl,$(BUILD)/logs/floorplan.log)

$(BUILD)/place.odb: $(BUILD)/floorplan.odb flow/place.tcl $(FLOW)
	$(call pnr_run,flow/place.tcl,$(BUILD)/logs/place.log)

$(BUILD)/cts.odb: $(BUILD)/place.odb flow/cts.tcl $(FLOW)
	$(call pnr_run,flow/cts.tcl,$(BUILD)/logs/cts.log)

$(BUILD)/route.odb: $(BUILD)/cts.odb flow/route.tcl $(FLOW)
	$(call pnr_run,flow/route.tcl,$(BUILD)/logs/route.log)

$(BUILD)/final.odb: $(BUILD)/route.odb flow/finish.tcl $(FLOW)
	$(call pnr_run,flow/finish.tcl,$(BUILD)/logs/finish.log)

# The placement stage also writes its netlist and DEF, and finishing the final DEF.
$(BUILD)/place.v $(BUILD)/place.def: $(BUILD)/place.odb ;
$(BUILD)/final.def: $(BUILD)/final.odb ;

# Hand-off views
gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def=$(BUILD)/final.def -rd gds=$@

CORNERS = slow typ fast

views: $(BUILD)/final.odb flow/views.tcl $(FLOW)
	@mkdir -p $(BUILD)/views
	for corner in $(CORNERS); do \
		EDISTO_CORNER=$$corner $(call pnr_run,flow/views.tcl,$(BUILD)/logs/views_$$corner.log) || exit 1; \
	done

# Sign-off
early: $(BUILD)/place.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/place.def

signoff: gds views reset-check eqcheck
	signoff run signoff/$(TOP).toml

clean:
	rm -rf $(BUILD)
