# Release 1.6

# A metal-only functional fix on release 1.5's final databases of both grades. The RTL and bench
# changes are patches in eco/1_6/, over release 1.2's patches in eco/ and release 1.3's in
# eco/1_3/. Release 1.2's and release 1.3's copies take only their own patches, so they do not
# change.
RELEASE_1_6_DIR = build/mce/release_1_6
RELEASE_1_6_SOURCES = $(RELEASE_1_6_DIR)/src
RELEASE_1_6_DESIGN = $(RELEASE_1_6_DIR)/design.json
RELEASE_1_6_CONFIG = signoff/mce_release_1_6.toml
RELEASE_1_6_NETLIST = $(RELEASE_1_6_DIR)/synth/mce.v

RELEASE_1_6_133_DIR = build/mce/release_1_6_133
RELEASE_1_6_133_DESIGN = $(RELEASE_1_6_133_DIR)/design.json
RELEASE_1_6_133_CONFIG = signoff/mce_133_release_1_6.toml
RELEASE_1_6_133_NETLIST = $(RELEASE_1_6_133_DIR)/synth/mce.v

.PHONY: release-1-6-sources release-1-6-133-sources release-1-6-synth release-1-6-133-synth \
	release-1-6-equivalence release-1-6-133-equivalence

# Copy the frozen sources and apply release 1.2's, release 1.3's and release 1.6's patches in that
# order. A patch must apply without fuzz, since a hunk placed by fuzz can land on the wrong line.
RELEASE_1_6_TREES = rtl tb
RELEASE_1_6_PATCHES = $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/1_3/*.patch)) \
	$(sort $(wildcard eco/1_6/*.patch))
RELEASE_1_6_INPUTS = design.json $(sort $(shell find $(RELEASE_1_6_TREES) -type f)) $(RELEASE_1_6_PATCHES) \
	scripts/eco_design.py
RELEASE_1_6_APPLY = patch -d $(RELEASE_1_6_SOURCES) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch

define release_1_6_patch
	@echo "release-1-6-sources: applying $(1)"
	$(RELEASE_1_6_APPLY) < $(1)

endef

release-1-6-sources: $(RELEASE_1_6_DESIGN)

$(RELEASE_1_6_DIR)/sources.sha256: FORCE
	$(call stamp,$(RELEASE_1_6_INPUTS),$(RELEASE_1_6_APPLY) $(RELEASE_1_6_PATCHES))

$(RELEASE_1_6_DESIGN): $(RELEASE_1_6_DIR)/sources.sha256
	@echo "release-1-6-sources: $(RELEASE_1_6_TREES) and design.json into $(RELEASE_1_6_SOURCES)"
	rm -rf $(RELEASE_1_6_SOURCES) $@
	mkdir -p $(RELEASE_1_6_SOURCES)
	cp -r design.json $(RELEASE_1_6_TREES) $(RELEASE_1_6_SOURCES)
	$(foreach patch,$(RELEASE_1_6_PATCHES),$(call release_1_6_patch,$(patch)))
	python3 scripts/eco_design.py design.json $(RELEASE_1_6_SOURCES) $@

# The 133 MHz grade's description of the same copy, with core_clk at 7.5 ns
release-1-6-133-sources: $(RELEASE_1_6_133_DESIGN)

$(RELEASE_1_6_133_DESIGN): $(RELEASE_1_6_DESIGN) scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< $(GRADE_133_PERIOD) $(GRADE_133_SDC) $@

# Run a target of the frozen design's rules on the patched copy, with its own folders: at the
# 120 MHz grade's settings, and at the 133 MHz grade's
RELEASE_1_6_STEP = $(MAKE) --no-print-directory release-1-6-sources && \
	$(MAKE) --no-print-directory DESIGN_JSON=$(RELEASE_1_6_DESIGN) SYNTH_DIR=$(RELEASE_1_6_DIR)/synth \
	EQUIVALENCE_DIR=$(RELEASE_1_6_DIR)/equivalence CHECK_DIR=$(RELEASE_1_6_DIR)/checks \
	BENCH_DIR=$(RELEASE_1_6_DIR)/bench

RELEASE_1_6_133_STEP = $(MAKE) --no-print-directory release-1-6-133-sources && \
	$(MAKE) --no-print-directory DESIGN_JSON=$(RELEASE_1_6_133_DESIGN) SYNTH_DIR=$(RELEASE_1_6_133_DIR)/synth \
	SYNTH_INPUTS_EXTRA=$(GRADE_133_SDC) 'SYNTH=$(GRADE_133_SYNTH)' \
	EQUIVALENCE_DIR=$(RELEASE_1_6_133_DIR)/equivalence CHECK_DIR=$(RELEASE_1_6_133_DIR)/checks \
	BENCH_DIR=$(RELEASE_1_6_133_DIR)/bench

# Synthesis of the patched RTL at each grade's period, with the script and settings of that
# grade: the netlists that sign-off's equivalence compares the fixed layouts with
release-1-6-synth: $(RELEASE_1_6_NETLIST)

release-1-6-133-synth: $(RELEASE_1_6_133_NETLIST)

ifeq ($(DESIGN_JSON),design.json)
$(RELEASE_1_6_NETLIST): FORCE
	$(RELEASE_1_6_STEP) synth

$(RELEASE_1_6_133_NETLIST): FORCE
	$(RELEASE_1_6_133_STEP) synth
endif

# Equivalence of each synthesized netlist with the patched RTL
release-1-6-equivalence:
	$(RELEASE_1_6_STEP) equivalence

release-1-6-133-equivalence:
	$(RELEASE_1_6_133_STEP) equivalence

.PHONY: release-1-6-bench release-1-6-coverage release-1-6-early-word

# Sign-off runs on the patched copy, each with its own report folder
release-1-6-bench: release-1-6-sources
	signoff run $(RELEASE_1_6_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/release_1_6_bench

release-1-6-coverage: release-1-6-sources
	signoff run $(RELEASE_1_6_CONFIG) -j $(SIGNOFF_CORES) --only design,bench,coverage,mutants \
		--out build/signoff/release_1_6_coverage

# The early-word cases alone on the patched copy, in both zones: a word at each chan_clk edge of the
# 50 ns after a BAND_READ and at the edges on both sides. It fails unless the bench passes.
release-1-6-early-word:
	$(RELEASE_1_6_STEP) bench-stray STRAY_TEST=early_word 'STRAY_LINES=early word|ERROR|BENCH'

# Failure runs of the metal-only fix stage. Each runs the stage in a flow variant of its own and
# must stop on its own check: on the 120 MHz grade, a spare stated in the wrong group, a spare
# input left on a net that nothing drives, and the flop clocked from a leaf that already has
# eight sinks, from the bad fix files of tests/cases/fix_faults.py, and a cell added and a
# spare moved by the fault scripts that the stage sources after its rewiring; on the 133 MHz
# grade, a setup margin of 0.293 ns, which the start meets (+0.297 ns) and the fix takes it
# under (+0.289 ns); and on the 120 MHz grade, a ceiling of 20 rerouted nets, which the fix
# passes (25).
FIX_FAULT_DIR = $(CHECK_DIR)/fix_faults
FIX_FAULT_MARGIN = 0.293
comma := ,

define fix_fault
"$(1)=! $(STEP) $(FLOW_WORK)/results/ihp-sg13g2/mce/fault_fix_$(2)/6_1_fill.odb \
	$(3)_VARIANT=fault_fix_$(2) $(4) > $(FIX_FAULT_DIR)/$(2).log 2>&1 \
	&& grep -m1 -E 'fix: FAIL .*($(5))' $(FIX_FAULT_DIR)/$(2).log"
endef

.PHONY: release-1-6-faults

release-1-6-faults:
	rm -rf $(FIX_FAULT_DIR) $(FLOW_WORK)/results/ihp-sg13g2/mce/fault_fix_* $(FLOW_WORK)/reports/ihp-sg13g2/mce/fault_fix_*
	mkdir -p $(FIX_FAULT_DIR)
	python3 tests/cases/fix_faults.py $(RELEASE_1_6_FIX) $(RELEASE_1_6_START_DIR)/6_final.def $(FIX_FAULT_DIR)
	tclsh scripts/run_steps.tcl release_1_6_faults \
		$(call fix_fault,wrong-group,wrong_group,RELEASE_1_6,RELEASE_1_6_FIX=$(FIX_FAULT_DIR)/wrong_group.txt,is a spare of group) \
		$(call fix_fault,floating-input,floating_input,RELEASE_1_6,RELEASE_1_6_FIX=$(FIX_FAULT_DIR)/floating_input.txt,is floating) \
		$(call fix_fault,full-leaf,full_leaf,RELEASE_1_6,RELEASE_1_6_FIX=$(FIX_FAULT_DIR)/full_leaf.txt,sinks$(comma) over 8) \
		$(call fix_fault,cell-added,cell_added,RELEASE_1_6,FIX_FAULT_SCRIPT=$(abspath tests/cases/fix_cell_added.tcl),the stage added fault_added_fill) \
		$(call fix_fault,cell-moved,cell_moved,RELEASE_1_6,FIX_FAULT_SCRIPT=$(abspath tests/cases/fix_cell_moved.tcl),after rewiring$(comma) spare_\S+ changed) \
		$(call fix_fault,margin,margin,RELEASE_1_6_133,FIX_SETUP_MARGIN=$(FIX_FAULT_MARGIN),func slow setup slack \S+ under $(FIX_FAULT_MARGIN)) \
		$(call fix_fault,ceiling,ceiling,RELEASE_1_6,RELEASE_1_6_CEILING=20,over the ceiling of 20)

# The project's checks on each grade's release 1.6 database. The floorplan and clock checks
# read the fix file, so that they take the fix's spares as logic and the others as spares.
RELEASE_1_6_FINAL = $(RELEASE_1_6_RESULTS)/6_final
RELEASE_1_6_133_FINAL = $(RELEASE_1_6_133_RESULTS)/6_final
RELEASE_1_6_FOUR_STATE = $(RELEASE_1_6_RESULTS)/four_state/mce.v
RELEASE_1_6_133_FOUR_STATE = $(RELEASE_1_6_133_RESULTS)/four_state/mce.v

.PHONY: release-1-6-floorplan release-1-6-133-floorplan release-1-6-four-state release-1-6-133-four-state \
	release-1-6-checks release-1-6-133-checks

release-1-6-floorplan:
	@test -f $(RELEASE_1_6_FINAL).def || { echo "release-1-6-floorplan: FAIL no $(RELEASE_1_6_FINAL).def"; exit 1; }
	CHECK_DEF=$(abspath $(RELEASE_1_6_FINAL).def) CHECK_SPARES=$(abspath $(RELEASE_1_6_PLACES)) \
		CHECK_FIX=$(abspath $(RELEASE_1_6_FIX)) $(RELEASE_1_6_MAKE) run \
		RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

release-1-6-133-floorplan:
	@test -f $(RELEASE_1_6_133_FINAL).def || { echo "release-1-6-133-floorplan: FAIL no $(RELEASE_1_6_133_FINAL).def"; exit 1; }
	CHECK_DEF=$(abspath $(RELEASE_1_6_133_FINAL).def) CHECK_SPARES=$(abspath $(RELEASE_1_6_133_PLACES)) \
		CHECK_FIX=$(abspath $(RELEASE_1_6_133_FIX)) $(RELEASE_1_6_133_MAKE) run \
		RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

# The four-state run of the patched RTL and of the final layout's netlist, the fix's flop in
release-1-6-four-state:
	NETLIST_DATABASE=$(RELEASE_1_6_FINAL).odb NETLIST_FILE=$(RELEASE_1_6_FOUR_STATE) $(call check_layout,scripts/write_netlist.tcl)
	$(RELEASE_1_6_STEP) check-four-state FOUR_STATE_NETLIST=$(RELEASE_1_6_FOUR_STATE)

release-1-6-133-four-state:
	NETLIST_DATABASE=$(RELEASE_1_6_133_FINAL).odb NETLIST_FILE=$(RELEASE_1_6_133_FOUR_STATE) \
		$(call check_layout,scripts/write_netlist.tcl)
	$(RELEASE_1_6_133_STEP) check-four-state FOUR_STATE_NETLIST=$(RELEASE_1_6_133_FOUR_STATE)

release-1-6-checks:
	tclsh scripts/run_steps.tcl release_1_6_checks \
		"floorplan=$(STEP) release-1-6-floorplan" \
		"equivalence-placed=$(RELEASE_1_6_STEP) equivalence-placed PLACED_DATABASE=$(RELEASE_1_6_FINAL).odb" \
		"scan=$(RELEASE_1_6_STEP) check-scan SCAN_DATABASE=$(RELEASE_1_6_FINAL).odb \
			SCAN_CHAINS=$(RELEASE_1_6_REPORTS)/scan_chains.txt" \
		"four-state=$(STEP) release-1-6-four-state" \
		"clocks=$(RELEASE_1_6_STEP) check-clocks CLOCK_DATABASE=$(RELEASE_1_6_FINAL).odb \
			CLOCK_SPEF=$(RELEASE_1_6_FINAL).spef CHECK_FIX=$(abspath $(RELEASE_1_6_FIX))" \
		"hold-share=$(RELEASE_1_6_STEP) check-hold-share HOLD_DATABASE=$(RELEASE_1_6_FINAL).odb" \
		"schedule=$(STEP) release-1-6-schedule-report"

release-1-6-133-checks:
	tclsh scripts/run_steps.tcl release_1_6_133_checks \
		"floorplan=$(STEP) release-1-6-133-floorplan" \
		"equivalence-placed=$(RELEASE_1_6_133_STEP) equivalence-placed PLACED_DATABASE=$(RELEASE_1_6_133_FINAL).odb" \
		"scan=$(RELEASE_1_6_133_STEP) check-scan SCAN_DATABASE=$(RELEASE_1_6_133_FINAL).odb \
			SCAN_CHAINS=$(RELEASE_1_6_133_REPORTS)/scan_chains.txt" \
		"four-state=$(STEP) release-1-6-133-four-state" \
		"clocks=$(RELEASE_1_6_133_STEP) check-clocks CLOCK_DATABASE=$(RELEASE_1_6_133_FINAL).odb \
			CLOCK_SPEF=$(RELEASE_1_6_133_FINAL).spef SKEW_SCHEDULE=$(GRADE_133_SCHEDULE) CHECK_SDC_func=$(GRADE_133_SDC) \
			'CHECK_LIBERTY_slow=$(GRADE_133_LIBERTY_slow)' 'CHECK_LIBERTY_fast=$(GRADE_133_LIBERTY_fast)' \
			CHECK_FIX=$(abspath $(RELEASE_1_6_133_FIX))" \
		"hold-share=$(RELEASE_1_6_133_STEP) check-hold-share HOLD_DATABASE=$(RELEASE_1_6_133_FINAL).odb" \
		"schedule=$(STEP) release-1-6-133-schedule-report"

# Failure runs of the clock and floorplan checks' parts for a fix's spares, on changed copies
# of the 120 MHz grade's release 1.6 database: the fix flop's clock put back on a hold net,
# and a taken spare's input cut from its net
.PHONY: release-1-6-check-faults

release-1-6-check-faults:
	@test -f $(RELEASE_1_6_FINAL).odb || { echo "release-1-6-check-faults: FAIL no $(RELEASE_1_6_FINAL).odb"; exit 1; }
	rm -f $(CHECK_DIR)/faults/fix_flop_off_leaf.* $(CHECK_DIR)/faults/fix_input_cut.*
	$(STEP) $(CHECK_DIR)/faults/fix_flop_off_leaf.odb $(CHECK_DIR)/faults/fix_input_cut.odb \
		FAULT_DATABASE=$(RELEASE_1_6_FINAL).odb
	tclsh scripts/run_steps.tcl release_1_6_check_faults \
		"clocks=! ( $(RELEASE_1_6_STEP) check-clocks CLOCK_DATABASE=$(CHECK_DIR)/faults/fix_flop_off_leaf.odb \
			CLOCK_SPEF=$(RELEASE_1_6_FINAL).spef CHECK_FIX=$(abspath $(RELEASE_1_6_FIX)) ) \
			> $(CHECK_DIR)/faults/fix_flop_off_leaf.log 2>&1 \
			&& grep -m1 'FAIL.* 0 of the fix.s 1 taken spare flops clocked as registers' $(CHECK_DIR)/faults/fix_flop_off_leaf.log" \
		"floorplan=! env CHECK_DEF=$(abspath $(CHECK_DIR)/faults/fix_input_cut.def) \
			CHECK_SPARES=$(abspath $(RELEASE_1_6_PLACES)) CHECK_FIX=$(abspath $(RELEASE_1_6_FIX)) $(RELEASE_1_6_MAKE) run \
			RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan_fault \
			> $(CHECK_DIR)/faults/fix_input_cut.log 2>&1 \
			&& grep -m1 'FAIL spares: 1 spare inputs that no tie cell holds' $(CHECK_DIR)/faults/fix_input_cut.log"

# Sign-off of release 1.6: releases 1.0 to 1.5 rebuilt and every layout, release 1.6's on both
# grades too, held to its recorded checksum, the release runs of both configurations side by
# side, the synthesized netlists' equivalence, the project's checks and failure runs, and both
# grades' views with their read-backs' failure runs. make signoff-1-6 signs off release 1.6
# again, make signoff (scripts/release_1_7.mk) signs off release 1.7, make signoff-1-5 release
# 1.5, and make signoff-earlier releases 1.0 to 1.4.
RELEASE_1_6_SIGNOFF = signoff run $(RELEASE_1_6_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/mce_release_1_6 \
	> build/signoff/mce_release_1_6.log 2>&1
RELEASE_1_6_133_SIGNOFF = signoff run $(RELEASE_1_6_133_CONFIG) -j $(SIGNOFF_CORES) --release \
	--out build/signoff/mce_133_release_1_6 > build/signoff/mce_133_release_1_6.log 2>&1

.PHONY: signoff-1-6

signoff-1-6:
	tclsh scripts/run_steps.tcl signoff_1_6 \
		"layout-1-0=$(STEP) synth place cts grt route final gds" \
		"layout-1-2=$(STEP) function-eco" \
		"layout-1-3=$(STEP) release-1-3" \
		"layout-1-4=$(STEP) grade-133-pins && $(STEP) grade-133" \
		"layout-1-5=$(STEP) release-1-5 release-1-5-133" \
		"layout-1-6=$(STEP) release-1-6 build/mce/views_1_6/mce_feed_points.toml VIEWS_VARIANT=$(RELEASE_1_6_VARIANT) \
			VIEWS_DIR=build/mce/views_1_6" \
		"layout-1-6-133=$(STEP) release-1-6-133 build/mce/views_1_6_133/mce_feed_points.toml \
			VIEWS_VARIANT=$(RELEASE_1_6_133_VARIANT) VIEWS_DIR=build/mce/views_1_6_133" \
		"checksums=$(STEP) release-checksums" \
		"synthesis-1-6=$(STEP) release-1-6-equivalence && $(STEP) release-1-6-133-equivalence" \
		"signoff-1-6=$(STEP) release-1-6-sources release-1-6-synth release-1-6-133-sources release-1-6-133-synth && \
			mkdir -p build/signoff && \
			{ $(RELEASE_1_6_SIGNOFF) & first=\$$!; $(RELEASE_1_6_133_SIGNOFF); second=\$$?; wait \$$first; first=\$$?; \
			tail -n 4 build/signoff/mce_release_1_6.log build/signoff/mce_133_release_1_6.log; \
			test \$$first -eq 0 -a \$$second -eq 0; }" \
		"checks-1-6=$(STEP) release-1-6-checks" \
		"checks-1-6-133=$(STEP) release-1-6-133-checks" \
		"early-word=$(STEP) release-1-6-early-word" \
		"stage-faults=$(STEP) release-1-6-faults" \
		"check-faults=$(STEP) release-1-6-check-faults" \
		"views-1-6=$(STEP) views VIEWS_VARIANT=$(RELEASE_1_6_VARIANT) VIEWS_DIR=build/mce/views_1_6" \
		"views-1-6-133=$(STEP) views VIEWS_VARIANT=$(RELEASE_1_6_133_VARIANT) VIEWS_DIR=build/mce/views_1_6_133" \
		"views-faults-1-6=$(STEP) views-faults VIEWS_VARIANT=$(RELEASE_1_6_VARIANT) VIEWS_DIR=build/mce/views_1_6" \
		"views-faults-1-6-133=$(STEP) views-faults VIEWS_VARIANT=$(RELEASE_1_6_133_VARIANT) VIEWS_DIR=build/mce/views_1_6_133"
