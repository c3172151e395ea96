# ==============================================================================
# sim.mk  gate-level simulations beside sign-off
# ==============================================================================

# Netlists under simulation. The final ones replace them on the command line,
# for example make sim-mbist LANE_NETLIST=build/ide_lane/6_final.v.
TOP_NETLIST   ?= $(TOP)/1_synth.v
LANE_NETLIST  ?= $(LANE)/1_synth.v
LANE_STITCHED ?= $(LANE)/5_1_stitch.v
LANE_CHAINS   ?= $(LANE)/chains.tsv
TOP_STITCHED  ?= $(TOP)/1_synth.v
TOP_CHAINS    ?= $(TOP)/chains.tsv

.PHONY: sim-four-state sim-scan sim-mbist

sim-four-state: $(TOP_NETLIST) $(LANE_NETLIST)
	TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) tb/netlist/run_four_state.sh

# The top's own chains count as feed-throughs until TOP_CHAINS exists.
# tb/netlist/run_scan.sh top capture repeats the top run with a capture pulse
# in shift cycle 100, which must restart the flush count.
sim-scan: $(LANE_STITCHED) $(LANE_CHAINS) $(TOP_STITCHED)
	@status=0; \
	export LANE_STITCHED=$(LANE_STITCHED) LANE_CHAINS=$(LANE_CHAINS) \
	       TOP_NETLIST=$(TOP_STITCHED) TOP_CHAINS=$(TOP_CHAINS); \
	tb/netlist/run_scan.sh lane || status=1; \
	tb/netlist/run_scan.sh top || status=1; \
	exit $$status

sim-mbist: $(LANE_NETLIST)
	LANE_NETLIST=$(LANE_NETLIST) tb/netlist/run_mbist.sh
