# Project checks

include tools/checks.mk

CHECK_DIR = build/checks
CHECK_CELL_MODELS = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
CHECK_LIBERTY_slow = $(SLOW_LIBERTY)
CHECK_LIBERTY_fast = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
CHECK_SDC_func = constraints/mce_func.sdc
CHECK_SDC_shift = constraints/mce_shift.sdc

.PHONY: check-scan check-four-state check-clocks check-hold-share equivalence-placed function-eco-faults signoff ci-steps

# Scan shift through every chain of a layout netlist
SCAN_DATABASE ?= $(FLOW_RESULTS)/3_place.odb
SCAN_CHAINS ?= $(FLOW_REPORTS)/scan_chains.txt
SCAN_DIR = $(CHECK_DIR)/scan

check-scan: $(SCAN_DATABASE)
	rm -rf $(SCAN_DIR)
	NETLIST_DATABASE=$(SCAN_DATABASE) NETLIST_FILE=$(SCAN_DIR)/mce.v $(call check_layout,scripts/write_netlist.tcl)
	SIMULATOR='$(call check_simulator,scan_shift_tb)' CELL_MODELS='$(CHECK_CELL_MODELS)' \
		tclsh scripts/scan_shift.tcl $(SCAN_DIR)/mce.v $(SCAN_CHAINS) $(SCAN_DIR)

# Four-state reset run of the RTL and of the synthesized netlist, from unknown
# registers and SRAMs
FOUR_STATE_DIR = $(CHECK_DIR)/four_state
FOUR_STATE_NETLIST ?= $(SYNTH_DIR)/mce.v
FOUR_STATE_PATCH ?=
FOUR_STATE_RTL = $(if $(FOUR_STATE_PATCH),$(addprefix $(FOUR_STATE_DIR)/patched/,$(RTL)),$(RTL))

check-four-state: $(FOUR_STATE_NETLIST)
	rm -rf $(FOUR_STATE_DIR)
	$(if $(FOUR_STATE_PATCH),mkdir -p $(FOUR_STATE_DIR)/patched && cp --parents $(RTL) $(FOUR_STATE_DIR)/patched \
		&& patch -d $(FOUR_STATE_DIR)/patched -p1 < $(FOUR_STATE_PATCH))
	SIMULATOR='$(call check_simulator,four_state_tb)' CELL_MODELS='$(CHECK_CELL_MODELS)' \
		tclsh scripts/four_state.tcl $(FOUR_STATE_DIR)/rtl $(FOUR_STATE_RTL)
	SIMULATOR='$(call check_simulator,four_state_tb)' CELL_MODELS='$(CHECK_CELL_MODELS)' \
		tclsh scripts/four_state.tcl $(FOUR_STATE_DIR)/netlist $(FOUR_STATE_NETLIST)

# Clock figures and the skew schedule at each corner and mode
CLOCK_DATABASE ?= $(FLOW_RESULTS)/4_cts.odb
CLOCK_SPEF ?=
SKEW_SCHEDULE ?= flow/skew_schedule.csv
CLOCK_DIR = $(CHECK_DIR)/clocks
CLOCK_MODES = func shift
CLOCK_CORNERS = slow fast

define clock_arrivals
	CLOCK_DATABASE=$(CLOCK_DATABASE) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) \
		CLOCK_SDC=$(CHECK_SDC_$(1)) CLOCK_LIBERTY='$(CHECK_LIBERTY_$(2))' \
		CLOCK_RC_SCRIPT=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl CLOCK_ARRIVALS=$(CLOCK_DIR)/$(1)_$(2).tsv \
		$(call check_layout,scripts/clock_arrivals.tcl)

endef

check-clocks: $(CLOCK_DATABASE) $(CLOCK_SPEF) $(SKEW_SCHEDULE)
	rm -rf $(CLOCK_DIR)
	mkdir -p $(CLOCK_DIR)
	$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(call clock_arrivals,$(mode),$(corner))))
	tclsh scripts/check_clocks.tcl $(SKEW_SCHEDULE) $(CLOCK_DIR) $(foreach mode,$(CLOCK_MODES),$(mode)=$(CHECK_SDC_$(mode)))

# Hold buffers and delay cells as a share of the standard-cell area
HOLD_DATABASE ?= $(FLOW_RESULTS)/6_final.odb

check-hold-share: $(HOLD_DATABASE)
	HOLD_DATABASE=$(HOLD_DATABASE) $(call check_layout,scripts/check_hold_share.tcl)

# Equivalence of the placed scan netlist and the RTL. The check runs in the real
# folder behind the build link, with its inputs one folder below it.
PLACED_DATABASE ?= $(FLOW_RESULTS)/3_place.odb
PLACED_DIR = $(CHECK_DIR)/equivalence_placed

equivalence-placed: $(PLACED_DATABASE)
	@echo "equivalence: $(PLACED_DATABASE) with scan_en at 0 and scan_out taken off, against the RTL"
	rm -rf $(PLACED_DIR)
	mkdir -p $(PLACED_DIR)/inputs
	NETLIST_DATABASE=$(PLACED_DATABASE) NETLIST_FILE=$(PLACED_DIR)/inputs/mce.v NETLIST_REMOVE_PORTS='scan_out*' \
		$(call check_layout,scripts/write_netlist.tcl)
	$(call placed_reference,$(PLACED_DIR)) $(RTL) > $(PLACED_DIR)/reference.log 2>&1 \
		|| { tail -40 $(PLACED_DIR)/reference.log; exit 1; }
	$(PLACED_EQUIVALENCE_JOB) > $(PLACED_DIR)/job.yaml
	cd "$$(realpath $(PLACED_DIR))" && $(EQUIVALENCE) job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	$(EQUIVALENCE_SUMMARY) $(PLACED_DIR)/run.log

# Deliberately bad copies of a database, for the checks' own failure runs
FAULT_DATABASE ?= $(FLOW_RESULTS)/3_place.odb

$(CHECK_DIR)/faults/%.odb: tests/cases/%.tcl FORCE
	CHANGE_DATABASE=$(FAULT_DATABASE) CHANGE_SCRIPT=$< CHANGE_OUTPUT=$@ SCAN_CHAINS=$(SCAN_CHAINS) \
		$(call check_layout,scripts/change_database.tcl)

# Failure runs of the functional ECO stage. Each bad input runs the stage in a flow variant
# of its own and must stop it on its own check, and the trial patch that the bad patches
# grow from must pass. The patches come from tests/cases/function_eco_patches.py, the
# changed start databases from the rule above, moved out of its folder so that the
# stage's rule does not make them again. The -o keeps these runs from remaking release
# 1.1's final database.
FUNCTION_ECO_FAULT_DIR = $(CHECK_DIR)/function_eco_faults
FUNCTION_ECO_FAULT_STARTS = function_eco_loose_spare function_eco_decap function_eco_blocked_route \
	eco_unrouted_net

define function_eco_fault
"$(1)=$(if $(4),! )$(STEP) -o $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/results/ihp-sg13g2/mce/fault_$(2)/6_1_fill.odb \
	FUNCTION_ECO_VARIANT=fault_$(2) FUNCTION_ECO_PATCH=$(FUNCTION_ECO_FAULT_DIR)/$(3).json \
	$(if $(5),FUNCTION_ECO_START=$(FUNCTION_ECO_FAULT_DIR)/$(5).odb) > $(FUNCTION_ECO_FAULT_DIR)/$(2).log 2>&1 \
	&& grep -m1 -E '$(if $(4),function_eco: FAIL .*($(4)),function_eco: PASS)' $(FUNCTION_ECO_FAULT_DIR)/$(2).log"
endef

function-eco-faults: $(FLOW_RESULTS)/6_final.def
	rm -rf $(FUNCTION_ECO_FAULT_DIR) $(FLOW_WORK)/results/ihp-sg13g2/mce/fault_*/6_1_fill.odb
	mkdir -p $(FUNCTION_ECO_FAULT_DIR)
	python3 tests/cases/function_eco_patches.py $(FUNCTION_ECO_FAULT_DIR)
	$(foreach case,$(FUNCTION_ECO_FAULT_STARTS),$(STEP) $(CHECK_DIR)/faults/$(case).odb \
		FAULT_DATABASE=$(FLOW_RESULTS)/6_final.odb && mv $(CHECK_DIR)/faults/$(case).odb $(FUNCTION_ECO_FAULT_DIR) &&) true
	tclsh scripts/run_steps.tcl function_eco_faults \
		$(call function_eco_fault,trial,trial,trial) \
		$(call function_eco_fault,wrong-start,wrong_start,wrong_start,was made for the start DEF) \
		$(call function_eco_fault,no-room,no_room,no_room,no free place) \
		$(call function_eco_fault,full-net,full_net,full_net,over the limit of) \
		$(call function_eco_fault,long-net,long_net,long_net,pins over their capacitance limit) \
		$(call function_eco_fault,broken-chain,broken_chain,broken_chain,chain [0-9]+ is broken) \
		$(call function_eco_fault,slow-path,slow_path,slow_path,setup slack -) \
		$(call function_eco_fault,loose-spare,loose_spare,trial,start cell .* moved,function_eco_loose_spare) \
		$(call function_eco_fault,decap,decap,trial,start cell .* was removed,function_eco_decap) \
		$(call function_eco_fault,blocked-route,blocked_route,trial,design rule violations,function_eco_blocked_route) \
		$(call function_eco_fault,unrouted-net,unrouted_net,trial,unrouted or open nets,eco_unrouted_net)

# Sign-off of releases 1.0 to 1.4: the level to GDS through the flow's targets, the sign-off
# command, and every check of the project's own
FINAL_RESULTS = $(FLOW_RESULTS)
STEP = $(MAKE) --no-print-directory

# The timing ECO's own configuration, with the checks that give its goals their figures. The
# diode stage's configuration runs whole, since its database was release 1.1's hand-off.
ECO_CHECKS = frozen,slack,bench,placement,goals

# Release 1.2 is the functional ECO on release 1.1's final database. Its configuration runs
# whole, and the project's checks run on its final database and on the patched RTL. Release
# 1.1's feed points are written first, for its configurations, and the ECO's after its layout.
FUNCTION_ECO_FINAL = $(FUNCTION_ECO_RESULTS)/6_final

# Release 1.3 repairs setup on release 1.2's final database and keeps its RTL, so the checks that
# read the RTL run on release 1.2's patched copy. Its configuration runs whole, on release 1.3's
# patched bench.
RELEASE_1_3_FINAL = $(RELEASE_1_3_RESULTS)/6_final

# make signoff-earlier signs off releases 1.0 to 1.4 again, which took over three and a half
# hours in one piece. make signoff rebuilds them to their checksums and signs off release 1.5.
.PHONY: signoff-earlier

signoff-earlier:
	tclsh scripts/run_steps.tcl signoff_earlier \
		"layout=$(STEP) synth place cts grt route final gds build/mce/views/mce_feed_points.toml VIEWS_VARIANT=base" \
		"signoff=signoff run signoff/mce.toml -j $(SIGNOFF_CORES) --out build/signoff/mce" \
		"eco=signoff run signoff/mce_eco.toml -j $(SIGNOFF_CORES) --only $(ECO_CHECKS) --out build/signoff/mce_eco" \
		"diodes=signoff run signoff/mce_diodes.toml -j $(SIGNOFF_CORES) --out build/signoff/mce_diodes" \
		"floorplan=$(STEP) place-check" \
		"equivalence-placed=$(STEP) equivalence-placed PLACED_DATABASE=$(FINAL_RESULTS)/6_final.odb" \
		"schedule=$(STEP) schedule-report" \
		"scan=$(STEP) check-scan SCAN_DATABASE=$(FINAL_RESULTS)/6_final.odb" \
		"four-state=$(STEP) check-four-state" \
		"clocks=$(STEP) check-clocks CLOCK_DATABASE=$(FINAL_RESULTS)/6_final.odb CLOCK_SPEF=$(FINAL_RESULTS)/6_final.spef" \
		"hold-share=$(STEP) check-hold-share HOLD_DATABASE=$(FINAL_RESULTS)/6_final.odb" \
		"function-eco-layout=$(STEP) function-eco build/mce/views/mce_feed_points.toml VIEWS_VARIANT=function_eco" \
		"function-eco-patch-equivalence=$(STEP) function-eco-patch-equivalence" \
		"function-eco-signoff=$(STEP) function-eco-synth && signoff run $(FUNCTION_ECO_CONFIG) -j $(SIGNOFF_CORES) \
			--out build/signoff/mce_function_eco" \
		"function-eco-equivalence-placed=$(FUNCTION_ECO_STEP) equivalence-placed PLACED_DATABASE=$(FUNCTION_ECO_FINAL).odb" \
		"function-eco-schedule=$(STEP) function-eco-schedule-report" \
		"function-eco-scan=$(FUNCTION_ECO_STEP) check-scan SCAN_DATABASE=$(FUNCTION_ECO_FINAL).odb \
			SCAN_CHAINS=$(FUNCTION_ECO_REPORTS)/scan_chains.txt" \
		"function-eco-four-state=$(STEP) function-eco-four-state" \
		"function-eco-clocks=$(FUNCTION_ECO_STEP) check-clocks CLOCK_DATABASE=$(FUNCTION_ECO_FINAL).odb \
			CLOCK_SPEF=$(FUNCTION_ECO_FINAL).spef" \
		"function-eco-hold-share=$(FUNCTION_ECO_STEP) check-hold-share HOLD_DATABASE=$(FUNCTION_ECO_FINAL).odb" \
		"release-1-3-layout=$(STEP) release-1-3 build/mce/views/mce_feed_points.toml VIEWS_VARIANT=release_1_3" \
		"release-1-3-signoff=$(STEP) release-1-3-sources function-eco-synth && signoff run signoff/mce_release_1_3.toml \
			-j $(SIGNOFF_CORES) --out build/signoff/mce_release_1_3" \
		"release-1-3-equivalence-placed=$(FUNCTION_ECO_STEP) equivalence-placed PLACED_DATABASE=$(RELEASE_1_3_FINAL).odb" \
		"release-1-3-schedule=$(STEP) release-1-3-schedule-report" \
		"release-1-3-scan=$(FUNCTION_ECO_STEP) check-scan SCAN_DATABASE=$(RELEASE_1_3_FINAL).odb \
			SCAN_CHAINS=$(RELEASE_1_3_REPORTS)/scan_chains.txt" \
		"release-1-3-four-state=$(STEP) release-1-3-four-state" \
		"release-1-3-clocks=$(FUNCTION_ECO_STEP) check-clocks CLOCK_DATABASE=$(RELEASE_1_3_FINAL).odb \
			CLOCK_SPEF=$(RELEASE_1_3_FINAL).spef" \
		"release-1-3-hold-share=$(FUNCTION_ECO_STEP) check-hold-share HOLD_DATABASE=$(RELEASE_1_3_FINAL).odb" \
		$(GRADE_133_SIGNOFF_STEPS)

# The 133 MHz grade's part of the full sign-off, which make signoff-133 runs alone
GRADE_133_SIGNOFF_STEPS = \
	"grade-133-pins=$(STEP) grade-133-pins" \
	"grade-133-layout=$(STEP) grade-133 build/mce/views_133/mce_feed_points.toml VIEWS_VARIANT=$(GRADE_133_VARIANT) \
		VIEWS_DIR=build/mce/views_133" \
	"grade-133-equivalence=$(STEP) grade-133-equivalence" \
	"grade-133-signoff=$(STEP) grade-133-sources grade-133-synth && signoff run $(GRADE_133_CONFIG) -j $(SIGNOFF_CORES) \
		--out build/signoff/mce_133" \
	"grade-133-schedule=$(STEP) grade-133-schedule-report" \
	"grade-133-checks=$(STEP) grade-133-checks"

.PHONY: signoff-133

signoff-133:
	tclsh scripts/run_steps.tcl signoff_133 $(GRADE_133_SIGNOFF_STEPS)

# Continuous integration, to be run by the Makefile's ci target
ci-steps:
	tclsh scripts/run_steps.tcl ci \
		"bench=$(STEP) release-1-8-sources && signoff run $(RELEASE_1_8_CONFIG) -j $(SIGNOFF_CORES) \
			--only lock,design,bench,coverage,mutants --out build/signoff/ci" \
		"bench-133=$(STEP) release-1-8-133-sources && signoff run $(RELEASE_1_8_133_CONFIG) -j $(SIGNOFF_CORES) \
			--only lock,design,bench --out build/signoff/ci_133" \
		"repairs=$(STEP) release-1-8-repairs" \
		"early-word=$(STEP) release-1-8-early-word" \
		"equivalence=$(STEP) release-1-8-equivalence" \
		"place=$(STEP) release-1-8-base-place-def" \
		"floorplan=$(STEP) release-1-8-base-place-check" \
		"equivalence-placed=$(RELEASE_1_8_STEP) equivalence-placed PLACED_DATABASE=$(RELEASE_1_8_BASE_RESULTS)/3_place.odb" \
		"early=signoff run $(RELEASE_1_8_CONFIG) -j $(SIGNOFF_CORES) --early $(RELEASE_1_8_BASE_RESULTS)/3_place.def \
			--out build/signoff/early" \
		"scan=$(RELEASE_1_8_STEP) check-scan SCAN_DATABASE=$(RELEASE_1_8_BASE_RESULTS)/3_place.odb \
			SCAN_CHAINS=$(RELEASE_1_8_BASE_REPORTS)/scan_chains.txt" \
		"four-state=$(RELEASE_1_8_STEP) check-four-state" \
		"equivalence-133=$(STEP) release-1-8-133-equivalence" \
		"place-133=$(STEP) release-1-8-133-base-place-def" \
		"floorplan-133=$(STEP) release-1-8-133-base-place-check" \
		"equivalence-placed-133=$(RELEASE_1_8_133_STEP) equivalence-placed \
			PLACED_DATABASE=$(RELEASE_1_8_133_BASE_RESULTS)/3_place.odb" \
		"early-133=signoff run $(RELEASE_1_8_133_CONFIG) -j $(SIGNOFF_CORES) --early $(RELEASE_1_8_133_BASE_RESULTS)/3_place.def \
			--out build/signoff/early_133"
