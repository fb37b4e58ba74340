CHECKS_BUILD := $(BUILD)/checks
SCAN_CHAIN_REPORT ?= $(FLOW)/scan_chains.rpt
MACRO_MODELS := $(foreach macro,$(MACROS),sim/macros/$(macro).sv)

# DATABASE
# The routed database is timed with the SPEF that sign-off extracts for each corner. A placed database has
# neither, so it takes CHECK_PARASITICS=placement CHECK_CLOCKS=ideal.
CHECK_DB ?= $(FLOW)/6_final.odb
CHECK_NAME = $(basename $(notdir $(CHECK_DB)))
CHECK_PARASITICS ?= $(BUILD)/signoff/full/parasitics/{corner}.spef
CHECK_CLOCKS ?= propagated

# LIMITS OF THE SPECIFICATION
CORE_SKEW_PS := 80
CORE_INSERTION_PS := 350
RING_SKEW_PS := 80
SLVT_MAX_SHARE := 0.25
HOLD_BUFFER_MAX_SHARE := 0.10

# COMMANDS
SCAN_SHIFT = python3 checks/scan_shift.py --chains $(SCAN_CHAIN_REPORT) --macro-models $(MACRO_MODELS) \
  --simulator "$(GATE_SIMULATE)"
RESET_X = python3 checks/reset_x.py --macro-models $(MACRO_MODELS) --simulator "$(GATE_SIMULATE)"
CLOCK_TREE = python3 checks/clock_tree.py --core-skew $(CORE_SKEW_PS) --core-insertion $(CORE_INSERTION_PS) \
  --ring-skew $(RING_SKEW_PS)
SLVT_SHARE = python3 checks/slvt_share.py --macros $(MACROS) --max-share $(SLVT_MAX_SHARE)
HOLD_BUDGET = python3 checks/hold_budget.py --max-share $(HOLD_BUFFER_MAX_SHARE)

# ON THE DATABASE
RUN_scan-shift = $(SCAN_SHIFT) --db $(CHECK_DB) --layout "$(LAYOUT)" --netlist $(CHECKS_BUILD)/$(CHECK_NAME).v \
  --out $(CHECKS_BUILD)/scan_shift/$(CHECK_NAME)
RUN_reset-x = $(RESET_X) --netlist synthesis=$(SYNTH_NETLIST) --db $(CHECK_NAME)=$(CHECK_DB) --layout "$(LAYOUT)" \
  --out $(CHECKS_BUILD)/reset_x
RUN_clock-tree = $(CLOCK_TREE) --db $(CHECK_DB) --sdc $(SDC_FUNC) --parasitics '$(CHECK_PARASITICS)' \
  --clocks $(CHECK_CLOCKS) --layout "$(LAYOUT)" --out $(CHECKS_BUILD)/clock_tree/$(CHECK_NAME)
RUN_slvt-share = $(SLVT_SHARE) --db $(CHECK_DB) --layout "$(LAYOUT)" --netlist $(CHECKS_BUILD)/$(CHECK_NAME).v
RUN_hold-budget = $(HOLD_BUDGET) --db $(CHECK_DB) --sdc $(SDC_FUNC) $(SDC_SHIFT) --parasitics '$(CHECK_PARASITICS)' \
  --clocks $(CHECK_CLOCKS) --layout "$(LAYOUT)" --out $(CHECKS_BUILD)/hold_budget/$(CHECK_NAME)

OWN_CHECKS := scan-shift reset-x clock-tree slvt-share hold-budget
.PHONY: $(OWN_CHECKS) own-checks own-check-cases

$(OWN_CHECKS):
	$(RUN_$@)

# Every check runs, whatever the ones before it gave.
own-checks:
	@mkdir -p $(CHECKS_BUILD) && rm -f $(CHECKS_BUILD)/failed
	@$(foreach check,$(OWN_CHECKS),$(RUN_$(check)) || echo $(check) >> $(CHECKS_BUILD)/failed;)
	@failed=$$(cat $(CHECKS_BUILD)/failed 2>/dev/null | wc -l); \
	echo "own checks: $$(( $(words $(OWN_CHECKS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

# BAD INPUTS
# Each case must end in a judged failure (exit 1). A case that passes, or that can't run (exit 2), fails here.
CASES_BUILD := $(CHECKS_BUILD)/cases
LOST_RESET := $(CASES_BUILD)/reset_x_lost_reset

$(LOST_RESET)/synth/$(DESIGN_TOP).v: tests/cases/reset_x_lost_reset/rsb_fail_out.patch $(RTL_FILES)
	rm -rf $(LOST_RESET) && mkdir -p $(LOST_RESET)/synth
	cp --parents $(RTL_FILES) $(LOST_RESET)
	patch -d $(LOST_RESET) -p1 < $<
	SYNTH_DIR=$(LOST_RESET)/synth RTL_FILES="$(addprefix $(LOST_RESET)/,$(RTL_FILES))" $(SYNTHESIZE) \
	  > $(LOST_RESET)/synth.log 2>&1 || { tail -5 $(LOST_RESET)/synth.log; exit 1; }

define expect_failure
@$(1) > $(CASES_BUILD)/$(2).log 2>&1; code=$$?; tail -1 $(CASES_BUILD)/$(2).log; \
	if [ $$code -eq 1 ]; then echo "$(2): rejected as expected"; \
	else echo "$(2): exit $$code, expected a judged failure"; exit 1; fi
endef

SWAPPED := $(CASES_BUILD)/scan_shift_swapped_inputs.v

own-check-cases: $(LOST_RESET)/synth/$(DESIGN_TOP).v
	@mkdir -p $(CASES_BUILD)
	CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$(CASES_BUILD)/good.v $(LAYOUT) checks/write_netlist.tcl \
	  > $(CASES_BUILD)/good.log 2>&1 || { tail -5 $(CASES_BUILD)/good.log; exit 1; }
	python3 tests/cases/scan_shift_swapped_inputs/swap_scan_inputs.py $(CASES_BUILD)/good.v $(SWAPPED)
	$(call expect_failure,$(SCAN_SHIFT) --netlist $(SWAPPED) --out $(CASES_BUILD)/scan_shift,scan_shift_swapped_inputs)
	$(call expect_failure,$(RESET_X) --netlist lost_reset=$< --out $(CASES_BUILD)/reset_x,reset_x_lost_reset)
	$(call expect_failure,$(CLOCK_TREE) --reports tests/cases/clock_tree_late_sink/latency.rpt,clock_tree_late_sink)
	$(call expect_failure,$(CLOCK_TREE) --reports tests/cases/clock_tree_trailing_macro/latency.rpt,clock_tree_trailing_macro)
	$(call expect_failure,$(SLVT_SHARE) --netlist tests/cases/slvt_share_over/netlist.v,slvt_share_over)
	$(call expect_failure,$(HOLD_BUDGET) --reports tests/cases/hold_budget_negative_tt/hold.rpt,hold_budget_negative_tt)
	$(call expect_failure,$(HOLD_BUDGET) --reports tests/cases/hold_budget_buffer_area/hold.rpt,hold_budget_buffer_area)
	$(MAKE) --no-print-directory views-check-cases

# POWER
# Sign-off's power table split by unit and by group, and leakage by Vt of a database at one corner.
POWER_INSTANCES ?= $(BUILD)/signoff/full/power/instances.tsv
POWER_UNITS = python3 checks/power_units.py
CHECK_CORNER ?= TT
LEAKAGE_REPORT = $(CHECKS_BUILD)/leakage/$(CHECK_NAME)_$(CHECK_CORNER)

.PHONY: power-units power-units-cases leakage

power-units:
	$(POWER_UNITS) --instances $(POWER_INSTANCES)

# Each case must be refused as unreadable (exit 2).
POWER_UNITS_CASES := power_units_unparsed_row power_units_missing_column

power-units-cases:
	@mkdir -p $(CASES_BUILD)
	@for case in $(POWER_UNITS_CASES); do \
	  $(POWER_UNITS) --instances tests/cases/$$case/instances.tsv > $(CASES_BUILD)/$$case.log 2>&1; code=$$?; \
	  tail -1 $(CASES_BUILD)/$$case.log; \
	  if [ $$code -eq 2 ]; then echo "$$case: refused as expected"; \
	  else echo "$$case: exit $$code, expected a refusal (exit 2)"; exit 1; fi; \
	done

leakage:
	@mkdir -p $(dir $(LEAKAGE_REPORT))
	CHECK_DB=$(CHECK_DB) CHECK_CORNER=$(CHECK_CORNER) CHECK_REPORT=$(LEAKAGE_REPORT).rpt \
	  $(LAYOUT) checks/leakage.tcl > $(LEAKAGE_REPORT).log 2>&1 || { tail -5 $(LEAKAGE_REPORT).log; exit 1; }
	@cat $(LEAKAGE_REPORT).rpt

# HAND-OFF VIEWS READ BACK
# A top holding the block's abstract and timing model is timed against the routed database, port by port, in both
# modes at every corner. It reads the views that make views wrote.
VIEW_CHECK_BUILD := $(BUILD)/view_readback
MAX_VIEW_DIFFERENCE_PS := 5
MAX_VIEW_DIFFERENCE_SHARE := 0.03
VIEW_READBACK = python3 checks/view_readback.py --views $(VIEWS) --design $(DESIGN_TOP) --db $(FLOW)/6_final.odb \
  --sdc $(SDC_FUNC) $(SDC_SHIFT) --layout "$(LAYOUT)" --max-difference-ps $(MAX_VIEW_DIFFERENCE_PS) \
  --max-difference-share $(MAX_VIEW_DIFFERENCE_SHARE)

.PHONY: views-check views-check-cases

views-check:
	$(VIEW_READBACK) --out $(VIEW_CHECK_BUILD)

# The case must end in a judged failure (exit 1) at the altered pin and at no other.
ALTERED_ARC := $(VIEW_CHECK_BUILD)/cases/view_readback_altered_arc
ALTERED_ARC_PIN := fail_data[7]

views-check-cases:
	@mkdir -p $(ALTERED_ARC)
	python3 tests/cases/view_readback_altered_arc/scale_arc.py --pin '$(ALTERED_ARC_PIN)' \
	  $(VIEWS)/$(DESIGN_TOP)_func_ss.lib $(ALTERED_ARC)/$(DESIGN_TOP)_func_ss.lib
	@$(VIEW_READBACK) --out $(ALTERED_ARC) --pairs func_ss --liberty func_ss=$(ALTERED_ARC)/$(DESIGN_TOP)_func_ss.lib \
	  > $(ALTERED_ARC).log 2>&1; code=$$?; \
	grep '^  fails:' $(ALTERED_ARC).log > $(ALTERED_ARC).fails; cat $(ALTERED_ARC).fails; tail -1 $(ALTERED_ARC).log; \
	at_pin=$$(grep -cF ' $(ALTERED_ARC_PIN) ' $(ALTERED_ARC).fails); \
	elsewhere=$$(grep -cvF ' $(ALTERED_ARC_PIN) ' $(ALTERED_ARC).fails); \
	if [ $$code -eq 1 ] && [ $$at_pin -gt 0 ] && [ $$elsewhere -eq 0 ]; then \
	  echo "view_readback_altered_arc: rejected at $(ALTERED_ARC_PIN) as expected"; \
	else \
	  echo "view_readback_altered_arc: exit $$code, $$at_pin faults at $(ALTERED_ARC_PIN) and $$elsewhere elsewhere," \
	    "expected a judged failure at $(ALTERED_ARC_PIN) alone"; \
	  exit 1; \
	fi
