# =============================================================================
# config.mk    Top synthesis configuration for the ORFS makefile
# =============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME       = srs_chest
export DESIGN_NICKNAME   = srs_chest

include $(PROJECT_ROOT)/flow/common/asap7.mk

# Sources in the order of the design description
TOP_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                 $(PROJECT_ROOT)/designs/srs_chest.json)
export VERILOG_FILES     = $(addprefix $(PROJECT_ROOT)/,$(TOP_SOURCES))
export SDC_FILE          = $(PROJECT_ROOT)/flow/srs_chest/srs_chest.sdc

# The tile is a hard macro here, so its RTL only gives the ports
export SYNTH_BLACKBOXES  = srs_tile

# Register files of the kit
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
