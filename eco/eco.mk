# RELEASE 1.2 AS A FUNCTIONAL ECO OF RELEASE 1.1
# The frozen RTL and flow build release 1.1's routed database in $(FLOW). The patch in eco/ is applied to a copy of
# the RTL and testbench, the copy is synthesized, and its changed logic is laid into that database.
ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCH := eco/release_1_2.patch
ECO_CONFIG := signoff/mocoa_rsb_eco.toml
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/$(DESIGN_TOP).v
ECO_COPIED := rtl tb sim
ECO_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_ENV := FLOW_BUILD=$(ECO) ECO_START=$(FLOW)/6_final ECO_PATCH=$(ECO)/patch.tcl

.PHONY: eco-source eco-synth eco-patch eco-finish eco-views eco-signoff signoff

KEY_eco_source := $(ECO_PATCH) $(shell find $(ECO_COPIED) -type f 2>/dev/null | sort)
KEY_eco_synth := $(ECO_RTL_FILES) tools/synth.tcl $(SDC_FUNC)
KEY_eco_patch := $(ECO_SYNTH) $(FLOW)/6_final.v eco/netlist_patch.py
KEY_eco_functional := $(ECO)/patch.tcl $(FLOW)/6_final.odb eco/functional.tcl $(SDC_FUNC) $(SDC_SHIFT) \
  flow/settings.tcl flow/scenes.tcl flow/stage_checks.tcl
KEY_eco_repair := $(ECO)/5_patch.odb eco/extract.tcl flow/eco.tcl $(SDC_FUNC) $(SDC_SHIFT)
KEY_eco_finish := $(ECO)/5_eco.odb flow/finish.tcl
KEY_eco_views := $(ECO)/6_final.odb flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT)

$(ECO)/keys/%.key: FORCE
	@mkdir -p $(@D)
	@sha256sum $(KEY_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

# PATCHED SOURCES
eco-source: $(ECO_SOURCE)/applied
$(ECO_SOURCE)/applied: $(ECO)/keys/eco_source.key
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)
	patch -s -d $(ECO_SOURCE) -p1 < $(ECO_PATCH)
	touch $@

# SYNTHESIS OF THE PATCHED RTL
eco-synth: $(ECO_SYNTH)
$(ECO)/keys/eco_synth.key: $(ECO_SOURCE)/applied
$(ECO_SYNTH): $(ECO)/keys/eco_synth.key
	@mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(SYNTHESIZE) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

# EDIT LIST
eco-patch: $(ECO)/patch.tcl
$(ECO)/keys/eco_patch.key: $(ECO_SYNTH) $(FLOW)/6_final.gds
$(ECO)/patch.tcl: $(ECO)/keys/eco_patch.key
	python3 eco/netlist_patch.py --new $(ECO_SYNTH) --layout $(FLOW)/6_final.v \
	  --lef $(ECO_LEF) --liberty $(LIBERTY_SS) --tcl $@ --report $(ECO)/patch.rpt

# EDITS, PLACEMENT OF NEW CELLS, SCAN AND ROUTING OF THE CHANGED NETS
$(ECO)/keys/eco_functional.key: $(ECO)/patch.tcl
$(ECO)/5_patch.odb: $(ECO)/keys/eco_functional.key
	$(ECO_ENV) $(LAYOUT) eco/functional.tcl 2>&1 | tee $(ECO)/5_patch.log
	python3 eco/netlist_patch.py --check --new $(ECO_SYNTH) --layout $(ECO)/5_patch.v --lef $(ECO_LEF) \
	  --liberty $(LIBERTY_SS) --report $(ECO)/patch_check.rpt

# REPAIR ON THE EXTRACTED PATCH
# The flow's own ECO round: slew, port buffers, setup and hold on the patch's parasitics, with start cells locked.
$(ECO)/keys/eco_repair.key: $(ECO)/5_patch.odb
$(ECO)/5_eco.odb: $(ECO)/keys/eco_repair.key
	$(ECO_ENV) $(LAYOUT) eco/extract.tcl 2>&1 | tee $(ECO)/5_patch_extract.log
	$(ECO_ENV) ECO_INPUT=5_patch ECO_OUTPUT=5_eco ECO_LAST=1 $(LAYOUT) flow/eco.tcl 2>&1 | tee $(ECO)/5_eco.log

# FILL, FINAL DATABASE AND GDS
eco-finish: $(ECO)/6_final.gds
$(ECO)/keys/eco_finish.key: $(ECO)/5_eco.odb
$(ECO)/6_final.def $(ECO)/6_final.odb: $(ECO)/6_final.gds
$(ECO)/6_final.gds: $(ECO)/keys/eco_finish.key
	$(ECO_ENV) $(LAYOUT) flow/finish.tcl 2>&1 | tee $(ECO)/6_final.log

$(ECO)/6_final.png: $(ECO)/6_final.gds flow/image.py
	python3 flow/image.py --def $(ECO)/6_final.def --png $@ --width 800 2>&1 | tee $(ECO)/6_final_image.log

# HAND-OFF VIEWS
eco-views: $(ECO)/views/$(DESIGN_TOP).lef
$(ECO)/keys/eco_views.key: $(ECO)/6_final.odb
$(ECO)/views/$(DESIGN_TOP).lef: $(ECO)/keys/eco_views.key
	@mkdir -p $(ECO)/views
	for corner in $(VIEW_CORNERS); do \
	  log=$(ECO)/views/views_$$corner.log; \
	  FLOW_BUILD=$(ECO) VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@ls $(ECO)/views

# SIGN-OFF OF RELEASE 1.2
# make signoff builds release 1.1 from the frozen sources, the ECO on it, and signs off release 1.2.
# The own checks and the read-back of the views run on the ECO's database even when the sign-off command fails.
ECO_CHECKS := FLOW=$(ECO) SYNTH_NETLIST=$(ECO_SYNTH) CHECKS_BUILD=$(ECO)/checks VIEW_CHECK_BUILD=$(ECO)/view_readback \
  CHECK_PARASITICS=$(BUILD)/signoff/eco/parasitics/{corner}.spef
signoff: eco-signoff
eco-signoff: $(ECO)/6_final.gds $(ECO)/views/$(DESIGN_TOP).lef $(ECO)/6_final.png
	status=0; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco || status=1; \
	$(MAKE) --no-print-directory $(ECO_CHECKS) own-checks || status=1; \
	$(MAKE) --no-print-directory $(ECO_CHECKS) views-check || status=1; \
	exit $$status
