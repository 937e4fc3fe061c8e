# Power breakdown

POWER_DIR = build/mce/power/$(POWER_NAME)
POWER_THREADS = 4
POWER_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
POWER_TYPICAL_LIBERTY = $(POWER_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(POWER_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
POWER_SLOW_LIBERTY = $(POWER_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(POWER_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
POWER_ACTIVITY = $(POWER_SIGNOFF)/activity/activity.tcl
POWER_SPEF = $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef
POWER_ENVIRONMENT = POWER_LEFS="$(VIEWS_LEFS)" POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) \
	POWER_SDC=$(POWER_SDC) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_THREADS=$(POWER_THREADS)
POWER_SESSION = openroad -no_splash -no_init -threads $(POWER_THREADS) -exit flow/power_breakdown.tcl
POWER_SCRIPT = python3 scripts/power_breakdown.py --name $(POWER_NAME) --signoff $(POWER_SIGNOFF) \
	--typical $(POWER_DIR)/typical.tsv --slow $(POWER_DIR)/slow.tsv --out $(POWER_DIR) \
	$(if $(POWER_PERIOD),--period $(POWER_PERIOD)) $(if $(POWER_SLOW_LEAKAGE_MAX),--slow-leakage-max $(POWER_SLOW_LEAKAGE_MAX))

.PHONY: power-breakdown power-breakdown-1-6 power-breakdown-1-6-133 power-breakdown-fault

# Run the typical and the slow session side by side, then group their tables
power-breakdown:
	@$(if $(and $(POWER_NAME),$(POWER_DEF),$(POWER_SIGNOFF),$(POWER_SDC)),true,\
		echo "power-breakdown: FAIL set POWER_NAME, POWER_DEF, POWER_SIGNOFF and POWER_SDC"; exit 1)
	@echo "power-breakdown: $(POWER_NAME) from $(POWER_DEF)"
	rm -rf $(POWER_DIR)
	mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py --check-inputs $(POWER_DEF) $(POWER_SPEF) $(POWER_SDC) $(POWER_ACTIVITY) \
		$(POWER_SIGNOFF)/report.json $(VIEWS_LEFS) $(POWER_TYPICAL_LIBERTY) $(POWER_SLOW_LIBERTY)
	$(POWER_ENVIRONMENT) POWER_ROLE=full POWER_TABLE=$(POWER_DIR)/typical.tsv POWER_LIBERTY="$(POWER_TYPICAL_LIBERTY)" \
		$(POWER_SESSION) > $(POWER_DIR)/typical.log 2>&1 & typical=$$!; \
	$(POWER_ENVIRONMENT) POWER_ROLE=leakage POWER_TABLE=$(POWER_DIR)/slow.tsv POWER_LIBERTY="$(POWER_SLOW_LIBERTY)" \
		$(POWER_SESSION) > $(POWER_DIR)/slow.log 2>&1 & slow=$$!; \
	failed=0; \
	wait $$typical || { echo "power-breakdown: FAIL typical session, see $(POWER_DIR)/typical.log"; tail -3 $(POWER_DIR)/typical.log; failed=1; }; \
	wait $$slow || { echo "power-breakdown: FAIL slow session, see $(POWER_DIR)/slow.log"; tail -3 $(POWER_DIR)/slow.log; failed=1; }; \
	exit $$failed
	$(POWER_SCRIPT)

# Release 1.6 of both grades, on the activity and parasitics of their sign-off runs
power-breakdown-1-6:
	$(MAKE) --no-print-directory power-breakdown POWER_NAME=release_1_6 \
		POWER_DEF=$(FLOW_WORK)/results/ihp-sg13g2/mce/release_1_6/6_final.def \
		POWER_SIGNOFF=build/signoff/mce_release_1_6_record POWER_SDC=constraints/mce_func.sdc

power-breakdown-1-6-133:
	$(MAKE) --no-print-directory power-breakdown POWER_NAME=release_1_6_133 \
		POWER_DEF=$(FLOW_WORK)/results/ihp-sg13g2/mce/release_1_6_133/6_final.def \
		POWER_SIGNOFF=build/signoff/mce_133_release_1_6_record POWER_SDC=constraints/mce_133_func.sdc POWER_PERIOD=7.5

# Run the breakdown on a copy of a sign-off folder without its activity, which must fail. The
# folder and its final DEF are release 1.6's record run by default, and make signoff names release
# 1.7's release run.
POWER_FAULT_DIR = build/mce/power/fault
POWER_FAULT_SIGNOFF ?= build/signoff/mce_release_1_6_record
POWER_FAULT_DEF ?= $(FLOW_WORK)/results/ihp-sg13g2/mce/release_1_6/6_final.def
power-breakdown-fault:
	rm -rf $(POWER_FAULT_DIR)
	mkdir -p $(POWER_FAULT_DIR)/signoff/parasitics
	cp $(POWER_FAULT_SIGNOFF)/report.json $(POWER_FAULT_DIR)/signoff/
	ln -s $(abspath $(POWER_FAULT_SIGNOFF)/parasitics/typ_1p20V_25C.spef) $(POWER_FAULT_DIR)/signoff/parasitics/
	if $(MAKE) --no-print-directory power-breakdown POWER_NAME=fault/run \
		POWER_DEF=$(POWER_FAULT_DEF) \
		POWER_SIGNOFF=$(POWER_FAULT_DIR)/signoff POWER_SDC=constraints/mce_func.sdc > $(POWER_FAULT_DIR)/run.log 2>&1; then \
		echo "power-breakdown-fault: FAIL the breakdown passed without an activity file"; exit 1; fi
	@grep -m1 '^power-breakdown: FAIL' $(POWER_FAULT_DIR)/run.log || { \
		echo "power-breakdown-fault: FAIL the breakdown failed without its FAIL line"; tail -5 $(POWER_FAULT_DIR)/run.log; exit 1; }
	@echo "power-breakdown-fault: PASS, a missing activity file fails the breakdown"
