# Release 1.5

# Spare cells on both grades' final databases. Each grade keeps its function, so the checks that
# read the RTL run on the grade's patched copy: release 1.3's for the 120 MHz grade, and the
# 133 MHz grade's copy of it.
RELEASE_1_5_CONFIG = signoff/mce_release_1_5.toml
RELEASE_1_5_133_CONFIG = signoff/mce_133_release_1_5.toml
RELEASE_1_5_FINAL = $(RELEASE_1_5_RESULTS)/6_final
RELEASE_1_5_133_FINAL = $(RELEASE_1_5_133_RESULTS)/6_final

.PHONY: release-1-5-floorplan release-1-5-133-floorplan release-1-5-four-state release-1-5-133-four-state \
	release-1-5-checks release-1-5-133-checks release-1-5-faults

# The floorplan check on the final DEF, with the spare part reading the grade's places file
release-1-5-floorplan: $(RELEASE_1_5_FINAL).def
	CHECK_DEF=$(abspath $<) CHECK_SPARES=$(abspath $(RELEASE_1_5_PLACES)) $(RELEASE_1_5_MAKE) run \
		RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

release-1-5-133-floorplan:
	@test -f $(RELEASE_1_5_133_FINAL).def || { echo "release-1-5-133-floorplan: FAIL no $(RELEASE_1_5_133_FINAL).def"; exit 1; }
	CHECK_DEF=$(abspath $(RELEASE_1_5_133_FINAL).def) CHECK_SPARES=$(abspath $(RELEASE_1_5_133_PLACES)) \
		$(RELEASE_1_5_133_MAKE) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

# The four-state run of the RTL and of the final layout's netlist, spares and all
RELEASE_1_5_NETLIST = $(RELEASE_1_5_RESULTS)/four_state/mce.v
RELEASE_1_5_133_NETLIST = $(RELEASE_1_5_133_RESULTS)/four_state/mce.v

release-1-5-four-state: $(RELEASE_1_5_FINAL).def
	NETLIST_DATABASE=$(RELEASE_1_5_FINAL).odb NETLIST_FILE=$(RELEASE_1_5_NETLIST) $(call check_layout,scripts/write_netlist.tcl)
	$(RELEASE_1_3_STEP) check-four-state FOUR_STATE_NETLIST=$(RELEASE_1_5_NETLIST)

release-1-5-133-four-state:
	NETLIST_DATABASE=$(RELEASE_1_5_133_FINAL).odb NETLIST_FILE=$(RELEASE_1_5_133_NETLIST) \
		$(call check_layout,scripts/write_netlist.tcl)
	$(GRADE_133_STEP) check-four-state FOUR_STATE_NETLIST=$(RELEASE_1_5_133_NETLIST)

# The project's checks on each grade's release 1.5 database
release-1-5-checks:
	tclsh scripts/run_steps.tcl release_1_5_checks \
		"places=$(STEP) release-1-5-places" \
		"floorplan=$(STEP) release-1-5-floorplan" \
		"equivalence-placed=$(FUNCTION_ECO_STEP) equivalence-placed PLACED_DATABASE=$(RELEASE_1_5_FINAL).odb" \
		"scan=$(FUNCTION_ECO_STEP) check-scan SCAN_DATABASE=$(RELEASE_1_5_FINAL).odb \
			SCAN_CHAINS=$(RELEASE_1_5_REPORTS)/scan_chains.txt" \
		"four-state=$(STEP) release-1-5-four-state" \
		"clocks=$(FUNCTION_ECO_STEP) check-clocks CLOCK_DATABASE=$(RELEASE_1_5_FINAL).odb \
			CLOCK_SPEF=$(RELEASE_1_5_FINAL).spef" \
		"hold-share=$(FUNCTION_ECO_STEP) check-hold-share HOLD_DATABASE=$(RELEASE_1_5_FINAL).odb" \
		"schedule=$(STEP) release-1-5-schedule-report"

release-1-5-133-checks:
	tclsh scripts/run_steps.tcl release_1_5_133_checks \
		"places=$(STEP) release-1-5-133-places" \
		"floorplan=$(STEP) release-1-5-133-floorplan" \
		"equivalence-placed=$(GRADE_133_STEP) equivalence-placed PLACED_DATABASE=$(RELEASE_1_5_133_FINAL).odb" \
		"scan=$(GRADE_133_STEP) check-scan SCAN_DATABASE=$(RELEASE_1_5_133_FINAL).odb \
			SCAN_CHAINS=$(RELEASE_1_5_133_REPORTS)/scan_chains.txt" \
		"four-state=$(STEP) release-1-5-133-four-state" \
		"clocks=$(GRADE_133_STEP) check-clocks CLOCK_DATABASE=$(RELEASE_1_5_133_FINAL).odb \
			CLOCK_SPEF=$(RELEASE_1_5_133_FINAL).spef SKEW_SCHEDULE=$(GRADE_133_SCHEDULE) CHECK_SDC_func=$(GRADE_133_SDC) \
			'CHECK_LIBERTY_slow=$(GRADE_133_LIBERTY_slow)' 'CHECK_LIBERTY_fast=$(GRADE_133_LIBERTY_fast)'" \
		"hold-share=$(GRADE_133_STEP) check-hold-share HOLD_DATABASE=$(RELEASE_1_5_133_FINAL).odb" \
		"schedule=$(STEP) release-1-5-133-schedule-report"

# Failure runs of the checksum comparison, on a copy of the table whose last checksum is
# wrong, and of the spare stage on the 120 MHz grade. Each bad places file, from
# tests/cases/spare_places_faults.py, runs the stage in a flow variant of its own, which must
# stop on its own check: a spare on a register's site, a spare input without a tie line, and the
# west strip's groups left out. A start folder whose database has Metal2 to Metal5 blocked
# over one group, beside the real DEF that the start's checksum reads, must stop the route. The
# 133 MHz grade's stage with a setup margin of 0.3 ns, which its start meets (+0.309 ns) and
# the spares' coupling takes it under, must stop on the margin.
SPARE_FAULT_DIR = $(CHECK_DIR)/spare_faults
SPARE_FAULT_START = $(FLOW_WORK)/results/ihp-sg13g2/mce/fault_spare_start

define spare_fault
"$(1)=! $(STEP) $(FLOW_WORK)/results/ihp-sg13g2/mce/fault_spares_$(2)/6_1_fill.odb \
	RELEASE_1_5_VARIANT=fault_spares_$(2) RELEASE_1_5_PLACES=$(SPARE_FAULT_DIR)/$(2).txt \
	> $(SPARE_FAULT_DIR)/$(2).log 2>&1 && grep -m1 -E 'spares: FAIL .*($(3))' $(SPARE_FAULT_DIR)/$(2).log"
endef

release-1-5-faults:
	rm -rf $(SPARE_FAULT_DIR) $(FLOW_WORK)/results/ihp-sg13g2/mce/fault_spares_*
	mkdir -p $(SPARE_FAULT_DIR)
	python3 tests/cases/spare_places_faults.py $(RELEASE_1_5_PLACES) $(RELEASE_1_5_START_DIR)/6_final.def $(SPARE_FAULT_DIR)
	sed '$$ s/[0-9a-f]\{12\}$$/000000000000/' $(RELEASE_CHECKSUMS) > $(SPARE_FAULT_DIR)/checksums.txt
	rm -rf $(SPARE_FAULT_START) $(FLOW_WORK)/reports/ihp-sg13g2/mce/fault_spare_start
	$(STEP) $(CHECK_DIR)/faults/spare_blocked_route.odb FAULT_DATABASE=$(RELEASE_1_5_START_DIR)/6_final.odb
	mkdir -p $(SPARE_FAULT_START) $(FLOW_WORK)/reports/ihp-sg13g2/mce/fault_spare_start
	mv $(CHECK_DIR)/faults/spare_blocked_route.odb $(SPARE_FAULT_START)/6_final.odb
	cp $(RELEASE_1_5_START_DIR)/6_final.def $(RELEASE_1_5_START_DIR)/6_final.sdc $(SPARE_FAULT_START)/
	cp $(FLOW_WORK)/reports/ihp-sg13g2/mce/$(RELEASE_1_5_START)/scan_chains.txt $(FLOW_WORK)/reports/ihp-sg13g2/mce/fault_spare_start/
	tclsh scripts/run_steps.tcl release_1_5_faults \
		"checksums=! tclsh scripts/release_checksums.tcl $(SPARE_FAULT_DIR)/checksums.txt $(FLOW_WORK)/results/ihp-sg13g2/mce \
			> $(SPARE_FAULT_DIR)/checksums.log 2>&1 && grep -m1 'FAIL release .* recorded 000000000000' $(SPARE_FAULT_DIR)/checksums.log" \
		$(call spare_fault,site-taken,site_taken,is taken by u_bank0) \
		$(call spare_fault,floating-input,floating_input,is floating) \
		$(call spare_fault,out-of-reach,out_of_reach,out of reach) \
		"blocked-route=! $(STEP) $(FLOW_WORK)/results/ihp-sg13g2/mce/fault_spares_blocked_route/6_1_fill.odb \
			RELEASE_1_5_VARIANT=fault_spares_blocked_route RELEASE_1_5_START=fault_spare_start \
			> $(SPARE_FAULT_DIR)/blocked_route.log 2>&1 \
			&& grep -m1 -E 'spares: FAIL .*(design rule violations|unrouted|antenna)' $(SPARE_FAULT_DIR)/blocked_route.log" \
		"margin=! $(STEP) $(FLOW_WORK)/results/ihp-sg13g2/mce/fault_spares_margin/6_1_fill.odb \
			RELEASE_1_5_133_VARIANT=fault_spares_margin SPARE_SETUP_MARGIN=0.3 > $(SPARE_FAULT_DIR)/margin.log 2>&1 \
			&& grep -m1 -E 'spares: FAIL .*func slow setup slack 0.29' $(SPARE_FAULT_DIR)/margin.log"

# Failure runs of the clock and floorplan checks' spare parts, on changed copies of the 120 MHz
# grade's release 1.5 database: a spare flop on a leaf of core_clk, and a spare input that no
# tie cell holds
.PHONY: release-1-5-check-faults

release-1-5-check-faults: $(RELEASE_1_5_FINAL).def
	rm -f $(CHECK_DIR)/faults/spare_flop_on_leaf.* $(CHECK_DIR)/faults/spare_input_floating.*
	$(STEP) $(CHECK_DIR)/faults/spare_flop_on_leaf.odb $(CHECK_DIR)/faults/spare_input_floating.odb \
		FAULT_DATABASE=$(RELEASE_1_5_FINAL).odb
	tclsh scripts/run_steps.tcl release_1_5_check_faults \
		"clocks=! ( $(FUNCTION_ECO_STEP) check-clocks CLOCK_DATABASE=$(CHECK_DIR)/faults/spare_flop_on_leaf.odb \
			CLOCK_SPEF=$(RELEASE_1_5_FINAL).spef ) > $(CHECK_DIR)/faults/spare_flop_on_leaf.log 2>&1 \
			&& grep -m1 'FAIL.* 1 spare flops on a clock' $(CHECK_DIR)/faults/spare_flop_on_leaf.log" \
		"floorplan=! env CHECK_DEF=$(abspath $(CHECK_DIR)/faults/spare_input_floating.def) \
			CHECK_SPARES=$(abspath $(RELEASE_1_5_PLACES)) $(RELEASE_1_5_MAKE) run \
			RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan_fault \
			> $(CHECK_DIR)/faults/spare_input_floating.log 2>&1 \
			&& grep -m1 'FAIL spares: 1 spare inputs that no tie cell holds' $(CHECK_DIR)/faults/spare_input_floating.log"

# Sign-off of release 1.5: every earlier release rebuilt and held to its recorded checksum, the
# spare stage on both grades, the release runs of both configurations side by side, the
# project's checks and failure runs, the trial fix, and both grades' views with their
# read-backs' failure runs. make signoff-earlier signs off releases 1.0 to 1.4 again, and
# make signoff (scripts/release_1_6.mk) signs off release 1.6.
RELEASE_CHECKSUMS = flow/release_checksums.txt
RELEASE_1_5_SIGNOFF = signoff run $(RELEASE_1_5_CONFIG) -j $(SIGNOFF_CORES) --release --out build/signoff/mce_release_1_5 \
	> build/signoff/mce_release_1_5.log 2>&1
RELEASE_1_5_133_SIGNOFF = signoff run $(RELEASE_1_5_133_CONFIG) -j $(SIGNOFF_CORES) --release \
	--out build/signoff/mce_133_release_1_5 > build/signoff/mce_133_release_1_5.log 2>&1

.PHONY: signoff-1-5 release-checksums

release-checksums:
	tclsh scripts/release_checksums.tcl $(RELEASE_CHECKSUMS) $(FLOW_WORK)/results/ihp-sg13g2/mce

signoff-1-5:
	tclsh scripts/run_steps.tcl signoff_1_5 \
		"layout-1-0=$(STEP) synth place cts grt route final gds" \
		"layout-1-2=$(STEP) function-eco" \
		"layout-1-3=$(STEP) release-1-3" \
		"layout-1-4=$(STEP) grade-133-pins && $(STEP) grade-133" \
		"layout-1-5=$(STEP) release-1-5 build/mce/views_1_5/mce_feed_points.toml VIEWS_VARIANT=$(RELEASE_1_5_VARIANT) \
			VIEWS_DIR=build/mce/views_1_5" \
		"layout-1-5-133=$(STEP) release-1-5-133 build/mce/views_1_5_133/mce_feed_points.toml \
			VIEWS_VARIANT=$(RELEASE_1_5_133_VARIANT) VIEWS_DIR=build/mce/views_1_5_133" \
		"checksums=$(STEP) release-checksums" \
		"signoff-1-5=$(STEP) release-1-3-sources function-eco-synth grade-133-sources grade-133-synth && mkdir -p build/signoff && \
			{ $(RELEASE_1_5_SIGNOFF) & first=\$$!; $(RELEASE_1_5_133_SIGNOFF); second=\$$?; wait \$$first; first=\$$?; \
			tail -n 4 build/signoff/mce_release_1_5.log build/signoff/mce_133_release_1_5.log; \
			test \$$first -eq 0 -a \$$second -eq 0; }" \
		"checks-1-5=$(STEP) release-1-5-checks" \
		"checks-1-5-133=$(STEP) release-1-5-133-checks" \
		"stage-faults=$(STEP) release-1-5-faults" \
		"check-faults=$(STEP) release-1-5-check-faults" \
		"trial-fix=$(STEP) release-1-5-trial-fix" \
		"views-1-5=$(STEP) views VIEWS_VARIANT=$(RELEASE_1_5_VARIANT) VIEWS_DIR=build/mce/views_1_5" \
		"views-1-5-133=$(STEP) views VIEWS_VARIANT=$(RELEASE_1_5_133_VARIANT) VIEWS_DIR=build/mce/views_1_5_133" \
		"views-faults-1-5=$(STEP) views-faults VIEWS_VARIANT=$(RELEASE_1_5_VARIANT) VIEWS_DIR=build/mce/views_1_5" \
		"views-faults-1-5-133=$(STEP) views-faults VIEWS_VARIANT=$(RELEASE_1_5_133_VARIANT) VIEWS_DIR=build/mce/views_1_5_133"

# A trial metal-only fix on the 133 MHz grade's release 1.5 database, outside the release:
# the data pins of two registers at the plan's worst points, a CRC register of the merge and a
# read register of bank 0, each driven through the nearest spare buf_4. The trial's DEF is
# then held to the start's base layers by sign-off's frozen check.
TRIAL_VARIANT = trial_1_5_133
TRIAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mce/$(TRIAL_VARIANT)
TRIAL_CELLS = u_merge.crc_q?14?* u_bank0.read_entry_q?0?*

.PHONY: release-1-5-trial-fix

release-1-5-trial-fix:
	@test -f $(RELEASE_1_5_133_FINAL).odb || { echo "release-1-5-trial-fix: FAIL no $(RELEASE_1_5_133_FINAL).odb"; exit 1; }
	mkdir -p $(TRIAL_RESULTS)
	$(SPARE_SETTINGS) TRIAL_START=$(abspath $(RELEASE_1_5_133_FINAL)).odb TRIAL_CELLS='$(TRIAL_CELLS)' TRIAL_KIND=buf_4 \
		$(FLOW_MAKE) FLOW_VARIANT=$(TRIAL_VARIANT) NUM_CORES=4 SDC_FILE=$(abspath $(RELEASE_1_5_133_SDC)) run \
		RUN_SCRIPT=$(abspath tests/cases/spare_trial_fix.tcl) RUN_LOG_NAME_STEM=6_1_trial
	signoff run signoff/mce_133_trial_fix.toml -j 4 --only frozen --out build/signoff/trial_1_5_133
