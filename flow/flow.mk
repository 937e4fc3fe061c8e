# Layout flow

include tools/layout.mk

FLOW_CONFIG = flow/config.mk
FLOW_WORK = build/mce/flow
FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mce/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mce/$(FLOW_VARIANT)
FLOW_NETLIST ?= build/mce/synth/mce.v
FLOW_SDC ?= constraints/mce_func.sdc
FLOW_VIEWER ?= openroad
FLOW_IMAGE_CONVERT ?= convert
PLACE_IMAGE_COPY ?= runs/mce_place.png
LAYOUT_IMAGE_COPY ?= runs/mce_layout.png

# Run the flow's make on this design, with the place-and-route tool of tools/.
# The -o options keep it from synthesizing again over the given netlist.
FLOW_MAKE = $(if $(PNR_EXE),,$(error PNR_EXE is not set, tools/tools.mk names the place-and-route tool)) \
	$(if $(FLOW_HOME),,$(error FLOW_HOME is not set)) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) \
	OPENROAD_EXE=$(PNR_EXE) OR_ARGS="$(PNR_ARGS)" \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) \
	$(LAYOUT_FLOW_ARGS) \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

.PHONY: floorplan place place-def place-check place-report place-image cts grt route final gds \
	schedule-report layout-image

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.odb

place-def: $(FLOW_RESULTS)/3_place.def

# Stamp the netlist, constraints and settings by content, so that the flow starts
# again when one of them changes, and not when only a date does. A grade's own settings
# join the stamp.
$(FLOW_RESULTS)/inputs.sha256: $(FLOW_NETLIST) $(FLOW_SDC) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_CONFIG) $(FLOW_SETTINGS_FILES); $(if $(FLOW_SETTINGS),echo '$(FLOW_SETTINGS)';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs changed"; fi

# Take the netlist and constraints from synthesis
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/inputs.sha256
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth

# Floorplan stages, each redone when its own script changes
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/floorplan.tcl flow/tracks.tcl \
		flow/fastroute.tcl flow/scan_swap.tcl
	$(FLOW_MAKE) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb flow/macros.tcl
	$(FLOW_MAKE) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(FLOW_MAKE) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(FLOW_MAKE) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Placement stages
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(FLOW_MAKE) do-3_1_place_gp_skip_io

$(FLOW_RESULTS)/3_2_place_iop.odb: $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb flow/pins.tcl
	$(FLOW_MAKE) do-3_2_place_iop

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_2_place_iop.odb flow/read_registers.tcl
	$(FLOW_MAKE) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, skew schedule and repair on the tree
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/clock_tree.tcl flow/skew_schedule.tcl \
		flow/scan_clock.tcl flow/post_cts.tcl flow/clock_report.tcl
	$(FLOW_MAKE) do-4_1_cts

# Repair hold in shift, in a session of its own, as the flow's 4_cts.odb
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_1_cts.odb flow/shift_hold.tcl constraints/mce_shift.sdc
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/shift_hold.tcl) RUN_LOG_NAME_STEM=4_2_shift_hold

# Global route, with the flow's repair on its parasitics and antenna repair
grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/clock_report.tcl
	$(FLOW_MAKE) do-5_1_grt

# Detailed route and fill cells
route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell

# Repair timing on the extracted route. The result goes on through the diode stage to the
# flow's 5_route.odb, from which the final stages, the GDS and the views are made. The margins are set here and
# not in the flow's settings, whose content stamp would restart the flow at synthesis.
ECO_SETUP_MARGIN = 0.2
ECO_HOLD_MARGIN = 0.05

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_3_fillcell.odb flow/eco.tcl flow/spef_scale.tcl \
		tools/layout.mk $(FLOW_SDC) constraints/mce_shift.sdc $(FLOW_STAGE_SCRIPTS)
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(FLOW_STAGE_SETTINGS) \
		$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco

# Put an antenna diode at every signal input that has none, on the database of the timing
# ECO, which is release 1.0's routed database. The stage repairs hold against the timing
# ECO's margin and the allowance that the plan adds for sign-off's reading.
DIODE_CELL = sg13g2_antennanp
DIODE_ROW_REACH = 40
DIODE_SETUP_MARGIN = $(ECO_SETUP_MARGIN)
DIODE_HOLD_MARGIN = 0.07
DIODE_ANTENNA_ROUNDS = 3

DIODE_SETTINGS = DIODE_CELL=$(DIODE_CELL) DIODE_ROW_REACH=$(DIODE_ROW_REACH) DIODE_SETUP_MARGIN=$(DIODE_SETUP_MARGIN) \
	DIODE_HOLD_MARGIN=$(DIODE_HOLD_MARGIN) DIODE_ANTENNA_ROUNDS=$(DIODE_ANTENNA_ROUNDS)

# Stamp the stage's settings by content, so that a changed margin redoes the stage
$(FLOW_RESULTS)/5_5_diodes.settings: FORCE
	@mkdir -p $(@D)
	@echo '$(DIODE_SETTINGS)$(if $(FLOW_STAGE_SETTINGS), $(FLOW_STAGE_SETTINGS))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: diode stage settings changed"; fi

$(FLOW_RESULTS)/5_5_diodes.odb: $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_5_diodes.settings flow/input_diodes.tcl \
		flow/spef_scale.tcl tools/layout.mk $(FLOW_SDC) constraints/mce_shift.sdc $(FLOW_STAGE_SCRIPTS)
	$(DIODE_SETTINGS) $(FLOW_STAGE_SETTINGS) $(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/input_diodes.tcl) RUN_LOG_NAME_STEM=5_5_diodes

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_5_diodes.odb
	cp $< $@
	$(FLOW_MAKE) do-5_route.sdc

# Final database, its DEF and report, and the GDS
final: $(FLOW_RESULTS)/6_final.def

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/5_route.odb flow/clock_report.tcl
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) do-gds

# Functional ECO on release 1.1's final database. The stage adds the patch's logic to
# base/6_final.odb and writes 6_1_fill.odb of a flow variant of its own, from which the
# flow's final stages make the variant's 6_final files and GDS, so base/ keeps the start
# database. The patch must name the hash of the start DEF, which the final stage of base
# writes with the start database.
FUNCTION_ECO_VARIANT = function_eco
FUNCTION_ECO_PATCH ?= $(FUNCTION_ECO_PATCH_FILE)
FUNCTION_ECO_START = $(FLOW_RESULTS)/6_final.odb
FUNCTION_ECO_START_DEF = $(FLOW_RESULTS)/6_final.def
FUNCTION_ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mce/$(FUNCTION_ECO_VARIANT)
FUNCTION_ECO_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mce/$(FUNCTION_ECO_VARIANT)

# Margins of the diode stage. The reach bounds how far a new cell may stand from its
# anchor and a new register from its clock leaf, in um, and the fanout limit is the
# library's default_max_fanout. The stage and the variant's final stages run on four
# threads, so that a run repeats exactly.
FUNCTION_ECO_SETUP_MARGIN = $(ECO_SETUP_MARGIN)
FUNCTION_ECO_HOLD_MARGIN = $(DIODE_HOLD_MARGIN)
FUNCTION_ECO_REACH = 150
FUNCTION_ECO_MAX_FANOUT = 8
FUNCTION_ECO_FANOUT_BUFFER = sg13g2_buf_2
FUNCTION_ECO_SCAN_DELAY_CELL = sg13g2_dlygate4sd1_1
FUNCTION_ECO_DIODE_CELL = $(DIODE_CELL)
FUNCTION_ECO_ANTENNA_ROUNDS = 3
FUNCTION_ECO_REPAIR_ROUNDS = 2
FUNCTION_ECO_CORES = 4

FUNCTION_ECO_SETTINGS = FUNCTION_ECO_SETUP_MARGIN=$(FUNCTION_ECO_SETUP_MARGIN) \
	FUNCTION_ECO_HOLD_MARGIN=$(FUNCTION_ECO_HOLD_MARGIN) FUNCTION_ECO_REACH=$(FUNCTION_ECO_REACH) \
	FUNCTION_ECO_MAX_FANOUT=$(FUNCTION_ECO_MAX_FANOUT) FUNCTION_ECO_FANOUT_BUFFER=$(FUNCTION_ECO_FANOUT_BUFFER) \
	FUNCTION_ECO_SCAN_DELAY_CELL=$(FUNCTION_ECO_SCAN_DELAY_CELL) \
	FUNCTION_ECO_DIODE_CELL=$(FUNCTION_ECO_DIODE_CELL) \
	FUNCTION_ECO_ANTENNA_ROUNDS=$(FUNCTION_ECO_ANTENNA_ROUNDS) FUNCTION_ECO_REPAIR_ROUNDS=$(FUNCTION_ECO_REPAIR_ROUNDS)
FUNCTION_ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(FUNCTION_ECO_VARIANT) NUM_CORES=$(FUNCTION_ECO_CORES)

.PHONY: function-eco function-eco-final function-eco-image function-eco-schedule-report

function-eco: $(FUNCTION_ECO_RESULTS)/6_final.gds

function-eco-final: $(FUNCTION_ECO_RESULTS)/6_final.def

# Stamp the stage's settings by content, so that a changed margin redoes the stage
$(FUNCTION_ECO_RESULTS)/6_1_function_eco.settings: FORCE
	@mkdir -p $(@D)
	@echo '$(FUNCTION_ECO_SETTINGS) FUNCTION_ECO_CORES=$(FUNCTION_ECO_CORES)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: functional ECO settings changed"; fi

$(FUNCTION_ECO_RESULTS)/6_1_fill.odb: $(FUNCTION_ECO_START_DEF) $(FUNCTION_ECO_START) $(FLOW_REPORTS)/scan_chains.txt \
		$(FUNCTION_ECO_PATCH) $(FUNCTION_ECO_RESULTS)/6_1_function_eco.settings flow/function_eco.tcl flow/spef_scale.tcl \
		tools/layout.mk constraints/mce_func.sdc constraints/mce_shift.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(FUNCTION_ECO_RESULTS)/6_1_fill.sdc
	$(FUNCTION_ECO_SETTINGS) FUNCTION_ECO_START=$(abspath $(FUNCTION_ECO_START)) \
		FUNCTION_ECO_START_SHA256=$$(sha256sum $(FUNCTION_ECO_START_DEF) | cut -c1-12) \
		FUNCTION_ECO_START_CHAINS=$(abspath $(FLOW_REPORTS))/scan_chains.txt \
		FUNCTION_ECO_PATCH=$(abspath $(FUNCTION_ECO_PATCH)) \
		$(FUNCTION_ECO_MAKE) run RUN_SCRIPT=$(abspath flow/function_eco.tcl) RUN_LOG_NAME_STEM=6_1_function_eco

# Final database, its DEF, netlist, parasitics and report, and the GDS of the variant
$(FUNCTION_ECO_RESULTS)/6_final.def: $(FUNCTION_ECO_RESULTS)/6_1_fill.odb flow/clock_report.tcl
	cp $(FUNCTION_ECO_RESULTS)/6_1_fill.sdc $(FUNCTION_ECO_RESULTS)/6_final.sdc
	$(FUNCTION_ECO_MAKE) do-6_report

$(FUNCTION_ECO_RESULTS)/6_final.gds: $(FUNCTION_ECO_RESULTS)/6_final.def
	$(FUNCTION_ECO_MAKE) do-gds

# Report the skew schedule on the variant's final database
function-eco-schedule-report: $(FUNCTION_ECO_RESULTS)/6_final.def
	$(FUNCTION_ECO_MAKE) run RUN_SCRIPT=$(abspath flow/schedule_report.tcl) RUN_LOG_NAME_STEM=schedule_report

# Draw the variant's routed layout, and keep a copy in eight colours for the documents
function-eco-image: $(FUNCTION_ECO_RESULTS)/6_final.def
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $(FUNCTION_ECO_REPORTS))/layout.png \
		QT_QPA_PLATFORM=offscreen $(FUNCTION_ECO_MAKE) run \
		OPENROAD_EXE=$(FLOW_VIEWER) OR_ARGS= RUN_SCRIPT=$(abspath flow/place_image.tcl) \
		RUN_LOG_NAME_STEM=layout_image
	$(FLOW_IMAGE_CONVERT) $(FUNCTION_ECO_REPORTS)/layout.png -colors 8 PNG8:runs/mce_function_eco_layout.png

# Setup repair of the functional ECO on release 1.2's final database, as the flow variant
# release_1_3. The stage sizes and buffers only cells that release 1.2 added and leaves every
# cell of release 1.1's final database as it is, so the variant's final stages make the
# layout of release 1.3 from it.
RELEASE_1_3_VARIANT = release_1_3
RELEASE_1_3_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mce/$(RELEASE_1_3_VARIANT)
RELEASE_1_3_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mce/$(RELEASE_1_3_VARIANT)
RELEASE_1_3_FROZEN = $(RELEASE_1_3_RESULTS)/6_1_release_1_3_frozen.txt

# Checksum of release 1.2's final DEF, the start of the stage
RELEASE_1_3_START_CHECKSUM = cc272838b8ec

# Margins of the stage, those of the functional ECO. The repair aims 0.05 ns over the setup
# margin, since the route of the changed nets can take some of what the estimates give.
RELEASE_1_3_SETUP_MARGIN = $(FUNCTION_ECO_SETUP_MARGIN)
RELEASE_1_3_HOLD_MARGIN = $(FUNCTION_ECO_HOLD_MARGIN)
RELEASE_1_3_REPAIR_SETUP_MARGIN = 0.25
RELEASE_1_3_REPAIR_ROUNDS = 3
RELEASE_1_3_ANTENNA_ROUNDS = 3
RELEASE_1_3_DIODE_CELL = $(DIODE_CELL)
RELEASE_1_3_CORES = 4

RELEASE_1_3_SETTINGS = RELEASE_1_3_START_CHECKSUM=$(RELEASE_1_3_START_CHECKSUM) \
	RELEASE_1_3_SETUP_MARGIN=$(RELEASE_1_3_SETUP_MARGIN) \
	RELEASE_1_3_HOLD_MARGIN=$(RELEASE_1_3_HOLD_MARGIN) RELEASE_1_3_REPAIR_SETUP_MARGIN=$(RELEASE_1_3_REPAIR_SETUP_MARGIN) \
	RELEASE_1_3_REPAIR_ROUNDS=$(RELEASE_1_3_REPAIR_ROUNDS) RELEASE_1_3_ANTENNA_ROUNDS=$(RELEASE_1_3_ANTENNA_ROUNDS) \
	RELEASE_1_3_DIODE_CELL=$(RELEASE_1_3_DIODE_CELL)
RELEASE_1_3_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(RELEASE_1_3_VARIANT) NUM_CORES=$(RELEASE_1_3_CORES)

.PHONY: release-1-3 release-1-3-final release-1-3-image release-1-3-schedule-report

release-1-3: $(RELEASE_1_3_RESULTS)/6_final.gds

release-1-3-final: $(RELEASE_1_3_RESULTS)/6_final.def

# Stamp the stage's settings by content, so that a changed margin redoes the stage
$(RELEASE_1_3_RESULTS)/6_1_release_1_3.settings: FORCE
	@mkdir -p $(@D)
	@echo '$(RELEASE_1_3_SETTINGS) RELEASE_1_3_CORES=$(RELEASE_1_3_CORES)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: release 1.3 settings changed"; fi

# List the cells of release 1.1's final database by their DEF names, fill aside
$(RELEASE_1_3_FROZEN): $(FUNCTION_ECO_START_DEF)
	@mkdir -p $(@D)
	awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" { print $$2, $$3 }' $< \
		| awk '$$2 !~ /^sg13g2_fill_/ { print $$1 }' > $@
	@echo "flow: $$(wc -l < $@) cells of release 1.1 in $@"

$(RELEASE_1_3_RESULTS)/6_1_fill.odb: $(FUNCTION_ECO_RESULTS)/6_final.def $(RELEASE_1_3_FROZEN) \
		$(RELEASE_1_3_RESULTS)/6_1_release_1_3.settings flow/release_1_3.tcl flow/spef_scale.tcl \
		tools/layout.mk constraints/mce_func.sdc constraints/mce_shift.sdc
	mkdir -p $(RELEASE_1_3_REPORTS)
	cp $(FUNCTION_ECO_RESULTS)/6_final.sdc $(RELEASE_1_3_RESULTS)/6_1_fill.sdc
	cp $(FUNCTION_ECO_REPORTS)/scan_chains.txt $(RELEASE_1_3_REPORTS)/scan_chains.txt
	$(RELEASE_1_3_SETTINGS) RELEASE_1_3_START=$(abspath $(FUNCTION_ECO_RESULTS))/6_final.odb \
		RELEASE_1_3_START_SHA256=$$(sha256sum $(FUNCTION_ECO_RESULTS)/6_final.def | cut -c1-12) \
		RELEASE_1_3_FROZEN=$(abspath $(RELEASE_1_3_FROZEN)) \
		$(RELEASE_1_3_MAKE) run RUN_SCRIPT=$(abspath flow/release_1_3.tcl) RUN_LOG_NAME_STEM=6_1_release_1_3

# Final database, its DEF, netlist, parasitics and report, and the GDS of the variant
$(RELEASE_1_3_RESULTS)/6_final.def: $(RELEASE_1_3_RESULTS)/6_1_fill.odb flow/clock_report.tcl
	cp $(RELEASE_1_3_RESULTS)/6_1_fill.sdc $(RELEASE_1_3_RESULTS)/6_final.sdc
	$(RELEASE_1_3_MAKE) do-6_report

$(RELEASE_1_3_RESULTS)/6_final.gds: $(RELEASE_1_3_RESULTS)/6_final.def
	$(RELEASE_1_3_MAKE) do-gds

# Report the scheduled clock offsets of the variant's final database
release-1-3-schedule-report: $(RELEASE_1_3_RESULTS)/6_final.def
	$(RELEASE_1_3_MAKE) run RUN_SCRIPT=$(abspath flow/schedule_report.tcl) RUN_LOG_NAME_STEM=schedule_report

# Draw the variant's routed layout, and keep a copy in eight colours for the documents
release-1-3-image: $(RELEASE_1_3_RESULTS)/6_final.def
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $(RELEASE_1_3_REPORTS))/layout.png \
		QT_QPA_PLATFORM=offscreen $(RELEASE_1_3_MAKE) run \
		OPENROAD_EXE=$(FLOW_VIEWER) OR_ARGS= RUN_SCRIPT=$(abspath flow/place_image.tcl) \
		RUN_LOG_NAME_STEM=layout_image
	$(FLOW_IMAGE_CONVERT) $(RELEASE_1_3_REPORTS)/layout.png -colors 8 PNG8:runs/mce_release_1_3_layout.png

# Write the placed design as DEF, which other tools than the router can read
$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) $(FLOW_MAKE) run \
		RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_place_def

# Hold the placed design and the flow's settings to the floorplan and scan targets
place-check: $(FLOW_RESULTS)/3_place.def
	CHECK_DEF=$(abspath $<) $(FLOW_MAKE) run \
		RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan

# Report timing at the slow corner and the congestion of a trial global route
place-report: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=place_report

# Draw the placement, and keep a copy in eight colours for the documents
place-image: $(FLOW_RESULTS)/3_place.def
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $(FLOW_REPORTS))/place.png \
		QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run \
		OPENROAD_EXE=$(FLOW_VIEWER) OR_ARGS= RUN_SCRIPT=$(abspath flow/place_image.tcl) \
		RUN_LOG_NAME_STEM=place_image
	$(FLOW_IMAGE_CONVERT) $(FLOW_REPORTS)/place.png -colors 8 PNG8:$(PLACE_IMAGE_COPY)

# Report the skew schedule on the final database, from its extracted parasitics
schedule-report: $(FLOW_RESULTS)/6_final.def
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/schedule_report.tcl) RUN_LOG_NAME_STEM=schedule_report

# Draw the routed layout, and keep a copy in eight colours for the documents
layout-image: $(FLOW_RESULTS)/6_final.def
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $(FLOW_REPORTS))/layout.png \
		QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run \
		OPENROAD_EXE=$(FLOW_VIEWER) OR_ARGS= RUN_SCRIPT=$(abspath flow/place_image.tcl) \
		RUN_LOG_NAME_STEM=layout_image
	$(FLOW_IMAGE_CONVERT) $(FLOW_REPORTS)/layout.png -colors 8 PNG8:$(LAYOUT_IMAGE_COPY)

# Pass any other target to the flow's make
flow-%:
	$(FLOW_MAKE) $*

FORCE:

# The 133 MHz grade: release 1.3's RTL synthesized at 7.5 ns and laid out again by the same
# stages in the flow variant grade_133, from the same floorplan, macros and pins. The grade
# aims each bank's macro clock at its own offset, and its post-route stages time with the
# parasitics that sign-off extracts, so that their margins are sign-off's.
GRADE_133_VARIANT = grade_133
GRADE_133_CLOCK_EARLY = u_bank0.u_sram.u_macro 0.60 u_bank1.u_sram.u_macro 0.60 \
	u_bank2.u_sram.u_macro 0.45 u_bank3.u_sram.u_macro 0.65
# The chip keeps release 1.3's pins, so the grade places each one as release 1.3's final DEF does,
# from a file that make grade-133-pins writes from that DEF
GRADE_133_PINS = $(abspath flow/pins_release_1_3.tcl)
GRADE_133_STAGE_SETTINGS = ECO_EXTRACTION=signoff ECO_EXTRACTOR="$(LAYOUT_SIGNOFF_EXTRACTOR)" \
	ECO_EXTRACTION_LEFS="$(VIEWS_LEFS)" ECO_EXTRACTION_RULES=$(VIEWS_RULES) ECO_EXTRACTION_THREADS=4
# The timing ECO repairs setup to 0.3 ns, since at 0.2 ns it stopped 0.023 ns over the margin
# that sign-off must read, and the diode stage keeps the same margin
GRADE_133_ECO_SETUP_MARGIN = 0.3
GRADE_133_FLOW = FLOW_VARIANT=$(GRADE_133_VARIANT) FLOW_NETLIST=$(GRADE_133_NETLIST) FLOW_SDC=$(GRADE_133_SDC) \
	SRAM_CLOCK_EARLY_BY_MACRO='$(GRADE_133_CLOCK_EARLY)' SRAM_CLOCK_BUFFER_AT_TAP=1 PINS_FILE=$(GRADE_133_PINS) \
	ECO_SETUP_MARGIN=$(GRADE_133_ECO_SETUP_MARGIN) FLOW_SETTINGS_FILES=flow/pins_release_1_3.tcl \
	FLOW_SETTINGS='SRAM_CLOCK_EARLY_BY_MACRO=$(GRADE_133_CLOCK_EARLY) SRAM_CLOCK_BUFFER_AT_TAP=1 PINS_FILE=$(GRADE_133_PINS) \
	ECO_SETUP_MARGIN=$(GRADE_133_ECO_SETUP_MARGIN)' \
	FLOW_STAGE_SETTINGS='$(GRADE_133_STAGE_SETTINGS)' \
	FLOW_STAGE_SCRIPTS='flow/signoff_parasitics.tcl flow/views_parasitics.tcl'
GRADE_133_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mce/$(GRADE_133_VARIANT)
GRADE_133_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mce/$(GRADE_133_VARIANT)

.PHONY: grade-133 grade-133-place grade-133-cts grade-133-grt grade-133-route grade-133-final \
	grade-133-place-report grade-133-place-image grade-133-image grade-133-schedule-report

# Run a layout target of the block on the grade
grade-133: grade-133-gds
grade-133-place grade-133-cts grade-133-grt grade-133-route grade-133-final grade-133-gds grade-133-place-report \
		grade-133-schedule-report grade-133-place-def grade-133-place-check: grade-133-%:
	$(MAKE) --no-print-directory $(GRADE_133_FLOW) $*

# Draw the grade's placement and routed layout, and keep copies in eight colours for the documents
grade-133-place-image:
	$(MAKE) --no-print-directory $(GRADE_133_FLOW) place-image PLACE_IMAGE_COPY=runs/mce_133_place.png

grade-133-image:
	$(MAKE) --no-print-directory $(GRADE_133_FLOW) layout-image LAYOUT_IMAGE_COPY=runs/mce_133_layout.png

.PHONY: grade-133-pins

# Write the pins of release 1.3's final DEF, which the grade keeps, and fail where the committed
# file that the grade's pin stage reads differs from them. The DEF is read as make signoff or
# make release-1-3 left it, so that this check does not build release 1.3 again.
grade-133-pins: scripts/pin_places.tcl
	@mkdir -p $(GRADE_133_DIR)
	@test -f $(RELEASE_1_3_RESULTS)/6_final.def || { echo "grade-133-pins: FAIL no $(RELEASE_1_3_RESULTS)/6_final.def, run make release-1-3"; exit 1; }
	tclsh scripts/pin_places.tcl $(RELEASE_1_3_RESULTS)/6_final.def $(GRADE_133_DIR)/pins_release_1_3.tcl "Pins of release 1.3"
	cmp $(GRADE_133_DIR)/pins_release_1_3.tcl flow/pins_release_1_3.tcl

# Spare cells of release 1.5 on the final database of each grade: release 1.3's at 120 MHz and
# release 1.4's at 133 MHz. The stage places the cells that the grade's committed places file
# lists, ties their inputs, routes the new nets and writes 6_1_fill.odb of a flow variant of its
# own, from which the variant's final stages make its 6_final files and GDS. The start DEF is
# read as the grade's rules left it, and the stage fails where its checksum is not the grade's.
SPARE_PLAN = flow/spare_plan.toml
SPARE_SETUP_MARGIN = 0.2
SPARE_HOLD_MARGIN = 0.05
SPARE_TIE_FANOUT = 8
SPARE_CORES = 4
SPARE_SETTINGS = SPARE_SETUP_MARGIN=$(SPARE_SETUP_MARGIN) SPARE_HOLD_MARGIN=$(SPARE_HOLD_MARGIN) \
	SPARE_TIE_FANOUT=$(SPARE_TIE_FANOUT) SPARE_ROUTES_SCRIPT=$(abspath scripts/spare_routes.py) \
	$(GRADE_133_STAGE_SETTINGS)
SPARE_SCRIPTS = flow/spare_cells.tcl flow/spare_reach.tcl flow/signoff_parasitics.tcl flow/views_parasitics.tcl \
	scripts/spare_routes.py tools/layout.mk constraints/mce_shift.sdc
SPARE_LEFS = $(VIEWS_LEFS)

# The two grades: start variant, start checksum, places file, functional constraints, and the
# variant whose synthesized netlist the floorplan check reads
RELEASE_1_5_VARIANT = release_1_5
RELEASE_1_5_START = release_1_3
RELEASE_1_5_CHECKSUM = 069bec13224e
RELEASE_1_5_PLACES = flow/spares_120.txt
RELEASE_1_5_SDC = constraints/mce_func.sdc
RELEASE_1_5_SYNTH = base
RELEASE_1_5_TITLE = Spare cells of release 1.5 on release 1.3, the 120 MHz grade
RELEASE_1_5_IMAGE = $(RELEASE_1_5_REPORTS)/spares_marked.png
RELEASE_1_5_133_VARIANT = release_1_5_133
RELEASE_1_5_133_START = grade_133
RELEASE_1_5_133_CHECKSUM = 4a06ca3e49b6
RELEASE_1_5_133_PLACES = flow/spares_133.txt
RELEASE_1_5_133_SDC = constraints/mce_133_func.sdc
RELEASE_1_5_133_SYNTH = grade_133
RELEASE_1_5_133_TITLE = Spare cells of release 1.5 on release 1.4, the 133 MHz grade
RELEASE_1_5_133_IMAGE = runs/mce_1_5_133_spares.png

# Write a grade's rules: $(1) is its prefix, $(2) the make target stem
define spare_grade
$(1)_RESULTS = $$(FLOW_WORK)/results/ihp-sg13g2/mce/$$($(1)_VARIANT)
$(1)_REPORTS = $$(FLOW_WORK)/reports/ihp-sg13g2/mce/$$($(1)_VARIANT)
$(1)_START_DIR = $$(FLOW_WORK)/results/ihp-sg13g2/mce/$$($(1)_START)
$(1)_MAKE = $$(FLOW_MAKE) FLOW_VARIANT=$$($(1)_VARIANT) NUM_CORES=$$(SPARE_CORES) SDC_FILE=$$(abspath $$($(1)_SDC))

.PHONY: $(2) $(2)-final $(2)-image $(2)-schedule-report $(2)-places

$(2): $$($(1)_RESULTS)/6_final.gds

$(2)-final: $$($(1)_RESULTS)/6_final.def

# Stamp the stage's settings by content, so that a changed margin redoes the stage
$$($(1)_RESULTS)/6_1_spares.settings: FORCE
	@mkdir -p $$(@D)
	@echo '$$(SPARE_SETTINGS) SPARE_CORES=$$(SPARE_CORES) $$($(1)_CHECKSUM)' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: spare stage settings changed"; fi

$$($(1)_RESULTS)/6_1_fill.odb: $$($(1)_PLACES) $$($(1)_RESULTS)/6_1_spares.settings $$(SPARE_SCRIPTS) $$($(1)_SDC)
	@test -f $$($(1)_START_DIR)/6_final.def || { echo "spares: FAIL no $$($(1)_START_DIR)/6_final.def, build the grade first"; exit 1; }
	mkdir -p $$($(1)_REPORTS)
	cp $$($(1)_START_DIR)/6_final.sdc $$($(1)_RESULTS)/6_1_fill.sdc
	cp $$(FLOW_WORK)/results/ihp-sg13g2/mce/$$($(1)_SYNTH)/1_2_yosys.v $$(FLOW_WORK)/results/ihp-sg13g2/mce/$$($(1)_SYNTH)/1_2_yosys.sdc \
		$$($(1)_RESULTS)/
	cp $$(FLOW_WORK)/reports/ihp-sg13g2/mce/$$($(1)_START)/scan_chains.txt $$($(1)_REPORTS)/scan_chains.txt
	$$(SPARE_SETTINGS) SPARE_START=$$(abspath $$($(1)_START_DIR))/6_final.odb \
		SPARE_START_DEF=$$(abspath $$($(1)_START_DIR))/6_final.def \
		SPARE_START_SHA256=$$$$(sha256sum $$($(1)_START_DIR)/6_final.def | cut -c1-12) \
		SPARE_START_CHECKSUM=$$($(1)_CHECKSUM) SPARE_PLACES=$$(abspath $$($(1)_PLACES)) \
		$$($(1)_MAKE) run RUN_SCRIPT=$$(abspath flow/spare_cells.tcl) RUN_LOG_NAME_STEM=6_1_spares

# Final database, its DEF, netlist, parasitics and report, and the GDS of the variant
$$($(1)_RESULTS)/6_final.def: $$($(1)_RESULTS)/6_1_fill.odb flow/clock_report.tcl
	cp $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_RESULTS)/6_final.sdc
	$$($(1)_MAKE) do-6_report

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.def
	$$($(1)_MAKE) do-gds

# Report the scheduled clock offsets of the variant's final database
$(2)-schedule-report: $$($(1)_RESULTS)/6_final.def
	$$($(1)_MAKE) run RUN_SCRIPT=$$(abspath flow/schedule_report.tcl) RUN_LOG_NAME_STEM=schedule_report

# Draw the variant's layout with a red box round each spare group, and keep a copy in eight
# colours for the documents
$(2)-image: $$($(1)_RESULTS)/6_final.def flow/spare_image.tcl
	DEF_FILE=$$(abspath $$<) IMAGE_FILE=$$(abspath $$($(1)_REPORTS))/spares.png \
		MARKS_FILE=$$(abspath $$($(1)_REPORTS))/spare_marks.txt QT_QPA_PLATFORM=offscreen $$($(1)_MAKE) run \
		OPENROAD_EXE=$$(FLOW_VIEWER) OR_ARGS= RUN_SCRIPT=$$(abspath flow/spare_image.tcl) RUN_LOG_NAME_STEM=spare_image
	$$(FLOW_IMAGE_CONVERT) $$($(1)_REPORTS)/spares.png -fill none -stroke '#ff2020' -strokewidth 2 \
		-draw "$$$$(tr '\n' ' ' < $$($(1)_REPORTS)/spare_marks.txt)" -colors 8 PNG8:$$($(1)_IMAGE)

# Write the grade's places again from its final DEF and the plan, and fail where the
# committed file differs
$(2)-places: scripts/spare_places.py $$(SPARE_PLAN)
	@test -f $$($(1)_START_DIR)/6_final.def || { echo "spares: FAIL no $$($(1)_START_DIR)/6_final.def, build the grade first"; exit 1; }
	@mkdir -p $$($(1)_RESULTS)
	python3 scripts/spare_places.py $$(SPARE_PLAN) $$($(1)_START_DIR)/6_final.def $$($(1)_RESULTS)/spares.txt \
		"$$($(1)_TITLE)" $$(SPARE_LEFS)
	cmp $$($(1)_RESULTS)/spares.txt $$($(1)_PLACES)
endef

$(eval $(call spare_grade,RELEASE_1_5,release-1-5))
$(eval $(call spare_grade,RELEASE_1_5_133,release-1-5-133))

.PHONY: release-1-5-places-all

release-1-5-places-all: release-1-5-places release-1-5-133-places

# Release 1.6: a metal-only functional fix on each grade's release 1.5 final database. The stage
# rewires spares and existing input pins only, routes the touched nets again and times both
# modes at both corners on sign-off's extraction, before and after (flow/metal_fix.tcl).
FIX_SETUP_MARGIN = 0.2
FIX_HOLD_MARGIN = 0.05
FIX_LEAF_SINKS = 8
FIX_CORES = 4
FIX_SETTINGS = FIX_SETUP_MARGIN=$(FIX_SETUP_MARGIN) FIX_HOLD_MARGIN=$(FIX_HOLD_MARGIN) \
	FIX_LEAF_SINKS=$(FIX_LEAF_SINKS) FIX_ROUTES_SCRIPT=$(abspath scripts/fix_routes.py) $(GRADE_133_STAGE_SETTINGS)
FIX_SCRIPTS = flow/metal_fix.tcl flow/spare_reach.tcl flow/signoff_parasitics.tcl flow/views_parasitics.tcl \
	scripts/fix_routes.py tools/layout.mk constraints/mce_shift.sdc

# The two grades: start variant, its final DEF's checksum, fix file, places file, ceiling on
# rerouted nets, and functional constraints
RELEASE_1_6_VARIANT = release_1_6
RELEASE_1_6_START = release_1_5
RELEASE_1_6_CHECKSUM = 075a967a7c84
RELEASE_1_6_FIX = flow/fix_1_6_120.txt
RELEASE_1_6_PLACES = $(RELEASE_1_5_PLACES)
RELEASE_1_6_CEILING = 48
RELEASE_1_6_SDC = constraints/mce_func.sdc
RELEASE_1_6_SYNTH = base
RELEASE_1_6_IMAGE = $(RELEASE_1_6_REPORTS)/fix_marked.png
RELEASE_1_6_133_VARIANT = release_1_6_133
RELEASE_1_6_133_START = release_1_5_133
RELEASE_1_6_133_CHECKSUM = be4b19da1093
RELEASE_1_6_133_FIX = flow/fix_1_6_133.txt
RELEASE_1_6_133_PLACES = $(RELEASE_1_5_133_PLACES)
RELEASE_1_6_133_CEILING = 54
RELEASE_1_6_133_SDC = constraints/mce_133_func.sdc
RELEASE_1_6_133_SYNTH = grade_133
RELEASE_1_6_133_IMAGE = runs/mce_1_6_133_fix.png

# Write a grade's rules: $(1) is its prefix, $(2) the make target stem
define fix_grade
$(1)_RESULTS = $$(FLOW_WORK)/results/ihp-sg13g2/mce/$$($(1)_VARIANT)
$(1)_REPORTS = $$(FLOW_WORK)/reports/ihp-sg13g2/mce/$$($(1)_VARIANT)
$(1)_START_DIR = $$(FLOW_WORK)/results/ihp-sg13g2/mce/$$($(1)_START)
$(1)_MAKE = $$(FLOW_MAKE) FLOW_VARIANT=$$($(1)_VARIANT) NUM_CORES=$$(FIX_CORES) SDC_FILE=$$(abspath $$($(1)_SDC))
$(1)_STAGE = $$(FIX_SETTINGS) FIX_START=$$(abspath $$($(1)_START_DIR))/6_final.odb \
	FIX_START_DEF=$$(abspath $$($(1)_START_DIR))/6_final.def \
	FIX_START_SHA256=$$$$(sha256sum $$($(1)_START_DIR)/6_final.def | cut -c1-12) \
	FIX_START_CHECKSUM=$$($(1)_CHECKSUM) FIX_FILE=$$(abspath $$($(1)_FIX)) FIX_PLACES=$$(abspath $$($(1)_PLACES)) \
	FIX_CEILING=$$($(1)_CEILING)

.PHONY: $(2) $(2)-final $(2)-schedule-report $(2)-ceiling $(2)-image

$(2): $$($(1)_RESULTS)/6_final.gds

$(2)-final: $$($(1)_RESULTS)/6_final.def

# Stamp the stage's settings by content, so that a changed margin redoes the stage
$$($(1)_RESULTS)/6_1_fix.settings: FORCE
	@mkdir -p $$(@D)
	@echo '$$(FIX_SETTINGS) FIX_CORES=$$(FIX_CORES) $$($(1)_CHECKSUM) $$($(1)_CEILING)' > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: fix stage settings changed"; fi

$$($(1)_RESULTS)/6_1_fill.odb: $$($(1)_FIX) $$($(1)_PLACES) $$($(1)_RESULTS)/6_1_fix.settings $$(FIX_SCRIPTS) $$($(1)_SDC)
	@test -f $$($(1)_START_DIR)/6_final.def || { echo "fix: FAIL no $$($(1)_START_DIR)/6_final.def, build release 1.5 first"; exit 1; }
	mkdir -p $$($(1)_REPORTS)
	cp $$($(1)_START_DIR)/6_final.sdc $$($(1)_RESULTS)/6_1_fill.sdc
	cp $$(FLOW_WORK)/results/ihp-sg13g2/mce/$$($(1)_SYNTH)/1_2_yosys.v $$(FLOW_WORK)/results/ihp-sg13g2/mce/$$($(1)_SYNTH)/1_2_yosys.sdc \
		$$($(1)_RESULTS)/
	cp $$(FLOW_WORK)/reports/ihp-sg13g2/mce/$$($(1)_START)/scan_chains.txt $$($(1)_REPORTS)/scan_chains.txt
	$$($(1)_STAGE) $$($(1)_MAKE) run RUN_SCRIPT=$$(abspath flow/metal_fix.tcl) RUN_LOG_NAME_STEM=6_1_fix

# Final database, its DEF, netlist, parasitics and report, and the GDS of the variant
$$($(1)_RESULTS)/6_final.def: $$($(1)_RESULTS)/6_1_fill.odb flow/clock_report.tcl
	cp $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_RESULTS)/6_final.sdc
	$$($(1)_MAKE) do-6_report

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.def
	$$($(1)_MAKE) do-gds

# Report the scheduled clock offsets of the variant's final database
$(2)-schedule-report: $$($(1)_RESULTS)/6_final.def
	$$($(1)_MAKE) run RUN_SCRIPT=$$(abspath flow/schedule_report.tcl) RUN_LOG_NAME_STEM=schedule_report

# Draw the variant's layout with a red box on each taken spare and the new nets' wires in
# blue, in eight colours for the documents
$(2)-image: $$($(1)_RESULTS)/6_final.def flow/fix_image.tcl scripts/fix_marks.py
	DEF_FILE=$$(abspath $$<) IMAGE_FILE=$$(abspath $$($(1)_REPORTS))/fix.png IMAGE_WIDTH=1200 \
		QT_QPA_PLATFORM=offscreen $$($(1)_MAKE) run \
		OPENROAD_EXE=$$(FLOW_VIEWER) OR_ARGS= RUN_SCRIPT=$$(abspath flow/fix_image.tcl) RUN_LOG_NAME_STEM=fix_image
	python3 scripts/fix_marks.py $$< $$($(1)_FIX) 1200 $$($(1)_REPORTS)/fix_marks.txt
	$$(FLOW_IMAGE_CONVERT) $$($(1)_REPORTS)/fix.png -colors 6 -fill none -stroke '#2060ff' -strokewidth 3 \
		-draw "$$$$(grep '^line' $$($(1)_REPORTS)/fix_marks.txt | tr '\n' ' ')" -stroke '#ff2020' -strokewidth 2 \
		-draw "$$$$(grep '^rectangle' $$($(1)_REPORTS)/fix_marks.txt | tr '\n' ' ')" PNG8:$$($(1)_IMAGE)

# Count the plan's ceiling on rerouted nets from the fix file and the start DEF
$(2)-ceiling:
	python3 scripts/fix_routes.py --ceiling $$($(1)_FIX) $$($(1)_START_DIR)/6_final.def
endef

$(eval $(call fix_grade,RELEASE_1_6,release-1-6))
$(eval $(call fix_grade,RELEASE_1_6_133,release-1-6-133))

# Release 1.7: release 1.7's RTL synthesized at 8.333 ns and laid out again by the grades' stages in
# the flow variant release_1_7_base, in release 1.3's floorplan with its macros, grid and pins, then
# release 1.5's spare plan on that variant's final database as the flow variant release_1_7. The
# post-route stages time with the parasitics that sign-off extracts, as the 133 MHz grade's do, and
# the schedule's offsets are derived again on the new tree. The scan clock's balance may size its
# halfway repeater too, since the gated branches left the trees 0.1 ns apart in shift with a buf_8
# and the shift skew over its limit.
RELEASE_1_7_BASE_VARIANT = release_1_7_base
RELEASE_1_7_SCAN_CLOCK_REPEATERS = sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1
RELEASE_1_7_FLOW = FLOW_VARIANT=$(RELEASE_1_7_BASE_VARIANT) FLOW_NETLIST=$(RELEASE_1_7_NETLIST) \
	FLOW_SDC=constraints/mce_func.sdc PINS_FILE=$(GRADE_133_PINS) FLOW_SETTINGS_FILES=flow/pins_release_1_3.tcl \
	SCAN_CLOCK_REPEATERS='$(RELEASE_1_7_SCAN_CLOCK_REPEATERS)' \
	FLOW_SETTINGS='PINS_FILE=$(GRADE_133_PINS) SCAN_CLOCK_REPEATERS=$(RELEASE_1_7_SCAN_CLOCK_REPEATERS)' \
	FLOW_STAGE_SETTINGS='$(GRADE_133_STAGE_SETTINGS)' \
	FLOW_STAGE_SCRIPTS='flow/signoff_parasitics.tcl flow/views_parasitics.tcl'
RELEASE_1_7_BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mce/$(RELEASE_1_7_BASE_VARIANT)
RELEASE_1_7_BASE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mce/$(RELEASE_1_7_BASE_VARIANT)

.PHONY: release-1-7-base release-1-7-base-place release-1-7-base-cts release-1-7-base-grt release-1-7-base-route \
	release-1-7-base-final release-1-7-base-place-report release-1-7-base-schedule-report \
	release-1-7-base-place-image release-1-7-base-image

# Run a layout target of the block on release 1.7's netlist
release-1-7-base: release-1-7-base-gds
release-1-7-base-place release-1-7-base-cts release-1-7-base-grt release-1-7-base-route release-1-7-base-final \
		release-1-7-base-gds release-1-7-base-place-report release-1-7-base-schedule-report release-1-7-base-place-def \
		release-1-7-base-place-check: release-1-7-base-%:
	$(MAKE) --no-print-directory $(RELEASE_1_7_FLOW) $*

release-1-7-base-place-image:
	$(MAKE) --no-print-directory $(RELEASE_1_7_FLOW) place-image PLACE_IMAGE_COPY=$(RELEASE_1_7_BASE_REPORTS)/place8.png

release-1-7-base-image:
	$(MAKE) --no-print-directory $(RELEASE_1_7_FLOW) layout-image LAYOUT_IMAGE_COPY=$(RELEASE_1_7_BASE_REPORTS)/layout8.png

# Spare cells of release 1.5's plan on release 1.7's final database
RELEASE_1_7_VARIANT = release_1_7
RELEASE_1_7_START = $(RELEASE_1_7_BASE_VARIANT)
RELEASE_1_7_CHECKSUM = 56bc1e5850dd
RELEASE_1_7_PLACES = flow/spares_1_7.txt
RELEASE_1_7_SDC = constraints/mce_func.sdc
RELEASE_1_7_SYNTH = $(RELEASE_1_7_BASE_VARIANT)
RELEASE_1_7_TITLE = Spare cells of release 1.5 on release 1.7, the 120 MHz grade
RELEASE_1_7_IMAGE = $(RELEASE_1_7_REPORTS)/spares_marked.png

$(eval $(call spare_grade,RELEASE_1_7,release-1-7))

# Draw the middle of release 1.7's layout, where its standard cells can be told apart, with a red
# box round each new clock gate and a yellow one round each older gate, in a few colours for the
# documents. The area, in um, holds the sequencer's pass, scan and retire gates, bank 1's and the
# merge's gates and the receive FIFO's buffer gates.
RELEASE_1_7_OLD_GATES = u_bank[0-3]\.u_clock_gate|u_merge\.u_clock_gate
RELEASE_1_7_IMAGE_AREA = 1450 230 2300 640

.PHONY: release-1-7-gates-image

release-1-7-gates-image: $(RELEASE_1_7_RESULTS)/6_final.def flow/fix_image.tcl scripts/gate_marks.py
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $(RELEASE_1_7_REPORTS))/gates.png IMAGE_WIDTH=1200 \
		IMAGE_AREA='$(RELEASE_1_7_IMAGE_AREA)' \
		QT_QPA_PLATFORM=offscreen $(RELEASE_1_7_MAKE) run \
		OPENROAD_EXE=$(FLOW_VIEWER) OR_ARGS= RUN_SCRIPT=$(abspath flow/fix_image.tcl) RUN_LOG_NAME_STEM=gate_image
	python3 scripts/gate_marks.py $< sg13g2_slgcp_1 1200 '$(RELEASE_1_7_IMAGE_AREA)' '$(RELEASE_1_7_OLD_GATES)' \
		$(RELEASE_1_7_REPORTS)/gate_marks.txt
	$(FLOW_IMAGE_CONVERT) $(RELEASE_1_7_REPORTS)/gates.png -colors 8 -fill none -strokewidth 3 \
		-stroke '#ffd000' -draw "$$(sed -n 's/^old //p' $(RELEASE_1_7_REPORTS)/gate_marks.txt | tr '\n' ' ')" \
		-stroke '#ff0000' -draw "$$(sed -n 's/^new //p' $(RELEASE_1_7_REPORTS)/gate_marks.txt | tr '\n' ' ')" \
		PNG8:runs/mce_1_7_gates.png

# Report each clock gate's enable slack and its lead over its registers on release 1.7's final
# database, from its extraction or, with GATE_SPEF_DIR set, a sign-off run's parasitics
.PHONY: release-1-7-gate-report

release-1-7-gate-report: $(RELEASE_1_7_RESULTS)/6_final.def
	$(RELEASE_1_7_MAKE) run RUN_SCRIPT=$(abspath flow/gate_report.tcl) RUN_LOG_NAME_STEM=gate_report

# Release 1.8: each grade's release 1.8 RTL synthesized at its period and laid out again by that
# grade's stages, in release 1.3's floorplan with its macros, grid and pins, then release 1.5's
# spare plan on the final database. The 120 MHz grade takes release 1.7's settings, the 133 MHz
# grade the grade's own.
RELEASE_1_8_BASE_VARIANT = release_1_8_base
# Both grades' repairs after routing lock every placed cell, since on the 133 MHz grade the
# sizing pushed neighbours of cells that lacked room aside, which the stages' own check refuses.
RELEASE_1_8_STAGE_SETTINGS = $(GRADE_133_STAGE_SETTINGS) ECO_LOCK_CELLS=1
# The clock tree keeps its gates whole, and the skew schedule picks no macro clock buffer whose
# pin slew, estimated on the placement, is over 0.45 ns, so that the routed pin keeps under the
# macros' 0.595 ns. On the 133 MHz grade the tree builder split the chan_clk mux, and a buf_1
# that hit bank 1's aim gave its clock pin 0.613 ns at the slow corner.
RELEASE_1_8_TREE_SETTINGS = CTS_KEEP_GATES=1 SRAM_CLOCK_MAX_SLEW=0.45
RELEASE_1_8_FLOW = FLOW_VARIANT=$(RELEASE_1_8_BASE_VARIANT) FLOW_NETLIST=$(RELEASE_1_8_NETLIST) \
	FLOW_SDC=constraints/mce_func.sdc PINS_FILE=$(GRADE_133_PINS) FLOW_SETTINGS_FILES=flow/pins_release_1_3.tcl \
	SCAN_CLOCK_REPEATERS='$(RELEASE_1_7_SCAN_CLOCK_REPEATERS)' $(RELEASE_1_8_TREE_SETTINGS) \
	FLOW_SETTINGS='PINS_FILE=$(GRADE_133_PINS) SCAN_CLOCK_REPEATERS=$(RELEASE_1_7_SCAN_CLOCK_REPEATERS) \
	$(RELEASE_1_8_TREE_SETTINGS)' \
	FLOW_STAGE_SETTINGS='$(RELEASE_1_8_STAGE_SETTINGS)' \
	FLOW_STAGE_SCRIPTS='flow/signoff_parasitics.tcl flow/views_parasitics.tcl'
RELEASE_1_8_BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mce/$(RELEASE_1_8_BASE_VARIANT)
RELEASE_1_8_BASE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mce/$(RELEASE_1_8_BASE_VARIANT)

RELEASE_1_8_133_BASE_VARIANT = release_1_8_133_base
RELEASE_1_8_133_FLOW = FLOW_VARIANT=$(RELEASE_1_8_133_BASE_VARIANT) FLOW_NETLIST=$(RELEASE_1_8_133_NETLIST) \
	FLOW_SDC=$(GRADE_133_SDC) SRAM_CLOCK_EARLY_BY_MACRO='$(GRADE_133_CLOCK_EARLY)' SRAM_CLOCK_BUFFER_AT_TAP=1 \
	PINS_FILE=$(GRADE_133_PINS) ECO_SETUP_MARGIN=$(GRADE_133_ECO_SETUP_MARGIN) FLOW_SETTINGS_FILES=flow/pins_release_1_3.tcl \
	$(RELEASE_1_8_TREE_SETTINGS) \
	FLOW_SETTINGS='SRAM_CLOCK_EARLY_BY_MACRO=$(GRADE_133_CLOCK_EARLY) SRAM_CLOCK_BUFFER_AT_TAP=1 PINS_FILE=$(GRADE_133_PINS) \
	ECO_SETUP_MARGIN=$(GRADE_133_ECO_SETUP_MARGIN) $(RELEASE_1_8_TREE_SETTINGS)' \
	FLOW_STAGE_SETTINGS='$(RELEASE_1_8_STAGE_SETTINGS)' \
	FLOW_STAGE_SCRIPTS='flow/signoff_parasitics.tcl flow/views_parasitics.tcl'
RELEASE_1_8_133_BASE_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mce/$(RELEASE_1_8_133_BASE_VARIANT)
RELEASE_1_8_133_BASE_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mce/$(RELEASE_1_8_133_BASE_VARIANT)

.PHONY: release-1-8-base release-1-8-133-base

# Run a layout target of the block on a grade's release 1.8 netlist
release-1-8-base: release-1-8-base-gds
release-1-8-133-base: release-1-8-133-base-gds

release-1-8-base-place release-1-8-base-cts release-1-8-base-grt release-1-8-base-route release-1-8-base-final \
		release-1-8-base-gds release-1-8-base-place-report release-1-8-base-schedule-report release-1-8-base-place-def \
		release-1-8-base-place-check release-1-8-base-place-image release-1-8-base-layout-image: release-1-8-base-%:
	$(MAKE) --no-print-directory $(RELEASE_1_8_FLOW) $*

release-1-8-133-base-place release-1-8-133-base-cts release-1-8-133-base-grt release-1-8-133-base-route \
		release-1-8-133-base-final release-1-8-133-base-gds release-1-8-133-base-place-report \
		release-1-8-133-base-schedule-report release-1-8-133-base-place-def release-1-8-133-base-place-check \
		release-1-8-133-base-place-image release-1-8-133-base-layout-image: release-1-8-133-base-%:
	$(MAKE) --no-print-directory $(RELEASE_1_8_133_FLOW) $*

# Spare cells of release 1.5's plan on each grade's release 1.8 final database
RELEASE_1_8_VARIANT = release_1_8
RELEASE_1_8_START = $(RELEASE_1_8_BASE_VARIANT)
RELEASE_1_8_CHECKSUM = 5386904d95f3
RELEASE_1_8_PLACES = flow/spares_1_8.txt
RELEASE_1_8_SDC = constraints/mce_func.sdc
RELEASE_1_8_SYNTH = $(RELEASE_1_8_BASE_VARIANT)
RELEASE_1_8_TITLE = Spare cells of release 1.5 on release 1.8, the 120 MHz grade
RELEASE_1_8_IMAGE = runs/mce_1_8_spares.png

RELEASE_1_8_133_VARIANT = release_1_8_133
RELEASE_1_8_133_START = $(RELEASE_1_8_133_BASE_VARIANT)
RELEASE_1_8_133_CHECKSUM = 023ad7f4545b
RELEASE_1_8_133_PLACES = flow/spares_1_8_133.txt
RELEASE_1_8_133_SDC = constraints/mce_133_func.sdc
RELEASE_1_8_133_SYNTH = $(RELEASE_1_8_133_BASE_VARIANT)
RELEASE_1_8_133_TITLE = Spare cells of release 1.5 on release 1.8, the 133 MHz grade
RELEASE_1_8_133_IMAGE = runs/mce_1_8_133_spares.png

$(eval $(call spare_grade,RELEASE_1_8,release-1-8))
$(eval $(call spare_grade,RELEASE_1_8_133,release-1-8-133))
