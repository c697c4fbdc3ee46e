# FORMAL PROOFS
# Revision 4's window gate proof runs unchanged on revision 6's window, and the proof of the parked
# window's slot-state gates beside it. A task that must pass passes, and every bad input ends in a
# counterexample on the named assertion. Any other outcome, a time-out included, fails the target.
REV6_FORMAL_DIR ?= $(REV6_DIR)/formal
REV6_FORMAL_VARIANTS := $(REV6_FORMAL_DIR)/variants
REV6_FORMAL_JOBS ?= 2
REV6_FORMAL_LIMIT_S := 1200
REV6_FORMAL_ENV := TMPDIR=/tmp MACRO_MODELS=$(CURDIR)/models FORMAL_VARIANTS=$(abspath $(REV6_FORMAL_VARIANTS))
# Revision 7 runs the same proofs on its own window, with these two set to its folders.
REV6_FORMAL_RTL ?= $(abspath $(REV6_SRC))/rtl
REV6_FORMAL_WINDOW := $(REV6_FORMAL_RTL)/dtu_window.sv

# Revision 4's proof reads the window from REV4_RTL, which points at revision 6 for it. The parked
# proof reads both revisions, revision 4's as a bad input.
REV6_GATE_ENV := $(REV6_FORMAL_ENV) FORMAL_FILES=$(CURDIR)/rev4/formal REV4_RTL=$(REV6_FORMAL_RTL)
REV6_PARKED_ENV := $(REV6_FORMAL_ENV) REV4_FORMAL=$(CURDIR)/rev4/formal REV6_FORMAL=$(CURDIR)/rev6/formal \
    REV4_RTL=$(abspath $(REV4_SRC))/rtl REV6_RTL=$(REV6_FORMAL_RTL)

.PHONY: rev6-gate-proof

# $(1) task folder, $(2) expected status, $(3) assertion that must fail
define rev6_formal_expect
	@status=$$(cut -d' ' -f1 $(REV6_FORMAL_DIR)/$(1)/status 2>/dev/null); \
	echo "$(1): $${status:-no status}, $$(grep -o 'Elapsed clock time.*' $(REV6_FORMAL_DIR)/$(1)/logfile.txt 2>/dev/null)"; \
	if [ "$$status" != $(2) ]; then echo "$(1): expected $(2)"; exit 1; fi; \
	if [ -n "$(3)" ] && ! grep -Eq "(failed assertion|Assert failed).*$(3)" $(REV6_FORMAL_DIR)/$(1)/logfile.txt; then \
	    echo "$(1): $(3) did not fail"; exit 1; \
	fi
endef

# BAD INPUTS
# Edited copies of revision 6's window source. Every edit must hit exactly the lines given.
$(REV6_FORMAL_VARIANTS)/no_late_full/dtu_window.sv: $(REV6_SRC)/applied
	@mkdir -p $(@D)
	sed '/^ *|| late_full$$/d' $(REV6_FORMAL_WINDOW) > $@
	@test "$$(diff $(REV6_FORMAL_WINDOW) $@ | grep -c '^<')" = 1

$(REV6_FORMAL_VARIANTS)/no_sync_pending/dtu_window.sv: $(REV6_SRC)/applied
	@mkdir -p $(@D)
	sed '/^ *|| sync_pending$$/d' $(REV6_FORMAL_WINDOW) > $@
	@test "$$(diff $(REV6_FORMAL_WINDOW) $@ | grep -c '^<')" = 1

# The released pass enable put back.
$(REV6_FORMAL_VARIANTS)/old_pass_possible/dtu_window.sv: $(REV6_SRC)/applied
	@mkdir -p $(@D)
	sed 's/(state_here != EMPTY || force_here)/(state_here != EMPTY || state_ahead != EMPTY || force_here)/' \
	    $(REV6_FORMAL_WINDOW) > $@
	@test "$$(diff $(REV6_FORMAL_WINDOW) $@ | grep -c '^<')" = 1

# A pass enable that misses the forced pass over an empty head slot.
$(REV6_FORMAL_VARIANTS)/pass_without_force/dtu_window.sv: $(REV6_SRC)/applied
	@mkdir -p $(@D)
	sed 's/(state_here != EMPTY || force_here)/(state_here != EMPTY)/' $(REV6_FORMAL_WINDOW) > $@
	@test "$$(diff $(REV6_FORMAL_WINDOW) $@ | grep -c '^<')" = 1

# WINDOW GATE AND PARKED WINDOW
rev6-gate-proof: $(REV6_SRC)/applied $(REV4_SRC)/applied \
    $(REV6_FORMAL_VARIANTS)/no_late_full/dtu_window.sv $(REV6_FORMAL_VARIANTS)/no_sync_pending/dtu_window.sv \
    $(REV6_FORMAL_VARIANTS)/old_pass_possible/dtu_window.sv \
    $(REV6_FORMAL_VARIANTS)/pass_without_force/dtu_window.sv
	@rm -rf $(REV6_FORMAL_DIR)/gate_* $(REV6_FORMAL_DIR)/parked_*
	env $(REV6_GATE_ENV) timeout $(REV6_FORMAL_LIMIT_S) sby -f -j $(REV6_FORMAL_JOBS) \
	    --prefix $(abspath $(REV6_FORMAL_DIR))/gate rev4/formal/window_gate.sby > $(REV6_FORMAL_DIR)/gate.log 2>&1 || true
	env $(REV6_PARKED_ENV) timeout $(REV6_FORMAL_LIMIT_S) sby -f -j $(REV6_FORMAL_JOBS) \
	    --prefix $(abspath $(REV6_FORMAL_DIR))/parked rev6/formal/parked_gates.sby > $(REV6_FORMAL_DIR)/parked.log 2>&1 || true
	$(call rev6_formal_expect,gate_proof,PASS,)
	$(call rev6_formal_expect,gate_induction,PASS,)
	$(call rev6_formal_expect,gate_no_late_full,FAIL,late_full_hold)
	$(call rev6_formal_expect,gate_no_sync_pending,FAIL,sync_pending_hold)
	$(call rev6_formal_expect,parked_proof,PASS,)
	$(call rev6_formal_expect,parked_reached,PASS,)
	$(call rev6_formal_expect,parked_released_enable,FAIL,parked_gates_closed)
	$(call rev6_formal_expect,parked_old_pass_possible,FAIL,parked_gates_closed)
	$(call rev6_formal_expect,parked_slot_hold,PASS,)
	$(call rev6_formal_expect,parked_pass_without_force,FAIL,slot_group_hold)
