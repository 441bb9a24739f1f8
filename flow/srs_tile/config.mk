# =============================================================================
# config.mk    Tile synthesis configuration for the ORFS makefile
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME       = srs_tile
export DESIGN_NICKNAME   = srs_tile

include $(PROJECT_ROOT)/flow/common/asap7.mk

# Sources in the order of the design description
TILE_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(PROJECT_ROOT)/designs/srs_tile.json)
export VERILOG_FILES     = $(addprefix $(PROJECT_ROOT)/,$(TILE_SOURCES))
export SDC_FILE          = $(PROJECT_ROOT)/flow/srs_tile/srs_tile.sdc
