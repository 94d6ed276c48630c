# Seaboard-MTR build

SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all bench four-state model lint signoff signoff-slice signoff-top ci early

all: bench

# Simulation
bench:
	bash scripts/run_bench.sh

four-state:
	bash scripts/four_state.sh

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Irtl \
	  $$(python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))') \
	  macros/fakeram7_128x64.sv --top-module mtr_top --bbox-unnamed

# Protocol models, outside CI
model:
	$(MAKE) -C model model

# Implementation
-include flow/flow.mk
-include scripts/timing.mk
-include scripts/checks/checks.mk
-include scripts/scan.mk

# Sign-off of every level, outside CI
signoff-slice:
	signoff run signoff/mtr_slice.toml --out build/signoff/mtr_slice

signoff-top: signoff-slice
	signoff run signoff/mtr_top.toml --out build/signoff/mtr_top

signoff: signoff-top

ci:
	bash .ci/run
