# Tool commands of mce

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
               $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>&1)
SYNTH = gatesyn tools/synth.tcl

# Synthesis of the 133 MHz grade, with its constraints and the platform's cell Liberty, which
# sign-off and the layout flow read
PLATFORM_SLOW_CELL_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
GRADE_133_SYNTH = SYNTH_SDC=constraints/mce_133_func.sdc SYNTH_CELL_LIBERTY=$(PLATFORM_SLOW_CELL_LIBERTY) $(SYNTH)
synth_parameter = -G $(1)
SYNTH_SUMMARY = grep -E '^synth:|FLOW-040|PROOF-001|^ERROR'

# Equivalence, synthesized netlist against the RTL
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>&1)
equivalence_reference = gatesyn ref --top mce $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) --findings $(1)/findings.txt -o $(1)/inputs/ref.v
EQUIVALENCE_TEMPLATE = tools/eqcheck/job.yaml
EQUIVALENCE_JOB = sed -e 's|@KIT_REF@|$(KIT_REF)|g' $(EQUIVALENCE_TEMPLATE)
EQUIVALENCE = eqcheck --config
EQUIVALENCE_SUMMARY = grep -E 'Verdict'

# Equivalence of a synthesized netlist with another release's RTL, written as a reference, library
# clock gates taken as enables
gated_reference = gatesyn ref --top mce $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) --findings $(1)/findings.txt \
	-o $(1)/inputs/golden.v
GATED_EQUIVALENCE_TEMPLATE = tools/eqcheck/gated_job.yaml
GATED_EQUIVALENCE_JOB = sed -e 's|@KIT_REF@|$(KIT_REF)|g' -e 's|@THREADS@|4|' $(GATED_EQUIVALENCE_TEMPLATE)

# Place and route, through the stock flow
PNR_EXE := $(shell command -v laypnr)
PNR_ARGS =
