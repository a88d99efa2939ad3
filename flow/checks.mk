CHECK_OPENROAD := openroad -exit -no_init -threads 1
CHECKS := build/checks

.PHONY: check-floorplan check-floorplan-fault xcheck xcheck-fault power-up power-up-fault check-flow check-flow-fault

# FLOORPLAN AND SCAN
# Both levels on their placed databases, the top on the flow's or, in CI, on
# the one built in build/ci_top from the placed tile's views. A missing
# database fails, and both levels are judged before the target fails.
FLOORPLAN_LANE_DB ?= build/mlse_lane/4_place.odb

check-floorplan:
	@status=0; \
	echo "LEVEL=mlse_tile $(CHECK_OPENROAD) flow/check_floorplan.tcl"; \
	LEVEL=mlse_tile $(CHECK_OPENROAD) flow/check_floorplan.tcl || status=1; \
	echo "CHECK_DB=$(FLOORPLAN_LANE_DB) LEVEL=mlse_lane $(CHECK_OPENROAD) flow/check_floorplan.tcl"; \
	CHECK_DB=$(FLOORPLAN_LANE_DB) LEVEL=mlse_lane $(CHECK_OPENROAD) flow/check_floorplan.tcl || status=1; \
	exit $$status

# A pin on the wrong edge of the tile, two 14 um channels in the top and a
# missing top database must each fail.
check-floorplan-fault:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/mlse_tile_pin_fault.odb $(CHECKS)/mlse_lane_wide_channel.odb $(CHECKS)/mlse_lane_missing.odb
	$(CHECK_OPENROAD) tests/cases/faults/tile_pin_on_wrong_edge.tcl >$(CHECKS)/pin_fault.log 2>&1 || { tail -n 20 $(CHECKS)/pin_fault.log; exit 1; }
	@if CHECK_DB=$(CHECKS)/mlse_tile_pin_fault.odb LEVEL=mlse_tile $(CHECK_OPENROAD) flow/check_floorplan.tcl \
	    >$(CHECKS)/check_floorplan_fault.log 2>&1; then \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/check_floorplan_fault.log; \
	  echo "check-floorplan-fault: the check passed a pin on the wrong edge"; \
	  exit 1; \
	fi
	@grep -F 'FAIL pin sides: 1 of' $(CHECKS)/check_floorplan_fault.log | grep -F 'ovl_left[0] on top' || { \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/check_floorplan_fault.log; \
	  echo "check-floorplan-fault: no FAIL line for ovl_left[0] on the top edge"; \
	  exit 1; \
	}
	LANE_ODB=$(FLOORPLAN_LANE_DB) FAULT_ODB=$(CHECKS)/mlse_lane_wide_channel.odb \
	  $(CHECK_OPENROAD) tests/cases/faults/lane_wide_channel.tcl >$(CHECKS)/wide_channel.log 2>&1 || { \
	  tail -n 20 $(CHECKS)/wide_channel.log; exit 1; }
	@if CHECK_DB=$(CHECKS)/mlse_lane_wide_channel.odb LEVEL=mlse_lane $(CHECK_OPENROAD) flow/check_floorplan.tcl \
	    >$(CHECKS)/check_floorplan_lane_fault.log 2>&1; then \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/check_floorplan_lane_fault.log; \
	  echo "check-floorplan-fault: the check passed two 14 um channels"; \
	  exit 1; \
	fi
	@grep -E '^FAIL channels: 14 channels, widest 14\.000 um' $(CHECKS)/check_floorplan_lane_fault.log || { \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/check_floorplan_lane_fault.log; \
	  echo "check-floorplan-fault: no FAIL line for a 14 um channel"; \
	  exit 1; \
	}
	@if CHECK_DB=$(CHECKS)/mlse_lane_missing.odb LEVEL=mlse_lane $(CHECK_OPENROAD) flow/check_floorplan.tcl \
	    >$(CHECKS)/check_floorplan_missing.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed without a top database"; \
	  exit 1; \
	fi
	@grep -F 'FAIL database: $(CHECKS)/mlse_lane_missing.odb missing' $(CHECKS)/check_floorplan_missing.log || { \
	  tail -n 20 $(CHECKS)/check_floorplan_missing.log; \
	  echo "check-floorplan-fault: no FAIL line for the missing database"; \
	  exit 1; \
	}
	@echo "check-floorplan-fault: the check failed as expected"

# FOUR-STATE SIMULATION
# The clock gate cell's model is read from the platform. Icarus takes the
# default time unit from the command file, because the RTL has no timescale.
XCHECK_BENCH = tests/four_state/mlse_lane_xcheck_tb.sv
XCHECK_CELLS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_FAULT = tests/cases/faults/fabric_command_request_reset.patch

xcheck:
	@mkdir -p $(CHECKS)/xcheck
	@printf '%s\n' +timescale+1ns/1ps $(RTL) $(XCHECK_BENCH) $(XCHECK_CELLS) >$(CHECKS)/xcheck/files.f
	iverilog -g2012 -s mlse_lane_xcheck_tb -o $(CHECKS)/xcheck/bench.vvp -c $(CHECKS)/xcheck/files.f
	vvp -n $(CHECKS)/xcheck/bench.vvp

xcheck-fault:
	@rm -rf $(CHECKS)/xcheck_fault
	@mkdir -p $(CHECKS)/xcheck_fault/rtl
	cp $(RTL) $(CHECKS)/xcheck_fault/rtl/
	patch -s -d $(CHECKS)/xcheck_fault -p1 <$(XCHECK_FAULT)
	@printf '%s\n' +timescale+1ns/1ps $(addprefix $(CHECKS)/xcheck_fault/,$(RTL)) $(XCHECK_BENCH) $(XCHECK_CELLS) \
	  >$(CHECKS)/xcheck_fault/files.f
	iverilog -g2012 -s mlse_lane_xcheck_tb -o $(CHECKS)/xcheck_fault/bench.vvp -c $(CHECKS)/xcheck_fault/files.f
	@if vvp -n $(CHECKS)/xcheck_fault/bench.vvp >$(CHECKS)/xcheck_fault/bench.log 2>&1; then \
	  tail -n 20 $(CHECKS)/xcheck_fault/bench.log; \
	  echo "xcheck-fault: the simulation passed the broken RTL"; \
	  exit 1; \
	fi
	@grep -E '^FAIL' $(CHECKS)/xcheck_fault/bench.log
	@grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(CHECKS)/xcheck_fault/bench.log || { \
	  tail -n 20 $(CHECKS)/xcheck_fault/bench.log; \
	  echo "xcheck-fault: the simulation stopped without its closing line"; \
	  exit 1; \
	}
	@echo "xcheck-fault: the simulation failed as expected"

# POWER-UP FROM A HELD ADDRESS PHASE
# The address-phase registers have no reset, so the bench forces a transfer
# into them at time zero, which the sign-off bench may not do. Each start
# state is a run of its own.
POWER_UP_BENCH = tests/four_state/mlse_lane_power_up_tb.sv
POWER_UP_STARTS = write error command
POWER_UP_FAULT = tests/cases/faults/fabric_phase_hold.patch

power-up:
	@mkdir -p $(CHECKS)/power_up
	@printf '%s\n' +timescale+1ns/1ps $(RTL) $(POWER_UP_BENCH) $(XCHECK_CELLS) >$(CHECKS)/power_up/files.f
	iverilog -g2012 -s mlse_lane_power_up_tb -o $(CHECKS)/power_up/bench.vvp -c $(CHECKS)/power_up/files.f
	@status=0; \
	for start in $(POWER_UP_STARTS); do \
	  vvp -n $(CHECKS)/power_up/bench.vvp +start=$$start || status=1; \
	done; \
	exit $$status

power-up-fault:
	@rm -rf $(CHECKS)/power_up_fault
	@mkdir -p $(CHECKS)/power_up_fault/rtl
	cp $(RTL) $(CHECKS)/power_up_fault/rtl/
	patch -s -d $(CHECKS)/power_up_fault -p1 <$(POWER_UP_FAULT)
	@printf '%s\n' +timescale+1ns/1ps $(addprefix $(CHECKS)/power_up_fault/,$(RTL)) $(POWER_UP_BENCH) $(XCHECK_CELLS) \
	  >$(CHECKS)/power_up_fault/files.f
	iverilog -g2012 -s mlse_lane_power_up_tb -o $(CHECKS)/power_up_fault/bench.vvp -c $(CHECKS)/power_up_fault/files.f
	@for start in $(POWER_UP_STARTS); do \
	  if vvp -n $(CHECKS)/power_up_fault/bench.vvp +start=$$start >$(CHECKS)/power_up_fault/$$start.log 2>&1; then \
	    tail -n 20 $(CHECKS)/power_up_fault/$$start.log; \
	    echo "power-up-fault: start $$start passed the broken RTL"; \
	    exit 1; \
	  fi; \
	  grep -E '^FAIL' $(CHECKS)/power_up_fault/$$start.log; \
	  grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(CHECKS)/power_up_fault/$$start.log || { \
	    tail -n 20 $(CHECKS)/power_up_fault/$$start.log; \
	    echo "power-up-fault: start $$start stopped without its closing line"; \
	    exit 1; \
	  }; \
	done
	@echo "power-up-fault: the simulation failed as expected"

# FLOW GATE
# The placed tile must have no unconstrained endpoint, no constraint that
# matches nothing, no illegal macro and no unconnected supply pin.
check-flow:
	LEVEL=mlse_tile STAGE=4_place $(CHECK_OPENROAD) flow/check_flow.tcl

check-flow-fault:
	@mkdir -p $(CHECKS)
	@if LEVEL=mlse_tile STAGE=4_place EXTRA_SDC=tests/cases/faults/unmatched_constraint.sdc \
	    $(CHECK_OPENROAD) flow/check_flow.tcl >$(CHECKS)/check_flow_fault.log 2>&1; then \
	  echo "check-flow-fault: a constraint on a missing port passed"; \
	  exit 1; \
	fi
	@grep -F 'FLOW CHECK FAIL: constraints that match nothing' $(CHECKS)/check_flow_fault.log
	@echo "check-flow-fault: the gate failed as expected"
