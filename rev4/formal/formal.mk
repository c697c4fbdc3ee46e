# FORMAL PROOFS
# Each proof runs beside its bad inputs. A target passes only when the proof passes and every
# bad input ends in a counterexample on the named assertion, so a time-out or a crash fails it.
FORMAL_DIR ?= $(REV4_DIR)/formal
FORMAL_VARIANTS := $(FORMAL_DIR)/variants
FORMAL_LIMIT_S := 2400
FORMAL_ENV := TMPDIR=/tmp FORMAL_FILES=$(CURDIR)/rev4/formal REV4_RTL=$(abspath $(REV4_SRC))/rtl \
    MACRO_MODELS=$(CURDIR)/models FORMAL_VARIANTS=$(abspath $(FORMAL_VARIANTS))
FORMAL_WINDOW := $(REV4_SRC)/rtl/dtu_window.sv

.PHONY: rev4-gate-proof rev4-mutant-proof

# $(1) task folder, $(2) expected status, $(3) assertion that must fail
define formal_expect
	@status=$$(cut -d' ' -f1 $(FORMAL_DIR)/$(1)/status 2>/dev/null); \
	echo "$(1): $${status:-no status}, $$(grep -o 'Elapsed clock time.*' $(FORMAL_DIR)/$(1)/logfile.txt 2>/dev/null)"; \
	if [ "$$status" != $(2) ]; then echo "$(1): expected $(2)"; exit 1; fi; \
	if [ -n "$(3)" ] && ! grep -Eq "(failed assertion|Assert failed).*$(3)" $(FORMAL_DIR)/$(1)/logfile.txt; then \
	    echo "$(1): $(3) did not fail"; exit 1; \
	fi
endef

# BAD INPUTS
# Edited copies of the window source. Every edit must hit exactly the lines given.
$(FORMAL_VARIANTS)/no_late_full/dtu_window.sv: $(REV4_SRC)/applied
	@mkdir -p $(@D)
	sed '/^ *|| late_full$$/d' $(FORMAL_WINDOW) > $@
	@test "$$(diff $(FORMAL_WINDOW) $@ | grep -c '^<')" = 1

$(FORMAL_VARIANTS)/no_sync_pending/dtu_window.sv: $(REV4_SRC)/applied
	@mkdir -p $(@D)
	sed '/^ *|| sync_pending$$/d' $(FORMAL_WINDOW) > $@
	@test "$$(diff $(FORMAL_WINDOW) $@ | grep -c '^<')" = 1

# Mutant 24 is bit 3 of the last_key operand stuck at 1, in the branch without a valid head.
$(FORMAL_VARIANTS)/mutant/dtu_window_mutant.sv: $(REV4_SRC)/applied
	@mkdir -p $(@D)
	sed -e 's/^module dtu_window #(/module dtu_window_mutant #(/' \
	    -e "s/last_key_next = (|active) ? newer_key : last_key;/last_key_next = (|active) ? newer_key : (last_key | 10'd8);/" \
	    $(FORMAL_WINDOW) > $@
	@test "$$(diff $(FORMAL_WINDOW) $@ | grep -c '^<')" = 2

# The same bit forced in the branch with a valid head, which the outputs must show.
$(FORMAL_VARIANTS)/reachable/dtu_window_mutant.sv: $(REV4_SRC)/applied
	@mkdir -p $(@D)
	sed -e 's/^module dtu_window #(/module dtu_window_mutant #(/' \
	    -e "s/last_key_next = newest_seen;/last_key_next = newest_seen | 10'd8;/" \
	    $(FORMAL_WINDOW) > $@
	@test "$$(diff $(FORMAL_WINDOW) $@ | grep -c '^<')" = 2

# WINDOW GATE
rev4-gate-proof: $(REV4_SRC)/applied $(FORMAL_VARIANTS)/no_late_full/dtu_window.sv \
    $(FORMAL_VARIANTS)/no_sync_pending/dtu_window.sv
	@rm -rf $(FORMAL_DIR)/gate_*
	env $(FORMAL_ENV) timeout $(FORMAL_LIMIT_S) sby -f -j 2 --prefix $(abspath $(FORMAL_DIR))/gate \
	    rev4/formal/window_gate.sby > $(FORMAL_DIR)/gate.log 2>&1 || true
	$(call formal_expect,gate_proof,PASS,)
	$(call formal_expect,gate_induction,PASS,)
	$(call formal_expect,gate_no_late_full,FAIL,late_full_hold)
	$(call formal_expect,gate_no_sync_pending,FAIL,sync_pending_hold)

# MUTANT 24
rev4-mutant-proof: $(REV4_SRC)/applied $(FORMAL_VARIANTS)/mutant/dtu_window_mutant.sv \
    $(FORMAL_VARIANTS)/reachable/dtu_window_mutant.sv
	@rm -rf $(FORMAL_DIR)/mutant_*
	env $(FORMAL_ENV) timeout $(FORMAL_LIMIT_S) sby -f -j 2 --prefix $(abspath $(FORMAL_DIR))/mutant \
	    rev4/formal/window_mutant.sby > $(FORMAL_DIR)/mutant.log 2>&1 || true
	$(call formal_expect,mutant_proof,PASS,)
	$(call formal_expect,mutant_excited,PASS,)
	$(call formal_expect,mutant_reachable,FAIL,control_outputs)
