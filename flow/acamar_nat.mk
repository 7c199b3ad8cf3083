# SYNTHESIS
# The pipe is hardened on its own and placed four times as a block.
CELL_ESTIMATE := 17000
BLACK_BOXES := bind_pipe
SDC_FUNC ?= constraints/acamar_nat/func.sdc

# FLOORPLAN
# The outline is wider than tall, as the requirements ask, and 524 um wide as
# in the plan. Two pipes and the 12 um channel take 401.9 um of that, so each
# pipe stands about 61 um in from the west or east edge, and the port
# registers run in those columns beside the pipes. The final database of run
# top-31 holds 123,100 um2 of pipe footprints, memories, cells and taps
# (50.2% of a 468 um core). At 48% that needs 256,500 um2, or 489 um of
# height, and 488 um leaves a spine of 232 um between the north and south
# pipes.
CORE_WIDTH := 524
CORE_HEIGHT := 488
UTILIZATION_PCT := 48
PIPE := bind_pipe
PIPE_CHANNEL := 12
MEMORY_CHANNEL := 20
PIN_MARGIN := 4
SCAN_CHAINS := clk:32-39 ref_clk:40
floorplan: private FLOORPLAN_INPUTS += flow/scan_mux.py
# Output stages fixed beside their pins, see the floorplan script.
FIXED_OUTPUT_STAGES := u_punt_mux
export FIXED_OUTPUT_STAGES
floorplan: private FLOORPLAN_INPUTS += 'FIXED_OUTPUT_STAGES=$(FIXED_OUTPUT_STAGES)'
SUPPLY_PIN_LAYER := M9
# The spine's M7 strap pairs, which the floorplan keeps the through bus's
# columns clear of.
SPINE_STRAP_PITCH := 10.8
SPINE_STRAP_OFFSET := 2.0
export SPINE_STRAP_PITCH SPINE_STRAP_OFFSET
floorplan: private FLOORPLAN_INPUTS += 'SPINE_STRAP_PITCH=$(SPINE_STRAP_PITCH)' 'SPINE_STRAP_OFFSET=$(SPINE_STRAP_OFFSET)'
pdn: private PDN_INPUTS += 'SPINE_STRAP_PITCH=$(SPINE_STRAP_PITCH)' 'SPINE_STRAP_OFFSET=$(SPINE_STRAP_OFFSET)'
EXTRA_LEFS := $(BUILD)/bind_pipe/bind_pipe.lef
EXTRA_LIBS := $(BUILD)/bind_pipe/bind_pipe.lib
EXTRA_TT_LIBS := $(BUILD)/bind_pipe/bind_pipe_TT.lib
EXTRA_FF_LIBS := $(BUILD)/bind_pipe/bind_pipe_FF.lib
# The pipe's cell stays empty in the GDS until the pipe is routed.
MACRO_GDS := $(wildcard $(BUILD)/bind_pipe/final.gds)
ifeq ($(MACRO_GDS),)
GDS_ALLOW_EMPTY := fakeram.*|bind_pipe
endif

# PLACEMENT
MAX_LAYER := M7
# The top's movable cells take about 8% of the core that the pipes, memories
# and taps leave free. At a target of 0.45 they gathered in one block west of the spine
# SRAMs at up to 51% per 10 um tile, where the router failed on M2 and M3
# (runs top-10, top-11). At 0.20 the fullest tile holds 26%, and with the
# through bus fixed in its two columns the placed design met timing at SS
# within 20 ps (study on run top-14's netlist).
PLACE_DENSITY := 0.20

# The global stage stitches the chains again by location, and scan.stitch
# links only SDFH and SDFL flops. The reset synchronizers' flops, which keep
# their asynchronous reset behind a scan mux, are put back on their chains
# beside the nearest flop of their clock before placement goes on.
CHAINS_INPUTS = $(call values,TOOLS SCAN_CHAINS) flow/stages.mk flow/chains_acamar_nat.py flow/scan_mux.py \
                flow/scan.py flow/layout.py $(LEVEL_DIR)/global.stamp

.PHONY: chains
chains: global
	$(call stage,chains,$(CHAINS_INPUTS),$(LEVEL_DIR)/global.odb, \
	  $(OPENROAD_PYTHON) flow/chains_acamar_nat.py)

place: chains
place: private PLACE_INPUTS += $(LEVEL_DIR)/chains.stamp

# CLOCK TREE
# The top's tree script gives the pipes and the SRAMs branches of their own
# beside the register tree, and reads the pipe's insertion delay.
CTS_SCRIPT := flow/cts_acamar_nat.tcl
PIPE_INSERTION := $(BUILD)/bind_pipe/tree_insertion.txt

# ROUTING
# The top's detailed route runs after the pipe's. Twelve of the 15 cores leave
# room for the top's other stages while it runs.
ROUTE_THREADS := 12
# The top skips repair on global routes. There, setup repair stops on the
# don't-touch nets between the pipes and their clamps (ODB-0373), and in run
# top-9, before the clamps were held, it gained 3 ps.
REPAIR_ON_ROUTES := 0
# After two router passes at a flat 0.15, 86% of the 10,205 violations of run
# top-11 lay on M2 and M3 in the cell cluster west of the spine SRAMs, while
# M5 to M7 carried 18% of the wire. Keeping more of M2 and M3 back moved a
# fifth of their demand to M4 to M7 on the tree database of run top-11 (global
# route, no overflow, 0.9% more wire).
ROUTE_ADJUSTMENT := M2 0.50 M3 0.40 M4 0.20 M5 0.10 M6 0.10 M7 0.10

# The placed abstract has an ideal clock. From the tree on, the top reads the
# pipe's tree views instead, which count its insertion delay, until the
# routed views exist.
PIPE_VIEWS ?= $(if $(wildcard $(BUILD)/bind_pipe/views.stamp),views,abstract)
ifeq ($(PIPE_VIEWS),abstract)
cts route eco final: private EXTRA_LIBS := $(BUILD)/bind_pipe/bind_pipe_tree.lib
cts route eco final: private EXTRA_TT_LIBS := $(BUILD)/bind_pipe/bind_pipe_tree_TT.lib
cts route eco final: private EXTRA_FF_LIBS := $(BUILD)/bind_pipe/bind_pipe_tree_FF.lib
endif
include flow/mend.mk
