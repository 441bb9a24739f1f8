# =============================================================================
# orfs.mk    Tool commands shared by every level's targets
# =============================================================================

FLOW_HOME      ?= /opt/orfs/flow
THREADS        := 4

# The platform overwrites DONT_USE_CELLS, so the list goes on make's command
# line. DFFHQx4 and DFFLQx4 have no scan twin, so the flops come out as
# DFFHQN and DFFLQN, which the scan swap turns into SDFH and SDFL.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS           := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                    NUM_CORES=$(THREADS) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'
OPENROAD       := DONT_USE_CELLS='$(DONT_USE_CELLS)' \
                    openroad -no_init -no_splash -threads $(THREADS) -exit
