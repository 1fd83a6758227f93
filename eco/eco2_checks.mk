# Release 1.4: the spare checks on the ECO's final layout, with the list of
# spares that the ECO stage wired up
#
# Each check reads the list and judges a spare in use as an ordinary cell. Each
# bad target runs its check with a copy of the list that leaves one spare in use
# off, and passes only if the check fails on that spare. The power runs take the
# ECO's own testbench from its patched copy.

ECO2_DIR = build/$(TOP)_eco2
ECO2_SPARES_USED = $(ECO2_DIR)/reports/spares_used.csv
ECO2_CHAINS = $(ECO2_DIR)/scan_chains_eco.txt
ECO2_CHECKS = $(ECO2_DIR)/checks
ECO2_LOGS = $(ECO2_DIR)/logs
ECO2_POWER = $(ECO2_DIR)/power

# Spares left off the bad copies of the list: the first flop and the first NAND gate
ECO2_FLOP_CELL = sg13g2_sdfrbpq_1
ECO2_GATE_CELL = sg13g2_nand2_1
ECO2_NO_FLOP = $(ECO2_CHECKS)/spares_used_no_flop.csv
ECO2_NO_GATE = $(ECO2_CHECKS)/spares_used_no_gate.csv

.PHONY: eco2-checks eco2-checks-bad eco2-clock-report eco2-clock-report-bad eco2-layout-check \
	eco2-layout-check-bad eco2-spare-dont-touch eco2-spare-dont-touch-bad eco2-scan-flush eco2-scan-flush-bad \
	eco2-power eco2-power-ratios eco2-power-ratios-bad

eco2-checks: eco2-clock-report eco2-layout-check eco2-spare-dont-touch eco2-scan-flush eco2-power-ratios

eco2-checks-bad: eco2-clock-report-bad eco2-layout-check-bad eco2-spare-dont-touch-bad eco2-scan-flush-bad \
	eco2-power-ratios-bad

# Copies of the list, each without the first row of one cell
$(ECO2_NO_FLOP): ECO2_LEFT_CELL = $(ECO2_FLOP_CELL)
$(ECO2_NO_GATE): ECO2_LEFT_CELL = $(ECO2_GATE_CELL)

$(ECO2_NO_FLOP) $(ECO2_NO_GATE): $(ECO2_SPARES_USED)
	@mkdir -p $(@D)
	awk -F, -v cell=$(ECO2_LEFT_CELL) '!left && $$2 == cell { left = $$1; next } { print } \
		END { if (!left) { print "no " cell " in the list" > "/dev/stderr"; exit 1 } }' $< > $@

# The spare that a copy leaves off: $(call eco2_left_off,COPY)
eco2_left_off = $$(grep -vxF -f $(1) $(ECO2_SPARES_USED) | cut -d, -f1)

# Clock report
eco2-clock-report: $(ECO2_DIR)/final.def $(ECO2_SPARES_USED)
	@mkdir -p $(ECO2_LOGS)
	EDISTO_CLOCK_DEF=$< EDISTO_CLOCK_REPORT=$(ECO2_DIR)/reports/clock_report.txt EDISTO_SPARES_USED=$(ECO2_SPARES_USED) \
		$(CLOCK_REPORT) > $(ECO2_LOGS)/clock_report.log 2>&1; \
		status=$$?; grep -E '^(ok|FAIL|info|clock report)' $(ECO2_LOGS)/clock_report.log; exit $$status

eco2-clock-report-bad: $(ECO2_DIR)/final.def $(ECO2_NO_FLOP)
	@mkdir -p $(ECO2_CHECKS)/clock_bad
	spare=$(call eco2_left_off,$(ECO2_NO_FLOP)); \
	EDISTO_CLOCK_DEF=$< EDISTO_CLOCK_REPORT=$(ECO2_CHECKS)/clock_bad/clock_report.txt EDISTO_SPARES_USED=$(ECO2_NO_FLOP) \
		$(CLOCK_REPORT) > $(ECO2_CHECKS)/clock_bad/clock_report.log 2>&1; \
		status=$$?; grep -E '^(FAIL|clock report)' $(ECO2_CHECKS)/clock_bad/clock_report.log; \
		test $$status -ne 0 && test -n "$$spare" && grep -q "^FAIL  *slow: .* clock pins of spares off the list reached by a clock: .*$$spare/CLK" \
			$(ECO2_CHECKS)/clock_bad/clock_report.log

# Layout check
eco2-layout-check: $(ECO2_DIR)/final.def $(ECO2_SPARES_USED)
	EDISTO_CHECK_DEF=$< EDISTO_SPARES_USED=$(ECO2_SPARES_USED) $(LAYOUT_CHECK)

eco2-layout-check-bad: $(ECO2_DIR)/final.def $(ECO2_NO_GATE)
	@mkdir -p $(ECO2_CHECKS)/layout_bad
	spare=$(call eco2_left_off,$(ECO2_NO_GATE)); \
	EDISTO_CHECK_DEF=$< EDISTO_SPARES_USED=$(ECO2_NO_GATE) $(LAYOUT_CHECK) > $(ECO2_CHECKS)/layout_bad/layout_check.log 2>&1; \
		status=$$?; grep -E '^(FAIL|  spare|layout check)' $(ECO2_CHECKS)/layout_bad/layout_check.log; \
		test $$status -ne 0 && test -n "$$spare" && grep -q "^  spare_ties: $$spare/" $(ECO2_CHECKS)/layout_bad/layout_check.log

# Dont_touch of the spares and their tie nets in the ECO's database
eco2-spare-dont-touch: $(ECO2_DIR)/final.odb $(ECO2_SPARES_USED)
	@mkdir -p $(ECO2_LOGS)
	EDISTO_SPARE_DB=$< EDISTO_SPARES_USED=$(ECO2_SPARES_USED) \
		$(call pnr_run,checks/spare_dont_touch.tcl,$(ECO2_LOGS)/spare_dont_touch.log) > /dev/null; \
		status=$$?; grep -E '^(ok|FAIL|info|  spare|spare dont_touch)' $(ECO2_LOGS)/spare_dont_touch.log; exit $$status

eco2-spare-dont-touch-bad: $(ECO2_DIR)/final.odb $(ECO2_NO_GATE)
	@mkdir -p $(ECO2_CHECKS)/spare_bad
	spare=$(call eco2_left_off,$(ECO2_NO_GATE)); \
	EDISTO_SPARE_DB=$< EDISTO_SPARES_USED=$(ECO2_NO_GATE) \
		$(call pnr_run,checks/spare_dont_touch.tcl,$(ECO2_CHECKS)/spare_bad/spare_dont_touch.log) > /dev/null; \
		status=$$?; grep -E '^(FAIL|  spare|spare dont_touch)' $(ECO2_CHECKS)/spare_bad/spare_dont_touch.log; \
		test $$status -ne 0 && test -n "$$spare" \
			&& grep -q "^  spare_dont_touch: $$spare ($(ECO2_GATE_CELL)) is not dont_touch$$" $(ECO2_CHECKS)/spare_bad/spare_dont_touch.log

# Scan flush through the ECO's chains
eco2-scan-flush: $(ECO2_DIR)/final.v $(ECO2_CHAINS) $(ECO2_SPARES_USED)
	$(call check_sim,scan_flush_tb) python3 checks/scan_flush.py --chains $(ECO2_CHAINS) --spares-used $(ECO2_SPARES_USED) \
		--work $(ECO2_CHECKS)/scan_flush $<

eco2-scan-flush-bad: $(ECO2_DIR)/final.v $(ECO2_CHAINS) $(ECO2_NO_FLOP)
	@mkdir -p $(ECO2_CHECKS)/scan_flush_bad
	spare=$(call eco2_left_off,$(ECO2_NO_FLOP)); \
	$(call check_sim,scan_flush_tb) python3 checks/scan_flush.py --chains $(ECO2_CHAINS) --spares-used $(ECO2_NO_FLOP) \
		--work $(ECO2_CHECKS)/scan_flush_bad $< > $(ECO2_CHECKS)/scan_flush_bad/scan_flush.log; \
		status=$$?; cat $(ECO2_CHECKS)/scan_flush_bad/scan_flush.log; \
		test $$status -eq 1 && test -n "$$spare" \
			&& grep -q "^FAIL: 1 spare flops are listed on a chain, e.g. $$spare$$" $(ECO2_CHECKS)/scan_flush_bad/scan_flush.log

# Power of the ECO's layout, from netlist runs of the ECO's testbench
$(ECO2_POWER)/%.vcd: $(ECO2_DIR)/final.v $(ECO_SRC)/patched
	@mkdir -p $(@D)
	$(call sim_run,$(BENCH_TOP),$(ECO_BENCH) $< $(addprefix -v ,$(MODELS)),$(ECO_SRC)/tb,+test=$* $(call sim_dump,$@)) \
		> $(ECO2_POWER)/$*.log 2>&1 && grep -q '^BENCH PASS' $(ECO2_POWER)/$*.log || (tail -20 $(ECO2_POWER)/$*.log; false)

$(ECO2_POWER)/power.txt: POWER_DEF = $(ECO2_DIR)/final.def
$(ECO2_POWER)/power.txt: POWER_SPEF = $(ECO2_DIR)/final.spef

$(ECO2_POWER)/power.txt: $(foreach run,$(POWER_RUNS),$(ECO2_POWER)/$(run).vcd) $(ECO2_DIR)/final.def \
		$(ECO2_DIR)/final.spef checks/power.tcl $(SDC)
	$(call power_report,$(ECO2_POWER))

eco2-power: $(ECO2_POWER)/power.txt

eco2-power-ratios: POWER_NETLIST = $(ECO2_DIR)/final.v

eco2-power-ratios: $(ECO2_POWER)/power.txt $(ECO2_DIR)/final.v $(ECO2_SPARES_USED)
	$(call power_ratios,$<) --spares-used $(ECO2_SPARES_USED)

eco2-power-ratios-bad: POWER_NETLIST = $(ECO2_DIR)/final.v

eco2-power-ratios-bad: $(ECO2_POWER)/power.txt $(ECO2_DIR)/final.v $(ECO2_NO_FLOP)
	@mkdir -p $(ECO2_POWER)/bad
	spare=$(call eco2_left_off,$(ECO2_NO_FLOP)); \
	$(call power_ratios,$<) --spares-used $(ECO2_NO_FLOP) > $(ECO2_POWER)/bad/ratios.log; \
		status=$$?; cat $(ECO2_POWER)/bad/ratios.log; \
		test $$status -ne 0 && test -n "$$spare" \
			&& grep -q "^POWER RATIOS FAIL: spare flop $$spare has its clock pin .*, but it is not on the list of spares in use$$" \
				$(ECO2_POWER)/bad/ratios.log
