# ECO 1: pin registers for the handshake outputs and buffers beside distant inputs, on release 1.0's final database.
# The frozen RTL and flow stages are not touched. The patched RTL and testbench are copies under $(ECO_BUILD), and the ECO
# script edits a copy of release 1.0's database, which then takes the flow's own extraction, swap and final stages.
ECO_BUILD ?= $(BUILD)/eco
ECO_SIGNOFF_CONFIG := signoff/rmt_eco1.toml
eco_flow = $(ECO_BUILD)/flow
eco_rtl_files = $(addprefix $(ECO_BUILD)/rtl/,$(notdir $(RTL_FILES)))
eco_tb_files = $(wildcard tb/*.sv tb/models/*.sv) $(wildcard tests/cases/*)
eco_openroad = QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(abspath $(eco_flow)) $(flow_pin) openroad -threads $(FLOW_CORES) -no_splash -exit
frozen_signoff = $(BUILD)/signoff/rmt
ECO_BENCH_THREADS ?= 4

ECO2_BUILD ?= $(BUILD)/eco2
ECO3_BUILD ?= $(BUILD)/eco3
eco2_flow = $(ECO2_BUILD)/flow
eco3_flow = $(ECO3_BUILD)/flow
eco_dirs = ECO_BUILD=$(ECO_BUILD) ECO2_BUILD=$(ECO2_BUILD) ECO3_BUILD=$(ECO3_BUILD)

# The views and own checks of an ECO run in make's own sub-make on the ECO's flow folder, where these rules stay out.
ifeq ($(filter $(abspath $(FLOW_BUILD)),$(abspath $(eco_flow) $(eco2_flow) $(eco3_flow))),)

.PHONY: eco1-sources eco1-synth eco1 eco1-views eco1-signoff eco1-bench-signoff eco1-own-checks eco1-proof

# patched copies of the RTL and the testbench, made again when the patches or the frozen files change
# ECO build folder, changes applied in order (each eco/NAME.patch and eco/NAME_tb.patch)
define patched_sources_rule
$(1)/sources.sha: flow-hash-always
	$$(call update_hash,$$(RTL_FILES) $$(eco_tb_files) $(foreach change,$(2),eco/$(change).patch eco/$(change)_tb.patch))

$(1)/sources.done: $(1)/sources.sha
	rm -rf $(1)/rtl $(1)/tb $(1)/tests
	mkdir -p $(1)/rtl $(1)/tests
	cp $$(RTL_FILES) $(1)/rtl/
	cp -r tb $(1)/tb
	cp -r tests/cases $(1)/tests/cases
	$(foreach change,$(2),patch -s -d $(1)/rtl -p1 < eco/$(change).patch &&) true
	$(foreach change,$(2),patch -s -d $(1) -p1 < eco/$(change)_tb.patch &&) true
	touch $$@
endef

$(eval $(call patched_sources_rule,$(ECO_BUILD),rmt_eco1))

eco1-sources: $(ECO_BUILD)/sources.done

# synthesis of the patched RTL, by the flow's own synthesis rule
$(eval $(call synth_rule,$(eco_flow),$(eco_rtl_files)))
$(eco_flow)/1_synth.sha: $(ECO_BUILD)/sources.done

eco1-synth: $(eco_flow)/1_synth.v

# The ECO starts from the sign-off of release 1.0, whose report and parasitics it reads.
$(frozen_signoff)/report.json:
	@echo "the ECO needs the sign-off of release 1.0 in $(frozen_signoff): run make signoff"; exit 1

eco_inputs = $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/1_synth.v $(frozen_signoff)/report.json \
  $(frozen_signoff)/parasitics/SS.spef $(frozen_signoff)/parasitics/FF.spef
$(eco_flow)/eco1_route.sha: $(eco_flow)/1_synth.v $(FLOW_BUILD)/6_final.odb $(frozen_signoff)/report.json flow-hash-always
	$(call update_hash,$(eco_inputs) $(eco_flow)/1_synth.v eco/rmt_eco1.tcl flow/corners.tcl flow/setup.tcl flow/split.sh $(flow_common))

# flow/split.sh runs the stage again with each pin that the router finds without an access point
$(eco_flow)/eco1_route.odb: $(eco_flow)/eco1_route.sha
	ECO_START_ODB=$(FLOW_BUILD)/6_final.odb ECO_PARASITICS=$(frozen_signoff)/parasitics ECO_SIGNOFF_REPORT=$(frozen_signoff)/report.json \
	  ECO_SYNTH=$(eco_flow)/1_synth.v ECO_FROZEN_SYNTH=$(FLOW_BUILD)/1_synth.v \
	  sh flow/split.sh $(eco_flow)/eco1_route.log env $(eco_openroad) eco/rmt_eco1.tcl

# The flow's extraction and threshold-voltage swap stages read the routed database under the split stage's name.
$(eco_flow)/5_2_split.odb: $(eco_flow)/eco1_route.odb
	cp $< $@

$(eco_flow)/5_3_eco.sha: $(eco_flow)/5_2_split.odb flow-hash-always
	$(call update_hash,$(eco_flow)/5_2_split.odb flow/eco.tcl flow/extract.tcl $(flow_common) flow/corners.tcl)

$(eco_flow)/5_3_eco.odb: $(eco_flow)/5_3_eco.sha
	EXTRACT_STAGE=5_2_split $(eco_openroad) flow/extract.tcl > $(eco_flow)/5_2_split_extract.log 2>&1 || (tail -40 $(eco_flow)/5_2_split_extract.log; exit 1)
	$(eco_openroad) flow/eco.tcl > $(eco_flow)/5_3_eco.log 2>&1 || (tail -40 $(eco_flow)/5_3_eco.log; exit 1)

$(eco_flow)/6_final.sha: $(eco_flow)/5_3_eco.odb flow-hash-always
	$(call update_hash,$(eco_flow)/5_3_eco.odb flow/final.tcl $(flow_common) flow/corners.tcl)

$(eco_flow)/6_final.odb: $(eco_flow)/6_final.sha
	$(eco_openroad) flow/final.tcl > $(eco_flow)/6_final.log 2>&1 || (tail -40 $(eco_flow)/6_final.log; exit 1)

$(eval $(call gds_rule,$(eco_flow)))

eco1: $(eco_flow)/6_final.gds

# the ECO's hand-off views, with output hold arcs, by the flow's views rules on the ECO's database
eco1-views: $(eco_flow)/6_final.gds
	$(MAKE) --no-print-directory views FLOW_BUILD=$(eco_flow) BUILD=$(ECO_BUILD) $(eco_dirs) \
	  -o $(eco_flow)/6_final.gds -o $(eco_flow)/6_final.odb

eco1-signoff:
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/rmt_eco1

# the ECO configuration's lock, design and bench checks, for CI
eco1-bench-signoff: eco1-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(ECO_BENCH_THREADS) --out $(BUILD)/signoff/eco1_bench

# the project's own checks on the ECO's layout, views and patched RTL
eco1-own-checks: eco1-sources
	$(MAKE) --no-print-directory own-checks FLOW_BUILD=$(eco_flow) $(eco_dirs) OWN_BUILD=$(ECO_BUILD)/own VIEWS=$(ECO_BUILD)/views VIEWS_MIN=$(ECO_BUILD)/views_min \
	  OWN_FLOORPLAN_ODB=$(eco_flow)/6_final.odb OWN_SOURCE_ROOT=$(ECO_BUILD) OWN_DEFINED_EDGE=4 -o $(eco_flow)/6_final.odb -o $(eco_flow)/6_final.gds

# the patched units against the frozen ones in functional mode, and their capture in test mode, with each proof's planted fault
eco1-proof:
	sh eco/proof/run.sh $(ECO_BUILD)/proof

# ECO 2: spare-cell groups in free sites of release 1.1's final database, on the same function
.PHONY: eco2 eco2-views eco2-signoff eco2-own-checks

$(eco2_flow)/eco2_route.sha: $(eco_flow)/6_final.odb flow-hash-always
	$(call update_hash,$(eco_flow)/6_final.odb eco/rmt_eco2.tcl flow/corners.tcl flow/split.sh)

$(eco2_flow)/eco2_route.odb: $(eco2_flow)/eco2_route.sha
	ECO_START_ODB=$(eco_flow)/6_final.odb sh flow/split.sh $(eco2_flow)/eco2_route.log \
	  env QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(abspath $(eco2_flow)) $(flow_pin) openroad -threads $(FLOW_CORES) -no_splash -exit eco/rmt_eco2.tcl

# ECO flow folder, ECO build folder, routed database
# ECO 2 and ECO 3 change no cell's threshold voltage, so the flow's final stage reads the routed database as it is,
# and the views come from the ECO's final database by the flow's own rules.
define eco_final_rule
$(1)/5_3_eco.odb: $(1)/$(3)
	cp $$< $$@

$(1)/6_final.sha: $(1)/5_3_eco.odb flow-hash-always
	$$(call update_hash,$(1)/5_3_eco.odb flow/final.tcl $$(flow_common) flow/corners.tcl)

$(1)/6_final.odb: $(1)/6_final.sha
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$$(abspath $(1)) $$(flow_pin) openroad -threads $$(FLOW_CORES) -no_splash -exit flow/final.tcl \
	  > $(1)/6_final.log 2>&1 || (tail -40 $(1)/6_final.log; exit 1)

$$(eval $$(call gds_rule,$(1)))

$(2)-views: $(1)/6_final.gds
	$$(MAKE) --no-print-directory views FLOW_BUILD=$(1) BUILD=$$(patsubst %/flow,%,$(1)) $$(eco_dirs) -o $(1)/6_final.gds -o $(1)/6_final.odb
endef

$(eval $(call eco_final_rule,$(eco2_flow),eco2,eco2_route.odb))

eco2: $(eco2_flow)/6_final.gds

eco2-signoff:
	signoff run signoff/rmt_eco2.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/rmt_eco2

# release 1.1's RTL, since the spares change no function; the reach check is also seen to fail with one group deleted
eco2-own-checks: eco1-sources
	$(MAKE) --no-print-directory own-checks spare-reach own-fault-spare-reach FLOW_BUILD=$(eco2_flow) $(eco_dirs) OWN_BUILD=$(ECO2_BUILD)/own \
	  VIEWS=$(ECO2_BUILD)/views VIEWS_MIN=$(ECO2_BUILD)/views_min OWN_FLOORPLAN_ODB=$(eco2_flow)/6_final.odb \
	  OWN_SOURCE_ROOT=$(ECO_BUILD) OWN_DEFINED_EDGE=4 -o $(eco2_flow)/6_final.odb -o $(eco2_flow)/6_final.gds

# ECO 3: the APB error flag and the revision, in metal on release 1.2's spares
.PHONY: eco3-sources eco3-synth eco3 eco3-views eco3-signoff eco3-bench-signoff eco3-own-checks eco3-proof
eco3_rtl_files = $(addprefix $(ECO3_BUILD)/rtl/,$(notdir $(RTL_FILES)))

$(eval $(call patched_sources_rule,$(ECO3_BUILD),rmt_eco1 rmt_eco3))

eco3-sources: $(ECO3_BUILD)/sources.done

# the patched RTL resynthesized by the flow's own rule, for the equivalence check alone: the layout takes the change in metal
$(eval $(call synth_rule,$(eco3_flow),$(eco3_rtl_files)))
$(eco3_flow)/1_synth.sha: $(ECO3_BUILD)/sources.done

eco3-synth: $(eco3_flow)/1_synth.v

# the rewiring on release 1.2's database and the routing of the rewired nets
$(eco3_flow)/eco3_route.sha: $(eco2_flow)/6_final.odb flow-hash-always
	$(call update_hash,$(eco2_flow)/6_final.odb eco/rmt_eco3.tcl flow/corners.tcl)

$(eco3_flow)/eco3_route.odb: $(eco3_flow)/eco3_route.sha
	ECO_START_ODB=$(eco2_flow)/6_final.odb QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(abspath $(eco3_flow)) \
	  $(flow_pin) openroad -threads $(FLOW_CORES) -no_splash -exit eco/rmt_eco3.tcl \
	  > $(eco3_flow)/eco3_route.log 2>&1 || (tail -40 $(eco3_flow)/eco3_route.log; exit 1)

$(eval $(call eco_final_rule,$(eco3_flow),eco3,eco3_route.odb))

eco3: $(eco3_flow)/6_final.gds

eco3-signoff: eco3-synth
	signoff run signoff/rmt_eco3.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/rmt_eco3

eco3-bench-signoff: eco3-sources
	signoff run signoff/rmt_eco3.toml --only lock,design,bench -j $(ECO_BENCH_THREADS) --out $(BUILD)/signoff/eco3_bench

# The reach rule holds for the spare set as placed. ECO 3 takes members of two groups, so the reach of the free members is
# measured and printed, and a cell beyond 30 um there does not fail the release (specification, Spare cells).
eco3_own = FLOW_BUILD=$(eco3_flow) $(eco_dirs) OWN_BUILD=$(ECO3_BUILD)/own VIEWS=$(ECO3_BUILD)/views \
  VIEWS_MIN=$(ECO3_BUILD)/views_min OWN_FLOORPLAN_ODB=$(eco3_flow)/6_final.odb OWN_SOURCE_ROOT=$(ECO3_BUILD) OWN_DEFINED_EDGE=4 \
  -o $(eco3_flow)/6_final.odb -o $(eco3_flow)/6_final.gds
eco3-own-checks: eco3-sources
	$(MAKE) --no-print-directory own-checks $(eco3_own)
	$(MAKE) --no-print-directory spare-reach $(eco3_own) || echo "spare-reach of release 1.3: free spares beyond 30 um of some cell, printed, not counted"

eco3-proof:
	sh eco/proof/run_eco3.sh $(ECO3_BUILD)/proof

# maps of the spares for the run records, free ones green and those in use red, and release 1.3's routed layout
.PHONY: spare-pictures
spare-pictures: $(eco2_flow)/6_final.odb $(eco3_flow)/6_final.odb
	for release in eco2 eco3; do \
	  ODB=$(BUILD)/$$release/flow/6_final.odb OUT=$(BUILD)/$$release/spares.mvg openroad -threads 1 -no_splash -exit scripts/spare_map.tcl && \
	  convert mvg:$(BUILD)/$$release/spares.mvg runs/pictures/spares_$$release.png || exit 1; \
	done
	cp $(eco3_flow)/6_final.png runs/pictures/final_eco3.png
	convert runs/pictures/final_eco3.png -resize 640x runs/pictures/final_eco3_small.png

endif
