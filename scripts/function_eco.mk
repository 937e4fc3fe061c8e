# Functional ECO

FUNCTION_ECO_DIR = build/mce/function_eco
FUNCTION_ECO_SOURCES = $(FUNCTION_ECO_DIR)/src
FUNCTION_ECO_DESIGN = $(FUNCTION_ECO_DIR)/design.json
FUNCTION_ECO_CONFIG = signoff/mce_function_eco.toml
FUNCTION_ECO_RESULTS ?= $(FLOW_WORK)/results/ihp-sg13g2/mce/function_eco
FUNCTION_ECO_REPORTS ?= $(FLOW_WORK)/reports/ihp-sg13g2/mce/function_eco

.PHONY: function-eco-sources function-eco-synth function-eco-equivalence function-eco-bench \
	function-eco-coverage function-eco-stray function-eco-band function-eco-four-state

# Copy the frozen sources and apply the ECO's patches in the order of their names. A patch
# must apply without fuzz, since a hunk placed by fuzz can land on the wrong line.
FUNCTION_ECO_TREES = rtl tb
FUNCTION_ECO_PATCHES = $(sort $(wildcard eco/*.patch))
FUNCTION_ECO_INPUTS = design.json $(sort $(shell find $(FUNCTION_ECO_TREES) -type f)) $(FUNCTION_ECO_PATCHES) \
	scripts/eco_design.py
FUNCTION_ECO_APPLY = patch -d $(FUNCTION_ECO_SOURCES) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch

define function_eco_patch
	@echo "function-eco-sources: applying $(1)"
	$(FUNCTION_ECO_APPLY) < $(1)

endef

function-eco-sources: $(FUNCTION_ECO_DESIGN)

$(FUNCTION_ECO_DIR)/sources.sha256: FORCE
	$(call stamp,$(FUNCTION_ECO_INPUTS),$(FUNCTION_ECO_APPLY) $(FUNCTION_ECO_PATCHES))

$(FUNCTION_ECO_DESIGN): $(FUNCTION_ECO_DIR)/sources.sha256
	@echo "function-eco-sources: $(FUNCTION_ECO_TREES) and design.json into $(FUNCTION_ECO_SOURCES)"
	rm -rf $(FUNCTION_ECO_SOURCES) $@
	mkdir -p $(FUNCTION_ECO_SOURCES)
	cp -r design.json $(FUNCTION_ECO_TREES) $(FUNCTION_ECO_SOURCES)
	$(foreach patch,$(FUNCTION_ECO_PATCHES),$(call function_eco_patch,$(patch)))
	python3 scripts/eco_design.py design.json $(FUNCTION_ECO_SOURCES) $@

# Run a target of the frozen design's rules on the patched copy, with its own folders
FUNCTION_ECO_STEP = $(MAKE) --no-print-directory function-eco-sources && \
	$(MAKE) --no-print-directory DESIGN_JSON=$(FUNCTION_ECO_DESIGN) SYNTH_DIR=$(FUNCTION_ECO_DIR)/synth \
	EQUIVALENCE_DIR=$(FUNCTION_ECO_DIR)/equivalence CHECK_DIR=$(FUNCTION_ECO_DIR)/checks \
	BENCH_DIR=$(FUNCTION_ECO_DIR)/bench

# Synthesis of the patched RTL, with the script and settings of the frozen design, and its
# equivalence with that RTL
FUNCTION_ECO_NETLIST = $(FUNCTION_ECO_DIR)/synth/mce.v

function-eco-synth: $(FUNCTION_ECO_NETLIST)

# Give the patched netlist a rule of its own for the layout stage, in the frozen design's make
# only. The runs on the copy have the synthesis rule for it.
ifeq ($(DESIGN_JSON),design.json)
$(FUNCTION_ECO_NETLIST): FORCE
	$(FUNCTION_ECO_STEP) synth
endif

function-eco-equivalence:
	$(FUNCTION_ECO_STEP) equivalence

# Sign-off runs on the patched copy, each with its own report folder
function-eco-bench: function-eco-sources
	signoff run $(FUNCTION_ECO_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/function_eco_bench

function-eco-coverage: function-eco-sources
	signoff run $(FUNCTION_ECO_CONFIG) -j $(SIGNOFF_CORES) --only design,bench,coverage,mutants \
		--out build/signoff/function_eco_coverage

# Long bench runs and the four-state run on the patched copy. The four-state run takes the
# patched synthesis as its netlist.
function-eco-stray:
	$(FUNCTION_ECO_STEP) bench-stray

function-eco-band:
	$(FUNCTION_ECO_STEP) bench-band

function-eco-four-state:
	$(FUNCTION_ECO_STEP) check-four-state

# Patch file of the layout stage. The netlist of release 1.1's final database and the
# patched synthesis are compared point by point, and the patched cones that differ are
# written as new cells and rewired pins. The start database is named by path, since the
# flow's rules for it come later in the Makefile.
FUNCTION_ECO_BASE = build/mce/flow/results/ihp-sg13g2/mce/base
FUNCTION_ECO_PATCH_FILE = $(FUNCTION_ECO_DIR)/patch.json
FUNCTION_ECO_LIBERTY = $(foreach lib,$(SLOW_LIBERTY),--liberty $(lib))
FUNCTION_ECO_SCRIPTS = scripts/eco_patch.py scripts/eco_netlist.py scripts/gate_netlist.py

.PHONY: function-eco-patch function-eco-patch-equivalence

function-eco-patch: $(FUNCTION_ECO_PATCH_FILE)

# Write the netlist of the start database
$(FUNCTION_ECO_DIR)/start/mce.v: $(FUNCTION_ECO_BASE)/6_final.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_FILE=$@ $(call check_layout,scripts/write_netlist.tcl) > $(@D)/write.log 2>&1 \
		|| { tail -20 $(@D)/write.log; exit 1; }

# Write the patch file, with scan_en held at 0 and the scan outputs left out
$(FUNCTION_ECO_PATCH_FILE): $(FUNCTION_ECO_DIR)/start/mce.v $(FUNCTION_ECO_NETLIST) $(FUNCTION_ECO_BASE)/6_final.def \
		$(FUNCTION_ECO_SCRIPTS)
	@echo "function-eco-patch: $(FUNCTION_ECO_BASE)/6_final.odb against $(FUNCTION_ECO_NETLIST)"
	python3 scripts/eco_patch.py --start $(FUNCTION_ECO_DIR)/start/mce.v \
		--start-database $(FUNCTION_ECO_BASE)/6_final.odb --start-def $(FUNCTION_ECO_BASE)/6_final.def \
		--patched $(FUNCTION_ECO_NETLIST) $(FUNCTION_ECO_LIBERTY) \
		--hold scan_en=0 --ignore-port 'scan_out*' -o $@ > $(FUNCTION_ECO_DIR)/patch.log 2>&1 \
		|| { tail -20 $(FUNCTION_ECO_DIR)/patch.log; exit 1; }
	grep -E 'points differ|check:|changed:|new registers:|cells added:|nets added|wrote' $(FUNCTION_ECO_DIR)/patch.log

# Prove the start netlist with the patch applied equal to the patched RTL, ahead of the
# layout, with scan_en held at 0 and scan_out taken off. The check runs in the real folder
# behind the build link.
FUNCTION_ECO_PATCH_EQUIVALENCE = $(FUNCTION_ECO_DIR)/patch_equivalence

function-eco-patch-equivalence: $(FUNCTION_ECO_PATCH_FILE) function-eco-sources
	@echo "equivalence: $(FUNCTION_ECO_BASE)/6_final.odb with $(FUNCTION_ECO_PATCH_FILE), against the patched RTL"
	rm -rf $(FUNCTION_ECO_PATCH_EQUIVALENCE)
	mkdir -p $(FUNCTION_ECO_PATCH_EQUIVALENCE)/inputs
	python3 scripts/eco_netlist.py --start $(FUNCTION_ECO_DIR)/start/mce.v --patch $(FUNCTION_ECO_PATCH_FILE) \
		$(FUNCTION_ECO_LIBERTY) --remove-port 'scan_out' -o $(FUNCTION_ECO_PATCH_EQUIVALENCE)/inputs/mce.v
	$(call placed_reference,$(FUNCTION_ECO_PATCH_EQUIVALENCE)) \
		$(shell python3 -c 'import json; print(" ".join(json.load(open("$(FUNCTION_ECO_DESIGN)"))["files"]))' 2>/dev/null) \
		> $(FUNCTION_ECO_PATCH_EQUIVALENCE)/reference.log 2>&1 || { tail -40 $(FUNCTION_ECO_PATCH_EQUIVALENCE)/reference.log; exit 1; }
	$(PLACED_EQUIVALENCE_JOB) > $(FUNCTION_ECO_PATCH_EQUIVALENCE)/job.yaml
	cd "$$(realpath $(FUNCTION_ECO_PATCH_EQUIVALENCE))" && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	$(EQUIVALENCE_SUMMARY) $(FUNCTION_ECO_PATCH_EQUIVALENCE)/run.log
