# 133 MHz grade

# The grade keeps release 1.3's RTL and bench, whose patched copy release-1-3-sources writes, and
# runs core_clk at 7.5 ns.
GRADE_133_DIR = build/mce/grade_133
GRADE_133_DESIGN = $(GRADE_133_DIR)/design.json
GRADE_133_SDC = constraints/mce_133_func.sdc
GRADE_133_PERIOD = 7.5
GRADE_133_CONFIG = signoff/mce_133.toml
GRADE_133_NETLIST = $(GRADE_133_DIR)/synth/mce.v

.PHONY: grade-133-sources grade-133-synth grade-133-equivalence grade-133-bench grade-133-coverage \
	grade-133-four-state

grade-133-sources: $(GRADE_133_DESIGN)

$(GRADE_133_DESIGN): $(RELEASE_1_3_DESIGN) scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py $< $(GRADE_133_PERIOD) $(GRADE_133_SDC) $@

# Run a target of the frozen design's rules on the grade's copy, with its own folders and its
# own synthesis settings
GRADE_133_STEP = $(MAKE) --no-print-directory grade-133-sources && \
	$(MAKE) --no-print-directory DESIGN_JSON=$(GRADE_133_DESIGN) SYNTH_DIR=$(GRADE_133_DIR)/synth \
	SYNTH_INPUTS_EXTRA=$(GRADE_133_SDC) 'SYNTH=$(GRADE_133_SYNTH)' \
	EQUIVALENCE_DIR=$(GRADE_133_DIR)/equivalence CHECK_DIR=$(GRADE_133_DIR)/checks \
	BENCH_DIR=$(GRADE_133_DIR)/bench

grade-133-synth: $(GRADE_133_NETLIST)

# Give the grade's netlist a rule of its own for the layout stages, in the frozen design's make
# only. The runs on the copy have the synthesis rule for it.
ifeq ($(DESIGN_JSON),design.json)
$(GRADE_133_NETLIST): FORCE
	$(GRADE_133_STEP) synth
endif

grade-133-equivalence:
	$(GRADE_133_STEP) equivalence

# Sign-off runs on the grade's copy, each with its own report folder
grade-133-bench: grade-133-sources
	signoff run $(GRADE_133_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/grade_133_bench

grade-133-coverage: grade-133-sources
	signoff run $(GRADE_133_CONFIG) -j $(SIGNOFF_CORES) --only design,bench,coverage,mutants \
		--out build/signoff/grade_133_coverage

grade-133-four-state:
	$(GRADE_133_STEP) check-four-state FOUR_STATE_NETLIST=$(GRADE_133_NETLIST)

# The project's checks on the grade's final database. Those that time the clock read the Liberty
# that sign-off reads: the platform's cells and the kit's SRAMs.
GRADE_133_FINAL = $(GRADE_133_RESULTS)/6_final
GRADE_133_PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
GRADE_133_LIBERTY_slow = $(GRADE_133_PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
GRADE_133_LIBERTY_fast = $(GRADE_133_PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
GRADE_133_SCHEDULE = flow/skew_schedule_133.csv

.PHONY: grade-133-checks

grade-133-checks:
	tclsh scripts/run_steps.tcl grade_133_checks \
		"floorplan=$(STEP) grade-133-place-check" \
		"equivalence-placed=$(GRADE_133_STEP) equivalence-placed PLACED_DATABASE=$(GRADE_133_FINAL).odb" \
		"scan=$(GRADE_133_STEP) check-scan SCAN_DATABASE=$(GRADE_133_FINAL).odb \
			SCAN_CHAINS=$(GRADE_133_REPORTS)/scan_chains.txt" \
		"four-state=$(STEP) grade-133-four-state" \
		"clocks=$(GRADE_133_STEP) check-clocks CLOCK_DATABASE=$(GRADE_133_FINAL).odb CLOCK_SPEF=$(GRADE_133_FINAL).spef \
			SKEW_SCHEDULE=$(GRADE_133_SCHEDULE) CHECK_SDC_func=$(GRADE_133_SDC) \
			'CHECK_LIBERTY_slow=$(GRADE_133_LIBERTY_slow)' 'CHECK_LIBERTY_fast=$(GRADE_133_LIBERTY_fast)'" \
		"hold-share=$(GRADE_133_STEP) check-hold-share HOLD_DATABASE=$(GRADE_133_FINAL).odb"

.PHONY: grade-133-band

# Clean a whole band on the grade's copy with core_clk at 7.5 ns
grade-133-band:
	$(GRADE_133_STEP) bench-band BAND_PERIOD=$(GRADE_133_PERIOD)
