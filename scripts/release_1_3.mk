# Release 1.3

RELEASE_1_3_DIR = build/mce/release_1_3
RELEASE_1_3_SOURCES = $(RELEASE_1_3_DIR)/src
RELEASE_1_3_DESIGN = $(RELEASE_1_3_DIR)/design.json
RELEASE_1_3_CONFIG = signoff/mce_release_1_3.toml

.PHONY: release-1-3-sources release-1-3-bench release-1-3-coverage release-1-3-stray release-1-3-band \
	release-1-3-four-state

# Copy the frozen sources and apply release 1.2's patches as its copy does, then release 1.3's from
# eco/1_3/. Release 1.2's copy takes every eco/*.patch, so release 1.3's patches stay out of eco/
# itself, and a bench fault planted in eco/ reaches both copies. A patch must apply without fuzz,
# since a hunk placed by fuzz can land on the wrong line.
RELEASE_1_3_TREES = rtl tb
RELEASE_1_3_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/1_3/*.patch))
RELEASE_1_3_INPUTS = design.json $(sort $(shell find $(RELEASE_1_3_TREES) -type f)) $(RELEASE_1_3_PATCHES) \
	scripts/eco_design.py
RELEASE_1_3_APPLY = patch -d $(RELEASE_1_3_SOURCES) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch

define release_1_3_patch
	@echo "release-1-3-sources: applying $(1)"
	$(RELEASE_1_3_APPLY) < $(1)

endef

release-1-3-sources: $(RELEASE_1_3_DESIGN)

$(RELEASE_1_3_DIR)/sources.sha256: FORCE
	$(call stamp,$(RELEASE_1_3_INPUTS),$(RELEASE_1_3_APPLY) $(RELEASE_1_3_PATCHES))

$(RELEASE_1_3_DESIGN): $(RELEASE_1_3_DIR)/sources.sha256
	@echo "release-1-3-sources: $(RELEASE_1_3_TREES) and design.json into $(RELEASE_1_3_SOURCES)"
	rm -rf $(RELEASE_1_3_SOURCES) $@
	mkdir -p $(RELEASE_1_3_SOURCES)
	cp -r design.json $(RELEASE_1_3_TREES) $(RELEASE_1_3_SOURCES)
	$(foreach patch,$(RELEASE_1_3_PATCHES),$(call release_1_3_patch,$(patch)))
	python3 scripts/eco_design.py design.json $(RELEASE_1_3_SOURCES) $@

# Run a target of the frozen design's rules on the patched copy, with its own folders. The RTL is
# release 1.2's, so the four-state run takes release 1.2's patched synthesis as its netlist.
RELEASE_1_3_STEP = $(MAKE) --no-print-directory release-1-3-sources && \
	$(MAKE) --no-print-directory DESIGN_JSON=$(RELEASE_1_3_DESIGN) SYNTH_DIR=$(RELEASE_1_3_DIR)/synth \
	EQUIVALENCE_DIR=$(RELEASE_1_3_DIR)/equivalence CHECK_DIR=$(RELEASE_1_3_DIR)/checks \
	BENCH_DIR=$(RELEASE_1_3_DIR)/bench

# Sign-off runs on the patched copy, each with its own report folder
release-1-3-bench: release-1-3-sources
	signoff run $(RELEASE_1_3_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/release_1_3_bench

release-1-3-coverage: release-1-3-sources
	signoff run $(RELEASE_1_3_CONFIG) -j $(SIGNOFF_CORES) --only design,bench,coverage,mutants \
		--out build/signoff/release_1_3_coverage

# Long bench runs and the four-state run on the patched copy
release-1-3-stray:
	$(RELEASE_1_3_STEP) bench-stray

release-1-3-band:
	$(RELEASE_1_3_STEP) bench-band

release-1-3-four-state:
	$(RELEASE_1_3_STEP) check-four-state FOUR_STATE_NETLIST=$(FUNCTION_ECO_NETLIST)

# Proofs of the drop count and of the merge word register's reset, on the patched RTL. sby exits
# with 0 only when a task ends as its configuration expects: the drop count's decrement is out of
# reach under the port rule, and within reach when a word comes at the BAND_READ's own edge or the
# write pointer's synchronizer settles a cycle late; the mutant without the word register's reset
# gives the RTL's outputs under the reset rules, and other outputs when a reset comes in scan mode.
RELEASE_1_3_FORMAL_DIR = $(RELEASE_1_3_DIR)/formal
RELEASE_1_3_MUTANT_DIR = $(RELEASE_1_3_FORMAL_DIR)/mutant
RELEASE_1_3_PROOFS = drop_count:reach drop_count:same_edge drop_count:settle word_valid_reset:rules \
	word_valid_reset:reach word_valid_reset:scan_reset drop_count:rule_cover

define release_1_3_proof
	@echo "release-1-3-proofs: tests/$(word 1,$(subst :, ,$(1))).sby, task $(word 2,$(subst :, ,$(1)))"
	rm -rf $(RELEASE_1_3_FORMAL_DIR)/$(subst :,_,$(1))
	sby -f -d $(RELEASE_1_3_FORMAL_DIR)/$(subst :,_,$(1)) tests/$(word 1,$(subst :, ,$(1))).sby \
		$(word 2,$(subst :, ,$(1))) > $(RELEASE_1_3_FORMAL_DIR)/$(subst :,_,$(1)).log 2>&1 \
		|| { tail -20 $(RELEASE_1_3_FORMAL_DIR)/$(subst :,_,$(1)).log; exit 1; }
	grep -E 'summary: +(engine|reached|unreached|failed|counterexample|successful)|DONE' \
		$(RELEASE_1_3_FORMAL_DIR)/$(subst :,_,$(1)).log | sed 's/^SBY *[0-9:]* //'

endef

.PHONY: release-1-3-proofs

# Write the mutant's merge from the patched copy, under a name of its own
release-1-3-proofs: release-1-3-sources
	rm -rf $(RELEASE_1_3_FORMAL_DIR)
	mkdir -p $(RELEASE_1_3_MUTANT_DIR)/rtl
	cp $(RELEASE_1_3_SOURCES)/rtl/mce_merge.sv $(RELEASE_1_3_MUTANT_DIR)/rtl
	patch -d $(RELEASE_1_3_MUTANT_DIR) -p1 --fuzz=0 --forward --batch < tests/cases/merge_word_valid_without_reset.patch
	sed 's/^module mce_merge (/module mce_merge_without_word_reset (/' $(RELEASE_1_3_MUTANT_DIR)/rtl/mce_merge.sv \
		> $(RELEASE_1_3_MUTANT_DIR)/mce_merge_without_word_reset.sv
	$(foreach proof,$(RELEASE_1_3_PROOFS),$(call release_1_3_proof,$(proof)))
