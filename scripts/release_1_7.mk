# Release 1.7

# Power recovery on the 120 MHz grade: release 1.6's function with clock gates added by the patch
# in eco/1_7/, over release 1.2's, release 1.3's and release 1.6's patches. The earlier copies take
# only their own patches, so they do not change.
RELEASE_1_7_DIR = build/mce/release_1_7
RELEASE_1_7_SOURCES = $(RELEASE_1_7_DIR)/src
RELEASE_1_7_DESIGN = $(RELEASE_1_7_DIR)/design.json
RELEASE_1_7_CONFIG = signoff/mce_release_1_7.toml
RELEASE_1_7_NETLIST = $(RELEASE_1_7_DIR)/synth/mce.v

.PHONY: release-1-7-sources release-1-7-synth release-1-7-equivalence release-1-7-gated-equivalence

# Copy the frozen sources and apply the patches of releases 1.2, 1.3, 1.6 and 1.7 in that order. A
# patch must apply without fuzz, since a hunk placed by fuzz can land on the wrong line.
RELEASE_1_7_TREES = rtl tb
RELEASE_1_7_PATCHES = $(RELEASE_1_6_PATCHES) $(sort $(wildcard eco/1_7/*.patch))
RELEASE_1_7_INPUTS = design.json $(sort $(shell find $(RELEASE_1_7_TREES) -type f)) $(RELEASE_1_7_PATCHES) \
	scripts/eco_design.py
RELEASE_1_7_APPLY = patch -d $(RELEASE_1_7_SOURCES) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch

define release_1_7_patch
	@echo "release-1-7-sources: applying $(1)"
	$(RELEASE_1_7_APPLY) < $(1)

endef

release-1-7-sources: $(RELEASE_1_7_DESIGN)

$(RELEASE_1_7_DIR)/sources.sha256: FORCE
	$(call stamp,$(RELEASE_1_7_INPUTS),$(RELEASE_1_7_APPLY) $(RELEASE_1_7_PATCHES))

$(RELEASE_1_7_DESIGN): $(RELEASE_1_7_DIR)/sources.sha256
	@echo "release-1-7-sources: $(RELEASE_1_7_TREES) and design.json into $(RELEASE_1_7_SOURCES)"
	rm -rf $(RELEASE_1_7_SOURCES) $@
	mkdir -p $(RELEASE_1_7_SOURCES)
	cp -r design.json $(RELEASE_1_7_TREES) $(RELEASE_1_7_SOURCES)
	$(foreach patch,$(RELEASE_1_7_PATCHES),$(call release_1_7_patch,$(patch)))
	python3 scripts/eco_design.py design.json $(RELEASE_1_7_SOURCES) $@

# Run a target of the frozen design's rules on the patched copy, with its own folders
RELEASE_1_7_STEP = $(MAKE) --no-print-directory release-1-7-sources && \
	$(MAKE) --no-print-directory DESIGN_JSON=$(RELEASE_1_7_DESIGN) SYNTH_DIR=$(RELEASE_1_7_DIR)/synth \
	EQUIVALENCE_DIR=$(RELEASE_1_7_DIR)/equivalence CHECK_DIR=$(RELEASE_1_7_DIR)/checks \
	BENCH_DIR=$(RELEASE_1_7_DIR)/bench

# Synthesis of the patched RTL at 8.333 ns, the netlist of the layout flow and of sign-off's
# equivalence
release-1-7-synth: $(RELEASE_1_7_NETLIST)

ifeq ($(DESIGN_JSON),design.json)
$(RELEASE_1_7_NETLIST): FORCE
	$(RELEASE_1_7_STEP) synth
endif

release-1-7-equivalence:
	$(RELEASE_1_7_STEP) equivalence

# Equivalence of release 1.7's synthesized netlist with release 1.6's patched RTL, each library clock
# gate taken as an enable, with scan_en and scan_mode held at 0. With release-1-7-equivalence, which
# proves the netlist equal to release 1.7's RTL with the gates as cells, it shows that release 1.7's
# RTL is release 1.6's with gates alone. The check runs in the real folder behind the build link, with
# its inputs one folder below it. GATED_GOLDEN names another design for the check's failure run.
GATED_DIR ?= $(RELEASE_1_7_DIR)/gated_equivalence
GATED_GOLDEN ?= $(RELEASE_1_6_DESIGN)
GATED_NETLIST ?= $(RELEASE_1_7_NETLIST)
design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

release-1-7-gated-equivalence: release-1-6-sources $(GATED_NETLIST)
	@echo "equivalence: $(GATED_NETLIST) against the RTL of $(GATED_GOLDEN), clock gates as enables"
	rm -rf $(GATED_DIR)
	mkdir -p $(GATED_DIR)/inputs
	cp $(GATED_NETLIST) $(GATED_DIR)/inputs/mce.v
	cp -r $(dir $(GATED_NETLIST))stages $(GATED_DIR)/inputs/stages
	$(call gated_reference,$(GATED_DIR)) $(call design_files,$(GATED_GOLDEN)) > $(GATED_DIR)/reference.log 2>&1 \
		|| { tail -40 $(GATED_DIR)/reference.log; exit 1; }
	$(GATED_EQUIVALENCE_JOB) > $(GATED_DIR)/job.yaml
	cd "$$(realpath $(GATED_DIR))" && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }
	$(EQUIVALENCE_SUMMARY) $(GATED_DIR)/run.log

.PHONY: release-1-7-bench release-1-7-coverage release-1-7-early-word release-1-7-stray

# Sign-off runs on the patched copy, each with its own report folder
release-1-7-bench: release-1-7-sources
	signoff run $(RELEASE_1_7_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/release_1_7_bench

release-1-7-coverage: release-1-7-sources
	signoff run $(RELEASE_1_7_CONFIG) -j $(SIGNOFF_CORES) --only design,bench,coverage,mutants \
		--out build/signoff/release_1_7_coverage

# The long bench runs of release 1.6 on the patched copy: the stray words and the early-word cases
release-1-7-stray:
	$(RELEASE_1_7_STEP) bench-stray

release-1-7-early-word:
	$(RELEASE_1_7_STEP) bench-stray STRAY_TEST=early_word 'STRAY_LINES=early word|ERROR|BENCH'

# Failure run of the gated equivalence: a copy of release 1.7's sources whose pass gate lacks its
# crc_fail_valid term, synthesized and compared with release 1.6's RTL, must fail. A difference
# shows only after a reset's 512-cycle sweep and a pass, deeper than the checker's search reaches,
# so the checker ends with no answer (exit 2) and names no counterexample; the run passes on either
# verdict that is not equivalent.
GATED_FAULT_DIR = $(RELEASE_1_7_DIR)/gated_fault
GATED_FAULT_PATCH = tests/cases/release_1_7_pass_gate_short.patch

.PHONY: release-1-7-gated-fault

release-1-7-gated-fault: release-1-7-sources
	rm -rf $(GATED_FAULT_DIR)
	mkdir -p $(GATED_FAULT_DIR)
	cp -r $(RELEASE_1_7_SOURCES) $(GATED_FAULT_DIR)/src
	patch -d $(GATED_FAULT_DIR)/src -p1 --fuzz=0 --forward --batch < $(GATED_FAULT_PATCH)
	python3 scripts/eco_design.py design.json $(GATED_FAULT_DIR)/src $(GATED_FAULT_DIR)/design.json
	$(MAKE) --no-print-directory DESIGN_JSON=$(GATED_FAULT_DIR)/design.json SYNTH_DIR=$(GATED_FAULT_DIR)/synth synth
	! $(MAKE) --no-print-directory release-1-7-gated-equivalence GATED_NETLIST=$(GATED_FAULT_DIR)/synth/mce.v \
		GATED_DIR=$(GATED_FAULT_DIR)/equivalence > $(GATED_FAULT_DIR)/equivalence.log 2>&1
	grep -m1 -E 'Verdict: (NOT EQUIVALENT|INCONCLUSIVE)' $(GATED_FAULT_DIR)/equivalence/run.log

# The project's checks on release 1.7's final database. The floorplan check reads the spare places
# of release 1.7, the clock check its own skew schedule, and the checks that read the RTL run on
# release 1.7's patched copy.
RELEASE_1_7_FINAL = $(RELEASE_1_7_RESULTS)/6_final
RELEASE_1_7_FOUR_STATE = $(RELEASE_1_7_RESULTS)/four_state/mce.v
RELEASE_1_7_SCHEDULE = flow/skew_schedule_1_7.csv

.PHONY: release-1-7-floorplan release-1-7-four-state release-1-7-checks

release-1-7-floorplan:
	@test -f $(RELEASE_1_7_FINAL).def || { echo "release-1-7-floorplan: FAIL no $(RELEASE_1_7_FINAL).def"; exit 1; }
	CHECK_DEF=$(abspath $(RELEASE_1_7_FINAL).def) CHECK_SPARES=$(abspath $(RELEASE_1_7_PLACES)) $(RELEASE_1_7_MAKE) run \
		RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

# The four-state run of the patched RTL and of the final layout's netlist
release-1-7-four-state:
	NETLIST_DATABASE=$(RELEASE_1_7_FINAL).odb NETLIST_FILE=$(RELEASE_1_7_FOUR_STATE) $(call check_layout,scripts/write_netlist.tcl)
	$(RELEASE_1_7_STEP) check-four-state FOUR_STATE_NETLIST=$(RELEASE_1_7_FOUR_STATE)

release-1-7-checks:
	tclsh scripts/run_steps.tcl release_1_7_checks \
		"places=$(STEP) release-1-7-places" \
		"floorplan=$(STEP) release-1-7-floorplan" \
		"equivalence-placed=$(RELEASE_1_7_STEP) equivalence-placed PLACED_DATABASE=$(RELEASE_1_7_FINAL).odb" \
		"scan=$(RELEASE_1_7_STEP) check-scan SCAN_DATABASE=$(RELEASE_1_7_FINAL).odb \
			SCAN_CHAINS=$(RELEASE_1_7_REPORTS)/scan_chains.txt" \
		"four-state=$(STEP) release-1-7-four-state" \
		"clocks=$(RELEASE_1_7_STEP) check-clocks CLOCK_DATABASE=$(RELEASE_1_7_FINAL).odb \
			CLOCK_SPEF=$(RELEASE_1_7_FINAL).spef SKEW_SCHEDULE=$(RELEASE_1_7_SCHEDULE)" \
		"hold-share=$(RELEASE_1_7_STEP) check-hold-share HOLD_DATABASE=$(RELEASE_1_7_FINAL).odb" \
		"schedule=$(STEP) release-1-7-schedule-report"

# The power breakdown of release 1.7's final database on its sign-off run's activity and
# parasitics, with slow-corner leakage held to release 1.6's 55.591 uW (make power-breakdown-1-6)
RELEASE_1_7_SIGNOFF_RUN ?= build/signoff/mce_release_1_7
RELEASE_1_6_SLOW_LEAKAGE_MW = 0.055591

.PHONY: power-breakdown-1-7

power-breakdown-1-7:
	$(MAKE) --no-print-directory power-breakdown POWER_NAME=release_1_7 POWER_DEF=$(RELEASE_1_7_FINAL).def \
		POWER_SIGNOFF=$(RELEASE_1_7_SIGNOFF_RUN) POWER_SDC=constraints/mce_func.sdc \
		POWER_SLOW_LEAKAGE_MAX=$(RELEASE_1_6_SLOW_LEAKAGE_MW)

# Sign-off of release 1.7: releases 1.0 to 1.6 rebuilt and every layout, release 1.7's too, held to
# its recorded checksum; release 1.7's release run beside the 133 MHz grade's release 1.6 run; the
# synthesized netlists' equivalence, the gated equivalence and its failure run; the project's checks
# on release 1.7 and on the 133 MHz grade's release 1.6; release 1.7's power breakdown and its
# failure run; and both grades' views with their read-backs' failure runs. make signoff-1-6 signs
# off release 1.6 again, make signoff-1-5 release 1.5, and make signoff-earlier releases 1.0 to 1.4.
RELEASE_1_7_SIGNOFF = signoff run $(RELEASE_1_7_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/mce_release_1_7 \
	> build/signoff/mce_release_1_7.log 2>&1

.PHONY: signoff-1-7

signoff-1-7:
	tclsh scripts/run_steps.tcl signoff_1_7 \
		"layout-1-0=$(STEP) synth place cts grt route final gds" \
		"layout-1-2=$(STEP) function-eco" \
		"layout-1-3=$(STEP) release-1-3" \
		"layout-1-4=$(STEP) grade-133-pins && $(STEP) grade-133" \
		"layout-1-5=$(STEP) release-1-5 release-1-5-133" \
		"layout-1-6=$(STEP) release-1-6" \
		"layout-1-6-133=$(STEP) release-1-6-133 build/mce/views_1_6_133/mce_feed_points.toml \
			VIEWS_VARIANT=$(RELEASE_1_6_133_VARIANT) VIEWS_DIR=build/mce/views_1_6_133" \
		"layout-1-7=$(STEP) release-1-7-synth && $(STEP) release-1-7-base && $(STEP) release-1-7 build/mce/views_1_7/mce_feed_points.toml \
			VIEWS_VARIANT=$(RELEASE_1_7_VARIANT) VIEWS_DIR=build/mce/views_1_7" \
		"checksums=$(STEP) release-checksums" \
		"synthesis=$(STEP) release-1-7-equivalence && $(STEP) release-1-7-gated-equivalence && \
			$(STEP) release-1-6-133-equivalence" \
		"signoff-1-7=$(STEP) release-1-7-sources release-1-7-synth release-1-6-133-sources release-1-6-133-synth && \
			mkdir -p build/signoff && \
			{ $(RELEASE_1_7_SIGNOFF) & first=\$$!; $(RELEASE_1_6_133_SIGNOFF); second=\$$?; wait \$$first; first=\$$?; \
			tail -n 4 build/signoff/mce_release_1_7.log build/signoff/mce_133_release_1_6.log; \
			test \$$first -eq 0 -a \$$second -eq 0; }" \
		"checks-1-7=$(STEP) release-1-7-checks" \
		"checks-1-6-133=$(STEP) release-1-6-133-checks" \
		"early-word=$(STEP) release-1-7-early-word" \
		"gated-fault=$(STEP) release-1-7-gated-fault" \
		"power=$(STEP) power-breakdown-1-7" \
		"power-fault=$(STEP) power-breakdown-fault POWER_FAULT_SIGNOFF=build/signoff/mce_release_1_7 \
			POWER_FAULT_DEF=$(RELEASE_1_7_FINAL).def" \
		"views-1-7=$(STEP) views VIEWS_VARIANT=$(RELEASE_1_7_VARIANT) VIEWS_DIR=build/mce/views_1_7" \
		"views-1-6-133=$(STEP) views VIEWS_VARIANT=$(RELEASE_1_6_133_VARIANT) VIEWS_DIR=build/mce/views_1_6_133" \
		"views-faults-1-7=$(STEP) views-faults VIEWS_VARIANT=$(RELEASE_1_7_VARIANT) VIEWS_DIR=build/mce/views_1_7" \
		"views-faults-1-6-133=$(STEP) views-faults VIEWS_VARIANT=$(RELEASE_1_6_133_VARIANT) VIEWS_DIR=build/mce/views_1_6_133"
