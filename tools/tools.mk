# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS ?= 4
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# $(call run_synthesis,FOLDER[,RTL]) writes $(TOP).v, the reports and the stages for equivalence into FOLDER.
define run_synthesis
@mkdir -p $(1)
@echo "synthesis of $(TOP) into $(1)"
@SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(FUNC_SDC) \
SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$(MACRO_LIBS)' SYNTH_LEFS='$(LEFS)' \
SYNTH_RTL='$(or $(2),$(RTL_FILES))' VALUE_CACHE_ENTRIES='$(VALUE_CACHE_ENTRIES)' \
$(SYNTH) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
@grep -h "FLOW-040\|FLOW-042\|PROOF-001" $(1)/synth.log
endef

# LAYOUT
PNR := laypnr
PNR_THREADS ?= 4
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)

# SIMULATION
SIM := poppy
SIM_THREADS ?= 4
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)

# The project's own simulations fill in @FILES@ (a file list) and @TOP@ (the bench module).
SIM_RUN := $(SIM) sim --threads $(SIM_THREADS) --seed 1 -nospecify -f @FILES@ --top @TOP@

# A two-state build of a bench into @DIR@, as a program named @PROGRAM@ that takes plusargs.
SIM_BUILD := $(SIM) verilate --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint \
    -Wno-style --Mdir @DIR@ -o @PROGRAM@ -f @FILES@ --top-module @TOP@

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY := $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(SLOW_LIBS) $(MACRO_LIBS)))

# $(call run_equivalence,FOLDER,NETLIST,HINTS) proves NETLIST equal to the RTL with scan held off. The checker
# refuses linked paths and inputs in its own folder, so it runs in the real folder with its inputs in in/.
# Where the reference holds x (a unique case without a default), synthesis has chosen a value for it, so
# the x may take any value that serves.
define run_equivalence
@echo "equivalence of $(2) with the RTL in $(1)"
@rm -rf $(1) && mkdir -p $(1)/in
@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
    $(if $(VALUE_CACHE_ENTRIES),-G VALUE_CACHE_ENTRIES=$(VALUE_CACHE_ENTRIES)) \
    --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 \
    || { tail -30 $(1)/reference.log; exit 1; }
@python3 scripts/drop_output.py scan_out $(TOP) $(2) > $(1)/in/netlist.v
@cp -r $(3) $(1)/in/hints
@golden_x=free; \
grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/in/reference.findings && golden_x=dont_care; \
sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
    -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@GOLDEN_X@|$$golden_x|" tools/equivalence/job.yaml > $(1)/job.yaml
@cd $$(readlink -f $(1)) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
@grep -h "Verdict" $(1)/run.log
endef

# INSTALLED TOOLS
.PHONY: tools
tools:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "not installed: $$tool"; exit 1; }; \
	done
	@printf '%s\n' '$(SYNTH_VERSION)' '$(PNR_VERSION)' '$(SIM_VERSION)' '$(EQUIV_VERSION)'

# LAYOUT HOOKS
LAYOUT_HOOKS := tools/layout_hooks.tcl

# $(call run_patch_synthesis,FOLDER,TOP,RTL,SDC) maps the patch logic of a functional ECO into FOLDER.
define run_patch_synthesis
@mkdir -p $(1)
@echo "synthesis of the patch logic $(2) into $(1)"
@PATCH_TOP=$(2) PATCH_OUT=$(1) PATCH_RTL='$(3)' PATCH_SDC=$(4) SYNTH_THREADS=$(SYNTH_THREADS) \
SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_LEFS='$(LEFS)' \
$(SYNTH) tools/patch_synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
endef
