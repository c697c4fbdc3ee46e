# REVISION 6 CHECKS
# The window's registers and revision 4's bench checkers are unchanged in revision 6, so its gate
# checks bind both revisions' checkers. The parked-window run has a bench of its own and never
# joins the design description's runs.
REV6_GATE_CHECKERS := $(sort $(wildcard rev4/bench/*.sv)) $(filter-out %_tb.sv,$(sort $(wildcard rev6/bench/*.sv)))
IDLE_CASE_TB := rev6/bench/idle_case_tb.sv
IDLE_CASE_CHECKS ?= $(REV6_SRC)/tb/dtu_gate_checks.sv

.PHONY: rev6-gate-checks idle-case-gates idle-case

# $(call idle_case_gates,DESIGN_JSON,CLOCK_PERIOD_NS) runs the parked run on the RTL of DESIGN_JSON,
# judged by revision 6's gate checks.
define idle_case_gates
SIM_BUILD='$(SIM_BUILD)' DESIGN_JSON=$(1) CHECK_OUT=$(CHECK_OUT) IDLE_CASE_CHECKS=$(IDLE_CASE_CHECKS) \
    IDLE_CASE_BENCH='$(IDLE_CASE_TB)' GATE_CHECKERS='$(REV6_GATE_CHECKERS)' \
    $(if $(2),CLOCK_PERIOD_NS=$(2)) scripts/idle_case_gates.sh
endef

rev6-gate-checks:
	@status=0; \
	$(MAKE) --no-print-directory gate-checks DESIGN_JSON=$(REV6_JSON) CLOCK_PERIOD_NS=$(REV6_PERIOD_NS) \
	    GATE_CHECKERS='$(REV6_GATE_CHECKERS)' || status=1; \
	$(call idle_case_gates,$(REV6_JSON),$(REV6_PERIOD_NS)) || status=1; \
	exit $$status

idle-case-gates:
	$(call idle_case_gates,$(DESIGN_JSON),$(CLOCK_PERIOD_NS))

# PARKED WINDOW ON A NETLIST
# The same parked run through the ports of a flat netlist, with its power beside the idle window of
# the workload. A netlist without a layout is judged with IDLE_CASE_DEF empty, and its power then
# has no wires.
IDLE_CASE_DEF ?= $(LAYOUT_DIR)/$(TOP).def

idle-case:
	SIM_RUN='$(SIM_RUN)' python3 -B scripts/idle_case.py --out $(CHECK_OUT)/idle_case --netlist $(LAYOUT_DIR)/$(TOP).v \
	    $(if $(IDLE_CASE_DEF),--def $(IDLE_CASE_DEF)) --timer $(PNR) --threads $(CHECK_THREADS) \
	    $(if $(CLOCK_PERIOD_NS),--period-ns $(CLOCK_PERIOD_NS)) --case-bench $(IDLE_CASE_TB) \
	    $(if $(IDLE_CASE_WINDOW_GATES),--window-gates $(IDLE_CASE_WINDOW_GATES)) \
	    $(if $(IDLE_CASE_LIMIT_PCT),--limit-pct $(IDLE_CASE_LIMIT_PCT)) $(BENCH_FILES)

include rev6/formal/formal.mk

# PARKED WINDOW ON REVISIONS 1 TO 3
# A record, not a check: the parked state measured on the routed netlists of the revisions without
# a window gate, against the 15 % limit. The target fails only when a measurement gives no figure.
.PHONY: idle-case-early

idle-case-early:
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	for entry in rev1:build/layout:0.9259:design.json rev2:$(ECO_DIR):$(ECO_PERIOD_NS):design.json \
	    rev3:$(REV3_ECO_DIR):$(ECO_PERIOD_NS):eco/rev3/design.json; do \
	    set -- $$(echo $$entry | tr : ' '); name=$$1; folder=$$2; period=$$3; design=$$4; \
	    log=$(CHECK_OUT)/idle_case_$$name.log; \
	    $(MAKE) --no-print-directory idle-case LAYOUT_DIR=$$folder CLOCK_PERIOD_NS=$$period DESIGN_JSON=$$design \
	        CHECK_OUT=$(CHECK_OUT)/$$name IDLE_CASE_WINDOW_GATES=0 IDLE_CASE_LIMIT_PCT=15 > $$log 2>&1; \
	    grep -qE '^FIGURE parked_ratio_pct' $$log || { echo "$$name: no parked figure, see $$log"; status=1; }; \
	    grep -E '^(FIGURE (idle|parked)_ratio_pct|FIGURE parked_gates_open|idle-case: parked power)' $$log | sed "s/^/$$name: /"; \
	done; \
	exit $$status
