# Commands of the tools that run each step. Nothing outside this folder names them.

# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl

# LAYOUT
LAYOUT = laypnr -exit

# GATE-LEVEL SIMULATION
# Four states from X and zero delay: the kit's cell models run without their specify blocks.
GATE_SIMULATE = poppy sim --threads 4 --seed 1 -nospecify

# TESTBENCH WITH ASSERTIONS
# Takes Verilator's options and builds the bench in seconds. Verilator's own C++ compile of the bench's long
# initial block takes about ten minutes at -O1, which CI can't afford.
BENCH_VERILATE = poppy verilate

# EQUIVALENCE
# The check refuses inputs in its working folder and paths through a link, so it runs in the real build folder with its inputs one level down.
EQUIV_DIR = $(realpath $(BUILD))/flow/equiv
REFERENCE = gatesyn ref
EQUIVALENCE = eqcheck

$(EQUIV_DIR)/in/ref.v: $(RTL_FILES) design.json
	@mkdir -p $(@D)
	@echo "reference of $(DESIGN_TOP) from the RTL"
	@$(REFERENCE) --top $(DESIGN_TOP) $(addprefix --lib ,$(LIBERTY_SS)) --remove-port scan_out \
	  $(if $(WRITE_TABLE_DEPTH),-G WRITE_TABLE_DEPTH=$(WRITE_TABLE_DEPTH)) \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1

# The reference reads past the ends of some queue arrays (x in the findings), so the job takes x as don't care.
# The synthesis stages guide the search.
$(EQUIV_DIR)/in/net.v: $(FLOW)/3_place.v tools/netlist_for_equivalence.py
	@mkdir -p $(@D)
	python3 tools/netlist_for_equivalence.py $< $@
	rm -rf $(EQUIV_DIR)/in/stages
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages

$(EQUIV_DIR)/job.yaml: tools/equivalence.job Makefile tools/tools.mk
	@mkdir -p $(@D)
	@sed -e 's|@TOP@|$(DESIGN_TOP)|' \
	    -e "s|@LIBERTY@|$(foreach lib,$(LIBERTY_SS),'$(lib)',)|" -e "s|,\]|]|" $< > $@

equiv-run: $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/job.yaml
	rm -rf $(EQUIV_DIR)/eqcheck.work.*
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/run.log

.PHONY: equiv-run

check-tools:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

.PHONY: check-tools
