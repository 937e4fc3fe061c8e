# Release 1.8

# Port repairs on both grades: the patch in eco/1_8/ over each grade's latest patched RTL. The
# 120 MHz grade takes release 1.7's copy (releases 1.2, 1.3, 1.6 and 1.7), the 133 MHz grade
# release 1.6's (releases 1.2, 1.3 and 1.6). The earlier copies take only their own patches, so
# they do not change.
RELEASE_1_8_DIR = build/mce/release_1_8
RELEASE_1_8_SOURCES = $(RELEASE_1_8_DIR)/src
RELEASE_1_8_DESIGN = $(RELEASE_1_8_DIR)/design.json
RELEASE_1_8_CONFIG = signoff/mce_release_1_8.toml
RELEASE_1_8_NETLIST = $(RELEASE_1_8_DIR)/synth/mce.v

RELEASE_1_8_133_DIR = build/mce/release_1_8_133
RELEASE_1_8_133_SOURCES = $(RELEASE_1_8_133_DIR)/src
RELEASE_1_8_133_PLAIN = $(RELEASE_1_8_133_DIR)/plain.json
RELEASE_1_8_133_DESIGN = $(RELEASE_1_8_133_DIR)/design.json
RELEASE_1_8_133_CONFIG = signoff/mce_133_release_1_8.toml
RELEASE_1_8_133_NETLIST = $(RELEASE_1_8_133_DIR)/synth/mce.v

.PHONY: release-1-8-sources release-1-8-133-sources release-1-8-synth release-1-8-133-synth \
	release-1-8-equivalence release-1-8-133-equivalence

# Copy the frozen sources and apply each grade's patches in order. A patch must apply without
# fuzz, since a hunk placed by fuzz can land on the wrong line.
RELEASE_1_8_TREES = rtl tb
RELEASE_1_8_OWN_PATCHES = $(sort $(wildcard eco/1_8/*.patch))
RELEASE_1_8_PATCHES = $(RELEASE_1_7_PATCHES) $(RELEASE_1_8_OWN_PATCHES)
RELEASE_1_8_133_PATCHES = $(RELEASE_1_6_PATCHES) $(RELEASE_1_8_OWN_PATCHES)
RELEASE_1_8_TREE_FILES = design.json $(sort $(shell find $(RELEASE_1_8_TREES) -type f)) scripts/eco_design.py
RELEASE_1_8_APPLY = patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d

# Copy the trees into $(1), apply the patches $(2) and write the description $(3)
define release_1_8_copy
	rm -rf $(1) $(3)
	mkdir -p $(1)
	cp -r design.json $(RELEASE_1_8_TREES) $(1)
	for patch in $(2); do echo "release-1-8-sources: applying $$patch"; \
		$(RELEASE_1_8_APPLY) $(1) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(1) $(3)
endef

release-1-8-sources: $(RELEASE_1_8_DESIGN)

release-1-8-133-sources: $(RELEASE_1_8_133_DESIGN)

$(RELEASE_1_8_DIR)/sources.sha256: FORCE
	$(call stamp,$(RELEASE_1_8_TREE_FILES) $(RELEASE_1_8_PATCHES),$(RELEASE_1_8_APPLY) $(RELEASE_1_8_PATCHES))

$(RELEASE_1_8_133_DIR)/sources.sha256: FORCE
	$(call stamp,$(RELEASE_1_8_TREE_FILES) $(RELEASE_1_8_133_PATCHES),$(RELEASE_1_8_APPLY) $(RELEASE_1_8_133_PATCHES))

$(RELEASE_1_8_DESIGN): $(RELEASE_1_8_DIR)/sources.sha256
	$(call release_1_8_copy,$(RELEASE_1_8_SOURCES),$(RELEASE_1_8_PATCHES),$@)

$(RELEASE_1_8_133_PLAIN): $(RELEASE_1_8_133_DIR)/sources.sha256
	$(call release_1_8_copy,$(RELEASE_1_8_133_SOURCES),$(RELEASE_1_8_133_PATCHES),$@)

# The 133 MHz grade's description of its copy, with core_clk at 7.5 ns
$(RELEASE_1_8_133_DESIGN): $(RELEASE_1_8_133_PLAIN) scripts/grade_design.py
	python3 scripts/grade_design.py $< $(GRADE_133_PERIOD) $(GRADE_133_SDC) $@

# Run a target of the frozen design's rules on a patched copy, with its own folders
RELEASE_1_8_STEP = $(MAKE) --no-print-directory release-1-8-sources && \
	$(MAKE) --no-print-directory DESIGN_JSON=$(RELEASE_1_8_DESIGN) SYNTH_DIR=$(RELEASE_1_8_DIR)/synth \
	EQUIVALENCE_DIR=$(RELEASE_1_8_DIR)/equivalence CHECK_DIR=$(RELEASE_1_8_DIR)/checks \
	BENCH_DIR=$(RELEASE_1_8_DIR)/bench

RELEASE_1_8_133_STEP = $(MAKE) --no-print-directory release-1-8-133-sources && \
	$(MAKE) --no-print-directory DESIGN_JSON=$(RELEASE_1_8_133_DESIGN) SYNTH_DIR=$(RELEASE_1_8_133_DIR)/synth \
	SYNTH_INPUTS_EXTRA=$(GRADE_133_SDC) 'SYNTH=$(GRADE_133_SYNTH)' \
	EQUIVALENCE_DIR=$(RELEASE_1_8_133_DIR)/equivalence CHECK_DIR=$(RELEASE_1_8_133_DIR)/checks \
	BENCH_DIR=$(RELEASE_1_8_133_DIR)/bench

# Synthesis of each grade's patched RTL at its period, the netlists of the layout flow and of
# sign-off's equivalence
release-1-8-synth: $(RELEASE_1_8_NETLIST)

release-1-8-133-synth: $(RELEASE_1_8_133_NETLIST)

ifeq ($(DESIGN_JSON),design.json)
$(RELEASE_1_8_NETLIST): FORCE
	$(RELEASE_1_8_STEP) synth

$(RELEASE_1_8_133_NETLIST): FORCE
	$(RELEASE_1_8_133_STEP) synth
endif

release-1-8-equivalence:
	$(RELEASE_1_8_STEP) equivalence

release-1-8-133-equivalence:
	$(RELEASE_1_8_133_STEP) equivalence

.PHONY: release-1-8-bench release-1-8-133-bench release-1-8-coverage release-1-8-133-coverage \
	release-1-8-early-word release-1-8-133-early-word

# Sign-off runs on each patched copy, each with its own report folder
release-1-8-bench: release-1-8-sources
	signoff run $(RELEASE_1_8_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/release_1_8_bench

release-1-8-133-bench: release-1-8-133-sources
	signoff run $(RELEASE_1_8_133_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/release_1_8_133_bench

release-1-8-coverage: release-1-8-sources
	signoff run $(RELEASE_1_8_CONFIG) -j $(SIGNOFF_CORES) --only design,bench,coverage,mutants \
		--out build/signoff/release_1_8_coverage

release-1-8-133-coverage: release-1-8-133-sources
	signoff run $(RELEASE_1_8_133_CONFIG) -j $(SIGNOFF_CORES) --only design,bench,coverage,mutants \
		--out build/signoff/release_1_8_133_coverage

# Release 1.6's early-word cases on each patched copy, at the grade's core_clk period
release-1-8-early-word:
	$(RELEASE_1_8_STEP) bench-stray STRAY_TEST=early_word 'STRAY_LINES=early word|ERROR|BENCH'

release-1-8-133-early-word:
	$(RELEASE_1_8_133_STEP) bench-stray STRAY_TEST=early_word 'STRAY_LINES=early word|ERROR|BENCH' \
		STRAY_PLUSARGS=+period_ns=$(GRADE_133_PERIOD)

# The assertion of a reset or flush reaches no bm_ or fmt_ output through an asynchronous pin: each
# grade's final database at the slow corner, with the timer following set and clear arcs. The
# failure run reads release 1.7's final database, whose port registers a reset clears through
# their clear pins, and passes only if the check fails there.
RELEASE_1_8_FINAL = $(RELEASE_1_8_RESULTS)/6_final
RELEASE_1_8_133_FINAL = $(RELEASE_1_8_133_RESULTS)/6_final
RESET_PORTS_DIR = build/mce/release_1_8/reset_ports

define reset_ports
RESET_DATABASE=$(1).odb RESET_SPEF=$(1).spef RESET_SDC=$(2) RESET_LIBERTY='$(GRADE_133_LIBERTY_slow)' \
		$(call check_layout,scripts/check_reset_ports.tcl)
endef

.PHONY: release-1-8-reset-ports release-1-8-133-reset-ports release-1-8-reset-ports-fault

release-1-8-reset-ports:
	$(call reset_ports,$(RELEASE_1_8_FINAL),constraints/mce_func.sdc)

release-1-8-133-reset-ports:
	$(call reset_ports,$(RELEASE_1_8_133_FINAL),$(GRADE_133_SDC))

release-1-8-reset-ports-fault:
	mkdir -p $(RESET_PORTS_DIR)
	! $(call reset_ports,$(RELEASE_1_7_FINAL),constraints/mce_func.sdc) > $(RESET_PORTS_DIR)/fault.log 2>&1
	grep -m1 'check_reset_ports: FAIL a reset or flush synchronizer reaches' $(RESET_PORTS_DIR)/fault.log

# The project's checks on each grade's release 1.8 final database. The floorplan check reads the
# grade's spare places, the clock check the grade's skew schedule, and the checks that read the RTL
# run on the grade's patched copy.
RELEASE_1_8_SCHEDULE = $(VIEWS_SCHEDULE_release_1_8)
RELEASE_1_8_133_SCHEDULE = $(VIEWS_SCHEDULE_release_1_8_133)
RELEASE_1_8_FOUR_STATE = $(RELEASE_1_8_RESULTS)/four_state/mce.v
RELEASE_1_8_133_FOUR_STATE = $(RELEASE_1_8_133_RESULTS)/four_state/mce.v

.PHONY: release-1-8-floorplan release-1-8-133-floorplan release-1-8-four-state release-1-8-133-four-state \
	release-1-8-checks release-1-8-133-checks

release-1-8-floorplan:
	@test -f $(RELEASE_1_8_FINAL).def || { echo "release-1-8-floorplan: FAIL no $(RELEASE_1_8_FINAL).def"; exit 1; }
	CHECK_DEF=$(abspath $(RELEASE_1_8_FINAL).def) CHECK_SPARES=$(abspath $(RELEASE_1_8_PLACES)) $(RELEASE_1_8_MAKE) run \
		RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

release-1-8-133-floorplan:
	@test -f $(RELEASE_1_8_133_FINAL).def || { echo "release-1-8-133-floorplan: FAIL no $(RELEASE_1_8_133_FINAL).def"; exit 1; }
	CHECK_DEF=$(abspath $(RELEASE_1_8_133_FINAL).def) CHECK_SPARES=$(abspath $(RELEASE_1_8_133_PLACES)) \
		$(RELEASE_1_8_133_MAKE) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

# The four-state run of the patched RTL and of the final layout's netlist
release-1-8-four-state:
	NETLIST_DATABASE=$(RELEASE_1_8_FINAL).odb NETLIST_FILE=$(RELEASE_1_8_FOUR_STATE) $(call check_layout,scripts/write_netlist.tcl)
	$(RELEASE_1_8_STEP) check-four-state FOUR_STATE_NETLIST=$(RELEASE_1_8_FOUR_STATE)

release-1-8-133-four-state:
	NETLIST_DATABASE=$(RELEASE_1_8_133_FINAL).odb NETLIST_FILE=$(RELEASE_1_8_133_FOUR_STATE) \
		$(call check_layout,scripts/write_netlist.tcl)
	$(RELEASE_1_8_133_STEP) check-four-state FOUR_STATE_NETLIST=$(RELEASE_1_8_133_FOUR_STATE)

release-1-8-checks:
	tclsh scripts/run_steps.tcl release_1_8_checks \
		"places=$(STEP) release-1-8-places" \
		"floorplan=$(STEP) release-1-8-floorplan" \
		"equivalence-placed=$(RELEASE_1_8_STEP) equivalence-placed PLACED_DATABASE=$(RELEASE_1_8_FINAL).odb" \
		"scan=$(RELEASE_1_8_STEP) check-scan SCAN_DATABASE=$(RELEASE_1_8_FINAL).odb \
			SCAN_CHAINS=$(RELEASE_1_8_REPORTS)/scan_chains.txt" \
		"four-state=$(STEP) release-1-8-four-state" \
		"clocks=$(RELEASE_1_8_STEP) check-clocks CLOCK_DATABASE=$(RELEASE_1_8_FINAL).odb \
			CLOCK_SPEF=$(RELEASE_1_8_FINAL).spef SKEW_SCHEDULE=$(RELEASE_1_8_SCHEDULE)" \
		"hold-share=$(RELEASE_1_8_STEP) check-hold-share HOLD_DATABASE=$(RELEASE_1_8_FINAL).odb" \
		"reset-ports=$(STEP) release-1-8-reset-ports" \
		"schedule=$(STEP) release-1-8-schedule-report"

release-1-8-133-checks:
	tclsh scripts/run_steps.tcl release_1_8_133_checks \
		"places=$(STEP) release-1-8-133-places" \
		"floorplan=$(STEP) release-1-8-133-floorplan" \
		"equivalence-placed=$(RELEASE_1_8_133_STEP) equivalence-placed PLACED_DATABASE=$(RELEASE_1_8_133_FINAL).odb" \
		"scan=$(RELEASE_1_8_133_STEP) check-scan SCAN_DATABASE=$(RELEASE_1_8_133_FINAL).odb \
			SCAN_CHAINS=$(RELEASE_1_8_133_REPORTS)/scan_chains.txt" \
		"four-state=$(STEP) release-1-8-133-four-state" \
		"clocks=$(RELEASE_1_8_133_STEP) check-clocks CLOCK_DATABASE=$(RELEASE_1_8_133_FINAL).odb \
			CLOCK_SPEF=$(RELEASE_1_8_133_FINAL).spef SKEW_SCHEDULE=$(RELEASE_1_8_133_SCHEDULE) CHECK_SDC_func=$(GRADE_133_SDC) \
			'CHECK_LIBERTY_slow=$(GRADE_133_LIBERTY_slow)' 'CHECK_LIBERTY_fast=$(GRADE_133_LIBERTY_fast)'" \
		"hold-share=$(RELEASE_1_8_133_STEP) check-hold-share HOLD_DATABASE=$(RELEASE_1_8_133_FINAL).odb" \
		"reset-ports=$(STEP) release-1-8-133-reset-ports" \
		"schedule=$(STEP) release-1-8-133-schedule-report"

# Sign-off of release 1.8: release 1.7 at 120 MHz rebuilt to its checksums, since its final DEF
# holds the chip's outline and pins that both grades' sign-off configurations freeze and its port
# registers give the reset check its failure run; both grades of release 1.8 laid out and held to
# their recorded checksums; the synthesized netlists' equivalence; both release runs side by side;
# the project's checks on both grades with the reset check's failure run; the bench runs of the
# repairs on both grades, with their failure runs on release 1.7's and release 1.6's RTL and on
# the planted faults; release 1.6's early-word cases on both grades; and both grades' views with
# their read-backs' failure runs. The stages of the earlier releases stay in the tree and out of
# this target: make signoff at commit a60e614 rebuilds releases 1.0 to 1.7 and signs off release
# 1.7, and its rules are make signoff-1-7 here.
RELEASE_1_8_CHECKSUM_ROWS = $(RELEASE_1_8_DIR)/release_checksums.txt
RELEASE_1_8_SIGNOFF = signoff run $(RELEASE_1_8_CONFIG) -j $(RELEASE_1_8_SIGNOFF_CORES) --release \
	--out build/signoff/mce_release_1_8 \
	> build/signoff/mce_release_1_8.log 2>&1
RELEASE_1_8_133_SIGNOFF = signoff run $(RELEASE_1_8_133_CONFIG) -j $(RELEASE_1_8_SIGNOFF_CORES) --release \
	--out build/signoff/mce_133_release_1_8 > build/signoff/mce_133_release_1_8.log 2>&1

.PHONY: release-1-8-checksums signoff

# Hold the layouts of releases 1.7 and 1.8 to their rows of the checksum table
release-1-8-checksums:
	@mkdir -p $(RELEASE_1_8_DIR)
	grep -E '^#|^1\.[78] ' $(RELEASE_CHECKSUMS) > $(RELEASE_1_8_CHECKSUM_ROWS)
	tclsh scripts/release_checksums.tcl $(RELEASE_1_8_CHECKSUM_ROWS) $(FLOW_WORK)/results/ihp-sg13g2/mce

# The three layouts build side by side, each in its own log, and the two release runs take seven
# threads each
RELEASE_1_8_LAYOUT_LOGS = build/mce/release_1_8/layouts
RELEASE_1_8_SIGNOFF_CORES = 7

signoff:
	mkdir -p $(RELEASE_1_8_LAYOUT_LOGS)
	tclsh scripts/run_steps.tcl signoff \
		"sources=$(STEP) release-1-7-synth release-1-8-synth release-1-8-133-synth" \
		"layouts={ $(STEP) release-1-7-base release-1-7 > $(RELEASE_1_8_LAYOUT_LOGS)/1_7.log 2>&1 & first=\$$!; \
			$(STEP) release-1-8-base release-1-8 build/mce/views_1_8/mce_feed_points.toml \
			VIEWS_VARIANT=$(RELEASE_1_8_VARIANT) VIEWS_DIR=build/mce/views_1_8 > $(RELEASE_1_8_LAYOUT_LOGS)/1_8.log 2>&1 & \
			second=\$$!; $(STEP) release-1-8-133-base release-1-8-133 build/mce/views_1_8_133/mce_feed_points.toml \
			VIEWS_VARIANT=$(RELEASE_1_8_133_VARIANT) VIEWS_DIR=build/mce/views_1_8_133 > $(RELEASE_1_8_LAYOUT_LOGS)/1_8_133.log 2>&1; \
			third=\$$?; wait \$$first; first=\$$?; wait \$$second; second=\$$?; \
			tail -n 2 $(RELEASE_1_8_LAYOUT_LOGS)/*.log; test \$$first -eq 0 -a \$$second -eq 0 -a \$$third -eq 0; }" \
		"checksums=$(STEP) release-1-8-checksums" \
		"synthesis=$(STEP) release-1-8-equivalence && $(STEP) release-1-8-133-equivalence" \
		"signoff-1-8=$(STEP) release-1-8-sources release-1-8-synth release-1-8-133-sources release-1-8-133-synth && \
			mkdir -p build/signoff && \
			{ $(RELEASE_1_8_SIGNOFF) & first=\$$!; $(RELEASE_1_8_133_SIGNOFF); second=\$$?; wait \$$first; first=\$$?; \
			tail -n 4 build/signoff/mce_release_1_8.log build/signoff/mce_133_release_1_8.log; \
			test \$$first -eq 0 -a \$$second -eq 0; }" \
		"checks-1-8=$(STEP) release-1-8-checks" \
		"checks-1-8-133=$(STEP) release-1-8-133-checks" \
		"reset-ports-fault=$(STEP) release-1-8-reset-ports-fault" \
		"repairs=$(STEP) release-1-8-repairs && $(STEP) release-1-8-133-repairs" \
		"repairs-old-rtl=$(STEP) release-1-8-repairs-on-1-7 && $(STEP) release-1-8-133-repairs-on-1-6" \
		"repairs-faults=$(STEP) release-1-8-repairs-faults" \
		"early-word=$(STEP) release-1-8-early-word && $(STEP) release-1-8-133-early-word" \
		"views-1-8=$(STEP) views VIEWS_VARIANT=$(RELEASE_1_8_VARIANT) VIEWS_DIR=build/mce/views_1_8" \
		"views-1-8-133=$(STEP) views VIEWS_VARIANT=$(RELEASE_1_8_133_VARIANT) VIEWS_DIR=build/mce/views_1_8_133" \
		"views-faults-1-8=$(STEP) views-faults VIEWS_VARIANT=$(RELEASE_1_8_VARIANT) VIEWS_DIR=build/mce/views_1_8" \
		"views-faults-1-8-133=$(STEP) views-faults VIEWS_VARIANT=$(RELEASE_1_8_133_VARIANT) VIEWS_DIR=build/mce/views_1_8_133"

# The bench runs of the port repairs
include scripts/release_1_8_bench.mk
