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
# make signoff rebuilds both levels to GDS from a clean checkout, signs off
# each, and then runs the project's own scripts. Every step runs even when an
# earlier one fails, and the target fails if any did.
SIGNOFF_STEPS = signoff-slice signoff-top check-targets-slice check-targets-top check-targets-bad \
                scan-shift-slice scan-shift-top scan-shift-bad flat-timing clock-report-slice \
                clock-report-top timing-cases four-state layout-images

signoff-slice: slice-views
	signoff run signoff/mtr_slice.toml --out build/signoff/mtr_slice

signoff-top: top-final
	signoff run signoff/mtr_top.toml --out build/signoff/mtr_top

signoff: top-final
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "make signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

ci:
	bash .ci/run
