CTS_SCRIPTS := flow/settings.tcl tools/layout.tcl flow/stage_checks.tcl flow/scenes.tcl flow/cts.tcl
ROUTE_SCRIPTS := flow/settings.tcl tools/layout.tcl flow/stage_checks.tcl flow/scenes.tcl flow/route.tcl
ECO_SCRIPTS := flow/settings.tcl tools/layout.tcl flow/stage_checks.tcl flow/scenes.tcl flow/eco_extract.tcl flow/eco.tcl \
  flow/vt_recover.tcl
FEED_SCRIPTS := flow/settings.tcl tools/layout.tcl flow/stage_checks.tcl flow/scenes.tcl flow/feed.tcl
FINISH_SCRIPTS := flow/settings.tcl tools/layout.tcl flow/stage_checks.tcl flow/scenes.tcl flow/finish.tcl
VIEW_SCRIPTS := flow/settings.tcl tools/layout.tcl flow/stage_checks.tcl flow/views.tcl
VIEW_CORNERS := ss tt ff
VIEWS := $(FLOW)/views

.PHONY: cts route eco feed finish views

# STAGE KEYS
KEY_cts := $(FLOW)/3_place.odb $(SDC_FUNC) $(SDC_SHIFT) $(CTS_SCRIPTS)
KEY_route := $(FLOW)/4_cts.odb $(SDC_FUNC) $(SDC_SHIFT) $(ROUTE_SCRIPTS)
KEY_eco := $(FLOW)/5_route.odb $(SDC_FUNC) $(SDC_SHIFT) $(ECO_SCRIPTS)
KEY_feed := $(FLOW)/5_eco.odb $(SDC_FUNC) $(SDC_SHIFT) $(FEED_SCRIPTS)
KEY_finish := $(FLOW)/5_feed.odb $(SDC_FUNC) $(SDC_SHIFT) $(FINISH_SCRIPTS)
KEY_views := $(FLOW)/6_final.odb $(SDC_FUNC) $(SDC_SHIFT) $(VIEW_SCRIPTS)

$(FLOW)/keys/cts.key: $(FLOW)/3_place.odb
$(FLOW)/keys/route.key: $(FLOW)/4_cts.odb
$(FLOW)/keys/eco.key: $(FLOW)/5_route.odb
$(FLOW)/keys/feed.key: $(FLOW)/5_eco.odb
$(FLOW)/keys/finish.key: $(FLOW)/5_feed.odb
$(FLOW)/keys/views.key: $(FLOW)/6_final.odb

# CLOCK TREE
cts: $(FLOW)/4_cts.odb
$(FLOW)/4_cts.odb: $(FLOW)/keys/cts.key
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(FLOW)/4_cts.log

# ROUTING
route: $(FLOW)/5_route.odb
$(FLOW)/5_route.odb: $(FLOW)/keys/route.key
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(FLOW)/5_route.log

# ECO ON THE ROUTED DATABASE
# Two rounds, each on the extracted parasitics of the one before. The first reports what it leaves, the second stops
# on any slew, hold or setup miss, router marker or unbuffered port that its own mending leaves. Between them, cells
# with slack to spare take their RVT twin in place, which leaves the wires and the first round's SPEF as they are.
eco: $(FLOW)/5_eco.odb
$(FLOW)/5_eco.def: $(FLOW)/5_eco.odb
$(FLOW)/5_eco.odb: $(FLOW)/keys/eco.key
	$(LAYOUT) flow/eco_extract.tcl 2>&1 | tee $(FLOW)/5_route_extract.log
	ECO_INPUT=5_route ECO_OUTPUT=5_eco_1 $(LAYOUT) flow/eco.tcl 2>&1 | tee $(FLOW)/5_eco_1.log
	ECO_INPUT=5_eco_1 ECO_OUTPUT=5_eco_vt $(LAYOUT) flow/vt_recover.tcl 2>&1 | tee $(FLOW)/5_eco_vt.log
	ECO_INPUT=5_eco_vt ECO_OUTPUT=5_eco ECO_LAST=1 $(LAYOUT) flow/eco.tcl 2>&1 | tee $(FLOW)/5_eco.log

# EARLY MACRO CLOCK PINS
# Delay buffers for a macro clock pin that the ECO leaves ahead of the earliest register with its gate in RVT.
feed: $(FLOW)/5_feed.odb
$(FLOW)/5_feed.odb: $(FLOW)/keys/feed.key
	$(LAYOUT) flow/feed.tcl 2>&1 | tee $(FLOW)/5_feed.log

# FILL, FINAL DATABASE AND GDS
finish: $(FLOW)/6_final.gds
$(FLOW)/6_final.def $(FLOW)/6_final.odb: $(FLOW)/6_final.gds
$(FLOW)/6_final.gds: $(FLOW)/keys/finish.key
	$(LAYOUT) flow/finish.tcl 2>&1 | tee $(FLOW)/6_final.log

# HAND-OFF VIEWS
# Each corner's timing models are written in a session of their own.
views: $(VIEWS)/$(DESIGN_TOP).lef
$(VIEWS)/$(DESIGN_TOP).lef: $(FLOW)/keys/views.key
	@mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  log=$(VIEWS)/views_$$corner.log; \
	  VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	done
	@ls $(VIEWS)

# RELEASE 1.2 FLOORPLAN
# The block drops into release 1.2's place on the chip. Sign-off's frozen check compares ports, pins, pin order and
# outline with release 1.2's floorplan, which its own commit rebuilds. Its final DEF has the same 848 pins and outline.
RELEASE_1_2 := 73ef531
RELEASE_1_2_DIR := $(BUILD)/release_1_2
release-1.2-floorplan: $(RELEASE_1_2_DIR)/build/flow/2_floorplan.def
$(RELEASE_1_2_DIR)/build/flow/2_floorplan.def:
	rm -rf $(RELEASE_1_2_DIR) && mkdir -p $(RELEASE_1_2_DIR)
	git archive $(RELEASE_1_2) | tar -x -C $(RELEASE_1_2_DIR)
	$(MAKE) -C $(RELEASE_1_2_DIR) --no-print-directory floorplan > $(RELEASE_1_2_DIR).log 2>&1 || { tail -20 $(RELEASE_1_2_DIR).log; exit 1; }

# SIGN-OFF
# The own checks and the read-back of the views run even when the sign-off command fails, so that every figure comes
# out of one call.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
.PHONY: signoff release-1.2-floorplan
signoff: $(FLOW)/6_final.gds $(VIEWS)/$(DESIGN_TOP).lef $(FLOW)/6_final.png $(RELEASE_1_2_DIR)/build/flow/2_floorplan.def
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	exit $$status
