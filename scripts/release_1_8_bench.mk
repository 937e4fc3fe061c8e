# Bench runs of the port repairs of release 1.8

# Run the tests of the port repairs alone on a copy, after one build of its bench, at the copy's
# core_clk period: the RESUME cases, the early band word with a cached last sector, and the resets
# between clock edges. With REPAIR_EXPECT=fail a test counts only when it fails on its own check,
# and the error limit is raised so that the run reaches that check.
REPAIR_TESTS ?= resume early_cached reset_ports
REPAIR_EXPECT ?= pass
REPAIR_PLUSARGS = $(if $(filter fail,$(REPAIR_EXPECT)),+errors=1000)
REPAIR_DIR = $(BENCH_DIR)/repairs
REPAIR_SOURCES = $(BENCH_DIR)/cells.v tests/clock_gate_model.v $(BENCH_MACRO_MODELS) $(RTL) $(BENCH_FILES)
REPAIR_PERIOD = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
REPAIR_LINES = : resume: |RESUME cases|last sector: [0-9]+ MHz, [0-9]+ passes|early-word passes|reset ports: |port reset cases|ERROR|^BENCH

# The line that each test prints when its own check fails
REPAIR_FAIL_resume = pending pass of band 0x[0-9a-f]+ started
REPAIR_FAIL_early_cached = early word at edge [0-9]+, last band word [^:]*: status
REPAIR_FAIL_reset_ports = logic entered reset at [a-z]+_clk edge [0-9]+ of the assertion, not

.PHONY: bench-repairs

bench-repairs: $(BENCH_DIR)/cells.v
	rm -rf $(REPAIR_DIR)
	mkdir -p $(REPAIR_DIR)
	@echo "bench-repairs: building $(REPAIR_DIR)/obj from the RTL and bench of $(DESIGN_JSON)"
	$(call bench_build,$(REPAIR_DIR)/obj) $(REPAIR_SOURCES) > $(REPAIR_DIR)/build.log 2>&1 \
		|| { tail -20 $(REPAIR_DIR)/build.log; exit 1; }
	@missed=""; for test in $(REPAIR_TESTS); do \
		log=$(REPAIR_DIR)/$$test.log; \
		echo "bench-repairs: running +test=$$test at core_clk $(REPAIR_PERIOD) ns, must $(REPAIR_EXPECT), log $$log"; \
		{ stdbuf -oL $(REPAIR_DIR)/obj/$(BENCH_PROGRAM) +test=$$test +seed=1 +period_ns=$(REPAIR_PERIOD) \
			$(REPAIR_PLUSARGS); echo "bench-repairs: exit $$?"; } 2>&1 | tee $$log | grep --line-buffered -E '$(REPAIR_LINES)'; \
		case $$test in \
			resume) own='$(REPAIR_FAIL_resume)';; \
			early_cached) own='$(REPAIR_FAIL_early_cached)';; \
			reset_ports) own='$(REPAIR_FAIL_reset_ports)';; \
			*) own='^ERROR: .*';; \
		esac; \
		if [ $(REPAIR_EXPECT) = pass ]; then \
			grep -q '^BENCH PASS' $$log && grep -q '^bench-repairs: exit 0' $$log || missed="$$missed $$test"; \
		elif grep -q '^BENCH FAIL' $$log && grep -m1 -E "^ERROR: .*($$own)" $$log > $$log.own; then \
			echo "bench-repairs: +test=$$test failed on its own check: $$(cat $$log.own)"; \
		else \
			echo "bench-repairs: +test=$$test did not fail on its own check"; missed="$$missed $$test"; \
		fi; \
	done; \
	if [ -n "$$missed" ]; then echo "bench-repairs: FAIL, not as expected:$$missed"; exit 1; fi; \
	echo "bench-repairs: PASS, each test $(if $(filter fail,$(REPAIR_EXPECT)),failed on its own check,passed):" \
		"$(REPAIR_TESTS)"

.PHONY: release-1-8-repairs release-1-8-133-repairs release-1-8-repairs-on-1-7 release-1-8-133-repairs-on-1-6 \
	release-1-8-repairs-faults

# The tests on each grade's release 1.8 copy, where they must pass
release-1-8-repairs:
	$(RELEASE_1_8_STEP) bench-repairs

release-1-8-133-repairs:
	$(RELEASE_1_8_133_STEP) bench-repairs

# The tests on today's RTL with this release's bench patch alone, release 1.7's copy at 120 MHz and
# release 1.6's at 133 MHz, where each must fail on its own check
RELEASE_1_8_BENCH_PATCH = eco/1_8/tb.patch
RELEASE_1_8_ON_1_7_DIR = build/mce/release_1_8_on_1_7
RELEASE_1_8_ON_1_6_DIR = build/mce/release_1_8_on_1_6

release-1-8-repairs-on-1-7:
	$(call release_1_8_copy,$(RELEASE_1_8_ON_1_7_DIR)/src,$(RELEASE_1_7_PATCHES) $(RELEASE_1_8_BENCH_PATCH),$(RELEASE_1_8_ON_1_7_DIR)/design.json)
	$(MAKE) --no-print-directory DESIGN_JSON=$(RELEASE_1_8_ON_1_7_DIR)/design.json BENCH_DIR=$(RELEASE_1_8_ON_1_7_DIR)/bench \
		bench-repairs REPAIR_EXPECT=fail

release-1-8-133-repairs-on-1-6:
	$(call release_1_8_copy,$(RELEASE_1_8_ON_1_6_DIR)/src,$(RELEASE_1_6_PATCHES) $(RELEASE_1_8_BENCH_PATCH),$(RELEASE_1_8_ON_1_6_DIR)/plain.json)
	python3 scripts/grade_design.py $(RELEASE_1_8_ON_1_6_DIR)/plain.json $(GRADE_133_PERIOD) $(GRADE_133_SDC) \
		$(RELEASE_1_8_ON_1_6_DIR)/design.json
	$(MAKE) --no-print-directory DESIGN_JSON=$(RELEASE_1_8_ON_1_6_DIR)/design.json BENCH_DIR=$(RELEASE_1_8_ON_1_6_DIR)/bench \
		bench-repairs REPAIR_EXPECT=fail

# Plant each fault of the repairs over release 1.8's copy at 120 MHz, and run the test that must
# catch it. A fault file adds a patch to eco/1_8/, which make applies after the release's own.
RELEASE_1_8_FAULT_DIR = build/mce/release_1_8_faults
RELEASE_1_8_FAULTS = resume_epoch_ignored:resume cancel_queue_ignored:resume status_step_late:early_cached \
	reset_one_stage:reset_ports

release-1-8-repairs-faults:
	rm -rf $(RELEASE_1_8_FAULT_DIR)
	@for fault in $(RELEASE_1_8_FAULTS); do \
		name=$${fault%%:*}; test=$${fault##*:}; dir=$(RELEASE_1_8_FAULT_DIR)/$$name; \
		echo "release-1-8-repairs-faults: planting tests/cases/release_1_8_$$name.patch, +test=$$test must catch it"; \
		mkdir -p $$dir/plant && patch -s -p1 -d $$dir/plant < tests/cases/release_1_8_$$name.patch || exit 1; \
		$(MAKE) --no-print-directory release_1_8_fault_copy FAULT_DIR=$$dir \
			FAULT_PATCHES="$(RELEASE_1_8_PATCHES) $$dir/plant/eco/1_8/rtl_$$name.patch" > $$dir/copy.log 2>&1 \
			|| { tail -5 $$dir/copy.log; exit 1; }; \
		$(MAKE) --no-print-directory DESIGN_JSON=$$dir/design.json BENCH_DIR=$$dir/bench bench-repairs \
			REPAIR_EXPECT=fail REPAIR_TESTS=$$test || exit 1; \
	done
	@echo "release-1-8-repairs-faults: PASS, every fault caught by its test"

.PHONY: release_1_8_fault_copy

release_1_8_fault_copy:
	$(call release_1_8_copy,$(FAULT_DIR)/src,$(FAULT_PATCHES),$(FAULT_DIR)/design.json)
