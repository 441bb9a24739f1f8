# =============================================================================
# asap7.mk    Synthesis settings shared by every level
# =============================================================================

export PLATFORM              = asap7
export CORNER                = WC

# Synthesis sets the clock on this kit, so the adders and Vt mix are chosen
# here. Without the stock adder map and ABC's own pass, the Kogge-Stone
# adders and the delay mapping reach a 904 ps pipeline. LVT comes first, so
# flops, ties and taps are LVT.
export ASAP7_USE_VT          = LVT RVT SLVT
export ADDER_MAP_FILE       :=
export SYNTH_ARGS            = -noabc
export SYNTH_HDL_FRONTEND    = slang

# Register clones marked keep stay apart
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/common/synth_keep.tcl

# Hierarchy is kept down to the smallest module, so that every cell keeps
# its module's name for placement guidance and reports.
export SYNTH_HIERARCHICAL    = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

export ABC_CLOCK_PERIOD_IN_PS = 904
