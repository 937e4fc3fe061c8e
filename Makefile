# Build of mce

SHELL = bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL = all

include tools/tools.mk
-include model/model.mk

# The design description, which the functional ECO's runs replace with that of its patched copy
DESIGN_JSON = design.json
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
SIGNOFF_CORES = 4

# Functional ECO of release 1.2 on the patched copy of the sources, ahead of the layout flow,
# whose ECO stage takes the patched netlist
include scripts/function_eco.mk

# Release 1.3's bench changes, on a copy of its own with release 1.2's patches beneath them
include scripts/release_1_3.mk

# The 133 MHz grade, on release 1.3's copy of the sources
include scripts/grade_133.mk

-include flow/flow.mk
-include flow/views.mk

# Release 1.5, spare cells on both grades' final databases, after the flow's rules that it reads
include scripts/release_1_5.mk

# Release 1.6, a metal-only functional fix on release 1.5's spares
include scripts/release_1_6.mk

# Release 1.7, power recovery on the 120 MHz grade, a new build of its base layers
include scripts/release_1_7.mk

# Release 1.8, port repairs on both grades, a new build of each
include scripts/release_1_8.mk

include scripts/power.mk

.PHONY: all synth sizing equivalence bench early ci FORCE

all: synth equivalence

# Stamp a stage with the content of its inputs, so that a stage reruns when an input changes and not when
# only its date does. The stamp keeps its date unless the hashes of the files or the command text differ.
quote := '
escaped_quote := '"'"'

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(subst $(quote),$(escaped_quote),$(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@D) changed"; fi
endef

# Synthesis
SYNTH_DIR = build/mce/synth
SYNTH_INPUTS = $(RTL) constraints/mce_func.sdc tools/synth.tcl $(SYNTH_INPUTS_EXTRA)

synth: $(SYNTH_DIR)/mce.v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH) $(SLOW_LIBERTY))

# Keep the date of a netlist whose content did not change, so that the layout stages, which follow
# dates, are not redone.
$(SYNTH_DIR)/mce.v: $(SYNTH_DIR)/done
	@if [ ! -f $@ ]; then rm -f $<; $(MAKE) --no-print-directory $<; fi

$(SYNTH_DIR)/done: $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(SYNTH_DIR)"
	rm -rf $(SYNTH_DIR)/stages $@
	if [ -f $(SYNTH_DIR)/mce.v ]; then cp -p $(SYNTH_DIR)/mce.v $(SYNTH_DIR)/previous.v; fi
	$(SYNTH) $(SYNTH_DIR) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	if cmp -s $(SYNTH_DIR)/mce.v $(SYNTH_DIR)/previous.v; then touch -r $(SYNTH_DIR)/previous.v $(SYNTH_DIR)/mce.v; fi
	rm -f $(SYNTH_DIR)/previous.v
	$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/cells.txt
	touch $@

# Window sizing runs, at the ends of the accepted range of SORT_DEPTH
SIZING_DEPTHS = 16 48
.PRECIOUS: $(SYNTH_DIR)/sort_depth_%/inputs.sha256

sizing: $(foreach depth,$(SIZING_DEPTHS),$(SYNTH_DIR)/sort_depth_$(depth)/mce.v)

$(SYNTH_DIR)/sort_depth_%/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH) $(SLOW_LIBERTY) $(call synth_parameter,SORT_DEPTH=$*))

$(SYNTH_DIR)/sort_depth_%/mce.v: $(SYNTH_DIR)/sort_depth_%/inputs.sha256
	@echo "synth: $(@D), SORT_DEPTH = $*"
	rm -rf $(@D)/stages
	$(SYNTH) $(@D) $(RTL) $(call synth_parameter,SORT_DEPTH=$*) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(@D)/synth.log
	cat $(@D)/cells.txt

# Equivalence of the synthesized netlist and the RTL. The check runs in the real folder behind the build
# link, with its inputs one folder below it.
EQUIVALENCE_DIR = build/mce/equivalence
EQUIVALENCE_INPUTS = $(SYNTH_DIR)/mce.v $(RTL) $(EQUIVALENCE_TEMPLATE)

equivalence: $(EQUIVALENCE_DIR)/passed

$(EQUIVALENCE_DIR)/inputs.sha256: $(SYNTH_DIR)/mce.v FORCE
	$(call stamp,$(EQUIVALENCE_INPUTS),$(EQUIVALENCE_VERSION) $(EQUIVALENCE) $(EQUIVALENCE_JOB) $(call equivalence_reference,$(EQUIVALENCE_DIR)))

$(EQUIVALENCE_DIR)/passed: $(EQUIVALENCE_DIR)/inputs.sha256
	@echo "equivalence: $(SYNTH_DIR)/mce.v against the RTL"
	rm -rf $(EQUIVALENCE_DIR)/inputs $(EQUIVALENCE_DIR)/job.yaml $@
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	cp $(SYNTH_DIR)/mce.v $(EQUIVALENCE_DIR)/inputs/mce.v
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	$(call equivalence_reference,$(EQUIVALENCE_DIR)) $(RTL) > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -40 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	$(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/job.yaml
	cd "$$(realpath $(EQUIVALENCE_DIR))" && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	$(EQUIVALENCE_SUMMARY) $(EQUIVALENCE_DIR)/run.log
	touch $@

# Sign-off runs, each with its own report folder
EARLY_INPUT ?= $(SYNTH_DIR)/mce.v

bench:
	signoff run signoff/mce.toml -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/bench

early: $(EARLY_INPUT)
	signoff run signoff/mce.toml -j $(SIGNOFF_CORES) --early $(EARLY_INPUT) --out build/signoff/early

ci: ci-steps

ifeq ($(wildcard model/model.mk),)
.PHONY: model
model:
	@echo "make: model/model.mk is missing"
	@exit 1
endif

FORCE:

# Project checks and the CI steps
include scripts/checks.mk

# Long bench runs
include scripts/bench.mk
