# Hand-off views

include tools/views.mk

ifndef FLOW_RESULTS
$(error flow/views.mk reads the layout of flow/flow.mk, which must be included first)
endif

# Views of release 1.3, from its variant of the flow. Those of releases 1.2 and 1.1 come from the
# functional ECO's and the base variant, and those of the 133 MHz grade from its own variant, each
# into a folder of its own:
#   make views VIEWS_VARIANT=function_eco VIEWS_DIR=build/mce/views_1_2
#   make views VIEWS_VARIANT=base VIEWS_DIR=build/mce/views_1_1
#   make views VIEWS_VARIANT=grade_133 VIEWS_DIR=build/mce/views_133
# Release 1.5's views of both grades, with the spare cells, come from their variants:
#   make views VIEWS_VARIANT=release_1_5 VIEWS_DIR=build/mce/views_1_5
#   make views VIEWS_VARIANT=release_1_5_133 VIEWS_DIR=build/mce/views_1_5_133
# Release 1.6's views of both grades, with the metal-only fix, come from their variants:
#   make views VIEWS_VARIANT=release_1_6 VIEWS_DIR=build/mce/views_1_6
#   make views VIEWS_VARIANT=release_1_6_133 VIEWS_DIR=build/mce/views_1_6_133
# Release 1.7's views at 120 MHz, a new build of the base layers, come from its variant, with the
# skew schedule derived again on its tree:
#   make views VIEWS_VARIANT=release_1_7 VIEWS_DIR=build/mce/views_1_7
# Release 1.8's views of both grades, new builds with the port repairs, come from their variants:
#   make views VIEWS_VARIANT=release_1_8 VIEWS_DIR=build/mce/views_1_8
#   make views VIEWS_VARIANT=release_1_8_133 VIEWS_DIR=build/mce/views_1_8_133
VIEWS_VARIANT = release_1_3
VIEWS_DIR = build/mce/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_FINAL = $(FLOW_WORK)/results/ihp-sg13g2/mce/$(VIEWS_VARIANT)/6_final
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
VIEWS_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_READER ?= openroad
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

# Make and read every view with the Liberty that sign-off times with: the platform's cells and
# the kit's SRAMs. The kit's own cell Liberty is a later revision with slower cells. Each entry
# stands for one file at each corner.
VIEWS_LIBRARIES = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell \
	$(foreach macro,$(VIEWS_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro))
VIEWS_TIMER ?= sta
VIEWS_PYTHON ?= $(PYTHON_EXE)
VIEWS_MODES = func shift

# Constraints and skew schedule of the variant's grade. A variant without entries of its own is
# of the 120 MHz grade.
VIEWS_SDC_func_grade_133 = constraints/mce_133_func.sdc
VIEWS_SCHEDULE_grade_133 = flow/skew_schedule_133.csv
VIEWS_SDC_func_release_1_5_133 = constraints/mce_133_func.sdc
VIEWS_SCHEDULE_release_1_5_133 = flow/skew_schedule_133.csv
VIEWS_SDC_func_release_1_6_133 = constraints/mce_133_func.sdc
VIEWS_SCHEDULE_release_1_6_133 = flow/skew_schedule_133.csv
VIEWS_SCHEDULE_release_1_7 = flow/skew_schedule_1_7.csv
VIEWS_SCHEDULE_release_1_8 = flow/skew_schedule_1_8.csv
VIEWS_SDC_func_release_1_8_133 = constraints/mce_133_func.sdc
VIEWS_SCHEDULE_release_1_8_133 = flow/skew_schedule_133.csv
VIEWS_SDC_func = $(or $(VIEWS_SDC_func_$(VIEWS_VARIANT)),constraints/mce_func.sdc)
VIEWS_SDC_shift = $(or $(VIEWS_SDC_shift_$(VIEWS_VARIANT)),constraints/mce_shift.sdc)
VIEWS_SCHEDULE = $(or $(VIEWS_SCHEDULE_$(VIEWS_VARIANT)),flow/skew_schedule.csv)

VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/mce_$(corner).spef)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/mce_$(corner).lib)
VIEWS = $(addprefix $(VIEWS_DIR)/,mce.gds mce.lef mce.v mce_func.sdc mce_shift.sdc \
	mce_skew_schedule.rst mce_skew_schedule.csv mce_feed_points.toml) $(VIEWS_SPEF) $(VIEWS_LIBERTY)

# Paths and names that every session of the views reads
VIEWS_ENVIRONMENT = VIEWS_DIR=$(VIEWS_DIR) VIEWS_KIT=$(KIT_REF) VIEWS_MACROS="$(VIEWS_MACROS)" \
	VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_DATABASE=$(VIEWS_FINAL).odb VIEWS_RULES=$(VIEWS_RULES) \
	VIEWS_LIBRARIES="$(VIEWS_LIBRARIES)"

.PHONY: views

views: $(VIEWS_LOGS)/read_back.passed

# Copy the layout and the skew schedule
$(VIEWS_DIR)/mce.gds: $(VIEWS_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/mce_skew_schedule.rst: doc/skew_schedule.rst
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/mce_skew_schedule.csv: $(VIEWS_SCHEDULE)
	@mkdir -p $(@D)
	cp $< $@

# List the points where the chip's TopMetal2 straps land on the supply pins
$(VIEWS_DIR)/mce_feed_points.toml: $(VIEWS_FINAL).def scripts/feed_points.py
	@mkdir -p $(@D)
	python3 scripts/feed_points.py $< $@

# Write the abstract and the netlist. The final DEF stands for the final database, which the
# same flow step writes.
$(VIEWS_LOGS)/mce_abstract.lef $(VIEWS_DIR)/mce.v &: $(VIEWS_FINAL).def flow/views_extract.tcl
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: abstract and netlist of $(VIEWS_FINAL).odb"
	$(VIEWS_ENVIRONMENT) VIEWS_ABSTRACT=$(VIEWS_LOGS)/mce_abstract.lef $(VIEWS_SESSION) flow/views_extract.tcl \
		> $(VIEWS_LOGS)/extract.log 2>&1 || { tail -20 $(VIEWS_LOGS)/extract.log; exit 1; }
	grep '^views:' $(VIEWS_LOGS)/extract.log

# Extract the parasitics of every corner from the final DEF in OpenROAD, as sign-off does. The
# layout tool's extraction gave another capacitance on most nets, and its database carries the
# flow's estimate via resistances (run record Hand-off parasitics).
VIEWS_LEFS = $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(VIEWS_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

$(VIEWS_SPEF) &: $(VIEWS_FINAL).def flow/views_parasitics.tcl flow/spef_scale.tcl
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: parasitics of $(VIEWS_FINAL).def"
	$(VIEWS_ENVIRONMENT) VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_FINAL).def \
		$(VIEWS_READER) -exit -no_init -threads $(VIEWS_THREADS) flow/views_parasitics.tcl \
		> $(VIEWS_LOGS)/parasitics.log 2>&1 || { grep '^views:' $(VIEWS_LOGS)/parasitics.log; \
		tail -20 $(VIEWS_LOGS)/parasitics.log; exit 1; }
	grep '^views:' $(VIEWS_LOGS)/parasitics.log

# List the cell pins on every pin's net, and check or add the sums of their gate and diffusion
# areas in the abstract
VIEWS_CELL_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(VIEWS_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)

$(VIEWS_LOGS)/antenna.tsv: $(VIEWS_FINAL).def flow/views_antenna.tcl
	@mkdir -p $(@D)
	$(VIEWS_ENVIRONMENT) VIEWS_ANTENNA=$@ $(VIEWS_SESSION) flow/views_antenna.tcl > $(VIEWS_LOGS)/antenna.log 2>&1 \
		|| { grep '^views:' $(VIEWS_LOGS)/antenna.log; tail -5 $(VIEWS_LOGS)/antenna.log; rm -f $@; exit 1; }
	grep '^views:' $(VIEWS_LOGS)/antenna.log

$(VIEWS_DIR)/mce.lef: $(VIEWS_LOGS)/mce_abstract.lef $(VIEWS_LOGS)/antenna.tsv scripts/lef_antenna.py
	python3 scripts/lef_antenna.py $(VIEWS_LOGS)/mce_abstract.lef $(VIEWS_LOGS)/antenna.tsv $@ $(VIEWS_CELL_LEF)

# Write each mode's constraints with the budgets counted from a reference register in place
# of the sign-off helper, which the chip does not have. The files keep the mode's name in
# every grade.
$(VIEWS_DIR)/mce_func.sdc: $(VIEWS_SDC_func)
$(VIEWS_DIR)/mce_shift.sdc: $(VIEWS_SDC_shift)

$(VIEWS_DIR)/mce_%.sdc: flow/views_sdc.tcl flow/views_liberty.tcl $(VIEWS_SPEF)
	@mkdir -p $(VIEWS_LOGS)
	$(VIEWS_ENVIRONMENT) VIEWS_MODE=$* VIEWS_SDC=$(VIEWS_SDC_$*) VIEWS_HANDOFF_SDC=$@ \
		VIEWS_DATABASE_HASH=$$(sha256sum $(VIEWS_FINAL).odb | cut -c1-12) \
		$(VIEWS_SESSION) flow/views_sdc.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 \
		|| { grep '^views:' $(VIEWS_LOGS)/sdc_$*.log; tail -5 $(VIEWS_LOGS)/sdc_$*.log; rm -f $@; exit 1; }
	grep '^views:' $(VIEWS_LOGS)/sdc_$*.log

# Take the port drivers out of the functional constraints, since the timing model would
# count the clock port's driver into every arc
$(VIEWS_LOGS)/mce_func_model.sdc: $(VIEWS_SDC_func)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

# Write each corner's model in a session of its own. With several corners loaded, every
# model gets the slow corner's clock to output, which hides hold misses at the top.
$(VIEWS_LIBERTY) &: $(VIEWS_SPEF) $(VIEWS_LOGS)/mce_func_model.sdc flow/views_model.tcl flow/views_liberty.tcl
	for corner in $(VIEWS_CORNERS); do \
		echo "views: timing model at $$corner"; \
		$(VIEWS_ENVIRONMENT) VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEWS_LOGS)/mce_func_model.sdc \
			$(VIEWS_SESSION) flow/views_model.tcl > $(VIEWS_LOGS)/model_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS_LOGS)/model_$$corner.log; exit 1; }; \
		grep '^views:' $(VIEWS_LOGS)/model_$$corner.log; \
	done

# Check that the GDS has one top cell, the block, with both macros merged in
define VIEWS_GDS_CHECK
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
box = top.dbbox()
print(f"views: {sys.argv[1]}: top cell {top.name}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")
empty = [name for name in sys.argv[2:] if not layout.has_cell(name) or layout.cell(name).is_empty()]
if len(layout.top_cells()) != 1 or top.name != "mce" or empty:
    sys.exit(f"views: FAIL {sys.argv[1]} has {len(layout.top_cells())} top cells and lacks {empty}")
endef
export VIEWS_GDS_CHECK

# Compare the port slacks of the block's own constraints, with the sign-off helper, and of the
# hand-off constraints read as the chip reads them. One reference register stands for the mean
# arrival at every corner, where sign-off picks one at each corner, so the slacks may differ
# by the spread of early and late arrivals between those registers.
VIEWS_SLACK_TOLERANCE = 0.015
VIEWS_RUNS = $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)_,$(VIEWS_CORNERS)))

$(VIEWS_LOGS)/ports_%.passed: $(VIEWS) flow/views_netlist.tcl flow/views_standalone.tcl flow/views_worst.tcl \
		flow/views_liberty.tcl scripts/compare_ports.py
	rm -f $@
	run=$*; mode=$${run%%_*}; corner=$${run#*_}; \
	$(VIEWS_ENVIRONMENT) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_SDC=$(VIEWS_SDC_$(firstword $(subst _, ,$*))) \
		VIEWS_PORTS=$(VIEWS_LOGS)/ports_block_$*.tsv VIEWS_WORST=$(VIEWS_LOGS)/worst_block_$*.tsv \
		$(VIEWS_READER) -exit -no_init -threads $(VIEWS_THREADS) \
		flow/views_netlist.tcl > $(VIEWS_LOGS)/read_netlist_$*.log 2>&1 \
		|| { grep '^views:' $(VIEWS_LOGS)/read_netlist_$*.log; tail -5 $(VIEWS_LOGS)/read_netlist_$*.log; exit 1; }; \
	grep '^views:' $(VIEWS_LOGS)/read_netlist_$*.log; \
	$(VIEWS_ENVIRONMENT) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_HANDOFF_SDC=$(VIEWS_DIR)/mce_$$mode.sdc \
		VIEWS_PORTS=$(VIEWS_LOGS)/ports_handoff_$*.tsv VIEWS_WORST=$(VIEWS_LOGS)/worst_handoff_$*.tsv \
		$(VIEWS_TIMER) -no_init -exit -threads $(VIEWS_THREADS) \
		flow/views_standalone.tcl > $(VIEWS_LOGS)/read_handoff_$*.log 2>&1 \
		|| { grep '^views:' $(VIEWS_LOGS)/read_handoff_$*.log; tail -5 $(VIEWS_LOGS)/read_handoff_$*.log; exit 1; }; \
	grep '^views:' $(VIEWS_LOGS)/read_handoff_$*.log; \
	python3 scripts/compare_ports.py $(VIEWS_LOGS)/ports_block_$*.tsv $(VIEWS_LOGS)/ports_handoff_$*.tsv \
		$(VIEWS_SLACK_TOLERANCE) "$$mode $$corner"
	touch $@

# Compare the worst setup and hold slack of each mode and corner with sign-off's figures for the
# same database, read from the report of its run. The default is the folder that make signoff
# writes for the variant.
VIEWS_SIGNOFF_release_1_3 = build/signoff/mce_release_1_3
VIEWS_SIGNOFF_function_eco = build/signoff/mce_function_eco
VIEWS_SIGNOFF_base = build/signoff/mce_diodes
VIEWS_SIGNOFF_grade_133 = build/signoff/mce_133
VIEWS_SIGNOFF_release_1_5 = build/signoff/mce_release_1_5
VIEWS_SIGNOFF_release_1_5_133 = build/signoff/mce_133_release_1_5
VIEWS_SIGNOFF_release_1_6 = build/signoff/mce_release_1_6
VIEWS_SIGNOFF_release_1_6_133 = build/signoff/mce_133_release_1_6
VIEWS_SIGNOFF_release_1_7 = build/signoff/mce_release_1_7
VIEWS_SIGNOFF_release_1_8 = build/signoff/mce_release_1_8
VIEWS_SIGNOFF_release_1_8_133 = build/signoff/mce_133_release_1_8
VIEWS_SIGNOFF = $(VIEWS_SIGNOFF_$(VIEWS_VARIANT))
VIEWS_SIGNOFF_TOLERANCE = 0.010

$(VIEWS_LOGS)/signoff.passed: $(foreach run,$(VIEWS_RUNS),$(VIEWS_LOGS)/ports_$(run).passed) flow/views_signoff.tcl
	rm -f $@
	VIEWS_LOGS=$(VIEWS_LOGS) VIEWS_RUNS="$(VIEWS_RUNS)" VIEWS_DEF=$(VIEWS_FINAL).def \
		VIEWS_SIGNOFF_REPORT=$(VIEWS_SIGNOFF)/report.json VIEWS_SIGNOFF_TOLERANCE=$(VIEWS_SIGNOFF_TOLERANCE) \
		tclsh flow/views_signoff.tcl > $(VIEWS_LOGS)/signoff.log 2>&1 || { cat $(VIEWS_LOGS)/signoff.log; exit 1; }
	cat $(VIEWS_LOGS)/signoff.log
	touch $@

# Work out the longest chip wire of minimum width that each input takes, from the limit that its
# diode gives less the block's own ratio
VIEWS_TECH_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
VIEWS_WIRE_LAYERS = Metal2 Metal3 Metal4 Metal5

$(VIEWS_LOGS)/chip_wires.tsv: $(VIEWS_DIR)/mce.lef scripts/chip_wires.py
	python3 scripts/chip_wires.py $< $(VIEWS_TECH_LEF) $@ $(VIEWS_WIRE_LAYERS)

# Check that the copies and constraints in the folder come from this variant's files. Make keeps
# a copy that another variant left there when the flow's final files are given as old (-o).
VIEWS_COPIES = $(VIEWS_FINAL).gds:mce.gds $(VIEWS_SCHEDULE):mce_skew_schedule.csv \
	doc/skew_schedule.rst:mce_skew_schedule.rst

define VIEWS_SOURCE_CHECK
	for pair in $(VIEWS_COPIES); do \
		cmp -s $${pair%%:*} $(VIEWS_DIR)/$${pair#*:} \
			|| { echo "views: FAIL $(VIEWS_DIR)/$${pair#*:} is not a copy of $${pair%%:*}"; exit 1; }; \
	done
	hash=$$(sha256sum $(VIEWS_FINAL).odb | cut -c1-12); \
	for pair in $(foreach mode,$(VIEWS_MODES),$(VIEWS_SDC_$(mode)):mce_$(mode).sdc); do \
		sdc=$(VIEWS_DIR)/$${pair#*:}; \
		{ grep -qxF "# Generated by flow/views_sdc.tcl from $${pair%%:*} and the routed database" $$sdc \
			&& grep -qF "# $(VIEWS_FINAL).odb (sha256 $$hash)." $$sdc; } \
			|| { echo "views: FAIL $$sdc was not written from $${pair%%:*} and $(VIEWS_FINAL).odb"; exit 1; }; \
	done
	grep -v '^set_driving_cell' $(VIEWS_SDC_func) | cmp -s - $(VIEWS_LOGS)/mce_func_model.sdc \
		|| { echo "views: FAIL the timing models were not made with $(VIEWS_SDC_func)"; exit 1; }
	@echo "views: the copies, constraints and timing models come from $(VIEWS_FINAL) and $(VIEWS_SDC_func)"
endef

# Read every view back: the layout against the abstract, the abstract with the models, and the
# netlist and parasitics with both sets of constraints in each mode at every corner, against
# sign-off's slacks
$(VIEWS_LOGS)/read_back.passed: $(VIEWS) $(VIEWS_LOGS)/chip_wires.tsv flow/views_check.tcl flow/views_liberty.tcl \
		scripts/gds_pins.py $(foreach run,$(VIEWS_RUNS),$(VIEWS_LOGS)/ports_$(run).passed) $(VIEWS_LOGS)/signoff.passed
	rm -f $@
	$(VIEWS_SOURCE_CHECK)
	$(VIEWS_PYTHON) -c "$$VIEWS_GDS_CHECK" $(VIEWS_DIR)/mce.gds $(VIEWS_MACROS)
	$(VIEWS_PYTHON) scripts/gds_pins.py $(VIEWS_DIR)/mce.gds $(VIEWS_DIR)/mce.lef
	$(VIEWS_ENVIRONMENT) VIEWS_WORK=$(VIEWS_LOGS) $(VIEWS_READER) -exit -no_init -threads $(VIEWS_THREADS) \
		flow/views_check.tcl > $(VIEWS_LOGS)/read_models.log 2>&1 || { grep '^views:' $(VIEWS_LOGS)/read_models.log; \
		tail -5 $(VIEWS_LOGS)/read_models.log; exit 1; }
	grep '^views:' $(VIEWS_LOGS)/read_models.log
	touch $@

# See every read-back check fail on a bad copy of its view, made by tests/cases/handoff_views.py
VIEWS_FAULTS = $(VIEWS_DIR)_faults
VIEWS_FAULT_RUN = func_slow_1p08V_125C

define views_fault
	@echo "views-faults: $(1)"
	python3 tests/cases/handoff_views.py $(1) $(2) $(VIEWS_FAULTS)/$(1).$(3)
	! { $(4); } > $(VIEWS_FAULTS)/$(1).log 2>&1
	grep 'FAIL' $(VIEWS_FAULTS)/$(1).log | head -4

endef

define views_fault_handoff
	$(VIEWS_ENVIRONMENT) VIEWS_CORNER=slow_1p08V_125C VIEWS_MODE=func VIEWS_HANDOFF_SDC=$(VIEWS_FAULTS)/$(1).sdc \
		VIEWS_PORTS=$(VIEWS_FAULTS)/$(1).tsv VIEWS_WORST=$(VIEWS_FAULTS)/$(1).worst.tsv \
		$(VIEWS_TIMER) -no_init -exit -threads $(VIEWS_THREADS) \
		flow/views_standalone.tcl && python3 scripts/compare_ports.py $(VIEWS_LOGS)/ports_block_$(VIEWS_FAULT_RUN).tsv \
		$(VIEWS_FAULTS)/$(1).tsv $(VIEWS_SLACK_TOLERANCE) "$(1)"
endef

define views_fault_signoff
	VIEWS_LOGS=$(VIEWS_LOGS) VIEWS_RUNS="$(VIEWS_RUNS)" VIEWS_DEF=$(VIEWS_FINAL).def \
		VIEWS_SIGNOFF_REPORT=$(VIEWS_FAULTS)/$(1).json VIEWS_SIGNOFF_TOLERANCE=$(VIEWS_SIGNOFF_TOLERANCE) \
		tclsh flow/views_signoff.tcl
endef

# Look for the two-port SRAM's Liberty in the platform, which has none
VIEWS_LIBRARIES_MISSING = $(subst $(KIT_REF)/sg13g2_sram/lib/,$(VIEWS_PLATFORM)/lib/,$(VIEWS_LIBRARIES))

.PHONY: views-faults

views-faults: $(VIEWS_LOGS)/read_back.passed tests/cases/handoff_views.py
	rm -rf $(VIEWS_FAULTS)
	mkdir -p $(VIEWS_FAULTS)
	$(call views_fault,pin_moved,$(VIEWS_DIR)/mce.lef,lef,$(VIEWS_PYTHON) scripts/gds_pins.py $(VIEWS_DIR)/mce.gds $(VIEWS_FAULTS)/pin_moved.lef)
	$(call views_fault,antenna_changed,$(VIEWS_LOGS)/mce_abstract.lef,lef,python3 scripts/lef_antenna.py \
		$(VIEWS_FAULTS)/antenna_changed.lef $(VIEWS_LOGS)/antenna.tsv $(VIEWS_FAULTS)/antenna_changed.out.lef \
		$(VIEWS_CELL_LEF))
	$(call views_fault,antenna_stripped,$(VIEWS_DIR)/mce.lef,lef,$(VIEWS_ENVIRONMENT) VIEWS_WORK=$(VIEWS_FAULTS) \
		VIEWS_LEF=$(VIEWS_FAULTS)/antenna_stripped.lef $(VIEWS_READER) -exit -no_init -threads $(VIEWS_THREADS) flow/views_check.tcl)
	$(call views_fault,diode_missing,$(VIEWS_DIR)/mce.lef,lef,$(VIEWS_ENVIRONMENT) VIEWS_WORK=$(VIEWS_FAULTS) \
		VIEWS_LEF=$(VIEWS_FAULTS)/diode_missing.lef $(VIEWS_READER) -exit -no_init -threads $(VIEWS_THREADS) flow/views_check.tcl)
	$(call views_fault,sdc_stale_register,$(VIEWS_DIR)/mce_func.sdc,sdc,$(call views_fault_handoff,sdc_stale_register))
	$(call views_fault,sdc_budget_changed,$(VIEWS_DIR)/mce_func.sdc,sdc,$(call views_fault_handoff,sdc_budget_changed))
	$(call views_fault,sdc_helper_inline,$(VIEWS_SDC_func),sdc,$(VIEWS_ENVIRONMENT) VIEWS_MODE=func \
		VIEWS_SDC=$(VIEWS_FAULTS)/sdc_helper_inline.sdc VIEWS_HANDOFF_SDC=$(VIEWS_FAULTS)/sdc_helper_inline.out.sdc \
		VIEWS_DATABASE_HASH=unknown $(VIEWS_SESSION) flow/views_sdc.tcl)
	$(call views_fault,signoff_moved,$(VIEWS_SIGNOFF)/report.json,json,$(call views_fault_signoff,signoff_moved))
	$(call views_fault,signoff_missing,$(VIEWS_SIGNOFF)/report.json,json,$(call views_fault_signoff,signoff_missing))
	@echo "views-faults: slack_negative"
	mkdir -p $(VIEWS_FAULTS)/slack_negative
	cp $(VIEWS_LOGS)/worst_*.tsv $(VIEWS_FAULTS)/slack_negative/
	python3 tests/cases/handoff_views.py slack_negative $(VIEWS_LOGS)/worst_handoff_func_fast_1p32V_m40C.tsv \
		$(VIEWS_FAULTS)/slack_negative/worst_handoff_func_fast_1p32V_m40C.tsv
	! { VIEWS_LOGS=$(VIEWS_FAULTS)/slack_negative VIEWS_RUNS="$(VIEWS_RUNS)" VIEWS_DEF=$(VIEWS_FINAL).def \
		VIEWS_SIGNOFF_REPORT=$(VIEWS_SIGNOFF)/report.json VIEWS_SIGNOFF_TOLERANCE=$(VIEWS_SIGNOFF_TOLERANCE) \
		tclsh flow/views_signoff.tcl; } > $(VIEWS_FAULTS)/slack_negative.log 2>&1
	grep 'FAIL' $(VIEWS_FAULTS)/slack_negative.log | head -4
	@echo "views-faults: liberty_missing"
	! { $(VIEWS_ENVIRONMENT) VIEWS_LIBRARIES="$(VIEWS_LIBRARIES_MISSING)" VIEWS_CORNER=slow_1p08V_125C VIEWS_MODE=func \
		VIEWS_HANDOFF_SDC=$(VIEWS_DIR)/mce_func.sdc VIEWS_PORTS=$(VIEWS_FAULTS)/liberty_missing.tsv \
		VIEWS_WORST=$(VIEWS_FAULTS)/liberty_missing.worst.tsv $(VIEWS_TIMER) -no_init -exit -threads $(VIEWS_THREADS) \
		flow/views_standalone.tcl; } > $(VIEWS_FAULTS)/liberty_missing.log 2>&1
	grep 'FAIL' $(VIEWS_FAULTS)/liberty_missing.log | head -4
	@echo "views-faults: every check failed on its bad input"

# Check a wire of a stand-in top into each of a few inputs with the chip's antenna check, on
# the hand-off abstract or another one. It shows which of the abstract's antenna figures the
# check reads, and fails where a wire violates the rule.
VIEWS_TRIAL = $(VIEWS_DIR)_trial
VIEWS_TRIAL_LEF = $(VIEWS_DIR)/mce.lef
VIEWS_TRIAL_PINS = bm_cmd_data[10] bm_cmd_data[20] bm_cmd_data[63] fmt_rd_data[0] scan_in[0] core_clk
VIEWS_TRIAL_LENGTH = 1000

.PHONY: views-antenna-trial

views-antenna-trial: $(VIEWS_TRIAL_LEF) flow/views_antenna_trial.tcl
	rm -rf $(VIEWS_TRIAL)
	mkdir -p $(VIEWS_TRIAL)
	$(VIEWS_ENVIRONMENT) VIEWS_TRIAL_LEF=$(VIEWS_TRIAL_LEF) VIEWS_TRIAL_PINS='$(VIEWS_TRIAL_PINS)' \
		VIEWS_TRIAL_LENGTH=$(VIEWS_TRIAL_LENGTH) VIEWS_TRIAL_REPORT=$(VIEWS_TRIAL)/antenna.txt \
		$(VIEWS_READER) -exit -no_init -threads $(VIEWS_THREADS) flow/views_antenna_trial.tcl > $(VIEWS_TRIAL)/trial.log 2>&1 \
		|| { grep '^views:' $(VIEWS_TRIAL)/trial.log; tail -5 $(VIEWS_TRIAL)/trial.log; exit 1; }
	grep '^views:' $(VIEWS_TRIAL)/trial.log
