# SCAN FLUSH
# Every chain is shifted through the netlist written from the level's
# database. The top is flushed with its tiles, so its check needs both final
# databases and fails without them. scan-flush-tile flushes the tile alone.
SCAN_TILE_DB ?= build/mlse_tile/final.odb
SCAN_LANE_DB ?= build/mlse_lane/final.odb
SCAN_FLUSH := python3 tests/scan/scan_flush.py --jobs 3
SCAN_FOLDER := build/scan_flush

.PHONY: scan-flush scan-flush-tile scan-flush-lane scan-flush-fault

scan-flush: scan-flush-tile scan-flush-lane

scan-flush-tile:
	$(SCAN_FLUSH) tile --tile-db $(SCAN_TILE_DB) --out $(SCAN_FOLDER)/tile

scan-flush-lane:
	@test -f $(SCAN_LANE_DB) || { echo "FAIL mlse_lane: $(SCAN_LANE_DB) missing"; exit 1; }
	$(SCAN_FLUSH) lane --tile-db $(SCAN_TILE_DB) --lane-db $(SCAN_LANE_DB) --out $(SCAN_FOLDER)/lane

# FAULT
# One flop in the middle of a chain is bypassed in a copy of the netlist. The
# flush must fail on that chain alone. The top is broken when its database
# exists, the tile otherwise.
SCAN_FAULT_LEVEL ?= $(if $(wildcard $(SCAN_LANE_DB)),lane,tile)
SCAN_FAULT_CHAIN ?= $(if $(filter lane,$(SCAN_FAULT_LEVEL)),5,0)
SCAN_FAULT_LOG := $(SCAN_FOLDER)/fault.log

scan-flush-fault:
	@mkdir -p $(SCAN_FOLDER)
	@echo "scan-flush-fault: chain $(SCAN_FAULT_CHAIN) of the $(SCAN_FAULT_LEVEL) broken, log in $(SCAN_FAULT_LOG)"
	@if $(SCAN_FLUSH) $(SCAN_FAULT_LEVEL) --tile-db $(SCAN_TILE_DB) --lane-db $(SCAN_LANE_DB) \
	    --break-chain $(SCAN_FAULT_CHAIN) --out $(SCAN_FOLDER)/fault >$(SCAN_FAULT_LOG) 2>&1; then \
	  grep -E '^(PASS|FAIL|scan)' $(SCAN_FAULT_LOG); \
	  echo "scan-flush-fault: the flush passed a chain with a bypassed flop"; \
	  exit 1; \
	fi
	@grep -E '^(PASS|FAIL|scan)' $(SCAN_FAULT_LOG)
	@grep -E '^scan flush $(SCAN_FAULT_LEVEL): [0-9]+ of [0-9]+ chains pass' $(SCAN_FAULT_LOG) >/dev/null || { \
	  tail -n 20 $(SCAN_FAULT_LOG); \
	  echo "scan-flush-fault: the flush stopped without its closing line"; \
	  exit 1; \
	}
	@test "$$(grep -c '^FAIL chain' $(SCAN_FAULT_LOG))" = 1 && grep -q '^FAIL chain $(SCAN_FAULT_CHAIN) ' $(SCAN_FAULT_LOG) || { \
	  echo "scan-flush-fault: chain $(SCAN_FAULT_CHAIN) is not the one chain that failed"; \
	  exit 1; \
	}
	@echo "scan-flush-fault: the flush failed on chain $(SCAN_FAULT_CHAIN) alone, as expected"
