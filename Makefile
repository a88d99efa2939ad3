# THREADS
# Routing results depend on the thread count, which is pinned for each level
# and is part of every stage's input record. Eight for the tile, so that a
# tile stage and a sign-off run side by side on 15 cores. Fourteen for the
# top, whose stages run after the tile's and take most of a whole flow's
# time (the design-fault run's top at eight: route 53 min, drv 41, hold 40).
THREADS_tile := 8
THREADS_lane := 14

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STAGE := sh flow/stage.sh
OPENROAD_tile := openroad -exit -no_init -threads $(THREADS_tile)
OPENROAD_lane := openroad -exit -no_init -threads $(THREADS_lane)
RTL := rtl/mlse_pkg.sv $(filter-out rtl/mlse_pkg.sv,$(sort $(wildcard rtl/*.sv)))

LEVEL_tile := mlse_tile
LEVEL_lane := mlse_lane
SDC_tile := constraints/mlse_tile.sdc
SDC_lane := constraints/mlse_lane.sdc
CONFIG_tile := flow/config/asap7.tcl flow/config/mlse_tile.tcl
CONFIG_lane := flow/config/asap7.tcl flow/config/mlse_lane.tcl
STAGE_CONFIG_tile := $(CONFIG_tile) flow/config/mlse_tile_floorplan.tcl
STAGE_CONFIG_lane := $(CONFIG_lane) flow/config/mlse_lane_floorplan.tcl

# The top places the tile from its abstract and times it from its Liberty.
TILE_VIEWS := build/mlse_tile/mlse_tile.lef $(foreach corner,SS TT FF,build/mlse_tile/mlse_tile_$(corner).lib)
VIEWS_tile :=
VIEWS_lane := $(TILE_VIEWS)
CTS_SCRIPTS_tile := flow/clock_balance.tcl flow/clock_fanout.tcl
CTS_SCRIPTS_lane := flow/clock_balance.tcl flow/clock_trunk.tcl flow/long_nets.tcl
MACROS_tile :=
MACROS_lane := mlse_tile
GDS_tile :=
GDS_lane := build/mlse_tile/final.gds

.PHONY: all tile lane kit clean-tile clean-lane tile-views
.PHONY: $(foreach level,tile lane,$(foreach stage,synth floorplan pdn place cts grt route eco finish,$(level)-$(stage))) lane-drv lane-reroute lane-hold

all: lane

tile: tile-finish
lane: lane-finish

# KIT
# Gzipped Liberty is unpacked at run time, never kept in the repository.
KIT_ARCHIVES := $(wildcard $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_*_nldm_*.lib.gz))

kit: $(patsubst $(PLATFORM_DIR)/lib/NLDM/%.gz,build/kit/%,$(KIT_ARCHIVES))

build/kit/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< >$@.part
	mv $@.part $@

# SYNTHESIS
tile-synth lane-synth: %-synth: kit
	@$(STAGE) $(LEVEL_$*) synth build/$(LEVEL_$*)/synth.v \
	  flow/synth.tcl $(CONFIG_$*) $(RTL) -- \
	  env RTL_FILES="$(RTL)" yosys -c flow/synth.tcl
	@tclsh flow/vt_share.tcl build/$(LEVEL_$*)/synth.v | tee build/$(LEVEL_$*)/vt_share.txt

# FLOORPLAN
lane-floorplan: tile-views

tile-floorplan lane-floorplan: %-floorplan: %-synth
	@$(STAGE) $(LEVEL_$*) floorplan build/$(LEVEL_$*)/2_floorplan.odb \
	  flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl $(STAGE_CONFIG_$*) $(SDC_$*) \
	  build/$(LEVEL_$*)/synth.v $(VIEWS_$*) -- \
	  $(OPENROAD_$*) flow/floorplan.tcl

# POWER GRID
tile-pdn lane-pdn: %-pdn: %-floorplan
	@$(STAGE) $(LEVEL_$*) pdn build/$(LEVEL_$*)/3_pdn.odb \
	  flow/pdn.tcl $(STAGE_CONFIG_$*) build/$(LEVEL_$*)/2_floorplan.odb -- \
	  $(OPENROAD_$*) flow/pdn.tcl

# PLACEMENT
tile-place lane-place: %-place: %-pdn
	@$(STAGE) $(LEVEL_$*) place build/$(LEVEL_$*)/4_place.odb \
	  flow/place.tcl flow/scan_stitch.tcl $(STAGE_CONFIG_$*) $(SDC_$*) \
	  build/$(LEVEL_$*)/3_pdn.odb $(VIEWS_$*) -- \
	  $(OPENROAD_$*) flow/place.tcl

# CLOCK TREE
tile-cts lane-cts: %-cts: %-place
	@$(STAGE) $(LEVEL_$*) cts build/$(LEVEL_$*)/5_cts.odb \
	  flow/cts.tcl $(CTS_SCRIPTS_$*) flow/corners.tcl $(STAGE_CONFIG_$*) $(SDC_$*) build/$(LEVEL_$*)/4_place.odb $(VIEWS_$*) -- \
	  $(OPENROAD_$*) flow/cts.tcl

# GLOBAL ROUTE
tile-grt lane-grt: %-grt: %-cts
	@$(STAGE) $(LEVEL_$*) grt build/$(LEVEL_$*)/5_grt.odb \
	  flow/grt.tcl flow/corners.tcl $(STAGE_CONFIG_$*) $(SDC_$*) build/$(LEVEL_$*)/5_cts.odb $(VIEWS_$*) -- \
	  $(OPENROAD_$*) flow/grt.tcl

# DETAILED ROUTE
tile-route lane-route: %-route: %-grt
	@$(STAGE) $(LEVEL_$*) route build/$(LEVEL_$*)/6_route.odb \
	  flow/route.tcl flow/route_markers.tcl flow/eco_route.tcl flow/corners.tcl $(STAGE_CONFIG_$*) $(SDC_$*) build/$(LEVEL_$*)/5_grt.odb $(VIEWS_$*) -- \
	  $(OPENROAD_$*) flow/route.tcl

# SLEW REPAIR ON THE ROUTED TOP
# Relays on the spine nets whose routed loads read slow at SS, then a route
# of only the nets that they cut.
lane-drv: lane-route
	@$(STAGE) mlse_lane drv build/mlse_lane/6_drv.odb \
	  flow/drv_eco.tcl flow/eco_route.tcl flow/extract.tcl flow/corners.tcl $(STAGE_CONFIG_lane) $(SDC_lane) build/mlse_lane/6_route.odb $(VIEWS_lane) -- \
	  $(OPENROAD_lane) flow/drv_eco.tcl

# ROUTING REPAIR ON THE TOP
# The nets in the slew repair's last router report, and their neighbours,
# routed again with every other net held.
lane-reroute: lane-drv
	@$(STAGE) mlse_lane reroute build/mlse_lane/6_reroute.odb \
	  flow/reroute.tcl flow/reroute_nets.tcl flow/hold_nets.py $(STAGE_CONFIG_lane) \
	  build/mlse_lane/6_drv.odb build/mlse_lane/logs/drv_drc.rpt $(VIEWS_lane) -- \
	  $(OPENROAD_lane) flow/reroute.tcl

# ECO
# Counts the router's last violations and swaps threshold voltages on the
# routed database (the tile's from its route, the top's from its routing
# repair).
ECO_INPUT_tile := build/mlse_tile/6_route.odb
ECO_INPUT_lane := build/mlse_lane/6_reroute.odb
lane-eco: lane-reroute

tile-eco lane-eco: %-eco: %-route
	@$(STAGE) $(LEVEL_$*) eco build/$(LEVEL_$*)/6_eco.odb \
	  flow/eco.tcl flow/vt_swap.tcl flow/marker_repair.tcl flow/eco_route.tcl flow/corners.tcl \
	  $(STAGE_CONFIG_$*) $(SDC_$*) $(ECO_INPUT_$*) $(VIEWS_$*) -- \
	  $(OPENROAD_$*) flow/eco.tcl

# HOLD REPAIR ON THE ROUTED TOP
# Hold at FF on the routed layout's extraction, with buffers whose nets the
# router then routes around the wires of every other net.
lane-hold: lane-eco
	@$(STAGE) mlse_lane hold build/mlse_lane/6_hold.odb \
	  flow/eco_hold.tcl flow/eco_hold_route.tcl flow/eco_route.tcl flow/extract.tcl \
	  flow/corners.tcl $(STAGE_CONFIG_lane) $(SDC_lane) build/mlse_lane/6_eco.odb $(VIEWS_lane) -- \
	  $(OPENROAD_lane) flow/eco_hold.tcl

# FINISH
# Extraction, reports, the final database, netlist and DEF, then the GDS.
FINISH_INPUT_tile := build/mlse_tile/6_eco.odb
FINISH_INPUT_lane := build/mlse_lane/6_hold.odb
lane-finish: lane-hold

tile-finish lane-finish: %-finish: %-eco
	@$(STAGE) $(LEVEL_$*) finish build/$(LEVEL_$*)/final.odb \
	  flow/finish.tcl flow/corners.tcl $(STAGE_CONFIG_$*) $(SDC_$*) $(FINISH_INPUT_$*) $(VIEWS_$*) -- \
	  $(OPENROAD_$*) flow/finish.tcl
	@$(STAGE) $(LEVEL_$*) gds build/$(LEVEL_$*)/final.gds \
	  flow/gds.sh build/$(LEVEL_$*)/final.def $(GDS_$*) -- \
	  sh flow/gds.sh $(LEVEL_$*) $(MACROS_$*)

# TILE VIEWS
# From the routed tile with its extracted parasitics. One corner a session,
# since with several loaded every view gets the slow corner's
# clock-to-output.
TILE_VIEW_ODB := build/mlse_tile/final.odb

tile-views: tile-finish
	@for corner in SS TT FF; do \
	  $(STAGE) mlse_tile views_$$corner build/mlse_tile/mlse_tile_$$corner.lib \
	    flow/abstract.tcl $(CONFIG_tile) $(SDC_tile) $(TILE_VIEW_ODB) build/mlse_tile/final.spef -- \
	    env CORNER=$$corner STAGE=$(basename $(notdir $(TILE_VIEW_ODB))) $(OPENROAD_tile) flow/abstract.tcl || exit 1; \
	done

clean-tile:
	rm -rf build/mlse_tile

clean-lane:
	rm -rf build/mlse_lane

# CONTINUOUS INTEGRATION
# The function checks of both levels run beside the tile's flow through
# placement, the top's through synthesis and the top's placement on the
# placed tile's views, then the early sign-off of both levels and the
# project's own checks.
include flow/checks.mk
include tests/scan/scan.mk
include tests/equivalence/equivalence.mk
include flow/reports/reports.mk

CI_SIGNOFF := signoff run -j 5

.PHONY: ci ci-model ci-tile-function ci-lane-function ci-flow ci-early

ci-model:
	python3 -m pytest -q model

ci-tile-function:
	$(CI_SIGNOFF) signoff/mlse_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_tile_function

ci-lane-function:
	$(CI_SIGNOFF) signoff/mlse_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane_function

ci-flow: tile-place lane-synth ci-top-place

# TOP FLOORPLAN IN CI
# CI does not finish the tile, so the top's floorplan, power grid and
# placement are built in a folder of their own from views of the placed tile,
# whose outline and pins are fixed at its floorplan. The folder is laid out
# like the checkout, with links to the scripts, constraints and kit, so that
# the top's own rules run there unchanged, with the tile's slow corner alone.
# Nothing in it reaches the real top flow.
CI_TOP := build/ci_top
CI_TOP_VIEWS := build/mlse_tile/mlse_tile.lef build/mlse_tile/mlse_tile_SS.lib

.PHONY: ci-top-views ci-top-place

ci-top-views: tile-place
	@mkdir -p $(CI_TOP)/build/mlse_lane
	@ln -sfn $(CURDIR)/flow $(CI_TOP)/flow
	@ln -sfn $(CURDIR)/constraints $(CI_TOP)/constraints
	@ln -sfn $(CURDIR)/build/kit $(CI_TOP)/build/kit
	@$(STAGE) ci_top/build/mlse_tile views_SS $(CI_TOP)/build/mlse_tile/mlse_tile_SS.lib \
	  flow/abstract.tcl $(CONFIG_tile) $(SDC_tile) build/mlse_tile/4_place.odb -- \
	  env LEVEL=mlse_tile CORNER=SS STAGE=4_place VIEW_FOLDER=$(CI_TOP)/build/mlse_tile $(OPENROAD_tile) flow/abstract.tcl

ci-top-place: ci-top-views lane-synth
	@ln -sfn $(CURDIR)/build/mlse_lane/synth.v $(CI_TOP)/build/mlse_lane/synth.v
	$(MAKE) -C $(CI_TOP) -f $(CURDIR)/Makefile -I $(CURDIR) -o lane-synth -o tile-views \
	  lane-place VIEWS_lane="$(CI_TOP_VIEWS)"

ci-early: ci-flow
	$(CI_SIGNOFF) signoff/mlse_tile.toml --early build/mlse_tile/4_place.odb --out build/signoff/ci_tile_early
	$(CI_SIGNOFF) signoff/mlse_lane.toml --early build/mlse_lane/synth.v --out build/signoff/ci_lane_early

ci: ci-model
	$(MAKE) -j 3 ci-tile-function ci-lane-function ci-early
	$(MAKE) check-flow check-flow-fault check-floorplan check-floorplan-fault xcheck xcheck-fault \
	  power-up power-up-fault check-branch-metrics check-branch-metrics-fault check-mutants check-mutants-fault \
	  FLOORPLAN_LANE_DB=$(CI_TOP)/build/mlse_lane/4_place.odb

# SUPPLY BUMPS
# The feed points of the top's grid for sign-off, written from the grid and
# committed.
bumps: lane-pdn
	BUMPS_DB=build/mlse_lane/3_pdn.odb BUMPS_OUT=signoff/mlse_lane_bumps.toml \
	  openroad -exit -no_init flow/bumps.tcl

# SIGN-OFF
# Every level from a clean checkout to GDS, the tile's whole run first, since
# the top's run reads its verdict, then the project's own checks. It takes
# hours and runs outside CI. Each level's figures go to runs/signoff.csv, to
# be committed with the run's records.
SIGNOFF_RUN := signoff run -j 8 --record

.PHONY: bumps signoff signoff-tile signoff-lane own-checks handoff

signoff-tile: tile-views
	$(SIGNOFF_RUN) signoff/mlse_tile.toml --out build/signoff/mlse_tile

signoff-lane: lane-finish signoff-tile
	$(SIGNOFF_RUN) signoff/mlse_lane.toml --out build/signoff/mlse_lane

signoff: signoff-lane
	$(MAKE) own-checks

# The project's own checks on the final databases, each with its fault.
# Every check runs even after a miss, and the target fails at the end.
own-checks:
	@status=0; \
	$(MAKE) scan-flush || status=1; \
	$(MAKE) scan-flush-fault || status=1; \
	$(MAKE) -k -j 3 reports || status=1; \
	$(MAKE) -k -j 3 reports-fault || status=1; \
	$(MAKE) -k check-floorplan check-floorplan-fault xcheck xcheck-fault power-up power-up-fault handoff-fault || status=1; \
	exit $$status

# HAND-OFF VIEWS
# Both levels as integration takes them, each in a folder of its own with a
# manifest. Stage records and work files stay in HANDOFF_WORK, which
# flow/stage.sh names from build.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_MODES := func shift
OPENROAD_handoff := openroad -exit -no_init -threads 4
handoff_stage = $(STAGE) $(shell realpath -m --relative-to=build $(HANDOFF_WORK)/$(1))

.PHONY: handoff-lane-views handoff-sdc-tile handoff-sdc-lane handoff-fault

# The latency report's tables go to integration whatever its clock slew
# verdict, which the own checks judge and signoff/pending lists; a corner
# without its table stops the hand-off.
handoff: tile-views handoff-lane-views handoff-sdc-tile handoff-sdc-lane
	@rm -rf $(REPORTS)/clock_latency
	-@$(MAKE) -k report-latency
	@sh flow/handoff.sh $(HANDOFF) $(HANDOFF_WORK) $(REPORTS)/clock_latency $(HANDOFF_MODES)

# The lane's abstract and Liberty, written as the tile's are, with the tile's
# Liberty of the same corner as the timing of its instances.
handoff-lane-views: lane-finish
	@for corner in SS TT FF; do \
	  $(call handoff_stage,mlse_lane) views_$$corner $(HANDOFF_WORK)/mlse_lane/mlse_lane_$$corner.lib \
	    flow/abstract.tcl $(CONFIG_lane) $(SDC_lane) build/mlse_lane/final.odb build/mlse_lane/final.spef $(VIEWS_lane) -- \
	    env LEVEL=mlse_lane CORNER=$$corner VIEW_FOLDER=$(HANDOFF_WORK)/mlse_lane $(OPENROAD_handoff) flow/abstract.tcl || exit 1; \
	done

# Each sign-off mode's constraints, written back by the timer with the
# mode's case analysis.
handoff-sdc-tile handoff-sdc-lane: handoff-sdc-%: %-finish
	@for mode in $(HANDOFF_MODES); do \
	  $(call handoff_stage,$(LEVEL_$*)) sdc_$$mode $(HANDOFF_WORK)/$(LEVEL_$*)/$(LEVEL_$*)_$$mode.sdc \
	    flow/handoff.tcl flow/corners.tcl $(CONFIG_$*) $(SDC_$*) build/$(LEVEL_$*)/final.odb build/$(LEVEL_$*)/final.spef $(VIEWS_$*) -- \
	    env LEVEL=$(LEVEL_$*) SIGNOFF_MODE=$$mode HANDOFF_FOLDER=$(HANDOFF_WORK)/$(LEVEL_$*) $(OPENROAD_handoff) flow/handoff.tcl || exit 1; \
	done

# An empty lane Liberty must stop the hand-off before anything is copied.
HANDOFF_FAULT := $(HANDOFF)/fault

handoff-fault: handoff-lane-views handoff-sdc-tile handoff-sdc-lane
	@rm -rf $(HANDOFF_FAULT)
	@mkdir -p $(HANDOFF_FAULT)/work
	cp -r $(HANDOFF_WORK)/mlse_tile $(HANDOFF_WORK)/mlse_lane $(HANDOFF_FAULT)/work/
	: >$(HANDOFF_FAULT)/work/mlse_lane/mlse_lane_FF.lib
	@if sh flow/handoff.sh $(HANDOFF_FAULT) $(HANDOFF_FAULT)/work $(REPORTS)/clock_latency $(HANDOFF_MODES) \
	    >$(HANDOFF_FAULT)/handoff.log 2>&1; then \
	  echo "handoff-fault: the hand-off took an empty Liberty"; \
	  exit 1; \
	fi
	@grep -F 'mlse_lane_FF.lib is missing or empty' $(HANDOFF_FAULT)/handoff.log || { \
	  cat $(HANDOFF_FAULT)/handoff.log; \
	  echo "handoff-fault: no line for the empty Liberty"; \
	  exit 1; \
	}
	@if [ -e $(HANDOFF_FAULT)/mlse_lane ]; then \
	  echo "handoff-fault: a partial folder was left behind"; \
	  exit 1; \
	fi
	@echo "handoff-fault: the hand-off failed as expected"
