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
FUNCTION_ECO_PATCH = patch -d $(FUNCTION_ECO_SOURCES) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch

define function_eco_patch
	@echo "function-eco-sources: applying $(1)"
	$(FUNCTION_ECO_PATCH) < $(1)

endef

function-eco-sources: $(FUNCTION_ECO_DESIGN)

$(FUNCTION_ECO_DIR)/sources.sha256: FORCE
	$(call stamp,$(FUNCTION_ECO_INPUTS),$(FUNCTION_ECO_PATCH) $(FUNCTION_ECO_PATCHES))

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
