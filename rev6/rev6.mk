# REVISION 6
# Revision 5 with the idle case of the window fixed in metal alone. Its sources are revision 4's
# copy with the patches of rev6/ applied on top, in the order of their names.
REV6_DIR ?= build/rev6
REV6_SRC := $(REV6_DIR)/src
REV6_PATCHES := $(sort $(wildcard rev6/*.patch))
REV6_JSON := rev6/design.json
REV6_RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REV6_JSON) 2>/dev/null)
REV6_PERIOD := 888.9
REV6_PERIOD_NS := 0.8889
REV6_SDC := $(REV6_DIR)/func.sdc

.PHONY: rev6-sources rev6-synth

rev6-sources: $(REV6_SRC)/applied

$(REV6_DIR)/stamps/sources.sha: FORCE
	@scripts/content_stamp $@ '' $(REV3_BASE_FILES) $(REV3_PATCHES) $(REV3_CASES) $(REV4_PATCHES) $(REV6_PATCHES)

$(REV6_SRC)/applied: $(REV4_SRC)/applied $(REV6_DIR)/stamps/sources.sha
	@rm -rf $(REV6_SRC)
	@mkdir -p $(REV6_SRC)
	@cp -r $(REV4_SRC)/rtl $(REV4_SRC)/tb $(REV4_SRC)/model $(REV4_SRC)/tests $(REV6_SRC)/
	@for file in $(REV6_PATCHES); do \
	    echo "revision 6: $$file"; \
	    patch --quiet --forward --no-backup-if-mismatch -p1 -d $(REV6_SRC) < $$file || exit 1; \
	done
	@touch $@

# CONSTRAINTS
$(REV6_SDC): $(FUNC_SDC)
	@mkdir -p $(REV6_DIR)
	printf 'set clk_period %s\n' $(REV6_PERIOD) > $@
	cat $< >> $@

# SYNTHESIS
# The new RTL is synthesized with revision 4's settings. Its netlist is the reference that the
# ECO patches revision 5 towards, and the netlist that equivalence compares with.
REV6_SYNTH_DIR := $(REV6_DIR)/synth

rev6-synth: $(REV6_SYNTH_DIR)/counts.txt

$(REV6_SYNTH_DIR)/inputs.sha: $(REV6_SRC)/applied $(REV6_SDC) FORCE
	@scripts/content_stamp $@ '$(SYNTH_VERSION) $(SLOW_LIBS) $(MACRO_LIBS)' \
	    $(REV6_RTL_FILES) $(REV6_SDC) $(SYNTH_SCRIPT) tools/tools.mk

$(REV6_SYNTH_DIR)/$(TOP).v: FUNC_SDC := $(REV6_SDC)
$(REV6_SYNTH_DIR)/$(TOP).v: $(REV6_SYNTH_DIR)/inputs.sha
	$(call run_synthesis,$(REV6_SYNTH_DIR),$(REV6_RTL_FILES))

$(REV6_SYNTH_DIR)/counts.txt: $(REV6_SYNTH_DIR)/$(TOP).v scripts/cell_counts.py
	python3 scripts/cell_counts.py $< > $@
	tail -2 $@
