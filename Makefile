# =============================================================================
# Makefile    Build targets of Acanthus-CE
# =============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DELETE_ON_ERROR:

include flow/common/orfs.mk

# =============================================================================
# Tile flow
# =============================================================================

TILE_BUILD     ?= build/srs_tile
TILE_RESULTS   := $(TILE_BUILD)/orfs/results/asap7/srs_tile/base
TILE_SOURCES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/srs_tile.json"))["files"]))')
TILE_SETTINGS  := flow/srs_tile/settings.tcl flow/srs_tile/srs_tile.sdc flow/common/platform.tcl flow/common/scan.tcl \
                  flow/common/clone.tcl flow/common/reports.tcl

TILE_ORFS      := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/srs_tile/config.mk WORK_HOME=$(abspath $(TILE_BUILD))/orfs
TILE_STAGE     := BUILD_DIR=$(TILE_BUILD) $(OPENROAD)

.PHONY: tile-synth tile-floorplan tile-place tile-check tile-early

tile-synth:     $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/3_pdn.odb
tile-place:     $(TILE_BUILD)/7_dpl.odb

# Synthesis by ORFS, then the cell mix and the Vt share
$(TILE_BUILD)/synth.v: $(TILE_SOURCES) flow/srs_tile/config.mk flow/common/asap7.mk flow/common/synth_keep.tcl flow/srs_tile/srs_tile.sdc \
                       flow/common/cell_report.tcl
	scripts/stage.sh $@ $^ -- $(MAKE) --no-print-directory TILE_BUILD=$(TILE_BUILD) tile-synth-steps

.PHONY: tile-synth-steps
tile-synth-steps:
	mkdir -p $(TILE_BUILD)/logs $(TILE_BUILD)/reports
	$(TILE_ORFS) synth 2>&1 | tee $(TILE_BUILD)/logs/1_synth.log
	cp $(TILE_RESULTS)/1_synth.odb $(TILE_BUILD)/1_synth.odb
	SETTINGS=flow/srs_tile/settings.tcl $(TILE_STAGE) flow/common/cell_report.tcl 2>&1 | tee $(TILE_BUILD)/logs/1_cell_report.log
	cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_BUILD)/synth.v

# Own stages, each from the previous database, redone only when the content
# of an input changes
$(TILE_BUILD)/%.odb: flow/srs_tile/%.tcl $(TILE_SETTINGS)
	STAGE_LOG=$(TILE_BUILD)/logs/$*.log scripts/stage.sh $@ $^ -- env $(TILE_STAGE) $<

$(TILE_BUILD)/2_floorplan.odb:   $(TILE_BUILD)/synth.v
$(TILE_BUILD)/3_pdn.odb:         $(TILE_BUILD)/2_floorplan.odb
$(TILE_BUILD)/4_scan_swap.odb:   $(TILE_BUILD)/3_pdn.odb
$(TILE_BUILD)/5_gpl.odb:         $(TILE_BUILD)/4_scan_swap.odb
$(TILE_BUILD)/6_scan_stitch.odb: $(TILE_BUILD)/5_gpl.odb
$(TILE_BUILD)/7_dpl.odb:         $(TILE_BUILD)/6_scan_stitch.odb flow/common/reports.tcl

tile-check: $(TILE_BUILD)/7_dpl.odb
	BUILD_DIR=$(TILE_BUILD) SETTINGS=flow/srs_tile/settings.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TILE_BUILD)/reports/check_floorplan.txt

tile-early: $(TILE_BUILD)/7_dpl.odb
	signoff run signoff/srs_tile.toml --early $(TILE_BUILD)/7_dpl.odb --out $(TILE_BUILD)/early

# Back end on eight threads, from the placed tile to the GDS and the views
TILE_BACKEND   := BUILD_DIR=$(TILE_BUILD) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
                    openroad -no_init -no_splash -threads 8 -exit
TILE_KIT       := $(FLOW_HOME)/platforms/asap7
TILE_KIT_LEFS  := $(TILE_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TILE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_KIT_GDS   := $(foreach vt,L R SL,$(TILE_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_VIEWS     := $(TILE_BUILD)/views
TILE_ROLES     := SS:slow TT:typical FF:fast

.PHONY: tile-cts tile-route tile-final tile-views tile-image

tile-cts:   $(TILE_BUILD)/8_cts.odb
tile-route: $(TILE_BUILD)/10_drt.odb
tile-final: $(TILE_BUILD)/final.gds
tile-views: $(TILE_VIEWS)/srs_tile.lef $(foreach role,$(TILE_ROLES),$(TILE_VIEWS)/srs_tile_$(lastword $(subst :, ,$(role))).lib)
tile-image: doc/images/srs_tile.png

$(TILE_BUILD)/8_cts.odb $(TILE_BUILD)/9_grt.odb $(TILE_BUILD)/10_drt.odb: private TILE_STAGE = $(TILE_BACKEND)
$(TILE_BUILD)/8_cts.odb:  $(TILE_BUILD)/7_dpl.odb
$(TILE_BUILD)/9_grt.odb:  $(TILE_BUILD)/8_cts.odb
$(TILE_BUILD)/10_drt.odb: $(TILE_BUILD)/9_grt.odb

# Fill, final database, DEF, netlist and parasitics
$(TILE_BUILD)/final.odb: flow/srs_tile/11_final.tcl $(TILE_BUILD)/10_drt.odb $(TILE_SETTINGS)
	STAGE_LOG=$(TILE_BUILD)/logs/11_final.log scripts/stage.sh $@ $^ -- env $(TILE_BACKEND) $<

# The technology file names its LEFs from the DEF's folder, or the GDS
# loses its vias with only a warning.
$(TILE_BUILD)/klayout.lyt: $(TILE_KIT)/KLayout/asap7.lyt
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< \
	  --output $@ --reference-dir $(TILE_BUILD) --lef-files $(TILE_KIT_LEFS)

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.odb $(TILE_BUILD)/klayout.lyt
	STAGE_LOG=$(TILE_BUILD)/logs/11_gds.log scripts/stage.sh $@ $^ -- \
	  klayout -zz -rd design_name=srs_tile -rd in_def=$(TILE_BUILD)/final.def -rd in_files="$(TILE_KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TILE_BUILD)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py

# Views of the routed tile, one corner a session
$(TILE_VIEWS)/srs_tile.lef: $(TILE_VIEWS)/srs_tile_slow.lib
define TILE_VIEW_RULE
$(TILE_VIEWS)/srs_tile_$(2).lib: $(TILE_BUILD)/final.odb flow/srs_tile/views.tcl $(TILE_SETTINGS) \
                                  scripts/views_derate.tcl scripts/liberty_derate.py
	STAGE_LOG=$(TILE_BUILD)/logs/views_$(1).log scripts/stage.sh $$@ $$^ -- \
	  env VIEW_CORNER=$(1) $(TILE_BACKEND) flow/srs_tile/views.tcl
endef
$(foreach role,$(TILE_ROLES),$(eval $(call TILE_VIEW_RULE,$(firstword $(subst :, ,$(role))),$(lastword $(subst :, ,$(role))))))

doc/images/srs_tile.png: $(TILE_BUILD)/final.gds flow/srs_tile/image.py
	mkdir -p $(dir $@)
	klayout -zz -rd gds=$< -rd layers=$(TILE_KIT)/KLayout/asap7.lyp -rd png=$@ -r flow/srs_tile/image.py

# =============================================================================
# Top flow
# =============================================================================

TOP_BUILD      ?= build/srs_chest
TOP_RESULTS    := $(TOP_BUILD)/orfs/results/asap7/srs_chest/base
TOP_SOURCES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/srs_chest.json"))["files"]))')
TOP_SETTINGS   := flow/srs_chest/settings.tcl flow/srs_chest/stage.tcl flow/srs_chest/pins.tcl \
                  flow/srs_chest/bands.tcl flow/srs_chest/srs_chest.sdc $(wildcard flow/common/*.tcl)
TOP_VIEWS      ?= $(TOP_BUILD)/tile
TILE_LEF       := $(TOP_VIEWS)/srs_tile.lef
TILE_LIBS      := $(TOP_VIEWS)/srs_tile_slow.lib $(TOP_VIEWS)/srs_tile_typical.lib $(TOP_VIEWS)/srs_tile_fast.lib

TOP_ORFS       := $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/srs_chest/config.mk WORK_HOME=$(abspath $(TOP_BUILD))/orfs
TOP_STAGE      := BUILD_DIR=$(TOP_BUILD) TILE_VIEWS=$(TOP_VIEWS) $(OPENROAD)

.PHONY: top-synth top-tile-views top-floorplan top-place top-check top-early

top-synth:      $(TOP_BUILD)/synth.v
top-tile-views: $(TILE_LEF) $(TILE_LIBS)
top-floorplan:  $(TOP_BUILD)/3_pdn.odb
top-place:      $(TOP_BUILD)/7_dpl.odb

# Synthesis by ORFS with the tile as a black box. Slang gives the black box
# the package's parameters, which OpenSTA cannot read, so they are dropped.
$(TOP_BUILD)/synth.v: $(TOP_SOURCES) flow/srs_chest/config.mk flow/common/asap7.mk flow/common/synth_keep.tcl \
                      flow/srs_chest/srs_chest.sdc
	scripts/stage.sh $@ $^ -- $(MAKE) --no-print-directory TOP_BUILD=$(TOP_BUILD) top-synth-steps

.PHONY: top-synth-steps
top-synth-steps:
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_ORFS) $(abspath $(TOP_RESULTS))/1_2_yosys.v 2>&1 | tee $(TOP_BUILD)/logs/1_synth.log
	perl -0pe 's/\bsrs_tile #\((?:[^()]|\([^()]*\))*\)\s*/srs_tile /g' $(TOP_RESULTS)/1_2_yosys.v > $(TOP_BUILD)/synth.v

# Tile abstract and timing models from the placed tile, one corner a session
TILE_VIEW_INPUTS := flow/srs_chest/tile_views.tcl flow/srs_tile/srs_tile.sdc scripts/views_derate.tcl scripts/liberty_derate.py
# One session writes both files (a grouped target, so that make -j runs it once)
$(TILE_LEF) $(TOP_VIEWS)/srs_tile_slow.lib &: $(TILE_BUILD)/7_dpl.odb $(TILE_VIEW_INPUTS)
	mkdir -p $(TOP_BUILD)/logs
	TILE_DB=$< VIEW_CORNER=SS $(TOP_STAGE) flow/srs_chest/tile_views.tcl 2>&1 | tee $(TOP_BUILD)/logs/tile_views_SS.log
$(TOP_VIEWS)/srs_tile_typical.lib: $(TILE_BUILD)/7_dpl.odb $(TILE_VIEW_INPUTS)
	TILE_DB=$< VIEW_CORNER=TT $(TOP_STAGE) flow/srs_chest/tile_views.tcl 2>&1 | tee $(TOP_BUILD)/logs/tile_views_TT.log
$(TOP_VIEWS)/srs_tile_fast.lib: $(TILE_BUILD)/7_dpl.odb $(TILE_VIEW_INPUTS)
	TILE_DB=$< VIEW_CORNER=FF $(TOP_STAGE) flow/srs_chest/tile_views.tcl 2>&1 | tee $(TOP_BUILD)/logs/tile_views_FF.log

# Own stages, each from the previous database, redone only when the content
# of an input changes
$(TOP_BUILD)/%.odb: flow/srs_chest/%.tcl $(TOP_SETTINGS)
	STAGE_LOG=$(TOP_BUILD)/logs/$*.log scripts/stage.sh $@ $^ -- env $(TOP_STAGE) $<

$(TOP_BUILD)/2_floorplan.odb:   $(TOP_BUILD)/synth.v $(TILE_LEF) $(TILE_LIBS)
# Each stage reads the tile's views (flow/srs_chest/stage.tcl), and the
# placement stages time with them, so they are inputs of every stage
$(TOP_BUILD)/3_pdn.odb:         $(TOP_BUILD)/2_floorplan.odb $(TILE_LEF) $(TILE_LIBS)
$(TOP_BUILD)/4_scan_swap.odb:   $(TOP_BUILD)/3_pdn.odb $(TILE_LEF) $(TILE_LIBS)
$(TOP_BUILD)/5_gpl.odb:         $(TOP_BUILD)/4_scan_swap.odb $(TILE_LEF) $(TILE_LIBS)
$(TOP_BUILD)/6_scan_stitch.odb: $(TOP_BUILD)/5_gpl.odb $(TILE_LEF) $(TILE_LIBS)
$(TOP_BUILD)/7_dpl.odb:         $(TOP_BUILD)/6_scan_stitch.odb $(TILE_LEF) $(TILE_LIBS)

top-check: $(TOP_BUILD)/2_floorplan.odb
	mkdir -p $(TOP_BUILD)/reports
	BUILD_DIR=$(TOP_BUILD) SETTINGS=flow/srs_chest/settings.tcl \
	  $(OPENROAD) scripts/check_floorplan_top.tcl 2>&1 | tee $(TOP_BUILD)/reports/check_floorplan.txt

top-early: $(TOP_BUILD)/7_dpl.odb
	signoff run signoff/srs_chest.toml --early $(TOP_BUILD)/7_dpl.odb --out $(TOP_BUILD)/early

# The routed tile's mean register latency at SS, which the top's tree
# takes as the tiles' clock pin lead
TILE_INSERTION := $(TILE_BUILD)/reports/insertion_SS.txt
$(TILE_INSERTION): $(TILE_BUILD)/final.odb scripts/check_clock_tree.tcl
	DATABASE=$< SDC=flow/srs_tile/srs_tile.sdc SPEF=$(TILE_BUILD)/final.spef CORNER=SS \
	  $(CHECK_OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $@.log
	grep '^FIGURE insertion_mean_ps clk_core ' $@.log > $@

# Back end on eight threads, from the placed top to the GDS and the views.
# From the clock tree on, the stages time the routed tile.
TOP_BACKEND    := BUILD_DIR=$(TOP_BUILD) TILE_ROUTED_VIEWS=$(TILE_VIEWS) TILE_INSERTION_REPORT=$(TILE_INSERTION) \
                  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
                    openroad -no_init -no_splash -threads 8 -exit
TOP_ROUTE_BACKEND := $(subst -threads 8,-threads 14,$(TOP_BACKEND))
ROUTED_TILE    := $(TILE_VIEWS)/srs_tile.lef $(TILE_VIEWS)/srs_tile_slow.lib $(TILE_VIEWS)/srs_tile_typical.lib \
                  $(TILE_VIEWS)/srs_tile_fast.lib
TOP_KIT_LEFS   := $(TILE_KIT_LEFS) $(TILE_KIT)/lef/fakeregfile_128x64.lef $(TILE_VIEWS)/srs_tile.lef
TOP_OUTPUT     := $(TOP_BUILD)/views

.PHONY: top-cts top-route top-final top-views top-image

top-cts:   $(TOP_BUILD)/8_cts.odb
top-route: $(TOP_BUILD)/10_drt.odb
top-final: $(TOP_BUILD)/final.gds
top-views: $(TOP_OUTPUT)/srs_chest.lef $(foreach role,$(TILE_ROLES),$(TOP_OUTPUT)/srs_chest_$(lastword $(subst :, ,$(role))).lib)
top-image: doc/images/srs_chest.png

$(TOP_BUILD)/8_cts.odb $(TOP_BUILD)/9_grt.odb: private TOP_STAGE = $(TOP_BACKEND)
# The top's detailed routes run on fourteen threads, nothing else running
$(TOP_BUILD)/10_drt.odb: private TOP_STAGE = $(TOP_ROUTE_BACKEND)
$(TOP_BUILD)/8_cts.odb:  $(TOP_BUILD)/7_dpl.odb $(ROUTED_TILE) flow/srs_chest/clock_balance.tcl flow/srs_chest/clock_trunk.tcl \
                         $(TILE_INSERTION)

$(TOP_BUILD)/9_grt.odb:  $(TOP_BUILD)/8_cts.odb flow/srs_chest/scan_hold.tcl $(ROUTED_TILE)
$(TOP_BUILD)/10_drt.odb: $(TOP_BUILD)/9_grt.odb $(ROUTED_TILE)
# The ECO rounds' stages (10_eco to 10_eco_11, flow/srs_chest/10_eco*.tcl)
# built runs 8 to 15 on the layouts of their time; their rules are those of
# commit 0ae3ea4 (make top-eco-8 there builds run 15, TOP_ROUTED=10_eco_6
# run 12), and the back end below no longer runs them. 10_eco_5.tcl and
# 10_eco_6.tcl serve it as 10_reroute and 10_vt.

# The back end after the first detailed route: every repair of the ECO
# rounds in one pass on its extraction (10_repair), the top routed anew
# with slew repaired on its global route (10_reroute, the steps of
# 10_eco_5.tcl), threshold voltage swaps (10_vt, the steps of
# 10_eco_6.tcl), and capture-side swaps for the hold misses that remain
# (10_hold, below)
.PHONY: top-repair top-reroute top-vt
top-repair:  $(TOP_BUILD)/10_repair.odb
top-reroute: $(TOP_BUILD)/10_reroute.odb
top-vt:      $(TOP_BUILD)/10_vt.odb
$(TOP_BUILD)/10_repair.odb: private TOP_STAGE = $(TOP_BACKEND)
$(TOP_BUILD)/10_repair.odb: $(TOP_BUILD)/10_drt.odb $(ROUTED_TILE) $(TILE_INSERTION) flow/common/clone.tcl flow/common/scan.tcl \
                            flow/srs_chest/scan_hold.tcl flow/srs_chest/scan_ports.tcl flow/srs_chest/eco_names.tcl \
                            flow/srs_chest/eco_extract.tcl flow/srs_chest/eco_state.tcl flow/srs_chest/eco_clock.tcl \
                            flow/srs_chest/eco_boundary.tcl flow/srs_chest/eco_estimates.tcl flow/srs_chest/eco_round.tcl \
                            flow/srs_chest/eco_cones.tcl flow/srs_chest/eco_mouths.tcl flow/srs_chest/eco_fanout.tcl \
                            flow/srs_chest/eco_clock_leaf.tcl flow/srs_chest/eco_clock_nets.tcl flow/srs_chest/eco_split.tcl
$(TOP_BUILD)/10_reroute.odb: private TOP_STAGE = ECO_ROUTE_STAGE=10_reroute ECO_ROUTE_INPUT=10_repair $(TOP_ROUTE_BACKEND)
$(TOP_BUILD)/10_reroute.odb: flow/srs_chest/10_eco_5.tcl $(TOP_SETTINGS) $(TOP_BUILD)/10_repair.odb $(ROUTED_TILE) \
                             flow/srs_chest/scan_ports.tcl flow/srs_chest/eco_state.tcl flow/srs_chest/eco_round.tcl \
                             flow/srs_chest/eco_mouths.tcl
	STAGE_LOG=$(TOP_BUILD)/logs/10_reroute.log scripts/stage.sh $@ $^ -- env $(TOP_STAGE) $<
$(TOP_BUILD)/10_vt.odb: private TOP_STAGE = ECO_VT_STAGE=10_vt ECO_VT_INPUT=10_reroute $(TOP_BACKEND)
$(TOP_BUILD)/10_vt.odb: flow/srs_chest/10_eco_6.tcl $(TOP_SETTINGS) $(TOP_BUILD)/10_reroute.odb $(ROUTED_TILE) \
                        flow/srs_chest/eco_names.tcl flow/srs_chest/eco_extract.tcl flow/srs_chest/eco_round.tcl \
                        flow/srs_chest/scan_ports.tcl flow/srs_chest/eco_vt.tcl
	STAGE_LOG=$(TOP_BUILD)/logs/10_vt.log scripts/stage.sh $@ $^ -- env $(TOP_STAGE) $<
# Capture-side threshold voltage swaps for the hold misses that 10_vt leaves (10_hold)
.PHONY: top-hold
top-hold: $(TOP_BUILD)/10_hold.odb
$(TOP_BUILD)/10_hold.odb: private TOP_STAGE = $(TOP_BACKEND)
$(TOP_BUILD)/10_hold.odb: flow/srs_chest/10_hold.tcl $(TOP_SETTINGS) $(TOP_BUILD)/10_vt.odb $(ROUTED_TILE) \
                          flow/srs_chest/scan_ports.tcl flow/srs_chest/eco_names.tcl \
                          flow/srs_chest/eco_extract.tcl flow/srs_chest/eco_round.tcl flow/srs_chest/eco_vt.tcl
	STAGE_LOG=$(TOP_BUILD)/logs/10_hold.log scripts/stage.sh $@ $^ -- env $(TOP_STAGE) $<

# Fill, final database, DEF, netlist and parasitics, from the capture-side
# hold swaps (10_hold). TOP_ROUTED names another routed stage's database
# instead (10_reroute, 10_repair's input 10_drt, or a database of the ECO
# rounds' chain below), for a run whose record says which.
TOP_ROUTED     ?= 10_hold
$(TOP_BUILD)/final.odb: flow/srs_chest/11_final.tcl $(TOP_BUILD)/$(TOP_ROUTED).odb $(TOP_SETTINGS) flow/srs_chest/eco_names.tcl
	STAGE_LOG=$(TOP_BUILD)/logs/11_final.log scripts/stage.sh $@ $^ -- env TOP_ROUTED=$(TOP_ROUTED) $(TOP_BACKEND) $<

# The technology file names its LEFs from the DEF's folder, or the GDS
# loses its vias with only a warning.
$(TOP_BUILD)/klayout.lyt: $(TILE_KIT)/KLayout/asap7.lyt $(TILE_VIEWS)/srs_tile.lef
	mkdir -p $(dir $@)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< \
	  --output $@ --reference-dir $(TOP_BUILD) --lef-files $(TOP_KIT_LEFS)

# The tile's cells come from its own GDS. The register files have none, so
# their cells stay empty.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(TOP_BUILD)/klayout.lyt $(TILE_BUILD)/final.gds
	STAGE_LOG=$(TOP_BUILD)/logs/11_gds.log GDS_ALLOW_EMPTY='fakeregfile_128x64' scripts/stage.sh $@ $^ -- \
	  klayout -zz -rd design_name=srs_chest -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(TILE_KIT_GDS) $(TILE_BUILD)/final.gds" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py

# Views of the routed top, one corner a session
$(TOP_OUTPUT)/srs_chest.lef: $(TOP_OUTPUT)/srs_chest_slow.lib
define TOP_VIEW_RULE
$(TOP_OUTPUT)/srs_chest_$(2).lib: $(TOP_BUILD)/final.odb flow/srs_chest/views.tcl $(ROUTED_TILE) $(TOP_SETTINGS) \
                                   scripts/views_derate.tcl scripts/liberty_derate.py
	STAGE_LOG=$(TOP_BUILD)/logs/views_$(1).log scripts/stage.sh $$@ $$^ -- \
	  env VIEW_CORNER=$(1) $(TOP_BACKEND) flow/srs_chest/views.tcl
endef
$(foreach role,$(TILE_ROLES),$(eval $(call TOP_VIEW_RULE,$(firstword $(subst :, ,$(role))),$(lastword $(subst :, ,$(role))))))

doc/images/srs_chest.png: $(TOP_BUILD)/final.gds flow/srs_chest/image.py
	mkdir -p $(dir $@)
	klayout -zz -rd gds=$< -rd layers=$(TILE_KIT)/KLayout/asap7.lyp -rd png=$@ -r flow/srs_chest/image.py

# =============================================================================
# Own checks: fanout, scan shift, four-state simulation
# =============================================================================

CHECKS_BUILD   ?= build/checks
CHECK_TILE_DB  ?= $(TILE_BUILD)/7_dpl.odb
CHECK_TOP_DB   ?= $(TOP_BUILD)/7_dpl.odb
CHECK_OPENROAD := openroad -no_init -no_splash -threads 1 -exit

.PHONY: checks fanout-tile fanout-top scan-shift four-state checks-bad-inputs

checks: fanout-tile fanout-top scan-shift four-state

fanout-tile: $(CHECK_TILE_DB)
	mkdir -p $(CHECKS_BUILD)
	DATABASE=$< $(CHECK_OPENROAD) scripts/check_fanout.tcl 2>&1 | tee $(CHECKS_BUILD)/fanout_tile.txt

fanout-top: $(CHECK_TOP_DB)
	mkdir -p $(CHECKS_BUILD)
	DATABASE=$< $(CHECK_OPENROAD) scripts/check_fanout.tcl 2>&1 | tee $(CHECKS_BUILD)/fanout_top.txt

# Both levels, the top with the tile's own stitched netlist in each tile
scan-shift: $(CHECK_TILE_DB) $(CHECK_TOP_DB)
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/scan_shift.py --tile-db $(CHECK_TILE_DB) --top-db $(CHECK_TOP_DB) --work $(CHECKS_BUILD)/scan \
	  2>&1 | tee $(CHECKS_BUILD)/scan_shift.txt

four-state: $(TOP_SOURCES) tb/four_state_tb.sv
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/four_state.py --work $(CHECKS_BUILD)/four_state 2>&1 | tee $(CHECKS_BUILD)/four_state.txt

# Each check on its own bad input must fail on the planted fault
checks-bad-inputs: $(CHECK_TILE_DB)
	mkdir -p $(CHECKS_BUILD)
	! BROKEN=1 DATABASE=$< $(CHECK_OPENROAD) scripts/check_fanout.tcl 2>&1 | tee $(CHECKS_BUILD)/fanout_bad.txt
	grep -q '^FAIL  registers .* 1 over 16' $(CHECKS_BUILD)/fanout_bad.txt
	! python3 scripts/scan_shift.py --broken across --tile-db $< --work $(CHECKS_BUILD)/scan 2>&1 \
	  | tee $(CHECKS_BUILD)/scan_shift_bad.txt
	grep -q '^FAIL  shift chain 1 ' $(CHECKS_BUILD)/scan_shift_bad.txt
	! python3 scripts/four_state.py --broken --work $(CHECKS_BUILD)/four_state 2>&1 \
	  | tee $(CHECKS_BUILD)/four_state_bad.txt
	grep -q '^FAIL  m_axis_tlast ' $(CHECKS_BUILD)/four_state_bad.txt

# =============================================================================
# Continuous integration
# =============================================================================

.PHONY: ci

ci:
	bash scripts/ci.sh

# =============================================================================
# Sign-off runs, own checks on the final layouts, make signoff
# =============================================================================

include flow/common/signoff.mk
include flow/common/views.mk
include flow/common/netlist.mk
