SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
SIGNOFF_CONFIG := signoff/rmt.toml

export TMPDIR := /tmp

# The speed grade that the flow builds and the views describe: the core period and the south, north and west port
# budgets in ps. The layout is built at 1.125 GHz and judged by signoff/rmt.toml. The 1.25 GHz grade
# (signoff/rmt_1g25.toml: 800, 320, 441, 360) is not closed on it, so make signoff-1g25 stands apart from make signoff.
export RMT_CLK_PS ?= 889
export RMT_SOUTH_PS ?= 355
export RMT_NORTH_PS ?= 490
export RMT_WEST_PS ?= 400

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

SIGNOFF_1G25_CONFIG := signoff/rmt_1g25.toml

# the sign-off's checks of the constraints and taps on the placed layout, at both speed grades
early: $(BUILD)/flow/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/3_place.odb --out $(BUILD)/signoff/early
	signoff run $(SIGNOFF_1G25_CONFIG) --early $(BUILD)/flow/3_place.odb --out $(BUILD)/signoff/early_1g25

# worst setup and hold paths of a flow stage by unit class, with the logic, wire and boundary share of each class's worst
# path; a placed stage (PLACED=1) takes estimated parasitics and ideal clocks
PATH_STAGE ?= 3_place
PLACED ?= 1
PATH_MARGIN ?= 60
.PHONY: path-classes
path-classes: $(FLOW_BUILD)/$(PATH_STAGE).odb
	@mkdir -p $(FLOW_BUILD)/classes
	FLOW_BUILD=$(FLOW_BUILD) STAGE=$(PATH_STAGE) PLACED=$(PLACED) MARGIN=$(PATH_MARGIN) OUT=$(FLOW_BUILD)/classes/$(PATH_STAGE) \
	  openroad -threads 4 -no_splash -exit scripts/path_classes.tcl > $(FLOW_BUILD)/classes/$(PATH_STAGE).log 2>&1 || \
	  (tail -5 $(FLOW_BUILD)/classes/$(PATH_STAGE).log; exit 1)
	python3 scripts/path_classes.py $(FLOW_BUILD)/classes/$(PATH_STAGE) | tee $(FLOW_BUILD)/classes/$(PATH_STAGE).txt

# The 1.25 GHz configuration judges the same RTL and bench, so CI runs its lock and design checks alone.
.PHONY: bench-signoff-1g25
bench-signoff-1g25:
	signoff run $(SIGNOFF_1G25_CONFIG) --only lock,design -j $(THREADS) --out $(BUILD)/signoff/bench_1g25

ci: bench-signoff bench-signoff-1g25 x-after-reset place early check-floorplan

# The layout to GDS with its views, then the sign-off on the whole machine and the own scripts
# (SIGNOFF_FLAGS=--record writes runs/signoff.csv).
SIGNOFF_FLAGS ?=

.PHONY: rmt-signoff signoff-1g25
rmt-signoff:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/rmt

signoff: $(FLOW_BUILD)/6_final.gds views
	status=0; \
	$(MAKE) --no-print-directory rmt-signoff || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	exit $$status

# the same layout judged at 1.25 GHz
signoff-1g25: $(FLOW_BUILD)/6_final.gds views
	signoff run $(SIGNOFF_1G25_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/rmt_1g25

# Releases 1.0 to 1.3 are all built from commit 175409c: release 1.0's layout from RTL, and ECO 1, ECO 2 and ECO 3 each
# on the final database of the one before, with their views and sign-offs. This rebuilds them in a git work tree of that
# commit under build/, by that commit's own make rules (RELEASE_1_GOALS: its make goals, by default its whole sign-off,
# about 4.5 hours on 15 cores). That commit's configurations compare the project with the lock of their time.
RELEASE_1_COMMIT := 175409c1f83913c0bff8a3e3d93bcc95a8baf652
RELEASE_1_TREE := $(BUILD)/release_1
RELEASE_1_GOALS ?= signoff THREADS=12 SIGNOFF_FLAGS=--release

.PHONY: releases-1
releases-1:
	if [ ! -e $(RELEASE_1_TREE)/.git ]; then git worktree add --detach $(RELEASE_1_TREE) $(RELEASE_1_COMMIT); fi
	test "$$(git -C $(RELEASE_1_TREE) rev-parse HEAD)" = "$(RELEASE_1_COMMIT)"
	test -z "$$(git -C $(RELEASE_1_TREE) status --porcelain --untracked-files=no)"
	mkdir -p $(RELEASE_1_TREE)/build
	env -u RMT_CLK_PS -u RMT_SOUTH_PS -u RMT_NORTH_PS -u RMT_WEST_PS $(MAKE) -C $(RELEASE_1_TREE) $(RELEASE_1_GOALS)

clean:
	rm -rf $(BUILD)/*
