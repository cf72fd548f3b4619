FLOW_BUILD ?= build/flow
OWN_BUILD ?= build/own
OWN_FLOORPLAN_ODB ?= $(FLOW_BUILD)/2_floorplan.odb
OWN_FINAL_ODB ?= $(FLOW_BUILD)/6_final.odb
own_openroad = openroad -threads 4 -no_splash -exit
own_faults = $(OWN_BUILD)/faults

.PHONY: own-checks x-after-reset utilization slvt-share m7-bands scan-shift
.PHONY: own-faults own-fault-x-after-reset own-fault-utilization own-fault-slvt-share own-fault-m7-bands own-fault-scan-shift

own-checks: x-after-reset utilization slvt-share m7-bands scan-shift

x-after-reset:
	sh scripts/x_after_reset.sh $(OWN_BUILD)/x_after_reset

utilization: $(OWN_FLOORPLAN_ODB)
	ODB=$< $(own_openroad) scripts/utilization.tcl

slvt-share: $(OWN_FINAL_ODB)
	ODB=$< $(own_openroad) scripts/slvt_share.tcl

m7-bands: $(OWN_FINAL_ODB)
	ODB=$< $(own_openroad) scripts/m7_bands.tcl

scan-shift: $(OWN_FINAL_ODB)
	sh scripts/scan_shift.sh $(OWN_BUILD)/scan_shift $<

# Each check runs on a copy of its input with one planted fault, and must fail with its own FAIL line, since a crash is no catch.
# check name, text that its FAIL line must hold, command
define own_expect_failure
	@if $(3) > $(own_faults)/$(1).log 2>&1; then \
	  echo "FAIL own-faults: $(1) passed its bad input"; exit 1; \
	elif grep -q '^FAIL $(1):.*$(2)' $(own_faults)/$(1).log; then \
	  echo "caught by $(1): $$(grep -m 1 '^FAIL $(1):' $(own_faults)/$(1).log)"; \
	else \
	  tail -n 5 $(own_faults)/$(1).log; echo "FAIL own-faults: $(1) failed without its own FAIL line"; exit 1; \
	fi
endef

# fault name, input database
define own_fault_database
	mkdir -p $(own_faults)
	FAULT=$(1) ODB=$(2) OUT=$(own_faults)/$(1).odb $(own_openroad) scripts/own_faults.tcl > $(own_faults)/$(1)_build.log 2>&1
endef

own-faults: own-fault-x-after-reset own-fault-utilization own-fault-slvt-share own-fault-m7-bands own-fault-scan-shift
	@echo "own-faults: every own check caught its fault"

# the core reset synchronizer's input tied high, so the core domain is never reset
own-fault-x-after-reset:
	rm -rf $(own_faults)/x_after_reset
	mkdir -p $(own_faults)/x_after_reset/tb
	cp -r rtl $(own_faults)/x_after_reset/
	cp -r tb/models $(own_faults)/x_after_reset/tb/
	perl -0pi -e 's/(u_reset_core\s*\(\s*\.clk\s*\(clk\),\s*\.rst_n\s*\()rst_n\)/$${1}1\x27b1)/ or die "no core reset synchronizer\n"' \
	  $(own_faults)/x_after_reset/rtl/rmt.sv
	$(call own_expect_failure,x_after_reset,unknown after reset,sh scripts/x_after_reset.sh $(own_faults)/x_after_reset/build $(own_faults)/x_after_reset)

# every tenth standard cell removed from the floorplan
own-fault-utilization: $(OWN_FLOORPLAN_ODB)
	$(call own_fault_database,utilization,$<)
	$(call own_expect_failure,utilization,off 52%,ODB=$(own_faults)/utilization.odb $(own_openroad) scripts/utilization.tcl)

# every cell swapped to its SLVT twin
own-fault-slvt-share: $(OWN_FINAL_ODB)
	$(call own_fault_database,slvt_share,$<)
	$(call own_expect_failure,slvt_share,above 32%,ODB=$(own_faults)/slvt_share.odb $(own_openroad) scripts/slvt_share.tcl)

# a signal wire down the middle of the first M7 band
own-fault-m7-bands: $(OWN_FINAL_ODB)
	$(call own_fault_database,m7_bands,$<)
	$(call own_expect_failure,m7_bands,inside the reserved bands,ODB=$(own_faults)/m7_bands.odb $(own_openroad) scripts/m7_bands.tcl)

# the scan enable of the first cell of chain 3 tied low
own-fault-scan-shift: $(OWN_FINAL_ODB)
	$(call own_fault_database,scan_shift,$<)
	$(call own_expect_failure,scan_shift,SCAN_SHIFT FAIL,sh scripts/scan_shift.sh $(own_faults)/scan_shift $(own_faults)/scan_shift.odb)
