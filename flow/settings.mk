# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
SITE := asap7sc7p5t
THREADS := 4

# The first flavour gives the flops, ties and clock buffers.
VT_FLAVOURS := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
LIB_GROUPS := AO_%_@_nldm_211120.lib.gz INVBUF_%_@_nldm_220122.lib.gz OA_%_@_nldm_211120.lib.gz \
              SIMPLE_%_@_nldm_211120.lib.gz SEQ_%_@_nldm_220123.lib
corner_libs = $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(LIB_GROUPS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst @,$(1),$(subst %,$(vt),$(group)))))
SS_LIBS := $(call corner_libs,SS)
TT_LIBS := $(call corner_libs,TT)
FF_LIBS := $(call corner_libs,FF)
FIRST_TAG := $(call vt_tag,$(firstword $(VT_FLAVOURS)))

MACRO_NAMES := fakeram_256x128 fakeram7_256x256 fakeram7_128x64
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_CLOCK_PIN := clk
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# RELEASE
# The stage whose database, netlist, SPEF and GDS each level releases: the
# top's finished database is mended after routing (flow/mend.mk).
RELEASE_bind_pipe := final
RELEASE_acamar_nat := mend

# SYNTHESIS
# Yosys and ABC read plain Liberty, so the slow views are unpacked into the build folder.
SYNTH_LIBS := $(foreach lib,$(SS_LIBS),$(BUILD)/kit/$(notdir $(lib:.gz=)))
DFF_LIB := $(BUILD)/kit/asap7sc7p5t_SEQ_$(firstword $(VT_FLAVOURS))_SS_nldm_220123.lib
LATCH_MAP := $(PLATFORM_DIR)/yoSys/cells_latch_$(FIRST_TAG).v
# DFFHQx4 has no scan twin, so flops must come out as DFFHQN for the SDFH swap.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_ARGS := -noabc
CLOCK_PERIOD_PS := 943
ABC_DRIVER := BUFx2_ASAP7_75t_$(FIRST_TAG)
ABC_LOAD_FF := 3.898
TIEHI := TIEHIx1_ASAP7_75t_$(FIRST_TAG) H
TIELO := TIELOx1_ASAP7_75t_$(FIRST_TAG) L
MIN_BUFFER := BUFx2_ASAP7_75t_$(FIRST_TAG) A Y
SLVT_LIMIT_PCT := 32

# FLOORPLAN
TAP_CELL := TAPCELL_ASAP7_75t_$(FIRST_TAG)
TAP_DISTANCE := 25
SCAN_FLOP := SDFHx1_ASAP7_75t_$(FIRST_TAG)
MACRO_HALO := 2.0
CORE_MARGIN := 0.54

# PLACEMENT
# After the tree, the pipe's cells reached 82% of 5 um bins along its pin edge,
# and detailed routing still had 12,000 violations after five passes. One site
# of padding on each side spreads them.
PLACE_DENSITY := 0.60
CELL_PAD := 1
MIN_LAYER := M2

# CLOCK TREE
# Timing repair after the tree sees the slow and the fast corner at once.
CORNERS := ss ff
CLOCK_LAYER := M5
CLOCK_MIN_LAYER := M4
CTS_BUFFER := BUFx12_ASAP7_75t_$(FIRST_TAG)
SETUP_MARGIN := 10
HOLD_MARGIN := 10

# ROUTING
# The detailed route runs with the machine to itself.
ROUTE_THREADS := 12
ROUTE_ADJUSTMENT := 0.15
REPAIR_ON_ROUTES := 1
ROUTE_PASSES := 40

# ECO
# The last repair sees extracted wires, so it works to a smaller margin.
ECO_SETUP_MARGIN := 5
ECO_HOLD_MARGIN := 8

# FINISH
# The kit has no layout for the fakeram macros, which stay empty in the GDS.
# Each threshold flavour needs fillers of its own (DPL-0050 with the first alone).
FILL_CELLS := $(foreach vt,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(call vt_tag,$(vt)) FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)))
GDS_ALLOW_EMPTY := fakeram.*
MACRO_GDS :=
