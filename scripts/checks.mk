# PROJECT CHECKS
# No target names a built file as a prerequisite, so that make never rebuilds the layout under a
# check. Each script fails on a missing input instead.
LAYOUT_DIR ?= build/layout
CHECK_THREADS := 4
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON) 2>/dev/null)
CHECK_OUT ?= build/checks
IDLE_LIMIT_PCT ?= 15

# The gate checks and the four-state bench come from the folder of the revision's bench files
# (tb for revision 1, the patched copy for later revisions).
CHECK_BENCH_DIR := $(patsubst %/,%,$(sort $(dir $(BENCH_FILES))))

# Checkers that a revision binds into its own RTL lie in bench/ beside its design description.
GATE_CHECKERS := $(sort $(wildcard $(dir $(DESIGN_JSON))bench/*.sv))

.PHONY: four-state gate-checks scan-shift idle-power clock-report

four-state:
	@test $(words $(CHECK_BENCH_DIR)) -eq 1 || { echo "four-state: no single bench folder in $(DESIGN_JSON)"; echo FAIL; exit 1; }
	SIM_RUN='$(SIM_RUN)' CHECK_OUT=$(CHECK_OUT) BENCH_DIR=$(CHECK_BENCH_DIR) scripts/four_state.sh $(RTL_FILES)

gate-checks:
	@test $(words $(CHECK_BENCH_DIR)) -eq 1 || { echo "gate-checks: no single bench folder in $(DESIGN_JSON)"; echo FAIL; exit 1; }
	SIM_BUILD='$(SIM_BUILD)' DESIGN_JSON=$(DESIGN_JSON) CHECK_OUT=$(CHECK_OUT) BENCH_DIR=$(CHECK_BENCH_DIR) \
	    GATE_CHECKERS='$(GATE_CHECKERS)' \
	    $(if $(CLOCK_PERIOD_NS),CLOCK_PERIOD_NS=$(CLOCK_PERIOD_NS)) scripts/gate_checks.sh

scan-shift:
	SIM_RUN='$(SIM_RUN)' python3 -B scripts/scan_shift.py --out $(CHECK_OUT)/scan_shift --netlist $(LAYOUT_DIR)/$(TOP).v \
	    --chains $(LAYOUT_DIR)/scan_chains.txt

idle-power:
	SIM_RUN='$(SIM_RUN)' python3 -B scripts/idle_power.py --out $(CHECK_OUT)/idle_power --netlist $(LAYOUT_DIR)/$(TOP).v \
	    --def $(LAYOUT_DIR)/$(TOP).def --timer $(PNR) --threads $(CHECK_THREADS) \
	    --limit-pct $(IDLE_LIMIT_PCT) $(if $(CLOCK_PERIOD_NS),--period-ns $(CLOCK_PERIOD_NS)) $(BENCH_FILES)

clock-report:
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	for corner in slow typical fast; do \
	    log=$(CHECK_OUT)/clock_report_$$corner.log; \
	    CLOCK_CORNER=$$corner CLOCK_REPORT_DIR=$(CHECK_OUT)/clock_report LAYOUT_DIR=$(LAYOUT_DIR) $(PNR) -exit -no_splash -threads $(CHECK_THREADS) \
	        scripts/clock_report.tcl > $$log 2>&1 || status=1; \
	    grep -E '^(FIGURE|PASS|FAIL|clock-report)' $$log; \
	    [ "$$(tail -1 $$log)" = PASS ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock-report: no pass, see $(CHECK_OUT)/clock_report_*.log"; exit 1; fi

# POWER BY CAUSE
# A record, not a check: it splits the idle-power check's own windows by cause, and so runs after it.
.PHONY: power-breakdown

power-breakdown:
	python3 -B scripts/power_breakdown.py --netlist $(LAYOUT_DIR)/$(TOP).v --def $(LAYOUT_DIR)/$(TOP).def \
	    --spef $(CHECK_OUT)/idle_power/$(TOP).spef --full-saif $(CHECK_OUT)/idle_power/full.saif \
	    --idle-saif $(CHECK_OUT)/idle_power/idle.saif --sim-log $(CHECK_OUT)/idle_power/sim.log \
	    $(if $(CLOCK_PERIOD_NS),--period-ns $(CLOCK_PERIOD_NS)) $(if $(SIGNOFF_REPORT),--signoff-report $(SIGNOFF_REPORT)) \
	    --timer $(PNR) --threads $(CHECK_THREADS) --out $(CHECK_OUT)/power_breakdown

# HAND-OFF CONSTRAINTS
# The functional constraints of a hand-off folder, read alone, must time clk at the revision's own
# period.
.PHONY: handoff-sdc

handoff-sdc:
	tclsh scripts/handoff_sdc.tcl $(HANDOFF_SDC) $(HANDOFF_PERIOD)
