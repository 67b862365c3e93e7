# Chimneyswift-RXTL

SHELL      := /bin/bash
PYTHON_EXE ?= python3
SIGNOFF    ?= signoff
CONFIG     := signoff/rxtl.toml
JOBS       ?= 8

include flow/flow.mk

.PHONY: all lint bench mutants coverage functional reference model ci early signoff views clean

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

# Continuous integration: reference model, bench, flow through placement,
# floorplan check and early sign-off. Mutants join once every bench run
# passes (make functional).
ci: reference bench check-floorplan early

# Full sign-off from a clean checkout
signoff: final
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/rxtl build/signoff
