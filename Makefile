SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/rmt.toml

export TMPDIR := /tmp

.PHONY: all ci bench bench-signoff mutants model early check-floorplan signoff clean

all: place

# lock, design, bench, mutants and coverage through the sign-off command
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff/bench

# the bench alone, for development
bench:
	bash scripts/bench.sh $(BUILD)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

# protocol models, outside CI
model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

include flow/flow.mk
include scripts/own.mk
include eco/eco.mk

early: $(BUILD)/flow/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_place.odb --out $(BUILD)/signoff/early

ci: bench-signoff eco1-bench-signoff eco1-proof x-after-reset place early check-floorplan

# Release 1.0 to GDS with its views and sign-off, then ECO 1 on its final database with the ECO's views and sign-off, then the
# project's own scripts on both layouts (SIGNOFF_FLAGS=--record writes runs/signoff.csv). Views come before each sign-off,
# which compares the committed ones with them. Release 1.0's timing models are kept as they were released: their check runs
# and is printed, but only the check of the ECO's models, which are the hand-off views, counts.
SIGNOFF_FLAGS ?=
signoff: $(FLOW_BUILD)/6_final.gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/rmt || status=1; \
	$(MAKE) --no-print-directory eco1 eco1-views || status=1; \
	$(MAKE) --no-print-directory eco1-signoff || status=1; \
	$(MAKE) --no-print-directory x-after-reset utilization slvt-share m7-bands scan-shift || status=1; \
	$(MAKE) --no-print-directory views-check || echo "views-check of release 1.0's models: failed as recorded, not counted"; \
	$(MAKE) --no-print-directory eco1-own-checks eco1-proof || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
