# Chimneyswift-RXTL

SHELL      := /bin/bash
PYTHON_EXE ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/rxtl.toml
JOBS       ?= 8

include flow/flow.mk

.PHONY: all lint bench mutants coverage functional reference model ci ci-functional ci-layout early signoff views clean

all: place

# RTL checks
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module rxtl $(RXTL_RTL) tb/models/*.sv

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

functional:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/functional

# Reference model and protocol models
reference:
	$(PYTHON_EXE) tests/test_ref.py

model:
	$(MAKE) -C model

# Constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(RXTL_RESULTS)/3_place.odb --out build/signoff/early

# Continuous integration
# The functional checks and the layout checks run side by side. The layout
# side places with wirelength alone (flow/config_ci.mk) in a folder of its own.
RXTL_CI_WORK = build/rxtl-ci

ci:
	$(MAKE) --no-print-directory -j2 ci-functional ci-layout

ci-functional: reference bench

ci-layout:
	$(MAKE) --no-print-directory place RXTL_WORK=$(RXTL_CI_WORK) RXTL_CONFIG=flow/config_ci.mk
	$(PYTHON_EXE) scripts/check_floorplan.py --results $(RXTL_CI_WORK)/results/asap7/rxtl/base --config flow/config.mk
	$(SIGNOFF) run $(CONFIG) --early $(RXTL_CI_WORK)/results/asap7/rxtl/base/3_place.odb --out build/signoff/early-ci

# Full sign-off from a clean checkout
signoff: final
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/rxtl build/rxtl-ci build/signoff
