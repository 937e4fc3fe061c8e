# Long bench runs, outside the sign-off runs and CI

include tools/bench.mk

BENCH_DIR = build/bench
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
BENCH_MACRO_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
BENCH_CELL_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: bench-band bench-stray

# Write two-state cell models from the Liberty, for the clock muxes of the RTL and every cell of a netlist.
# The Liberty gives no function for the clock gate, so tests/clock_gate_model.v stands in for it.
$(BENCH_DIR)/cells.v: $(BENCH_CELL_LIBERTY)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@' > $(@D)/cells.log 2>&1 \
		|| { tail -20 $(@D)/cells.log; exit 1; }

# Clean a whole 65,536-sector band, on the RTL, on a patched copy of it (BAND_PATCH) or on a netlist
# (BAND_NETLIST), in its own folder (BAND_RUN)
BAND_RUN ?= rtl
BAND_PATCH ?=
BAND_NETLIST ?=
BAND_SEED ?= 1
BAND_LIMIT_US ?= 760000
BAND_WALL_LIMIT ?= 3h
BAND_DIR = $(BENCH_DIR)/band_$(BAND_RUN)
BAND_DESIGN = $(if $(BAND_NETLIST),$(BAND_NETLIST),$(if $(BAND_PATCH),$(addprefix $(BAND_DIR)/patched/,$(RTL)),$(RTL)))
BAND_SOURCES = $(BENCH_DIR)/cells.v tests/clock_gate_model.v $(BENCH_MACRO_MODELS) $(BAND_DESIGN) $(BENCH_FILES)
BAND_PERIOD ?= 8.333
BAND_PLUSARGS = +test=band +seed=$(BAND_SEED) +limit_us=$(BAND_LIMIT_US) +period_ns=$(BAND_PERIOD) \
	$(if $(BAND_NETLIST),$(BENCH_NETLIST_PLUSARGS))

bench-band: $(BENCH_DIR)/cells.v
	rm -rf $(BAND_DIR)
	mkdir -p $(BAND_DIR)
	$(if $(BAND_PATCH),mkdir -p $(BAND_DIR)/patched && cp --parents $(RTL) $(BAND_DIR)/patched && patch -d $(BAND_DIR)/patched -p1 < $(BAND_PATCH))
	@echo "bench-band: building $(BAND_DIR)/obj from $(if $(BAND_NETLIST),$(BAND_NETLIST),the RTL of $(DESIGN_JSON)$(if $(BAND_PATCH), with $(BAND_PATCH)))"
	$(call bench_build,$(BAND_DIR)/obj) $(if $(BAND_NETLIST),$(BENCH_NETLIST_OPTIONS)) $(BAND_SOURCES) \
		> $(BAND_DIR)/build.log 2>&1 || { tail -20 $(BAND_DIR)/build.log; exit 1; }
	tclsh scripts/bench_band.tcl $(BAND_DIR)/band.log \
		timeout $(BAND_WALL_LIMIT) stdbuf -oL $(BAND_DIR)/obj/$(BENCH_PROGRAM) $(BAND_PLUSARGS)

# Offer stray words on fmt_rd near the end of a scan. Release 1.1's RTL takes such a word as band
# data, and the case fails there. make function-eco-stray runs release 1.2's case on the patched copy,
# where it passes; with FUNCTION_ECO_PATCHES=eco/tb.patch it runs that case on release 1.1's RTL.
# STRAY_TEST picks another test of the same kind, and STRAY_LINES the log lines that it shows.
STRAY_TEST ?= stray
STRAY_LINES ?= stray word|Error|BENCH
# Plusargs of the run beyond the test and seed, such as a grade's +period_ns
STRAY_PLUSARGS ?=
STRAY_DIR = $(BENCH_DIR)/$(STRAY_TEST)
STRAY_SOURCES = $(BENCH_DIR)/cells.v tests/clock_gate_model.v $(BENCH_MACRO_MODELS) $(RTL) $(BENCH_FILES)

bench-stray: $(BENCH_DIR)/cells.v
	rm -rf $(STRAY_DIR)
	mkdir -p $(STRAY_DIR)
	@echo "bench-stray: building $(STRAY_DIR)/obj from the RTL and bench of $(DESIGN_JSON)"
	$(call bench_build,$(STRAY_DIR)/obj) $(STRAY_SOURCES) > $(STRAY_DIR)/build.log 2>&1 \
		|| { tail -20 $(STRAY_DIR)/build.log; exit 1; }
	@echo "bench-stray: running +test=$(STRAY_TEST), log $(STRAY_DIR)/$(STRAY_TEST).log"
	$(STRAY_DIR)/obj/$(BENCH_PROGRAM) +test=$(STRAY_TEST) +seed=1 $(STRAY_PLUSARGS) > $(STRAY_DIR)/$(STRAY_TEST).log 2>&1; \
		status=$$?; grep -E '$(STRAY_LINES)' $(STRAY_DIR)/$(STRAY_TEST).log | tail -12; \
		if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(STRAY_DIR)/$(STRAY_TEST).log; then \
			echo "bench-stray: FAIL, exit $$status"; exit 1; fi
