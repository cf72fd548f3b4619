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

early: $(BUILD)/flow/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_place.odb --out $(BUILD)/signoff/early

ci: bench-signoff x-after-reset place early check-floorplan

# layout to GDS and the hand-off views, every check of the sign-off command, then the project's own scripts
# (SIGNOFF_FLAGS=--record writes runs/signoff.csv). The views come first, since the sign-off compares the committed ones with them.
SIGNOFF_FLAGS ?=
signoff: $(FLOW_BUILD)/6_final.gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/rmt || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
