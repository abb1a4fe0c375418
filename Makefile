# lttpr: link-layer core of a four-lane DisplayPort 2.1 UHBR20 retimer

SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CORES ?= 8

.PHONY: all ci bench mutants function signoff cases model

all: lane-place lttpr-place

# landing check, the README's test command
ci:
	scripts/ci.sh

# testbench and mutants at both levels, as sign-off runs them
bench:
	signoff run signoff/lttpr.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-bench/lttpr
	signoff run signoff/lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-bench/lane

function:
	signoff run signoff/lttpr.toml -j $(SIGNOFF_CORES) --only function --out build/signoff-function/lttpr
	signoff run signoff/lane.toml -j $(SIGNOFF_CORES) --only function --out build/signoff-function/lane

# bench data from the reference model
cases:
	python3 model/make_cases.py tests/cases

include flow/flow.mk
include model/murphi/model.mk
include scripts/checks.mk
include flow/handoff.mk
include eco/eco.mk
include scripts/bench_rate.mk
