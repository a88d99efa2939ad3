REPORTS := build/reports
REPORT_STA := sta -no_init -no_splash -threads 1 -exit
REPORT_OPENROAD := openroad -exit -no_init -no_splash -threads 1

# INPUTS
# The routed views by default. A SPEF given as none fails the run, which
# still reports, for a netlist that has no parasitics yet.
REPORT_TILE_NETLIST ?= build/mlse_tile/final.v
REPORT_LANE_NETLIST ?= build/mlse_lane/final.v
REPORT_TILE_SPEF_SS ?= build/mlse_tile/final.spef
REPORT_TILE_SPEF_TT ?= build/mlse_tile/final.spef
REPORT_TILE_SPEF_FF ?= build/mlse_tile/final.spef
REPORT_LANE_SPEF_SS ?= build/mlse_lane/final.spef
REPORT_LANE_SPEF_TT ?= build/mlse_lane/final.spef
REPORT_LANE_SPEF_FF ?= build/mlse_lane/final.spef
REPORT_LANE_SDC ?= constraints/mlse_lane.sdc
REPORT_TILE_ODB ?= build/mlse_tile/final.odb
REPORT_TILE_FLOORPLAN_ODB ?= build/mlse_tile/2_floorplan.odb
REPORT_LANE_ODB ?= build/mlse_lane/final.odb

# Every session reads one corner, on one thread. make -j 3 runs three at once.
report_corner = $(word 1,$(subst -, ,$(1)))
report_inputs = TILE_NETLIST=$(REPORT_TILE_NETLIST) LANE_NETLIST=$(REPORT_LANE_NETLIST) \
  TILE_SPEF=$(REPORT_TILE_SPEF_$(1)) LANE_SPEF=$(REPORT_LANE_SPEF_$(1))
REPORT_TIMING_SESSIONS := SS-func SS-shift FF-func FF-shift
REPORT_LATENCY_CORNERS := SS TT FF

.PHONY: reports report-timing report-latency report-layout report-views
.PHONY: reports-fault report-timing-fault report-slew-fault report-annotation-fault report-scan-hop-fault report-scan-enable-fault
.PHONY: report-latency-fault report-layout-fault
.PHONY: $(addprefix report-timing-,$(REPORT_TIMING_SESSIONS)) $(addprefix report-latency-,$(REPORT_LATENCY_CORNERS))

reports: report-timing report-latency report-layout
reports-fault: report-timing-fault report-slew-fault report-annotation-fault report-scan-hop-fault report-scan-enable-fault \
  report-latency-fault report-layout-fault

# FLAT TIMING
# Setup at SS and hold at FF, in the functional and the shift mode. The shift
# sessions also require the scan input of every scan flop, and the SE pin of
# every scan flop and clock gate, to be timed.
report-timing: $(addprefix report-timing-,$(REPORT_TIMING_SESSIONS))

$(addprefix report-timing-,$(REPORT_TIMING_SESSIONS)): report-timing-%:
	@mkdir -p $(REPORTS)/timing
	@env CORNER=$(call report_corner,$*) SIGNOFF_MODE=$(word 2,$(subst -, ,$*)) LANE_SDC=$(REPORT_LANE_SDC) \
	  $(call report_inputs,$(call report_corner,$*)) \
	  $(REPORT_STA) flow/reports/flat_timing.tcl >$(REPORTS)/timing/$*.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|PASS|Error|worst (setup|hold)|pins over|crossing|tile-to|top-to|scan hops|scan enable|  worst SE|  (top|tiles): SE)' $(REPORTS)/timing/$*.log || tail -n 20 $(REPORTS)/timing/$*.log; \
	exit $$status

# CLOCK LATENCY
# One table a corner, $(REPORTS)/clock_latency/SS.txt, TT.txt and FF.txt,
# with the session's log beside it. The tile's own constraints give its
# clock pin's driver model and its port registers.
REPORT_TILE_SDC ?= constraints/mlse_tile.sdc

report-latency: $(addprefix report-latency-,$(REPORT_LATENCY_CORNERS))

$(addprefix report-latency-,$(REPORT_LATENCY_CORNERS)): report-latency-%:
	@mkdir -p $(REPORTS)/clock_latency
	@rm -f $(REPORTS)/clock_latency/$*.txt
	@env CORNER=$* SIGNOFF_MODE=func LANE_SDC=$(REPORT_LANE_SDC) TILE_SDC=$(REPORT_TILE_SDC) \
	  LATENCY_TABLE=$(REPORTS)/clock_latency/$*.txt $(call report_inputs,$*) \
	  $(REPORT_STA) flow/reports/clock_latency.tcl >$(REPORTS)/clock_latency/$*.log 2>&1; \
	status=$$?; \
	sed -n '/^kind .* figure /,/^table: /p' $(REPORTS)/clock_latency/$*.log; \
	grep -E '^(FAIL|PASS|Error)' $(REPORTS)/clock_latency/$*.log || tail -n 20 $(REPORTS)/clock_latency/$*.log; \
	exit $$status

# LAYOUT FIGURES
report-layout:
	@mkdir -p $(REPORTS)
	@env TILE_NETLIST=$(REPORT_TILE_NETLIST) LANE_NETLIST=$(REPORT_LANE_NETLIST) TILE_ODB=$(REPORT_TILE_ODB) \
	  TILE_FLOORPLAN_ODB=$(REPORT_TILE_FLOORPLAN_ODB) LANE_ODB=$(REPORT_LANE_ODB) \
	  $(REPORT_OPENROAD) flow/reports/layout_figures.tcl >$(REPORTS)/layout_figures.log 2>&1; \
	status=$$?; \
	sed -n '/^figure/,$$p' $(REPORTS)/layout_figures.log | grep . || tail -n 20 $(REPORTS)/layout_figures.log; \
	exit $$status

# ESTIMATED VIEWS
# Netlists and placement parasitics of an earlier stage of both levels, for
# the reports before routing: make report-views REPORT_VIEW_STAGE=5_cts, then
# REPORT_TILE_NETLIST=build/reports/views/5_cts/mlse_tile.v and so on.
REPORT_VIEW_STAGE ?= 4_place

report-views:
	@mkdir -p $(REPORTS)/views/$(REPORT_VIEW_STAGE)
	@for level in mlse_tile mlse_lane; do \
	  if [ ! -f build/$$level/$(REPORT_VIEW_STAGE).odb ]; then \
	    echo "report-views: build/$$level/$(REPORT_VIEW_STAGE).odb missing"; \
	    exit 1; \
	  fi; \
	  echo "LEVEL=$$level STAGE=$(REPORT_VIEW_STAGE) $(REPORT_OPENROAD) flow/reports/estimated_views.tcl"; \
	  LEVEL=$$level STAGE=$(REPORT_VIEW_STAGE) $(REPORT_OPENROAD) flow/reports/estimated_views.tcl \
	    >$(REPORTS)/views/$(REPORT_VIEW_STAGE)/$$level.log 2>&1 || { \
	    tail -n 20 $(REPORTS)/views/$(REPORT_VIEW_STAGE)/$$level.log; exit 1; }; \
	done

# FAULTS
REPORT_FAULTS := $(REPORTS)/faults

# A lane clock of 700 ps instead of 1 ns must fail setup.
report-timing-fault:
	@mkdir -p $(REPORT_FAULTS)
	sed 's/? 10000 : 1000}/? 10000 : 700}/' $(REPORT_LANE_SDC) >$(REPORT_FAULTS)/mlse_lane_700ps.sdc
	@if cmp -s $(REPORT_LANE_SDC) $(REPORT_FAULTS)/mlse_lane_700ps.sdc; then \
	  echo "report-timing-fault: the lane clock period was not found in $(REPORT_LANE_SDC)"; \
	  exit 1; \
	fi
	@if env CORNER=SS SIGNOFF_MODE=func LANE_SDC=$(REPORT_FAULTS)/mlse_lane_700ps.sdc $(call report_inputs,SS) \
	    $(REPORT_STA) flow/reports/flat_timing.tcl >$(REPORT_FAULTS)/timing.log 2>&1; then \
	  echo "report-timing-fault: the check passed a 700 ps lane clock"; \
	  exit 1; \
	fi
	@grep -E '^FAIL setup at SS in the func mode: worst slack -' $(REPORT_FAULTS)/timing.log || { \
	  tail -n 20 $(REPORT_FAULTS)/timing.log; \
	  echo "report-timing-fault: no FAIL line for negative setup slack"; \
	  exit 1; \
	}
	@echo "report-timing-fault: the check failed as expected"

# A slew limit of 100 ps on every pin must fail the slew check, with the
# tiles' own cells among the pins over it.
report-slew-fault:
	@mkdir -p $(REPORT_FAULTS)
	@if env CORNER=SS SIGNOFF_MODE=func LANE_SDC=$(REPORT_LANE_SDC) EXTRA_SDC=tests/cases/faults/slew_limit_100ps.sdc \
	    $(call report_inputs,SS) \
	    $(REPORT_STA) flow/reports/flat_timing.tcl >$(REPORT_FAULTS)/slew.log 2>&1; then \
	  echo "report-slew-fault: the check passed a 100 ps slew limit"; \
	  exit 1; \
	fi
	@grep -E '^FAIL max slew at SS: [0-9]+ pins over their limit' $(REPORT_FAULTS)/slew.log || { \
	  tail -n 20 $(REPORT_FAULTS)/slew.log; \
	  echo "report-slew-fault: no FAIL line for the slew"; \
	  exit 1; \
	}
	@grep -qE '^  gen_tile\[[0-9]+\]\.u_tile/' $(REPORT_FAULTS)/slew.log || { \
	  echo "report-slew-fault: no tile pin among the slowest"; \
	  exit 1; \
	}
	@echo "report-slew-fault: the check failed as expected"

# A top SPEF without the parasitics of one loaded net must fail the
# annotation check: only drivers with no load at all may go unannotated.
# The net taken out is the one that feeds the first ADC input's buffer.
report-annotation-fault:
	@mkdir -p $(REPORT_FAULTS)
	awk '/^\*[0-9]+ / && $$2 == "adc_data[0]" { key = $$1 } \
	  /^\*D_NET / { skip = ($$2 == key || $$2 == "adc_data[0]") } !skip { print } /^\*END/ { skip = 0 }' \
	  $(REPORT_LANE_SPEF_SS) >$(REPORT_FAULTS)/mlse_lane_one_net_dropped.spef
	@if cmp -s $(REPORT_LANE_SPEF_SS) $(REPORT_FAULTS)/mlse_lane_one_net_dropped.spef; then \
	  echo "report-annotation-fault: the net adc_data[0] was not found in $(REPORT_LANE_SPEF_SS)"; \
	  exit 1; \
	fi
	@if env CORNER=SS SIGNOFF_MODE=func LANE_SDC=$(REPORT_LANE_SDC) TILE_NETLIST=$(REPORT_TILE_NETLIST) LANE_NETLIST=$(REPORT_LANE_NETLIST) \
	    TILE_SPEF=$(REPORT_TILE_SPEF_SS) LANE_SPEF=$(REPORT_FAULTS)/mlse_lane_one_net_dropped.spef \
	    $(REPORT_STA) flow/reports/flat_timing.tcl >$(REPORT_FAULTS)/annotation.log 2>&1; then \
	  echo "report-annotation-fault: the check passed a SPEF without a loaded net"; \
	  exit 1; \
	fi
	@grep -E '^FAIL annotation: [1-9][0-9]* drivers without parasitics outside the list' $(REPORT_FAULTS)/annotation.log || { \
	  tail -n 20 $(REPORT_FAULTS)/annotation.log; \
	  echo "report-annotation-fault: no FAIL line for the annotation"; \
	  exit 1; \
	}
	@echo "report-annotation-fault: the check failed as expected"

# A hold exception on one scan input must leave that chain hop untimed and
# fail the shift session at FF. The hop is the first scan flop of the tile
# netlist, in tile 5.
report-scan-hop-fault:
	@mkdir -p $(REPORT_FAULTS)
	awk '$$1 ~ /^SDFH/ { name = $$2; sub(/^\\/, "", name); gsub(/[][]/, "\\\\&", name); \
	  printf "set_false_path -hold -to [get_pins {gen_tile\\[5\\].u_tile/%s/SI}]\n", name; exit }' \
	  $(REPORT_TILE_NETLIST) >$(REPORT_FAULTS)/scan_hop_false_path.sdc
	@grep -q set_false_path $(REPORT_FAULTS)/scan_hop_false_path.sdc || { \
	  echo "report-scan-hop-fault: no scan flop found in $(REPORT_TILE_NETLIST)"; \
	  exit 1; \
	}
	@if env CORNER=FF SIGNOFF_MODE=shift LANE_SDC=$(REPORT_LANE_SDC) EXTRA_SDC=$(REPORT_FAULTS)/scan_hop_false_path.sdc \
	    $(call report_inputs,FF) \
	    $(REPORT_STA) flow/reports/flat_timing.tcl >$(REPORT_FAULTS)/scan_hop.log 2>&1; then \
	  echo "report-scan-hop-fault: the check passed an untimed scan hop"; \
	  exit 1; \
	fi
	@grep -E '^FAIL scan hops: 1 of [0-9]+ scan inputs untimed for hold at FF' $(REPORT_FAULTS)/scan_hop.log || { \
	  tail -n 20 $(REPORT_FAULTS)/scan_hop.log; \
	  echo "report-scan-hop-fault: no FAIL line for one untimed scan hop"; \
	  exit 1; \
	}
	@grep -qE '^  gen_tile\[5\]\.u_tile/.*/SI$$' $(REPORT_FAULTS)/scan_hop.log || { \
	  echo "report-scan-hop-fault: the untimed hop is not the one in tile 5"; \
	  exit 1; \
	}
	@echo "report-scan-hop-fault: the check failed as expected"

# A setup exception on the SE pin of one clock gate must leave that pin
# untimed and fail the shift session at SS. The gate is the first one of the
# tile netlist, in tile 5.
report-scan-enable-fault:
	@mkdir -p $(REPORT_FAULTS)
	awk '$$1 ~ /^ICGx1/ { name = $$2; sub(/^\\/, "", name); gsub(/[][]/, "\\\\&", name); \
	  printf "set_false_path -setup -to [get_pins {gen_tile\\[5\\].u_tile/%s/SE}]\n", name; exit }' \
	  $(REPORT_TILE_NETLIST) >$(REPORT_FAULTS)/scan_enable_false_path.sdc
	@grep -q set_false_path $(REPORT_FAULTS)/scan_enable_false_path.sdc || { \
	  echo "report-scan-enable-fault: no clock gate found in $(REPORT_TILE_NETLIST)"; \
	  exit 1; \
	}
	@if env CORNER=SS SIGNOFF_MODE=shift LANE_SDC=$(REPORT_LANE_SDC) EXTRA_SDC=$(REPORT_FAULTS)/scan_enable_false_path.sdc \
	    $(call report_inputs,SS) \
	    $(REPORT_STA) flow/reports/flat_timing.tcl >$(REPORT_FAULTS)/scan_enable.log 2>&1; then \
	  echo "report-scan-enable-fault: the check passed an untimed SE pin"; \
	  exit 1; \
	fi
	@grep -E '^FAIL scan enable: 1 of [0-9]+ SE pins untimed for setup at SS' $(REPORT_FAULTS)/scan_enable.log || { \
	  tail -n 20 $(REPORT_FAULTS)/scan_enable.log; \
	  echo "report-scan-enable-fault: no FAIL line for one untimed SE pin"; \
	  exit 1; \
	}
	@grep -qE '^  gen_tile\[5\]\.u_tile/.*/SE$$' $(REPORT_FAULTS)/scan_enable.log || { \
	  echo "report-scan-enable-fault: the untimed SE pin is not the one in tile 5"; \
	  exit 1; \
	}
	@echo "report-scan-enable-fault: the check failed as expected"

# One tile's clock pin 150 ps late must break the skew at SS. The table
# must show that pin late, or the fault did not go in.
report-latency-fault:
	@mkdir -p $(REPORT_FAULTS)
	@rm -f $(REPORT_FAULTS)/clock_latency_SS.txt
	@if env CORNER=SS SIGNOFF_MODE=func LANE_SDC=$(REPORT_LANE_SDC) TILE_SDC=$(REPORT_TILE_SDC) \
	    EXTRA_SDC=tests/cases/faults/tile_clock_pin_late.sdc LATENCY_TABLE=$(REPORT_FAULTS)/clock_latency_SS.txt \
	    $(call report_inputs,SS) \
	    $(REPORT_STA) flow/reports/clock_latency.tcl >$(REPORT_FAULTS)/clock_latency.log 2>&1; then \
	  echo "report-latency-fault: the check passed a tile clock pin 150 ps late"; \
	  exit 1; \
	fi
	@grep -E '^FAIL lane_clk skew' $(REPORT_FAULTS)/clock_latency.log || { \
	  tail -n 20 $(REPORT_FAULTS)/clock_latency.log; \
	  echo "report-latency-fault: no FAIL line for the skew"; \
	  exit 1; \
	}
	@test -f $(REPORT_FAULTS)/clock_latency_SS.txt || { echo "report-latency-fault: no table written"; exit 1; }
	@awk '$$1 == "tile_pin" && $$3 == "lane_clk" { pin[$$4] = $$6 } \
	  END { late = pin["gen_tile[5].u_tile/lane_clk"]; early = late; \
	        for (tile in pin) if (tile != "gen_tile[5].u_tile/lane_clk" && pin[tile] < early) early = pin[tile]; \
	        printf "tile 5 clock pin %.1f ps, earliest other tile %.1f ps\n", late, early; exit (late - early < 100) }' \
	  $(REPORT_FAULTS)/clock_latency_SS.txt || { echo "report-latency-fault: tile 5's clock pin is not late"; exit 1; }
	@echo "report-latency-fault: the check failed as expected"

# A tile moved to open a 14 um channel must fail.
report-layout-fault:
	@mkdir -p $(REPORT_FAULTS)
	@rm -f $(REPORT_FAULTS)/mlse_lane_wide_channel.odb
	LANE_ODB=$(REPORT_LANE_ODB) FAULT_ODB=$(REPORT_FAULTS)/mlse_lane_wide_channel.odb \
	  $(REPORT_OPENROAD) tests/cases/faults/lane_wide_channel.tcl >$(REPORT_FAULTS)/wide_channel.log 2>&1 || { \
	  tail -n 20 $(REPORT_FAULTS)/wide_channel.log; exit 1; }
	@if env TILE_NETLIST=$(REPORT_TILE_NETLIST) LANE_NETLIST=$(REPORT_LANE_NETLIST) TILE_ODB=$(REPORT_TILE_ODB) \
	    TILE_FLOORPLAN_ODB=$(REPORT_TILE_FLOORPLAN_ODB) LANE_ODB=$(REPORT_FAULTS)/mlse_lane_wide_channel.odb \
	    $(REPORT_OPENROAD) flow/reports/layout_figures.tcl >$(REPORT_FAULTS)/layout_figures.log 2>&1; then \
	  echo "report-layout-fault: the check passed a 14 um channel"; \
	  exit 1; \
	fi
	@grep -E '^widest channel between tiles +mlse_lane +14\.000 um .*MISS$$' $(REPORT_FAULTS)/layout_figures.log || { \
	  tail -n 20 $(REPORT_FAULTS)/layout_figures.log; \
	  echo "report-layout-fault: no MISS line for a 14 um channel"; \
	  exit 1; \
	}
	@echo "report-layout-fault: the check failed as expected"
