SHELL := /bin/bash
NUM_THREADS ?= 4
ROUTE_THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys
REGION_ENTRIES ?=

export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
OPENROAD_RUN = $(OPENROAD) -threads $(NUM_THREADS) -no_init -no_splash -exit
OPENROAD_ROUTE = $(OPENROAD) -threads $(ROUTE_THREADS) -no_init -no_splash -exit

LANE := build/sdd_lane
TOP := build/sdd_top
LANE_VIEWS := $(LANE)/views

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL := $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL := $(sort $(wildcard rtl/top/*.sv))
FLOW_LIB := flow/lib/kit.tcl flow/lib/stage.tcl
ROUTE_LIB := $(FLOW_LIB) flow/lib/route.tcl
SCAN_SCRIPTS := scripts/scan_stitch.tcl scripts/scan_lib.tcl
LANE_SDC := $(sort $(wildcard constraints/sdd_lane/*))
TOP_SDC := $(sort $(wildcard constraints/sdd_top/*))

# The top reads the lane as a black box with the ports of its RTL, so its
# netlist does not depend on whether the lane's views exist yet.
TOP_SYNTH_RTL := $(COMMON_RTL) $(TOP_RTL) $(LANE_RTL)

.PHONY: all lane top handoff-lane views-top handoff-top synth-lane floorplan-lane place-lane clock-lane groute-lane route-lane eco-lane \
        antenna-lane final-lane gds-lane views-lane synth-top floorplan-top place-top tree-top clock-top \
        groute-top route-top route-modes-top eco-top eco2-top final-top gds-top check-floorplan

all: lane top
lane: handoff-lane
top: handoff-top
MODES := func shift capture bist tap

# KIT FILES FOR THE LAYOUT
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_LYT := $(PLATFORM)/sg13g2.lyt
KIT_MAP := $(PLATFORM)/sg13g2.map
KIT_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef
KIT_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds
LANE_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
LANE_MACRO_LEFS := $(foreach macro,$(LANE_MACROS),$(SRAM)/lef/$(macro).lef)
LANE_MACRO_GDS := $(foreach macro,$(LANE_MACROS),$(SRAM)/gds/$(macro).gds)
# The SRAMs' bit-cell kit cells are empty in their GDS by design.
SRAM_EMPTY_CELLS := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# STAGES
# A stage runs again when the hash of its inputs (files, upstream hashes and
# settings) differs from the one that it left in BUILD/STAGE.hash.
# $(1) build folder, $(2) stage, $(3) output, $(4) inputs, $(5) settings, $(6) command
define stage
	@mkdir -p $(1)/logs
	@hash=$$(scripts/stage_hash.sh NUM_THREADS=$(NUM_THREADS) $(5) -- $(4)) || exit 1; \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(1)/$(2).hash 2>/dev/null)" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $(1)/$(2).hash; \
	  start=$$(date +%s); \
	  echo "$(1) $(2): running, log in $(1)/logs/$(2).log"; \
	  if $(6) > $(1)/logs/$(2).log 2>&1; then \
	    echo "$$hash" > $(1)/$(2).hash; \
	    echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s" | tee -a $(1)/logs/times.txt; \
	  else \
	    tail -n 20 $(1)/logs/$(2).log; \
	    echo "$(1) $(2): failed after $$(( $$(date +%s) - start )) s"; \
	    exit 1; \
	  fi; \
	fi
endef

# LANE
synth-lane:
	$(call stage,$(LANE),1_synth,$(LANE)/1_synth.v,\
	  $(COMMON_RTL) $(LANE_RTL) $(LANE_SDC) flow/synth.tcl flow/abc.script flow/sdd_lane/setup.tcl $(FLOW_LIB),,\
	  DESIGN=sdd_lane RTL_FILES="$(COMMON_RTL) $(LANE_RTL)" $(YOSYS) -c flow/synth.tcl)

floorplan-lane: synth-lane
	$(call stage,$(LANE),2_floorplan,$(LANE)/2_floorplan.odb,\
	  $(LANE)/1_synth.hash $(LANE_SDC) flow/sdd_lane/setup.tcl flow/sdd_lane/floorplan.tcl $(FLOW_LIB),,\
	  $(OPENROAD_RUN) flow/sdd_lane/floorplan.tcl)

place-lane: floorplan-lane
	$(call stage,$(LANE),3_place,$(LANE)/3_place.odb,\
	  $(LANE)/2_floorplan.hash $(LANE_SDC) flow/sdd_lane/setup.tcl flow/sdd_lane/place.tcl flow/lib/spares.tcl $(FLOW_LIB) $(SCAN_SCRIPTS),,\
	  $(OPENROAD_RUN) flow/sdd_lane/place.tcl)

clock-lane: place-lane
	$(call stage,$(LANE),4_clock,$(LANE)/4_clock.odb,\
	  $(LANE)/3_place.hash $(LANE_SDC) flow/sdd_lane/setup.tcl flow/sdd_lane/clock.tcl $(FLOW_LIB),,\
	  $(OPENROAD_RUN) flow/sdd_lane/clock.tcl)

groute-lane: clock-lane
	$(call stage,$(LANE),5_groute,$(LANE)/5_groute.odb,\
	  $(LANE)/4_clock.hash $(LANE_SDC) flow/sdd_lane/setup.tcl flow/sdd_lane/groute.tcl $(ROUTE_LIB),ROUTE_THREADS=$(ROUTE_THREADS),\
	  $(OPENROAD_ROUTE) flow/sdd_lane/groute.tcl)

route-lane: groute-lane
	$(call stage,$(LANE),5_route,$(LANE)/5_route.odb,\
	  $(LANE)/5_groute.hash flow/sdd_lane/setup.tcl flow/sdd_lane/route.tcl $(ROUTE_LIB),ROUTE_THREADS=$(ROUTE_THREADS),\
	  $(OPENROAD_ROUTE) flow/sdd_lane/route.tcl)

# Last repairs on the routed lane, against the parasitics that sign-off
# extracts
eco-lane: route-lane
	$(call stage,$(LANE),5_eco,$(LANE)/5_eco.odb,\
	  $(LANE)/5_route.hash $(LANE_SDC) flow/sdd_lane/setup.tcl flow/sdd_lane/eco.tcl flow/lib/eco.tcl $(ROUTE_LIB),ROUTE_THREADS=$(ROUTE_THREADS),\
	  $(OPENROAD_ROUTE) flow/sdd_lane/eco.tcl)

# The strict antenna check on the routed lane, and a diode beside each gate
# that it marks (flow/lib/strict_antenna.sh says why)
antenna-lane: eco-lane
	$(call stage,$(LANE),5_antenna,$(LANE)/5_antenna.odb,\
	  $(LANE)/5_eco.hash flow/sdd_lane/setup.tcl flow/lib/strict_antenna.sh flow/lib/strict_antenna.tcl \
	  scripts/check_antenna.sh scripts/stream_gds.py $(ROUTE_LIB),ROUTE_THREADS=$(ROUTE_THREADS),\
	  OPENROAD_ROUTE="$(OPENROAD_ROUTE)" KLAYOUT_PYTHON=$(KLAYOUT_PYTHON) THREADS=$(ROUTE_THREADS) \
	  flow/lib/strict_antenna.sh sdd_lane 5_eco flow/sdd_lane/setup.tcl -- $(KIT_LYT) $(KIT_MAP) \
	    --lef $(KIT_LEFS) $(LANE_MACRO_LEFS) --gds $(KIT_GDS) $(LANE_MACRO_GDS) --allow-empty '$(SRAM_EMPTY_CELLS)')

final-lane: antenna-lane
	$(call stage,$(LANE),final,$(LANE)/final.odb,\
	  $(LANE)/5_antenna.hash $(LANE_SDC) flow/sdd_lane/setup.tcl flow/sdd_lane/final.tcl $(ROUTE_LIB),,\
	  $(OPENROAD_RUN) flow/sdd_lane/final.tcl)

gds-lane: final-lane
	$(call stage,$(LANE),gds,$(LANE)/final.gds,\
	  $(LANE)/final.hash scripts/stream_gds.py,,\
	  $(KLAYOUT_PYTHON) scripts/stream_gds.py $(KIT_LYT) $(KIT_MAP) $(LANE)/final.def sdd_lane $(LANE)/final.gds \
	    --lef $(KIT_LEFS) $(LANE_MACRO_LEFS) --gds $(KIT_GDS) $(LANE_MACRO_GDS) --allow-empty '$(SRAM_EMPTY_CELLS)')

# The views come from the routed lane with its extracted parasitics, one
# session for each corner: with several corners loaded, a view takes the
# slow corner's clock-to-output.
views-lane: final-lane
	$(call stage,$(LANE),views,$(LANE_VIEWS)/sdd_lane.lef,\
	  $(LANE)/final.hash $(LANE_SDC) flow/sdd_lane/setup.tcl scripts/write_views.tcl scripts/pin_antenna.tcl $(FLOW_LIB),\
	  SOURCE=final,\
	  for corner in slow typ fast; do \
	    CORNER=$$corner SOURCE=final $(OPENROAD_RUN) scripts/write_views.tcl || exit 1; done)

# Hand-off: layout, netlist, parasitics, views and each mode's constraints
handoff-lane: views-lane gds-lane
	$(call stage,$(LANE),handoff,$(LANE)/handoff/func.sdc,\
	  $(LANE)/views.hash $(LANE)/gds.hash $(LANE_SDC) scripts/write_mode_sdc.tcl,,\
	  for mode in $(MODES); do LEVEL=sdd_lane MODE=$$mode $(OPENROAD_RUN) scripts/write_mode_sdc.tcl || exit 1; done \
	  && cp $(LANE)/final.gds $(LANE)/final.v $(LANE)/final.spef $(LANE)/final_*.spef $(LANE)/final.odb $(LANE_VIEWS)/* $(LANE)/handoff/)

# CHECK_DB names another lane database to hold to the same targets.
check-floorplan: place-lane
	CHECK_DB=$(CHECK_DB) $(OPENROAD_RUN) scripts/floorplan_check.tcl

# TOP
synth-top:
	$(call stage,$(TOP),1_synth,$(TOP)/1_synth.v,\
	  $(TOP_SYNTH_RTL) $(TOP_SDC) flow/synth.tcl flow/abc.script flow/sdd_top/setup.tcl $(FLOW_LIB),\
	  REGION_ENTRIES=$(REGION_ENTRIES),\
	  DESIGN=sdd_top RTL_FILES="$(TOP_SYNTH_RTL)" \
	  REGION_ENTRIES=$(REGION_ENTRIES) $(YOSYS) -c flow/synth.tcl)

floorplan-top: synth-top views-lane
	$(call stage,$(TOP),2_floorplan,$(TOP)/2_floorplan.odb,\
	  $(TOP)/1_synth.hash $(LANE)/views.hash $(TOP_SDC) flow/sdd_top/setup.tcl flow/sdd_top/floorplan.tcl $(FLOW_LIB) $(SCAN_SCRIPTS),,\
	  $(OPENROAD_RUN) flow/sdd_top/floorplan.tcl)

place-top: floorplan-top
	$(call stage,$(TOP),3_place,$(TOP)/3_place.odb,\
	  $(TOP)/2_floorplan.hash $(LANE)/views.hash $(TOP_SDC) flow/sdd_top/setup.tcl flow/sdd_top/place.tcl flow/sdd_top/test_trees.tcl flow/lib/spares.tcl $(FLOW_LIB) $(SCAN_SCRIPTS),,\
	  $(OPENROAD_RUN) flow/sdd_top/place.tcl)

tree-top: place-top
	$(call stage,$(TOP),4_1_tree,$(TOP)/4_1_tree.odb,\
	  $(TOP)/3_place.hash $(LANE)/views.hash $(TOP_SDC) flow/sdd_top/setup.tcl flow/sdd_top/clock.tcl flow/sdd_top/clock_measure.tcl flow/sdd_top/test_trees.tcl flow/sdd_top/port_skew.tcl $(ROUTE_LIB),,\
	  $(OPENROAD_RUN) flow/sdd_top/clock.tcl)

clock-top: tree-top
	$(call stage,$(TOP),4_clock,$(TOP)/4_clock.odb,\
	  $(TOP)/4_1_tree.hash $(TOP_SDC) flow/sdd_top/setup.tcl flow/sdd_top/clock_repair.tcl $(ROUTE_LIB),,\
	  $(OPENROAD_RUN) flow/sdd_top/clock_repair.tcl)

groute-top: clock-top
	$(call stage,$(TOP),5_groute,$(TOP)/5_groute.odb,\
	  $(TOP)/4_clock.hash $(TOP_SDC) flow/sdd_top/setup.tcl flow/sdd_top/groute.tcl flow/sdd_top/lane_diodes.tcl $(ROUTE_LIB),ROUTE_THREADS=$(ROUTE_THREADS),\
	  $(OPENROAD_ROUTE) flow/sdd_top/groute.tcl)

route-top: groute-top
	$(call stage,$(TOP),5_route,$(TOP)/5_route.odb,\
	  $(TOP)/5_groute.hash flow/sdd_top/setup.tcl flow/sdd_top/route.tcl flow/sdd_top/antenna.tcl $(ROUTE_LIB),ROUTE_THREADS=$(ROUTE_THREADS),\
	  $(OPENROAD_ROUTE) flow/sdd_top/route.tcl)

# Every mode timed on the routed top before the ECO, one session a mode
route-modes-top: route-top
	$(call stage,$(TOP),5_route_modes,$(TOP)/reports/5_route.modes.txt,\
	  $(TOP)/5_route.hash $(LANE)/views.hash $(TOP_SDC) flow/sdd_top/setup.tcl flow/sdd_top/clock_measure.tcl flow/lib/mode_timing.tcl flow/lib/mode_timing.sh $(FLOW_LIB),,\
	  flow/lib/mode_timing.sh sdd_top 5_route $(OPENROAD) $(MODES))

# The lanes' clock pins balanced and the last repairs, on the routed top
# against the parasitics that sign-off extracts
eco-top: route-modes-top
	$(call stage,$(TOP),5_eco,$(TOP)/5_eco.odb,\
	  $(TOP)/5_route.hash $(LANE)/views.hash $(TOP_SDC) flow/sdd_top/setup.tcl flow/sdd_top/eco.tcl flow/sdd_top/port_skew.tcl flow/sdd_top/antenna.tcl flow/sdd_top/test_trees.tcl flow/lib/eco.tcl $(ROUTE_LIB),ROUTE_THREADS=$(ROUTE_THREADS),\
	  $(OPENROAD_ROUTE) flow/sdd_top/eco.tcl)

# The second round, in a session of its own: the first round's routed
# database extracted again and repaired on those wires
eco2-top: eco-top
	$(call stage,$(TOP),5_eco2,$(TOP)/5_eco2.odb,\
	  $(TOP)/5_eco.hash $(LANE)/views.hash $(TOP_SDC) flow/sdd_top/setup.tcl flow/sdd_top/eco.tcl flow/sdd_top/eco2.tcl flow/sdd_top/port_skew.tcl flow/sdd_top/antenna.tcl flow/sdd_top/test_trees.tcl flow/lib/eco.tcl $(ROUTE_LIB),ROUTE_THREADS=$(ROUTE_THREADS),\
	  $(OPENROAD_ROUTE) flow/sdd_top/eco2.tcl)

final-top: eco2-top
	$(call stage,$(TOP),final,$(TOP)/final.odb,\
	  $(TOP)/5_eco2.hash $(TOP_SDC) flow/sdd_top/setup.tcl flow/sdd_top/final.tcl $(ROUTE_LIB),,\
	  $(OPENROAD_RUN) flow/sdd_top/final.tcl)

# The lanes go in as their own layout, which stream_gds reads like a cell's.
gds-top: final-top gds-lane
	$(call stage,$(TOP),gds,$(TOP)/final.gds,\
	  $(TOP)/final.hash $(LANE)/gds.hash scripts/stream_gds.py,,\
	  $(KLAYOUT_PYTHON) scripts/stream_gds.py $(KIT_LYT) $(KIT_MAP) $(TOP)/final.def sdd_top $(TOP)/final.gds \
	    --lef $(KIT_LEFS) $(LANE_VIEWS)/sdd_lane.lef --gds $(KIT_GDS) $(LANE)/final.gds --allow-empty '$(SRAM_EMPTY_CELLS)')

# SIGN-OFF
# Both levels rebuilt to their GDS and views, then the whole sign-off of each
# and the project's own checks on the final netlists. The lane's sign-off
# runs beside the top's flow, and the own checks beside the top's sign-off;
# every part runs to its end, and the summary fails if any part failed. The
# start clears every part's status and log, so a level that fails to build
# leaves no verdict, and the summary takes none older than the start.
.PHONY: signoff signoff-lane signoff-top signoff-own
signoff:
	scripts/signoff_all.sh start
	$(MAKE) -k -j3 signoff-lane signoff-top signoff-own; built=$$?; \
	SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff_all.sh summary; summary=$$?; \
	[ $$built -eq 0 ] && [ $$summary -eq 0 ]

signoff-lane: lane
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff_all.sh lane

signoff-top: top
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff_all.sh top

signoff-own: lane top
	scripts/signoff_all.sh own

# TOP VIEWS AND HAND-OFF
views-top: final-top
	$(call stage,$(TOP),views,$(TOP)/views/sdd_top.lef,\
	  $(TOP)/final.hash $(LANE)/views.hash $(TOP_SDC) flow/sdd_top/setup.tcl scripts/write_views.tcl scripts/pin_antenna.tcl $(FLOW_LIB),\
	  SOURCE=final,\
	  for corner in slow typ fast; do \
	    LEVEL=sdd_top CORNER=$$corner SOURCE=final $(OPENROAD_RUN) scripts/write_views.tcl || exit 1; done)

handoff-top: views-top gds-top
	$(call stage,$(TOP),handoff,$(TOP)/handoff/func.sdc,\
	  $(TOP)/views.hash $(TOP)/gds.hash $(TOP_SDC) scripts/write_mode_sdc.tcl,,\
	  for mode in $(MODES); do LEVEL=sdd_top MODE=$$mode $(OPENROAD_RUN) scripts/write_mode_sdc.tcl || exit 1; done \
	  && cp $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef $(TOP)/final_*.spef $(TOP)/final.odb $(TOP)/views/* $(TOP)/handoff/)

# CI
# The checks of every landing: lock, design and bench with mutants at both
# levels, the lane through global placement with its chains, the floorplan
# and scan targets on that database, and the early constraint runs. The
# timing-driven global placement already buffers the netlist (about 7% of
# cell area), so its utilization is judged as it stands.
CI := build/ci
SIGNOFF_JOBS ?= 4

.PHONY: ci ci-function ci-unit ci-lane ci-early
ci: ci-function ci-unit ci-lane ci-early ci-antenna

# The strict antenna check on its own small layouts: it must fail on both
# bad ones and pass on the good one.
.PHONY: ci-antenna
ci-antenna:
	scripts/check_antenna.sh --self-test

# The unit benches of both levels, each against its broken copies, and the
# tile engine against the reference model
ci-unit:
	@mkdir -p $(CI)
	bash tests/unit/top/run.sh > $(CI)/unit_top.log 2>&1 & top=$$!; \
	python3 tests/unit/engine/run_engine.py --build $(CI)/engine > $(CI)/unit_engine.log 2>&1 & engine=$$!; \
	bash tests/unit/lane/run.sh > $(CI)/unit_lane.log 2>&1; lane=$$?; \
	wait $$top; top=$$?; wait $$engine; engine=$$?; \
	tail -n 3 $(CI)/unit_top.log $(CI)/unit_lane.log; grep -E "PASS|FAIL" $(CI)/unit_engine.log | tail -n 4; \
	[ $$top -eq 0 ] && [ $$lane -eq 0 ] && [ $$engine -eq 0 ]

ci-function:
	signoff run signoff/sdd_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/sdd_top_function
	signoff run signoff/sdd_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI)/sdd_lane_function

ci-lane: floorplan-lane
	@mkdir -p $(CI)
	$(OPENROAD_RUN) scripts/check_global_place.tcl 2>&1 | tee $(CI)/global_place.log; exit $${PIPESTATUS[0]}
	CHECK_DB=$(LANE)/ci_global_place.odb \
	  $(OPENROAD_RUN) scripts/floorplan_check.tcl 2>&1 | tee $(CI)/floorplan_check.log; exit $${PIPESTATUS[0]}

ci-early: ci-lane synth-top
	signoff run signoff/sdd_lane.toml --early $(LANE)/ci_global_place.odb -j $(SIGNOFF_JOBS) --out $(CI)/sdd_lane_early
	signoff run signoff/sdd_top.toml --early $(TOP)/synth.v -j $(SIGNOFF_JOBS) --out $(CI)/sdd_top_early
