TOP := binnacle_dtu
CONFIG := signoff/$(TOP).toml
CONFIG_REV2 := signoff/$(TOP)_rev2.toml
CONFIG_REV3 := signoff/$(TOP)_rev3.toml
CONFIG_REV4 := signoff/$(TOP)_rev4.toml
CONFIG_REV5 := signoff/$(TOP)_rev5.toml
CONFIG_REV6 := signoff/$(TOP)_rev6.toml
CONFIG_REV7 := signoff/$(TOP)_rev7.toml
CONFIG_REV7_1080 := signoff/$(TOP)_rev7_1080.toml
SIGNOFF := signoff

# SOURCES
# Revision 3's and 4's own checks read their design descriptions, eco/rev3/design.json and
# rev4/design.json.
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FUNC_SDC := constraints/func.sdc

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS := RVT LVT SLVT
LIB_GROUPS := AO INVBUF OA SEQ SIMPLE
SLOW_LIBS := $(strip $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(LIB_GROUPS),\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))))
MACROS := fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# BUILD FOLDERS
SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
LAYOUT_DIR := build/layout
LAYOUT_DEF := $(LAYOUT_DIR)/$(TOP).def
LAYOUT_GDS := $(LAYOUT_DIR)/$(TOP).gds
PLACED_DEF ?= $(LAYOUT_DIR)/5_1_global_place.def
PLACED_NETLIST ?= $(LAYOUT_DIR)/5_1_global_place.v
EQUIV_DIR := build/equivalence

# An empty value keeps the RTL's default.
VALUE_CACHE_ENTRIES ?=

# The project's own checks, run after the sign-off command by 'make signoff'.
OWN_CHECKS := four-state gate-checks scan-shift idle-power clock-report vt-mix floorplan

include tools/tools.mk
include scripts/checks.mk
-include flow/flow.mk
include eco/eco.mk
include eco/rev3.mk
include rev4/rev4.mk
include rev5/rev5.mk
include rev6/rev6.mk
include rev7/rev7.mk

.DEFAULT_GOAL := all
.PHONY: all synth equivalence equivalence-placed check early bench model ci ci-bench ci-rev3-bench ci-rev4-bench \
    ci-rev4-gate-checks ci-rev6-bench ci-rev6-gate-checks ci-rev7-bench ci-rev7-gate-checks ci-early ci-floorplan \
    signoff own-checks views vt-mix floorplan clean FORCE
.DELETE_ON_ERROR:

all: synth

# SYNTHESIS
synth: $(SYNTH_DIR)/counts.txt

$(SYNTH_DIR)/inputs.sha: FORCE
	@scripts/content_stamp $@ '$(SYNTH_VERSION) $(VALUE_CACHE_ENTRIES) $(SLOW_LIBS) $(MACRO_LIBS)' \
	    $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@test -n "$(RTL_FILES)" || { echo "synth: $(DESIGN_JSON) lists no RTL files"; exit 1; }
	$(call run_synthesis,$(SYNTH_DIR))

$(SYNTH_DIR)/counts.txt: $(SYNTH_NETLIST) scripts/cell_counts.py
	python3 scripts/cell_counts.py $< > $@
	tail -2 $@

# EQUIVALENCE
equivalence: $(EQUIV_DIR)/synth/passed

equivalence-placed: $(EQUIV_DIR)/placed/passed

$(EQUIV_DIR)/%/inputs.sha: FORCE
	@scripts/content_stamp $@ '$(SYNTH_VERSION) $(EQUIV_VERSION) $(VALUE_CACHE_ENTRIES)' \
	    $(RTL_FILES) $(EQUIV_NETLIST_$*) tools/equivalence/job.yaml tools/tools.mk scripts/drop_output.py

EQUIV_NETLIST_synth = $(SYNTH_NETLIST)
EQUIV_NETLIST_placed = $(PLACED_NETLIST)

$(EQUIV_DIR)/synth/passed: $(SYNTH_NETLIST) $(EQUIV_DIR)/synth/inputs.sha
	$(call run_equivalence,$(EQUIV_DIR)/synth/run,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)
	touch $@

$(EQUIV_DIR)/placed/passed: $(PLACED_NETLIST) $(SYNTH_NETLIST) $(EQUIV_DIR)/placed/inputs.sha
	$(call run_equivalence,$(EQUIV_DIR)/placed/run,$(PLACED_NETLIST),$(SYNTH_DIR)/stages)
	touch $@

# SIGN-OFF CHECKS
# Each partial run writes to its own folder, since a run empties its folder first.
check:
	$(SIGNOFF) validate $(CONFIG)
	$(SIGNOFF) run $(CONFIG) --only lock,design --out build/synth/so-check

early: $(SYNTH_NETLIST)
	$(SIGNOFF) run $(CONFIG) --early $(SYNTH_NETLIST) --out build/synth/so-early

bench:
	$(SIGNOFF) run $(CONFIG) --only design,bench --out build/bench/so-bench

# MODELS
# The Murphi models run outside CI, each configuration within five minutes.
model:
	$(MAKE) -C model BUILD=$(CURDIR)/build/model model
	python3 model/dtu_model.py --self-test

# CI
ci:
	bash scripts/ci.sh

ci-bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/so-bench

ci-rev3-bench: rev3-sources
	$(SIGNOFF) run $(CONFIG_REV3) --only lock,design,bench --out build/ci/so-rev3-bench

# Revision 4 moves clock gates, whose mutants show at no port, so CI draws its mutants too.
ci-rev4-bench: rev4-sources
	$(SIGNOFF) run $(CONFIG_REV4) --only lock,design,bench,mutants --out build/ci/so-rev4-bench

ci-rev4-gate-checks: rev4-sources
	$(MAKE) --no-print-directory gate-checks DESIGN_JSON=$(REV4_JSON) CLOCK_PERIOD_NS=$(REV4_PERIOD_NS)

# Revision 6 changes two gate enables, which show at no port, so CI draws its mutants as well.
ci-rev6-bench: rev6-sources
	$(SIGNOFF) run $(CONFIG_REV6) --only lock,design,bench,mutants --out build/ci/so-rev6-bench

ci-rev6-gate-checks: rev6-sources
	$(MAKE) --no-print-directory rev6-gate-checks CHECK_OUT=build/ci/checks-rev6

ci-rev7-bench: rev7-sources
	$(SIGNOFF) run $(CONFIG_REV7) --only lock,design,bench,mutants --out build/ci/so-rev7-bench

ci-rev7-gate-checks: rev7-sources
	$(MAKE) --no-print-directory rev7-gate-checks CHECK_OUT=build/ci/checks-rev7

ci-early: $(PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_DEF) --out build/ci/so-early

ci-floorplan: $(LAYOUT_DIR)/5_place.odb
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/5_place.def --floorplan $(LAYOUT_DIR)/4_pdn.def \
	    --chains $(LAYOUT_DIR)/scan_chains.txt

# FULL SIGN-OFF
# Every check runs even after a failure, so that one run lists all the open work. The own checks
# name no built file, so they never rebuild the layout under themselves. The revisions are judged
# one at a time, because two sign-off runs side by side ran out of this machine's 47 GB, and each
# revision's own checks write to a folder of their own.
# Revision 7 is delivered at both clocks and judged whole. Revisions 1 to 6 are superseded, and
# are judged by the lock and their rebuilt views alone unless SIGNOFF_FULL names them.
SIGNOFF_REVISIONS := rev1 rev2 rev3 rev4 rev5 rev6 rev7 rev7_1080
SIGNOFF_FULL ?= rev7 rev7_1080
# The release bars need a whole run, so a revision judged by lock and views alone runs without them.
signoff_args = $(if $(filter $(1),$(SIGNOFF_FULL)),$(SIGNOFF_ARGS),$(filter-out --release,$(SIGNOFF_ARGS)) --only lock,rebuilt)
own_checks_for = $(if $(filter $(1),$(SIGNOFF_FULL)),$(2),true)

signoff: synth layout layout-handoff eco eco-handoff rev3-synth rev3 rev3-handoff rev4-handoff rev5-handoff rev6-handoff rev7-handoff
	$(MAKE) --no-print-directory -k -j 1 $(addprefix signoff-,$(SIGNOFF_REVISIONS))

.PHONY: $(addprefix signoff-,$(SIGNOFF_REVISIONS))

signoff-rev1:
	@status=0; \
	$(SIGNOFF) run $(CONFIG) $(call signoff_args,rev1) || status=1; \
	$(call own_checks_for,rev1,$(MAKE) --no-print-directory -k own-checks CHECK_OUT=build/checks/rev1) || status=1; \
	exit $$status

signoff-rev2:
	@status=0; \
	$(SIGNOFF) run $(CONFIG_REV2) $(call signoff_args,rev2) --out build/signoff/$(TOP)_rev2 || status=1; \
	$(call own_checks_for,rev2,$(MAKE) --no-print-directory -k own-checks LAYOUT_DIR=$(ECO_DIR) CLOCK_PERIOD_NS=$(ECO_PERIOD_NS) \
	    CHECK_OUT=build/checks/rev2) || status=1; \
	exit $$status

signoff-rev3:
	@status=0; \
	$(SIGNOFF) run $(CONFIG_REV3) $(call signoff_args,rev3) --out build/signoff/$(TOP)_rev3 || status=1; \
	$(call own_checks_for,rev3,$(MAKE) --no-print-directory -k own-checks LAYOUT_DIR=$(REV3_ECO_DIR) CLOCK_PERIOD_NS=$(ECO_PERIOD_NS) \
	    DESIGN_JSON=eco/rev3/design.json CHECK_OUT=build/checks/rev3) || status=1; \
	exit $$status

signoff-rev4:
	@status=0; \
	$(SIGNOFF) run $(CONFIG_REV4) $(call signoff_args,rev4) --out build/signoff/$(TOP)_rev4 || status=1; \
	$(call own_checks_for,rev4,$(MAKE) --no-print-directory rev4-checks CHECK_OUT=build/checks/rev4) || status=1; \
	exit $$status

signoff-rev5:
	@status=0; \
	$(SIGNOFF) run $(CONFIG_REV5) $(call signoff_args,rev5) --out build/signoff/$(TOP)_rev5 || status=1; \
	$(call own_checks_for,rev5,$(MAKE) --no-print-directory rev5-checks CHECK_OUT=build/checks/rev5) || status=1; \
	exit $$status

signoff-rev6:
	@status=0; \
	$(SIGNOFF) run $(CONFIG_REV6) $(call signoff_args,rev6) --out build/signoff/$(TOP)_rev6 || status=1; \
	$(call own_checks_for,rev6,$(MAKE) --no-print-directory rev6-checks CHECK_OUT=build/checks/rev6) || status=1; \
	exit $$status

signoff-rev7:
	@status=0; \
	$(SIGNOFF) run $(CONFIG_REV7) $(call signoff_args,rev7) --out build/signoff/$(TOP)_rev7 || status=1; \
	$(call own_checks_for,rev7,$(MAKE) --no-print-directory rev7-checks CHECK_OUT=build/checks/rev7) || status=1; \
	exit $$status

signoff-rev7_1080:
	@status=0; \
	$(SIGNOFF) run $(CONFIG_REV7_1080) $(call signoff_args,rev7_1080) --out build/signoff/$(TOP)_rev7_1080 \
	    || status=1; \
	$(call own_checks_for,rev7_1080,$(MAKE) --no-print-directory rev7-slow-checks CHECK_OUT=build/checks/rev7_1080) || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# COMMITTED VIEWS
# The LEF and Liberty of each revision are kept in views/, and the sign-off run compares them with
# the ones it has just built. Renew them after a change that moves the layout or its constraints.
VIEW_FILES := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib

views: layout-handoff eco-handoff rev3-handoff rev4-handoff rev5-handoff rev6-handoff rev7-handoff
	mkdir -p views/rev1 views/rev2 views/rev3 views/rev4 views/rev5 views/rev6 views/rev7 views/rev7_1080
	cp $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES)) views/rev1/
	cp $(addprefix $(ECO_HANDOFF_DIR)/,$(VIEW_FILES)) views/rev2/
	cp $(addprefix $(REV3_HANDOFF_DIR)/,$(VIEW_FILES)) views/rev3/
	cp $(addprefix $(REV4_HANDOFF_DIR)/,$(VIEW_FILES)) views/rev4/
	cp $(addprefix $(REV5_HANDOFF_DIR)/,$(VIEW_FILES)) views/rev5/
	cp $(addprefix $(REV6_HANDOFF_DIR)/,$(VIEW_FILES)) views/rev6/
	cp $(addprefix $(REV7_HANDOFF_DIR)/,$(VIEW_FILES)) views/rev7/
	cp $(addprefix $(REV7_SLOW_HANDOFF_DIR)/,$(VIEW_FILES)) views/rev7_1080/

vt-mix:
	python3 scripts/cell_counts.py $(LAYOUT_DEF) --max-slvt-percent 35

# Revisions with spare cells add an audit of them (SPARE_AUDIT holds its options).
floorplan:
	python3 scripts/check_floorplan.py $(LAYOUT_DEF) --floorplan $(LAYOUT_DIR)/4_pdn.def \
	    --chains $(LAYOUT_DIR)/scan_chains.txt
	$(if $(SPARE_AUDIT),python3 scripts/spare_report.py $(LAYOUT_DEF) --chains $(LAYOUT_DIR)/scan_chains.txt $(SPARE_AUDIT))

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(LAYOUT_DIR) $(REV3_DIR) $(REV4_DIR) $(REV5_DIR) $(REV6_DIR) $(REV7_DIR) build/ci build/bench build/model build/signoff build/checks

FORCE:
