SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN_TOP := mocoa_rsb
BUILD := build
FLOW := $(BUILD)/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
CONFIG := signoff/$(DESIGN_TOP).toml
SDC_FUNC := flow/constraints/$(DESIGN_TOP)_func.sdc
SDC_SHIFT := flow/constraints/$(DESIGN_TOP)_shift.sdc
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MACROS := fakeram_256x128 fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64
WRITE_TABLE_DEPTH ?=

LIBERTY_SS := $(foreach vt,R L SL,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

SYNTH_NETLIST := $(FLOW)/synth/$(DESIGN_TOP).v
FLOORPLAN_SCRIPTS := flow/settings.tcl tools/layout.tcl flow/libraries.tcl flow/stage_checks.tcl flow/floorplan.tcl \
  flow/pins.tcl flow/power.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/settings.tcl tools/layout.tcl flow/libraries.tcl flow/stage_checks.tcl flow/place.tcl flow/scan_stitch.tcl

SYNTH_DIR := $(FLOW)/synth
export FLOW_BUILD := $(FLOW)
export DESIGN_TOP SDC_FUNC SDC_SHIFT SYNTH_NETLIST SYNTH_DIR WRITE_TABLE_DEPTH RTL_FILES MACROS

.DEFAULT_GOAL := all

include tools/tools.mk
-include model/model.mk
include checks/checks.mk
include flow/backend.mk

.PHONY: all synth floorplan place image image-final check check-cases equiv early bench lock-bench function ci FORCE
all: place

# STAGE KEYS
# A stage runs again only when the content of one of its inputs changes. Each key holds a digest of those inputs
# and is rewritten only when the digest differs, so its date moves only then.
KEY_synth := $(RTL_FILES) $(SDC_FUNC) design.json tools/synth.tcl
KEY_floorplan := $(SYNTH_NETLIST) $(SDC_FUNC) $(FLOORPLAN_SCRIPTS)
KEY_place := $(FLOW)/2_floorplan.odb $(SDC_FUNC) $(SDC_SHIFT) $(PLACE_SCRIPTS) flow/report_mode.tcl

$(FLOW)/keys/floorplan.key: $(SYNTH_NETLIST)
$(FLOW)/keys/place.key: $(FLOW)/2_floorplan.odb

$(FLOW)/keys/%.key: FORCE
	@mkdir -p $(@D)
	@{ echo "WRITE_TABLE_DEPTH=$(WRITE_TABLE_DEPTH)"; sha256sum $(KEY_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# SYNTHESIS
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(FLOW)/keys/synth.key
	@mkdir -p $(@D)
	$(SYNTHESIZE) 2>&1 | tee $(FLOW)/synth/synth.log

# FLOORPLAN
floorplan: $(FLOW)/2_floorplan.odb
$(FLOW)/2_floorplan.odb: $(FLOW)/keys/floorplan.key
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(FLOW)/2_floorplan.log

# PLACEMENT
place: $(FLOW)/3_place.odb
$(FLOW)/3_place.odb: $(FLOW)/keys/place.key
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(FLOW)/3_place.log
	MODE=shift SDC_MODE=$(SDC_SHIFT) $(LAYOUT) flow/report_mode.tcl 2>&1 | tee $(FLOW)/3_place_shift.log

# PICTURE
image: $(FLOW)/3_place.png
$(FLOW)/3_place.png: $(FLOW)/3_place.odb flow/image.py
	python3 flow/image.py --def $(FLOW)/3_place.def --png $@ --width 800 2>&1 | tee $(FLOW)/3_place_image.log

image-final: $(FLOW)/6_final.png
$(FLOW)/6_final.png: $(FLOW)/6_final.def flow/image.py
	python3 flow/image.py --def $(FLOW)/6_final.def --png $@ --width 800 2>&1 | tee $(FLOW)/6_final_image.log

# FLOORPLAN AND SCAN TARGETS
check: $(FLOW)/3_place.odb
	python3 checks/floorplan_scan.py --settings flow/settings.tcl --netlist $(SYNTH_NETLIST) --def $(FLOW)/3_place.def

check-cases:
	@for case in tests/cases/floorplan_scan_*; do \
	  if python3 checks/floorplan_scan.py --settings $$case/settings.tcl --netlist $$case/netlist.v --def $$case/placed.def \
	       > $(BUILD)/check_case.log 2>&1; then \
	    echo "$$case: accepted, expected a failure"; exit 1; \
	  else \
	    echo "$$case: rejected as expected"; grep -m 2 '^FAIL' $(BUILD)/check_case.log; \
	  fi; \
	done

# EQUIVALENCE
equiv: equiv-run

# SIGN-OFF
bench:
	signoff run $(CONFIG) --only design,bench --out $(BUILD)/signoff/bench

lock-bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/lock_bench

early: $(FLOW)/3_place.odb
	signoff run $(CONFIG) --early $(FLOW)/3_place.def --out $(BUILD)/signoff/early

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# TESTBENCH WITH ASSERTIONS
# The sign-off runs the bench without them, so the RTL's immediate assertions are checked here.
BENCH_ASSERT := $(BUILD)/bench_assert
BENCH_ASSERT_CASES := $(BUILD)/bench_assert_cases
.PHONY: bench-assert bench-assert-cases

BENCH_DESIGN ?= design.json
bench-assert:
	python3 checks/bench_assert.py --simulator "$(BENCH_VERILATE)" --design $(BENCH_DESIGN) --out $(BENCH_ASSERT)

# Each case patches a copy of the RTL and must fail on the message in its file expect.
bench-assert-cases:
	@for case in tests/cases/bench_assert_*; do \
	  name=$$(basename $$case); out=$(BENCH_ASSERT_CASES)/$$name; \
	  rm -rf $$out && mkdir -p $$out && cp --parents $(RTL_FILES) $$out && patch -s -d $$out -p1 < $$case/rtl.patch || exit 1; \
	  python3 checks/bench_assert.py --simulator "$(BENCH_VERILATE)" --rtl-root $$out --out $$out \
	    --expect "$$(cat $$case/expect)" --name $$name || exit 1; \
	done

# DIRECTED BENCH OF THE WRITE PATH
# The write path, write table and banks, wired as in the top, from the RTL folder DIRECTED_RTL. Each test must
# pass or end on BENCH FAIL as listed, and a test in neither list must still run.
DIRECTED_RTL ?= rtl
DIRECTED_BENCH_ROOT ?= .
DIRECTED_PASS ?= bypass_timing long_burst short_burst pool_order
DIRECTED_FAIL ?=
DIRECTED_BUILD ?= $(BUILD)/directed
DIRECTED_CASES := $(BUILD)/directed_cases
DIRECTED = python3 checks/directed_bench.py --simulator "$(BENCH_VERILATE)"
.PHONY: directed directed-cases

directed:
	$(DIRECTED) --rtl $(DIRECTED_RTL) --bench-root $(DIRECTED_BENCH_ROOT) --out $(DIRECTED_BUILD) \
	  --pass $(DIRECTED_PASS) --fail $(DIRECTED_FAIL)

# Each case patches a copy of the RTL, and of the bench where it has a bench.patch, and the target must then fail
# with a judged failure (exit 1). Case directed_release_1_1 is release 1.1's write path, which lacks the W burst
# length rule.
directed-cases:
	@for case in tests/cases/directed_*; do \
	  name=$$(basename $$case); out=$(DIRECTED_CASES)/$$name; \
	  rm -rf $$out && mkdir -p $$out && cp -r $(DIRECTED_RTL) $$out/rtl && patch -s -d $$out -p1 < $$case/rtl.patch || exit 1; \
	  cp --parents tb/write_path/*.sv $$out || exit 1; \
	  if [ -f $$case/bench.patch ]; then patch -s -d $$out -p1 < $$case/bench.patch || exit 1; fi; \
	  $(DIRECTED) --rtl $$out/rtl --bench-root $$out --out $$out --pass $$(cat $$case/pass) > $$out.log 2>&1; code=$$?; \
	  grep -E '^directed: |BENCH FAIL' $$out.log | head -8; \
	  if [ $$code -eq 1 ]; then echo "$$name: rejected as expected"; \
	  else echo "$$name: exit $$code, expected a judged failure"; exit 1; fi; \
	done

# SEED REGRESSION
# Every test of design.json over seeds 1 to 100, four runs side by side. It runs outside sign-off and CI.
REGRESS := $(BUILD)/regress
REGRESS_CASES := $(BUILD)/regress_cases
REGRESS_SEEDS ?= 1-100
.PHONY: regress regress-cases

regress:
	python3 checks/bench_regress.py --simulator "$(BENCH_VERILATE)" --out $(REGRESS) --seeds $(REGRESS_SEEDS) \
	  --jobs 4 --build-jobs 4

# Each case patches a copy of the RTL, runs the seeds and tests in its file runs, and must fail.
regress-cases:
	@for case in tests/cases/bench_regress_*; do \
	  name=$$(basename $$case); out=$(REGRESS_CASES)/$$name; \
	  rm -rf $$out && mkdir -p $$out && cp --parents $(RTL_FILES) $$out && patch -s -d $$out -p1 < $$case/rtl.patch || exit 1; \
	  python3 checks/bench_regress.py --simulator "$(BENCH_VERILATE)" --rtl-root $$out --out $$out --jobs 4 \
	    --build-jobs 4 $$(cat $$case/runs) > $$out/regress.log 2>&1; code=$$?; tail -4 $$out/regress.log; \
	  if [ $$code -eq 1 ]; then echo "$$name: rejected as expected"; \
	  else echo "$$name: exit $$code, expected a judged failure"; exit 1; fi; \
	done

# DEFECT CASES
# Each case patches a copy of the RTL back to a defect that the bench must find, runs the tests and seeds in its
# file runs, and must fail with the message in its file expect.
DEFECT_CASES := $(BUILD)/defect_cases
.PHONY: defect-cases
defect-cases:
	@for case in tests/cases/bench_defect_*; do \
	  name=$$(basename $$case); out=$(DEFECT_CASES)/$$name; \
	  rm -rf $$out && mkdir -p $$out && cp --parents $(RTL_FILES) $$out && patch -s -d $$out -p1 < $$case/rtl.patch || exit 1; \
	  python3 checks/bench_regress.py --simulator "$(BENCH_VERILATE)" --rtl-root $$out --out $$out --jobs 1 \
	    --build-jobs 4 $$(cat $$case/runs) > $$out/regress.log 2>&1; code=$$?; \
	  grep -E '^regress: FAILED' $$out/regress.log | head -2 | cut -c1-240; \
	  if [ $$code -eq 1 ] && grep -E '^regress: FAILED' $$out/regress.log | grep -q -E "$$(cat $$case/expect)"; then \
	    echo "$$name: rejected as expected"; \
	  else echo "$$name: exit $$code, expected a failure on: $$(cat $$case/expect)"; tail -4 $$out/regress.log; exit 1; fi; \
	done

# CONTINUOUS INTEGRATION
# The function checks (bench, coverage, mutants) run beside the directed bench and the flow through placement.
CI_STEPS := bench-assert directed place equiv early check
CI_CASES := bench-assert-cases directed-cases defect-cases check-cases
ci:
	@mkdir -p $(BUILD); \
	$(MAKE) --no-print-directory function > $(BUILD)/ci_function.log 2>&1 & function_pid=$$!; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	for step in $(CI_CASES); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "== function"; \
	if wait $$function_pid; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "ci: function failed"; fi; \
	cat $(BUILD)/ci_function.log; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
