# Runs of the top-level testbench that fail on the current RTL: test, seed and
# the pattern of the line that names the failure.
MISSES_DIR ?= $(FLOW_ROOT)/build/bench-misses
MISSES_TIMEOUT ?= 600

MISSES := \
  'sparse_fast 61 ^ERROR: .* latency (29|30) cycles' \
  'settle 16 ^ERROR: .* latency (29|30) cycles' \
  'frames_slow 21 ^ERROR: .* frames_slow: a buffer ran empty or overflowed' \
  'drop_runup 1 ^ERROR: .* latency (29|30) cycles' \
  'drop_runup_single 10 ^ERROR: .* latency (29|30) cycles'

misses_files = $(shell cd $(FLOW_ROOT) && python3 -c 'import json; d = json.load(open("designs/lttpr.json")); \
  print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: bench-misses

bench-misses:
	rm -rf $(MISSES_DIR)
	mkdir -p $(MISSES_DIR)
	{ echo '`timescale 1ns/1ps'; \
	  echo '`include "$(FLOW_ROOT)/models/fakeregfile_64x64.v"'; \
	  echo 'module ICGx1_ASAP7_75t_L(output wire GCLK, input wire CLK, input wire ENA, input wire SE);'; \
	  echo '  logic enable;'; \
	  echo '  always_latch if (!CLK) enable = ENA | SE;'; \
	  echo '  assign GCLK = CLK & enable;'; \
	  echo 'endmodule'; } > $(MISSES_DIR)/models.sv
	cd $(FLOW_ROOT) && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(MISSES_DIR)/obj --cc --main \
	  --exe --prefix Vbench --top-module lttpr_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 -I$(FLOW_ROOT)/tb -I$(FLOW_ROOT)/rtl -I$(FLOW_ROOT) $(MISSES_DIR)/models.sv \
	  $(misses_files) > $(MISSES_DIR)/build.log 2>&1 || { tail -20 $(MISSES_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(MISSES_DIR)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  >> $(MISSES_DIR)/build.log 2>&1 || { tail -20 $(MISSES_DIR)/build.log; exit 1; }
	test -x $(MISSES_DIR)/obj/bench
	@# a run that crashes, times out or stops at its watchdog fails the target as well
	@printf '%s\n' $(MISSES) | { status=0; \
	while read -r test seed pattern; do \
	  log=$(MISSES_DIR)/$$test.seed$$seed.log; \
	  (cd $(FLOW_ROOT) && timeout $(MISSES_TIMEOUT) $(MISSES_DIR)/obj/bench +verilator+seed+1 +test=$$test \
	    +seed=$$seed +period_ns=0.941) > $$log 2>&1; code=$$?; \
	  if [ $$code -ne 0 ]; then echo "$$test +seed=$$seed: exit code $$code"; status=1; \
	  elif grep -q "watchdog" $$log; then echo "$$test +seed=$$seed: stopped at the watchdog"; status=1; \
	  elif ! grep -q "^BENCH FAIL" $$log; then echo "$$test +seed=$$seed: passes"; status=1; \
	  elif ! grep -Eq "$$pattern" $$log; then echo "$$test +seed=$$seed: fails for another reason"; \
	    grep -m3 "^ERROR" $$log; status=1; \
	  else echo "$$test +seed=$$seed: fails as known"; grep -E -m1 "$$pattern" $$log; fi; \
	done; exit $$status; }
