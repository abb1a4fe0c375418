# Rate adaptation runs of the top-level testbench, kept out of sign-off's
# bench list. bench-rate passes only when every listed seed passes, and
# bench-misses only while each known failing run still fails for its
# listed reason.
RATE_DIR ?= $(FLOW_ROOT)/build/bench-rate
RATE_TIMEOUT ?= 600
RATE_JOBS ?= 4

# test, first and last seed
RATE_RUNS := \
  'settle 0 47' \
  'sparse_fast 0 59' \
  'sparse_slow 0 59' \
  'frames_slow 1 200' \
  'drop_runup 1 60' \
  'drop_runup_single 1 30'

# test, seed and the pattern of the line that names the failure
MISSES := \
  'drop_runup_single 44 ^ERROR: .* latency (29|30) cycles'

rate_files = $(shell cd $(FLOW_ROOT) && python3 -c 'import json; d = json.load(open("designs/lttpr.json")); \
  print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: bench-rate bench-misses rate-bench-build

# the bench is built afresh on every call, from the sources as they are
rate-bench-build:
	rm -rf $(RATE_DIR)
	mkdir -p $(RATE_DIR)
	{ echo '`timescale 1ns/1ps'; \
	  echo '`include "$(FLOW_ROOT)/models/fakeregfile_64x64.v"'; \
	  echo 'module ICGx1_ASAP7_75t_L(output wire GCLK, input wire CLK, input wire ENA, input wire SE);'; \
	  echo '  logic enable;'; \
	  echo '  always_latch if (!CLK) enable = ENA | SE;'; \
	  echo '  assign GCLK = CLK & enable;'; \
	  echo 'endmodule'; } > $(RATE_DIR)/models.sv
	cd $(FLOW_ROOT) && verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(RATE_DIR)/obj --cc --main \
	  --exe --prefix Vbench --top-module lttpr_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 -I$(FLOW_ROOT)/tb -I$(FLOW_ROOT)/rtl -I$(FLOW_ROOT) $(RATE_DIR)/models.sv \
	  $(rate_files) > $(RATE_DIR)/build.log 2>&1 || { tail -20 $(RATE_DIR)/build.log; exit 1; }
	$(MAKE) -s -C $(RATE_DIR)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  >> $(RATE_DIR)/build.log 2>&1 || { tail -20 $(RATE_DIR)/build.log; exit 1; }
	test -x $(RATE_DIR)/obj/bench

bench-rate: rate-bench-build
	printf '%s\n' $(RATE_RUNS) | $(FLOW_ROOT)/scripts/bench_runs.sh $(RATE_DIR)/obj/bench $(RATE_DIR)/runs \
	  $(RATE_JOBS) $(RATE_TIMEOUT) pass

bench-misses: rate-bench-build
	printf '%s\n' $(MISSES) | $(FLOW_ROOT)/scripts/bench_runs.sh $(RATE_DIR)/obj/bench $(RATE_DIR)/misses \
	  1 $(RATE_TIMEOUT) miss
