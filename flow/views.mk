# Hand-off views

include tools/views.mk

ifndef FLOW_RESULTS
$(error flow/views.mk reads the layout of flow/flow.mk, which must be included first)
endif

VIEWS_DIR = build/mce/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_FINAL = $(FLOW_RESULTS)/6_final
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
VIEWS_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
VIEWS_READER ?= openroad
VIEWS_PYTHON ?= $(PYTHON_EXE)

VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/mce_$(corner).spef)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/mce_$(corner).lib)
VIEWS = $(addprefix $(VIEWS_DIR)/,mce.gds mce.lef mce.v mce_func.sdc mce_shift.sdc \
	mce_skew_schedule.rst mce_skew_schedule.csv mce_feed_points.toml) $(VIEWS_SPEF) $(VIEWS_LIBERTY)

# Paths and names that every session of the views reads
VIEWS_ENVIRONMENT = VIEWS_DIR=$(VIEWS_DIR) VIEWS_KIT=$(KIT_REF) VIEWS_MACROS="$(VIEWS_MACROS)" \
	VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_DATABASE=$(VIEWS_FINAL).odb VIEWS_RULES=$(VIEWS_RULES)

.PHONY: views

views: $(VIEWS_LOGS)/read_back.passed

# Copy the layout, the constraints and the skew schedule
$(VIEWS_DIR)/mce.gds: $(VIEWS_FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/mce_%.sdc: constraints/mce_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/mce_skew_schedule.rst: doc/skew_schedule.rst
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/mce_skew_schedule.csv: flow/skew_schedule.csv
	@mkdir -p $(@D)
	cp $< $@

# List the points where the chip's TopMetal2 straps land on the supply pins
$(VIEWS_DIR)/mce_feed_points.toml: $(VIEWS_FINAL).def scripts/feed_points.py
	@mkdir -p $(@D)
	python3 scripts/feed_points.py $< $@

# Extract the parasitics of every corner and write the abstract and the netlist. The
# final DEF stands for the final database, which the same flow step writes.
$(VIEWS_SPEF) $(VIEWS_DIR)/mce.lef $(VIEWS_DIR)/mce.v &: $(VIEWS_FINAL).def flow/views_extract.tcl
	@mkdir -p $(VIEWS_LOGS)
	@echo "views: parasitics, abstract and netlist of $(VIEWS_FINAL).odb"
	$(VIEWS_ENVIRONMENT) $(VIEWS_SESSION) flow/views_extract.tcl > $(VIEWS_LOGS)/extract.log 2>&1 \
		|| { tail -20 $(VIEWS_LOGS)/extract.log; exit 1; }
	grep '^views:' $(VIEWS_LOGS)/extract.log

# Take the port drivers out of the functional constraints, since the timing model would
# count the clock port's driver into every arc
$(VIEWS_LOGS)/mce_func_model.sdc: constraints/mce_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

# Write each corner's model in a session of its own. With several corners loaded, every
# model gets the slow corner's clock to output, which hides hold misses at the top.
$(VIEWS_LIBERTY) &: $(VIEWS_SPEF) $(VIEWS_LOGS)/mce_func_model.sdc flow/views_model.tcl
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

# Read every view back, the netlist and parasitics with each mode once
$(VIEWS_LOGS)/read_back.passed: $(VIEWS) flow/views_check.tcl flow/views_netlist.tcl
	rm -f $@
	$(VIEWS_PYTHON) -c "$$VIEWS_GDS_CHECK" $(VIEWS_DIR)/mce.gds $(VIEWS_MACROS)
	$(VIEWS_ENVIRONMENT) VIEWS_WORK=$(VIEWS_LOGS) $(VIEWS_READER) -exit -no_init -threads $(VIEWS_THREADS) \
		flow/views_check.tcl > $(VIEWS_LOGS)/read_models.log 2>&1 || { grep '^views:' $(VIEWS_LOGS)/read_models.log; \
		tail -5 $(VIEWS_LOGS)/read_models.log; exit 1; }
	grep '^views:' $(VIEWS_LOGS)/read_models.log
	for run in slow_1p08V_125C,func typ_1p20V_25C,shift fast_1p32V_m40C,func; do \
		$(VIEWS_ENVIRONMENT) VIEWS_CORNER=$${run%,*} VIEWS_MODE=$${run#*,} $(VIEWS_READER) -exit -no_init \
			-threads $(VIEWS_THREADS) flow/views_netlist.tcl > $(VIEWS_LOGS)/read_netlist_$${run/,/_}.log 2>&1 \
			|| { grep '^views:' $(VIEWS_LOGS)/read_netlist_$${run/,/_}.log; \
			tail -5 $(VIEWS_LOGS)/read_netlist_$${run/,/_}.log; exit 1; }; \
		grep '^views:' $(VIEWS_LOGS)/read_netlist_$${run/,/_}.log; \
	done
	touch $@
