FLOW_BUILD ?= build/flow
FLOW_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
flow_pin = taskset -c 0-$(shell expr $(FLOW_CORES) - 1)
flow_openroad = QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(abspath $(FLOW_BUILD)) $(flow_pin) openroad -threads $(FLOW_CORES) -no_splash -exit
orfs_results = $(FLOW_BUILD)/orfs/results/asap7/rmt/base

flow_common = flow/setup.tcl constraints/rmt_func.sdc

# A stage runs again when the content of its inputs changes. Each .sha file is rewritten only when the hash differs, so make's date test sees only real changes.
define update_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth floorplan place check-floorplan flow-hash-always
flow-hash-always:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/1_synth.sha: flow-hash-always
	$(call update_hash,$(RTL_FILES) flow/config.mk constraints/rmt_func.sdc)

# The platform overwrites DONT_USE_CELLS, so the list from config.mk is handed over on the command line and expanded there.
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.sha
	rm -rf $(FLOW_BUILD)/orfs
	$(flow_pin) $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) \
	  VERILOG_FILES="$(abspath $(RTL_FILES))" NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$$(SYNTH_DONT_USE_CELLS)' synth
	cp $(orfs_results)/1_synth.odb $(FLOW_BUILD)/1_synth.odb
	cp $(orfs_results)/1_2_yosys.v $@

# stage name, previous result, script
define flow_stage
$(FLOW_BUILD)/$(1).sha: $(2) flow-hash-always
	$$(call update_hash,$(2) flow/$(3).tcl $(flow_common))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sha
	$(flow_openroad) flow/$(3).tcl > $(FLOW_BUILD)/$(1).log 2>&1 || (tail -40 $(FLOW_BUILD)/$(1).log; exit 1)
endef

$(eval $(call flow_stage,2_1_floorplan,$(FLOW_BUILD)/1_synth.v,floorplan))
$(eval $(call flow_stage,2_2_macros,$(FLOW_BUILD)/2_1_floorplan.odb,macro_place))
$(eval $(call flow_stage,2_3_pins,$(FLOW_BUILD)/2_2_macros.odb,pin_place))
$(eval $(call flow_stage,2_4_taps,$(FLOW_BUILD)/2_3_pins.odb,tapcell))
$(eval $(call flow_stage,2_5_m7_reserve,$(FLOW_BUILD)/2_4_taps.odb,m7_reserve))
$(eval $(call flow_stage,2_6_pdn,$(FLOW_BUILD)/2_5_m7_reserve.odb,pdn))
$(eval $(call flow_stage,2_floorplan,$(FLOW_BUILD)/2_6_pdn.odb,scan_swap))
$(eval $(call flow_stage,3_place,$(FLOW_BUILD)/2_floorplan.odb,place))

check-floorplan: $(FLOW_BUILD)/3_place.odb
	PLACED_ODB=$(FLOW_BUILD)/3_place.odb openroad -no_splash -exit scripts/check_floorplan.tcl
