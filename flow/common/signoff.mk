# =============================================================================
# signoff.mk    Sign-off runs, own checks and make signoff
# =============================================================================

# Included at the end of the Makefile, after the flow and check variables.

SIGNOFF_RUNS   ?= build/signoff_run
SIGNOFF_SUMMARY = $(SIGNOFF_RUNS)/summary.txt
CHECK_CORNERS  ?= SS FF
SLEW_CORNERS   ?= SS TT FF
SLEW_MODES     ?= func shift
CHECK_STA      := sta -no_init -no_splash -threads 2 -exit
# Extra flags of the sign-off command, for example --record after a change
# that moves the main figures
SIGNOFF_FLAGS  ?=

# The congestion map is only filled in a GUI session, so that check runs
# under the offscreen display, with a time-out because a GUI session that
# stops on an error waits for input.
CHECK_GUI      := QT_QPA_PLATFORM=offscreen timeout 7200 openroad -gui -no_init -no_splash -threads 2

# Neither SDC sets set_max_transition -clock_path. The slew check fails on a
# missing limit unless told, so this is stated here and must go once an SDC
# sets one.
CLOCK_SLEW_NO_LIMIT ?= 1

# Flat timing inputs: the flow's netlists and parasitics. Those of a
# sign-off run serve as well, for example
# FLAT_TOP_SPEF=$(SIGNOFF_RUNS)/srs_chest/parasitics/SS.spef.
FLAT_TOP_NETLIST  ?= $(TOP_BUILD)/final.v
FLAT_TOP_SPEF     ?= $(TOP_BUILD)/final.spef
FLAT_TILE_NETLIST ?= $(TILE_BUILD)/final.v
FLAT_TILE_SPEF    ?= $(TILE_BUILD)/final.spef

.PHONY: signoff signoff-tile signoff-top check-slvt-tile check-clock check-clock-tile check-clock-top \
        check-slew check-congestion check-flat check-clones check-bad-inputs-2

# =============================================================================
# Sign-off command
# =============================================================================

signoff-tile: tile-final tile-views
	mkdir -p $(SIGNOFF_RUNS)
	signoff run signoff/srs_tile.toml $(SIGNOFF_FLAGS) -j 8 --out $(SIGNOFF_RUNS)/srs_tile 2>&1 | tee $(SIGNOFF_RUNS)/srs_tile.log

signoff-top: top-final top-views
	mkdir -p $(SIGNOFF_RUNS)
	signoff run signoff/srs_chest.toml $(SIGNOFF_FLAGS) -j 8 --out $(SIGNOFF_RUNS)/srs_chest 2>&1 | tee $(SIGNOFF_RUNS)/srs_chest.log

# =============================================================================
# Own checks on the final layouts
# =============================================================================

check-slvt-tile: $(TILE_BUILD)/synth.v
	mkdir -p $(CHECKS_BUILD)
	BUILD_DIR=$(TILE_BUILD) SETTINGS=flow/srs_tile/settings.tcl \
	  $(CHECK_OPENROAD) flow/common/cell_report.tcl 2>&1 | tee $(CHECKS_BUILD)/slvt_tile.txt

# Insertion delay and skew, the top's macro clock pins against the tile's
# own insertion delay at the same corner. Each loop below runs every
# corner, also after one fails, and fails at its end.
check-clock: check-clock-tile check-clock-top

check-clock-tile: $(TILE_BUILD)/final.odb
	mkdir -p $(CHECKS_BUILD)
	status=0; for corner in $(CHECK_CORNERS); do \
	  DATABASE=$< SDC=flow/srs_tile/srs_tile.sdc SPEF=$(TILE_BUILD)/final.spef CORNER=$$corner \
	    $(CHECK_OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $(CHECKS_BUILD)/clock_tree_tile_$$corner.txt || status=1; \
	done; exit $$status

check-clock-top: $(TOP_BUILD)/final.odb check-clock-tile
	status=0; for corner in $(CHECK_CORNERS); do \
	  insertion=$$(awk '$$1 == "FIGURE" && $$2 == "insertion_mean_ps" && $$3 == "clk_core" {print $$4}' \
	                 $(CHECKS_BUILD)/clock_tree_tile_$$corner.txt); \
	  DATABASE=$< SDC=flow/srs_chest/srs_chest.sdc SPEF=$(TOP_BUILD)/final.spef CORNER=$$corner \
	  TILE_INSERTION=$$insertion TILE_LIBERTY=$(TILE_VIEWS)/srs_tile_$$(case $$corner in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac).lib \
	    $(CHECK_OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $(CHECKS_BUILD)/clock_tree_top_$$corner.txt || status=1; \
	done; exit $$status

# Clock tree slew at every corner and mode of both levels
check-slew: $(TILE_BUILD)/final.odb $(TOP_BUILD)/final.odb
	mkdir -p $(CHECKS_BUILD)
	status=0; for level in srs_tile srs_chest; do \
	  build=$$( [ $$level = srs_tile ] && echo $(TILE_BUILD) || echo $(TOP_BUILD) ); \
	  for corner in $(SLEW_CORNERS); do \
	    for mode in $(SLEW_MODES); do \
	      DATABASE=$$build/final.odb SDC=flow/$$level/$$level.sdc SPEF=$$build/final.spef CORNER=$$corner \
	      SIGNOFF_MODE=$$mode NO_LIMIT_EXPECTED=$(CLOCK_SLEW_NO_LIMIT) \
	        $(CHECK_OPENROAD) scripts/check_clock_slew.tcl 2>&1 | tee $(CHECKS_BUILD)/clock_slew_$${level}_$${mode}_$$corner.txt \
	        || status=1; \
	    done; \
	  done; \
	done; exit $$status

# Global route overflow and congestion maps of both levels
check-congestion: $(TILE_BUILD)/9_grt.odb $(TOP_BUILD)/9_grt.odb
	mkdir -p $(CHECKS_BUILD)
	DATABASE=$(TILE_BUILD)/9_grt.odb SETTINGS=flow/srs_tile/settings.tcl SDC=flow/srs_tile/srs_tile.sdc \
	MAP=$(CHECKS_BUILD)/congestion_tile.txt \
	  $(CHECK_GUI) scripts/check_congestion.tcl 2>&1 | tee $(CHECKS_BUILD)/congestion_tile.log
	DATABASE=$(TOP_BUILD)/9_grt.odb SETTINGS=flow/srs_chest/settings.tcl SDC=flow/srs_chest/srs_chest.sdc \
	MAP=$(CHECKS_BUILD)/congestion_top.txt TILE_LIBERTY=$(TILE_VIEWS)/srs_tile_slow.lib \
	  $(CHECK_GUI) scripts/check_congestion.tcl 2>&1 | tee $(CHECKS_BUILD)/congestion_top.log

# Flat timing of the top with the tile's netlist in every tile
check-flat: $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_TILE_NETLIST) $(FLAT_TILE_SPEF)
	mkdir -p $(CHECKS_BUILD)/flat
	status=0; for corner in $(CHECK_CORNERS); do \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  TILE_SPEF=$(FLAT_TILE_SPEF) SDC=flow/srs_chest/srs_chest.sdc WORK=$(CHECKS_BUILD)/flat CORNER=$$corner \
	    $(CHECK_STA) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS_BUILD)/flat_timing_$$corner.txt || status=1; \
	done; exit $$status

# Register clones against their originals, both levels
check-clones: $(TILE_BUILD)/final.odb $(TOP_BUILD)/final.odb
	mkdir -p $(CHECKS_BUILD)
	DATABASE=$(TILE_BUILD)/final.odb $(CHECK_OPENROAD) scripts/check_clones.tcl 2>&1 | tee $(CHECKS_BUILD)/clones_tile.txt
	DATABASE=$(TOP_BUILD)/final.odb $(CHECK_OPENROAD) scripts/check_clones.tcl 2>&1 | tee $(CHECKS_BUILD)/clones_top.txt

# =============================================================================
# Bad inputs of these checks
# =============================================================================

# Each must fail on its planted fault, seen in its own FAIL line
check-bad-inputs-2: $(TILE_BUILD)/final.odb $(TILE_BUILD)/9_grt.odb $(TOP_BUILD)/final.odb
	mkdir -p $(CHECKS_BUILD)/flat_bad
	! BROKEN=1 DATABASE=$(TILE_BUILD)/final.odb SDC=flow/srs_tile/srs_tile.sdc SPEF=$(TILE_BUILD)/final.spef \
	  $(CHECK_OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $(CHECKS_BUILD)/clock_tree_bad.txt
	grep -q '^FAIL  registers clk_core' $(CHECKS_BUILD)/clock_tree_bad.txt
	! DATABASE=$(TILE_BUILD)/final.odb SDC=flow/srs_tile/srs_tile.sdc SPEF=$(TILE_BUILD)/final.spef \
	  $(CHECK_OPENROAD) scripts/check_clock_slew.tcl 2>&1 | tee $(CHECKS_BUILD)/clock_slew_bad_no_limit.txt
	grep -q '^FAIL  limit clk_core' $(CHECKS_BUILD)/clock_slew_bad_no_limit.txt
	printf 'source flow/srs_tile/srs_tile.sdc\nset_max_transition -clock_path 20 [all_clocks]\n' \
	  > $(CHECKS_BUILD)/clock_slew_bad.sdc
	! DATABASE=$(TILE_BUILD)/final.odb SDC=$(CHECKS_BUILD)/clock_slew_bad.sdc SPEF=$(TILE_BUILD)/final.spef \
	  $(CHECK_OPENROAD) scripts/check_clock_slew.tcl 2>&1 | tee $(CHECKS_BUILD)/clock_slew_bad_limit.txt
	grep -q '^FAIL  slew clk_core' $(CHECKS_BUILD)/clock_slew_bad_limit.txt
	! DATABASE=$(TILE_BUILD)/9_grt.odb SETTINGS=flow/srs_tile/settings.tcl SDC=flow/srs_tile/srs_tile.sdc \
	  MAP=$(CHECKS_BUILD)/congestion_bad.txt ADJUSTMENT=0.95 ITERATIONS=2 \
	  $(CHECK_GUI) scripts/check_congestion.tcl 2>&1 | tee $(CHECKS_BUILD)/congestion_bad.log
	grep -q '^FAIL  overflow' $(CHECKS_BUILD)/congestion_bad.log
	! TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(CHECKS_BUILD)/flat_bad/missing.spef TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	  TILE_SPEF=$(FLAT_TILE_SPEF) SDC=flow/srs_chest/srs_chest.sdc WORK=$(CHECKS_BUILD)/flat_bad \
	  $(CHECK_STA) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS_BUILD)/flat_bad_missing.txt
	grep -q '^FAIL  check could not run: [A-Z_]* .* does not exist' $(CHECKS_BUILD)/flat_bad_missing.txt
	! TILE_ALONE=1 TILE_NETLIST=$(FLAT_TILE_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF) WORK=$(CHECKS_BUILD)/flat_bad CORNER=FF \
	  $(CHECK_STA) scripts/flat_timing.tcl 2>&1 | tee $(CHECKS_BUILD)/flat_bad_alone.txt
	grep -q '^FAIL  hold top to tile' $(CHECKS_BUILD)/flat_bad_alone.txt
	! BROKEN=1 DATABASE=$(TILE_BUILD)/final.odb $(CHECK_OPENROAD) scripts/check_clones.tcl 2>&1 \
	  | tee $(CHECKS_BUILD)/clones_bad.txt
	grep -q '^FAIL  clones      1 faults' $(CHECKS_BUILD)/clones_bad.txt
	! BROKEN=clock DATABASE=$(TOP_BUILD)/final.odb $(CHECK_OPENROAD) scripts/check_clones.tcl 2>&1 \
	  | tee $(CHECKS_BUILD)/clones_bad_clock.txt
	grep -q '^FAIL  clone       .*: clock root' $(CHECKS_BUILD)/clones_bad_clock.txt
	! BROKEN=cone DATABASE=$(TOP_BUILD)/final.odb $(CHECK_OPENROAD) scripts/check_clones.tcl 2>&1 \
	  | tee $(CHECKS_BUILD)/clones_bad_cone.txt
	grep -q '^FAIL  clone       .*: D from .*_cone_[0-9]' $(CHECKS_BUILD)/clones_bad_cone.txt
	! BROKEN=gate DATABASE=$(TOP_BUILD)/final.odb $(CHECK_OPENROAD) scripts/check_clones.tcl 2>&1 \
	  | tee $(CHECKS_BUILD)/clones_bad_gate.txt
	grep -q '^FAIL  clone       .*: clock root {\?clone_[0-9]*_' $(CHECKS_BUILD)/clones_bad_gate.txt
	# The same copied gate with the gate's own inputs passes, so the
	# failure above is the copy's ENA
	BROKEN=gate_same DATABASE=$(TOP_BUILD)/final.odb $(CHECK_OPENROAD) scripts/check_clones.tcl 2>&1 \
	  | tee $(CHECKS_BUILD)/clones_gate_same.txt
	grep -q '^INFO  planted     clone_[0-9]*_.* with its own inputs' $(CHECKS_BUILD)/clones_gate_same.txt

# =============================================================================
# make signoff
# =============================================================================

# Both levels built to GDS and views, then every step, each logged. The
# two sign-off runs go in turn in one lane and the own checks in turn in
# another, the lanes side by side: the runs take eight jobs, the checks one
# or two threads, and the checks share work folders, so they do not run
# beside each other. A step that fails does not stop the others. The
# summary gives each step's last verdict line in the order below, and
# make signoff fails if any step failed or left no result.
SIGNOFF_DATABASES := CHECK_TILE_DB=$(TILE_BUILD)/final.odb CHECK_TOP_DB=$(TOP_BUILD)/final.odb
SIGNOFF_RUN_STEPS := signoff-tile signoff-top
SIGNOFF_OWN_STEPS := check-slvt-tile tile-check top-check fanout-tile fanout-top \
                     scan-shift four-state check-clock check-slew check-congestion check-flat check-clones \
                     checks-bad-inputs check-bad-inputs-2
SIGNOFF_STEPS     := $(SIGNOFF_RUN_STEPS) $(SIGNOFF_OWN_STEPS)

# One lane: each step in turn, its result line in $(SIGNOFF_RUNS)/STEP.result
define SIGNOFF_LANE
	for step in $(1); do \
	  rm -f $(SIGNOFF_RUNS)/$$step.result; \
	  if $(MAKE) --no-print-directory -j 1 $(SIGNOFF_DATABASES) $$step > $(SIGNOFF_RUNS)/$$step.log 2>&1; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	  fi; \
	  verdict=$$(grep -E '^(CHECK_[A-Z_]+ |SIGNOFF |PASS SLVT|FAIL SLVT)' $(SIGNOFF_RUNS)/$$step.log | tail -1); \
	  printf '%-20s %-5s %s\n' $$step $$result "$$verdict" > $(SIGNOFF_RUNS)/$$step.result; \
	  cat $(SIGNOFF_RUNS)/$$step.result; \
	done
endef

.PHONY: signoff-lane-runs signoff-lane-checks
signoff-lane-runs:
	$(call SIGNOFF_LANE,$(SIGNOFF_RUN_STEPS))
signoff-lane-checks:
	$(call SIGNOFF_LANE,$(SIGNOFF_OWN_STEPS))

signoff: tile-final tile-views top-final top-views
	mkdir -p $(SIGNOFF_RUNS)
	rm -f $(SIGNOFF_SUMMARY) $(foreach step,$(SIGNOFF_STEPS),$(SIGNOFF_RUNS)/$(step).result)
	$(MAKE) --no-print-directory -j 2 signoff-lane-runs signoff-lane-checks
	for step in $(SIGNOFF_STEPS); do \
	  if [ -f $(SIGNOFF_RUNS)/$$step.result ]; then \
	    cat $(SIGNOFF_RUNS)/$$step.result; \
	  else \
	    printf '%-20s %-5s %s\n' $$step FAIL "no result"; \
	  fi; \
	done | tee $(SIGNOFF_SUMMARY)
	! grep -q '^[a-z0-9-]* *FAIL ' $(SIGNOFF_SUMMARY)

# =============================================================================
# Release
# =============================================================================

# make signoff with the release bars (signoff run --release on both levels)
# and every own check, into its own folder. The command refuses --record in
# the same run, so a change that moves the main figures is recorded first
# with make signoff SIGNOFF_FLAGS=--record, and committed.
RELEASE_RUNS   ?= build/release_run

.PHONY: release
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release SIGNOFF_RUNS=$(RELEASE_RUNS)
