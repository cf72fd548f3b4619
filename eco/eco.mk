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

# The views and own checks of the ECO run in make's own sub-make on the ECO's flow folder, where these rules stay out.
ifneq ($(abspath $(FLOW_BUILD)),$(abspath $(eco_flow)))

.PHONY: eco1-sources eco1-synth eco1 eco1-views eco1-signoff eco1-bench-signoff eco1-own-checks eco1-proof

# patched copies of the RTL and the testbench, made again when the patches or the frozen files change
$(ECO_BUILD)/sources.sha: flow-hash-always
	$(call update_hash,$(RTL_FILES) $(eco_tb_files) eco/rmt_eco1.patch eco/rmt_eco1_tb.patch)

$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.sha
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $(ECO_BUILD)/tests
	mkdir -p $(ECO_BUILD)/rtl $(ECO_BUILD)/tests
	cp $(RTL_FILES) $(ECO_BUILD)/rtl/
	cp -r tb $(ECO_BUILD)/tb
	cp -r tests/cases $(ECO_BUILD)/tests/cases
	patch -s -d $(ECO_BUILD)/rtl -p1 < eco/rmt_eco1.patch
	patch -s -d $(ECO_BUILD) -p1 < eco/rmt_eco1_tb.patch
	touch $@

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
	$(MAKE) --no-print-directory views FLOW_BUILD=$(eco_flow) BUILD=$(ECO_BUILD) ECO_BUILD=$(ECO_BUILD) \
	  -o $(eco_flow)/6_final.gds -o $(eco_flow)/6_final.odb

eco1-signoff:
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/rmt_eco1

# the ECO configuration's lock, design and bench checks, for CI
eco1-bench-signoff: eco1-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(ECO_BENCH_THREADS) --out $(BUILD)/signoff/eco1_bench

# the project's own checks on the ECO's layout, views and patched RTL
eco1-own-checks: eco1-sources
	$(MAKE) --no-print-directory own-checks FLOW_BUILD=$(eco_flow) ECO_BUILD=$(ECO_BUILD) OWN_BUILD=$(ECO_BUILD)/own VIEWS=$(ECO_BUILD)/views VIEWS_MIN=$(ECO_BUILD)/views_min \
	  OWN_FLOORPLAN_ODB=$(eco_flow)/6_final.odb OWN_SOURCE_ROOT=$(ECO_BUILD) OWN_DEFINED_EDGE=4 -o $(eco_flow)/6_final.odb -o $(eco_flow)/6_final.gds

# the patched units against the frozen ones in functional mode, and their capture in test mode, with each proof's planted fault
eco1-proof:
	sh eco/proof/run.sh $(ECO_BUILD)/proof

endif
