# Tool commands for the Makefile, the one place that names the tools

THREADS ?= 4

# Synthesis
SYNTH = gatesyn
synth_run = $(SYNTH) tools/synth.tcl -threads $(THREADS) -out $(1) $(if $(2),-lanes $(2)) $(3)

# Lint: $(call lint_run,TOP,SOURCES,CELLS), where CELLS declares the kit cells and macros
lint_run = $(SYNTH) lint --top $(1) --rules chip --no-latches --no-three-state --empty-blackboxes \
	--threads $(THREADS) --ours $(3) $(2)
# the port declarations of kit models, for lint_run: $(call lint_cells,MODELS,OUT)
lint_cells = awk '/^module /{m=1; h=1} m&&h{print; if (/\);/) h=0; next} \
	m&&/^[ \t]*(input|output)[ \t]/{print} m&&/^endmodule/{print; m=0}' $(1) > $(2)

# Simulation: $(call sim_run,TOP,SOURCES,INCLUDES,PLUSARGS)
SIM = poppy
sim_run = $(SIM) sim --top $(1) --threads $(THREADS) -nospecify $(addprefix -I,$(3)) $(2) $(4)

# Layout: $(call pnr_run,SCRIPT,LOG)
PNR = laypnr
pnr_run = $(PNR) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1)

# Equivalence: $(call equiv_run,WORK,NETLIST,STAGES,LANES,OPTIONS,SOURCES)
equiv_run = tclsh tools/equiv.tcl -threads $(THREADS) -work $(1) -netlist $(2) \
	$(if $(3),-stages $(3)) $(if $(4),-lanes $(4)) $(5) $(6)

# Dump of every signal of a simulation run, for power: $(call sim_dump,FILE)
sim_dump = -vcd $(1)
