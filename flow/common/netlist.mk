# =============================================================================
# netlist.mk    Top bench on the netlists of both levels
# =============================================================================

# Included after flow/common/signoff.mk. Sign-off's gate simulation runs the
# top bench with every tile as its RTL, and the tile bench on the tile's
# netlists alone. These runs put the tile's netlist into every tile of the
# top's netlist, so that the workload's decision loop (LOOP_COUNT of 17,
# LOOP_ERROR clear) and its estimates are checked on the netlists together.

NETLIST_BUILD  ?= build/netlist_sim
NETLIST_RUN    := python3 scripts/netlist_latency.py

.PHONY: netlist-latency netlist-latency-synth netlist-latency-bad

netlist-latency: $(TOP_BUILD)/final.odb $(TILE_BUILD)/final.odb
	mkdir -p $(NETLIST_BUILD)
	$(NETLIST_RUN) --top-netlist $(TOP_BUILD)/final.v --tile-netlist $(TILE_BUILD)/final.v \
	  --work $(NETLIST_BUILD)/final 2>&1 | tee $(NETLIST_BUILD)/final.txt

netlist-latency-synth: $(TOP_BUILD)/synth.v $(TILE_BUILD)/synth.v
	mkdir -p $(NETLIST_BUILD)
	$(NETLIST_RUN) --top-netlist $(TOP_BUILD)/synth.v --tile-netlist $(TILE_BUILD)/synth.v \
	  --work $(NETLIST_BUILD)/synth 2>&1 | tee $(NETLIST_BUILD)/synth.txt

# The tile's best_ack one register late must fail the bench's status check
netlist-latency-bad: $(TOP_BUILD)/synth.v $(TILE_BUILD)/synth.v
	mkdir -p $(NETLIST_BUILD)
	! $(NETLIST_RUN) --broken --top-netlist $(TOP_BUILD)/synth.v --tile-netlist $(TILE_BUILD)/synth.v \
	  --work $(NETLIST_BUILD)/late_ack 2>&1 | tee $(NETLIST_BUILD)/late_ack.txt
	grep -q '^FAIL  bench .*LOOP_COUNT 18, expected 17' $(NETLIST_BUILD)/late_ack.txt
