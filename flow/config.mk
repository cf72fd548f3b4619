export DESIGN_NAME = rmt
export PLATFORM = asap7

project_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export VERILOG_FILES ?= $(sort $(wildcard $(project_dir)/rtl/*.sv))
export SDC_FILE = $(project_dir)/constraints/rmt_func.sdc
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock full-adder map and the generic abc pass leave slow carry chains at this size, so adders are mapped by the liberty abc pass alone.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Slices, the scoreboard and the other large units stay separate modules, so that their copies of a register are not merged across the die. Modules under the platform's keep size (ports, encoders, clock gates, synchronizers) are flattened, and keep their register names.
export SYNTH_HIERARCHICAL = 1

# ECC encoders and decoders are mapped before the main abc pass, see ecc_map.tcl.
export SYNTH_CANONICALIZE_TCL = $(project_dir)/flow/ecc_map.tcl

# The platform overwrites DONT_USE_CELLS, so flow.mk passes this list on make's command line.
# DFFHQx4 has no scan twin, so registers are mapped to DFFHQN.
export SYNTH_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
