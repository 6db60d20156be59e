# ==============================================================================
# config.mk : flow settings of the txseg level
# ==============================================================================

# Paths count from the project's root, where make runs
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = txseg
export DESIGN_NICKNAME = txseg

# The package comes first, since every unit imports it
RTL_FILES ?= rtl/txseg_pkg.sv $(filter-out rtl/txseg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export VERILOG_FILES = $(abspath $(RTL_FILES))
export SDC_FILE      = $(abspath constraints/txseg_func.sdc)

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

MACROS = fakeram7_256x256 fakeram_256x128 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(ASAP7_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

# The register files ship no layout, which would stop the GDS merge
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_ARGS             = -noabc -nofsm

# State machines keep their encoding and arrays their word names, so that
# the netlist's registers pair with the RTL's by name
export SYNTH_CANONICALIZE_TCL = $(abspath flow/synth_names.tcl)
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 888.889

# The stock full and half adders are slow at this period
export ADDER_MAP_FILE =

# DFFHQx4 has no scan twin and SLVT is kept for timing repair. The platform
# overwrites DONT_USE_CELLS, so make passes this list on its command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Libraries of the OpenROAD stages
# ------------------------------------------------------------------------------

SLOW_LIBS = $(filter-out %FAKE.lib,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*) \
                                   $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)) \
            $(ADDITIONAL_LIBS)
FAST_LIBS = $(filter-out %FAKE.lib,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_*.lib*) \
                                   $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_*.lib*)) \
            $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core of the outline frozen with the RTL, which was sized for the starting
# utilization and aspect below; the floorplan check holds the design to them
export CORE_SIZE         = 142.128 227.340
export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 1.6
export CORE_MARGIN       = 1.08
export MACRO_GAP_MIN     = 15
export TAP_DISTANCE      = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ------------------------------------------------------------------------------
# Scan and placement
# ------------------------------------------------------------------------------

# The clock of each chain's registers, in chain order, as the SDC times its scan ports
export SCAN_CHAIN_CLOCKS = clk_core clk_core clk_core clk_core clk_core clk_core hclk tx_clk
# At 0.65 the cells gathered in the middle of the core and left its corners empty
export PLACE_DENSITY     = 0.60
