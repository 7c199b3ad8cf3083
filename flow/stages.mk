include flow/settings.mk
include flow/$(LEVEL).mk

PYTHON ?= python3
BUILD ?= build
LEVEL_DIR := $(BUILD)/$(LEVEL)
FLOW_DIR := flow
RTL_FILES ?= $(shell $(PYTHON) flow/design_files.py $(LEVEL))
BLACK_BOXES += $(MACRO_NAMES)
TOOLS := YOSYS=$(shell yosys -V) OPENROAD=$(shell openroad -version)

export LEVEL LEVEL_DIR FLOW_DIR THREADS SITE TECH_LEF TRACKS_TCL RC_TCL
export CELL_LEFS MACRO_LEFS SS_LIBS MACRO_LIBS EXTRA_LEFS EXTRA_LIBS
export RTL_FILES BLACK_BOXES SYNTH_LIBS DFF_LIB LATCH_MAP DONT_USE SYNTH_ARGS CLOCK_PERIOD_PS
export ABC_DRIVER ABC_LOAD_FF TIEHI TIELO MIN_BUFFER CELL_ESTIMATE SLVT_LIMIT_PCT
export TOP_CHANNEL PIPE PIPE_CHANNEL MEMORY_CHANNEL CORE_WIDTH CORE_HEIGHT UTILIZATION_PCT WAY_MACRO PIN_LAYERS PIN_MARGIN SUPPLY_PIN_LAYER
export CORE_MARGIN MACRO_HALO TAP_CELL TAP_DISTANCE SCAN_CHAINS
export SDC_FUNC PLACE_DENSITY CELL_PAD MIN_LAYER MAX_LAYER PATH_FROM PATH_TO
export MACRO_NAMES CORNERS TT_LIBS FF_LIBS EXTRA_TT_LIBS EXTRA_FF_LIBS MACRO_CLOCK_PIN CLOCK_LAYER CLOCK_MIN_LAYER CTS_BUFFER
export SETUP_MARGIN HOLD_MARGIN ECO_SETUP_MARGIN ECO_HOLD_MARGIN ROUTE_THREADS ROUTE_ADJUSTMENT REPAIR_ON_ROUTES ROUTE_PASSES RCX_RULES FILL_CELLS GDS_ALLOW_EMPTY SDC_VIEWS PIPE_INSERTION
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -no_splash -threads $(THREADS) -exit

# Each stage hashes the settings it reads, the files it reads, these recipes
# and the stamp of the stage before it.
values = $(foreach name,$(1),'$(name)=$($(name))')
KIT_INPUTS := $(SS_LIBS) flow/stages.mk
SYNTH_INPUTS := $(call values,TOOLS RTL_FILES BLACK_BOXES DONT_USE SYNTH_ARGS CLOCK_PERIOD_PS ABC_DRIVER \
                  ABC_LOAD_FF TIEHI TIELO MIN_BUFFER CELL_ESTIMATE SLVT_LIMIT_PCT) \
                $(RTL_FILES) $(SYNTH_LIBS) $(DFF_LIB) $(LATCH_MAP) $(MACRO_LIBS) \
                flow/stages.mk flow/synth.tcl flow/abc.script flow/synth_report.py $(LEVEL_DIR)/kit.stamp
FLOORPLAN_INPUTS := $(call values,TOOLS TOP_CHANNEL PIPE PIPE_CHANNEL MEMORY_CHANNEL CORE_MARGIN CORE_WIDTH CORE_HEIGHT WAY_MACRO PIN_LAYERS PIN_MARGIN MACRO_HALO \
                      TAP_CELL TAP_DISTANCE SCAN_CHAINS SITE) \
                    $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(EXTRA_LEFS) $(TRACKS_TCL) \
                    flow/stages.mk flow/floorplan_$(LEVEL).py flow/layout.py flow/scan.py $(LEVEL_DIR)/synth.stamp
PDN_INPUTS := $(call values,TOOLS SUPPLY_PIN_LAYER MACRO_HALO WAY_MACRO) \
              flow/stages.mk flow/pdn_$(LEVEL).tcl $(LEVEL_DIR)/floorplan.stamp
GLOBAL_INPUTS := $(call values,TOOLS DONT_USE PLACE_DENSITY CELL_PAD MIN_LAYER MAX_LAYER SCAN_CHAINS) \
                 $(SDC_FUNC) $(SS_LIBS) $(MACRO_LIBS) $(EXTRA_LIBS) $(RC_TCL) \
                 flow/stages.mk flow/open.tcl flow/global.tcl flow/stitch.py flow/scan.py flow/layout.py $(LEVEL_DIR)/pdn.stamp
PLACE_INPUTS := $(call values,TOOLS DONT_USE CELL_PAD MIN_LAYER MAX_LAYER PATH_FROM PATH_TO SLVT_LIMIT_PCT) \
                $(SDC_FUNC) $(SS_LIBS) $(MACRO_LIBS) $(EXTRA_LIBS) $(RC_TCL) \
                flow/stages.mk flow/open.tcl flow/place.tcl flow/report.tcl $(LEVEL_DIR)/global.stamp
ABSTRACT_INPUTS := $(call values,TOOLS) $(SDC_FUNC) flow/stages.mk flow/open.tcl flow/abstract.tcl $(LEVEL_DIR)/place.stamp
CTS_SCRIPT ?= flow/cts.tcl
# Expanded in the recipe, so that libraries a level sets for its later stages alone are hashed.
CTS_INPUTS = $(call values,TOOLS DONT_USE CELL_PAD MIN_LAYER MAX_LAYER CORNERS MACRO_CLOCK_PIN CLOCK_LAYER CLOCK_MIN_LAYER CTS_BUFFER \
                SETUP_MARGIN HOLD_MARGIN) \
              $(SDC_FUNC) $(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS) $(EXTRA_LIBS) $(EXTRA_FF_LIBS) $(RC_TCL) \
              flow/stages.mk flow/open_corners.tcl $(CTS_SCRIPT) $(PIPE_INSERTION) flow/report_corners.tcl $(LEVEL_DIR)/place.stamp
TREE_INPUTS := $(call values,TOOLS CLOCK_LAYER) $(SDC_VIEWS) $(SS_LIBS) $(TT_LIBS) $(FF_LIBS) $(MACRO_LIBS) $(RC_TCL) \
               flow/stages.mk flow/open_corners.tcl flow/tree_views.tcl $(LEVEL_DIR)/cts.stamp
ROUTE_INPUTS = $(call values,TOOLS DONT_USE CELL_PAD MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER CORNERS SETUP_MARGIN HOLD_MARGIN \
                 ROUTE_THREADS ROUTE_ADJUSTMENT REPAIR_ON_ROUTES ROUTE_PASSES) \
               $(SDC_FUNC) $(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS) $(EXTRA_LIBS) $(EXTRA_FF_LIBS) $(RC_TCL) $(RCX_RULES) \
               flow/stages.mk flow/open_corners.tcl flow/route.tcl flow/report_corners.tcl $(LEVEL_DIR)/cts.stamp
ECO_INPUTS = $(call values,TOOLS DONT_USE CELL_PAD MIN_LAYER MAX_LAYER CLOCK_MIN_LAYER CORNERS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ROUTE_THREADS) \
              $(SDC_FUNC) $(SS_LIBS) $(FF_LIBS) $(MACRO_LIBS) $(EXTRA_LIBS) $(EXTRA_FF_LIBS) $(RC_TCL) $(RCX_RULES) \
              flow/stages.mk flow/open_corners.tcl flow/eco.tcl flow/eco_apply.tcl flow/report_corners.tcl $(LEVEL_DIR)/route.stamp
FINAL_INPUTS := $(call values,TOOLS FILL_CELLS GDS_ALLOW_EMPTY) $(CELL_GDS) $(MACRO_GDS) $(KLAYOUT_TECH) \
                flow/stages.mk flow/final.tcl flow/macro_gds.py $(LEVEL_DIR)/eco.stamp
MERGE_GDS := $(foreach gds,$(MACRO_GDS),$(LEVEL_DIR)/merge_$(notdir $(patsubst %/,%,$(dir $(gds)))).gds)
VIEWS_INPUTS := $(call values,TOOLS) $(SDC_VIEWS) $(TT_LIBS) flow/stages.mk flow/views.tcl $(LEVEL_DIR)/final.stamp

VIEW_SESSION = NO_PORT_DRIVERS=1 INPUT_DB=$(LEVEL_DIR)/final.odb SPEF=$(LEVEL_DIR)/final.spef $(OPENROAD) flow/views.tcl

# $(call stage,NAME,INPUTS,OUTPUTS,COMMANDS): run COMMANDS unless the stamp
# matches, then stamp and log the time taken.
define stage
	@mkdir -p $(LEVEL_DIR)
	@if $(PYTHON) flow/stamp.py check $(LEVEL_DIR)/$(1).stamp $(addprefix --out ,$(3)) $(2); then \
	  echo "$(LEVEL) $(1): up to date"; \
	else \
	  echo "$(LEVEL) $(1): running, log in $(LEVEL_DIR)/$(1).log"; \
	  rm -f $(LEVEL_DIR)/$(1).stamp; \
	  start=$$(date +%s); \
	  if ( $(4) ) > $(LEVEL_DIR)/$(1).log 2>&1; then \
	    $(PYTHON) flow/stamp.py save $(LEVEL_DIR)/$(1).stamp $(2) && \
	    echo "$(LEVEL) $(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(LEVEL_DIR)/times.txt; \
	  else \
	    tail -n 25 $(LEVEL_DIR)/$(1).log; echo "$(LEVEL) $(1): FAILED, see $(LEVEL_DIR)/$(1).log"; exit 1; \
	  fi; \
	fi
endef

.PHONY: kit synth floorplan pdn global place abstract cts tree route eco final views check-global check-db

# KIT VIEWS
kit:
	$(call stage,kit,$(KIT_INPUTS),$(SYNTH_LIBS), \
	  mkdir -p $(BUILD)/kit && for lib in $(SS_LIBS); do gzip -dcf $$lib > $(BUILD)/kit/$$(basename $$lib .gz); done)

# SYNTHESIS
synth: kit
	$(call stage,synth,$(SYNTH_INPUTS),$(LEVEL_DIR)/synth.v, \
	  yosys -c flow/synth.tcl && $(PYTHON) flow/synth_report.py)

# FLOORPLAN
floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(LEVEL_DIR)/floorplan.odb, \
	  $(OPENROAD_PYTHON) flow/floorplan_$(LEVEL).py)

# POWER GRID
pdn: floorplan
	$(call stage,pdn,$(PDN_INPUTS),$(LEVEL_DIR)/pdn.odb, \
	  $(OPENROAD) flow/pdn_$(LEVEL).tcl)

# PLACEMENT
global: pdn
	$(call stage,global,$(GLOBAL_INPUTS),$(LEVEL_DIR)/global.odb, \
	  INPUT_DB=$(LEVEL_DIR)/pdn.odb $(OPENROAD) flow/global.tcl && $(OPENROAD_PYTHON) flow/stitch.py)

place: global
	$(call stage,place,$(PLACE_INPUTS),$(LEVEL_DIR)/place.odb $(LEVEL_DIR)/place.rpt, \
	  STAGE=place INPUT_DB=$(LEVEL_DIR)/global.odb $(OPENROAD) flow/place.tcl && cat $(LEVEL_DIR)/place.rpt)

# CLOCK TREE
cts: place
	$(call stage,cts,$(CTS_INPUTS),$(LEVEL_DIR)/cts.odb $(LEVEL_DIR)/cts.rpt, \
	  STAGE=cts INPUT_DB=$(LEVEL_DIR)/place.odb $(OPENROAD) $(CTS_SCRIPT) && cat $(LEVEL_DIR)/cts.rpt)

# ROUTING
route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(LEVEL_DIR)/route.odb $(LEVEL_DIR)/route.rpt, \
	  STAGE=route INPUT_DB=$(LEVEL_DIR)/cts.odb $(OPENROAD) flow/route.tcl && cat $(LEVEL_DIR)/route.rpt)

# ECO
# Timing is repaired once more on the extracted routes by threshold swaps.
# One session finds them, a second makes them on the routed database.
eco: route
	$(call stage,eco,$(ECO_INPUTS),$(LEVEL_DIR)/eco.odb $(LEVEL_DIR)/eco.rpt, \
	  STAGE=eco INPUT_DB=$(LEVEL_DIR)/route.odb $(OPENROAD) flow/eco.tcl && \
	  STAGE=eco INPUT_DB=$(LEVEL_DIR)/route.odb $(OPENROAD) flow/eco_apply.tcl && cat $(LEVEL_DIR)/eco.rpt)

# FINISH
# The GDS is streamed as the kit's own flow does it: KLayout reads the DEF
# with a technology file whose LEF paths count from the DEF's folder, and
# merges the cell and macro layouts.
final: eco
	$(call stage,final,$(FINAL_INPUTS), \
	  $(LEVEL_DIR)/final.odb $(LEVEL_DIR)/final.def $(LEVEL_DIR)/final.gds $(LEVEL_DIR)/final.rpt, \
	  STAGE=final INPUT_DB=$(LEVEL_DIR)/eco.odb $(OPENROAD) flow/final.tcl && \
	  $(foreach gds,$(MACRO_GDS),MACRO_IN=$(gds) MACRO_OUT=$(LEVEL_DIR)/merge_$(notdir $(patsubst %/,%,$(dir $(gds)))).gds \
	    $$PYTHON_EXE flow/macro_gds.py && ) \
	  $$PYTHON_EXE $$FLOW_HOME/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	    --output $(LEVEL_DIR)/klayout.lyt --reference-dir $(LEVEL_DIR) \
	    --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(EXTRA_LEFS) && \
	  klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(LEVEL_DIR)/final.def \
	    -rd in_files="$(CELL_GDS) $(MERGE_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(LEVEL_DIR)/klayout.lyt -rd out_file=$(LEVEL_DIR)/final.gds \
	    -r $$FLOW_HOME/util/def2stream.py && \
	  cat $(LEVEL_DIR)/final.rpt)

# BLOCK VIEWS
# The placed abstract lets the top start before the block is routed. The
# routed views take the same names, so writing the abstract drops the views'
# stamp, and the top then follows whichever was written last.
abstract: place
	$(call stage,abstract,$(ABSTRACT_INPUTS),$(LEVEL_DIR)/$(LEVEL).lef $(LEVEL_DIR)/$(LEVEL).lib, \
	  rm -f $(LEVEL_DIR)/views.stamp && \
	  INPUT_DB=$(LEVEL_DIR)/place.odb NO_PORT_DRIVERS=1 $(OPENROAD) flow/abstract.tcl)

# Each corner's view is written in a session with only that corner loaded:
# with several, every view gets the slow corner's clock-to-output.
views: final
	$(call stage,views,$(VIEWS_INPUTS), \
	  $(LEVEL_DIR)/$(LEVEL).lef $(LEVEL_DIR)/$(LEVEL).lib $(LEVEL_DIR)/$(LEVEL)_TT.lib $(LEVEL_DIR)/$(LEVEL)_FF.lib, \
	  rm -f $(LEVEL_DIR)/abstract.stamp && \
	  CORNERS=ss VIEW_LIB=$(LEVEL_DIR)/$(LEVEL).lib VIEW_LEF=$(LEVEL_DIR)/$(LEVEL).lef $(VIEW_SESSION) && \
	  CORNERS=tt VIEW_LIB=$(LEVEL_DIR)/$(LEVEL)_TT.lib $(VIEW_SESSION) && \
	  CORNERS=ff VIEW_LIB=$(LEVEL_DIR)/$(LEVEL)_FF.lib $(VIEW_SESSION))

# TREE VIEWS
# Until the block is routed, the top builds its tree and routes on views of
# the block's tree, which count its insertion delay into every arc as the
# routed views will. The mean insertion at the registers behind the ports is
# written beside them for the top's tree, a line for each corner.
tree: cts
	$(call stage,tree,$(TREE_INPUTS), \
	  $(LEVEL_DIR)/$(LEVEL)_tree.lib $(LEVEL_DIR)/$(LEVEL)_tree_TT.lib $(LEVEL_DIR)/$(LEVEL)_tree_FF.lib $(LEVEL_DIR)/tree_insertion.txt, \
	  rm -f $(LEVEL_DIR)/tree_insertion.txt && \
	  for corner in ss tt ff; do \
	    suffix=$$(echo _$$corner | tr a-z A-Z | sed 's/_SS//') && \
	    CORNERS=$$corner VIEW_LIB=$(LEVEL_DIR)/$(LEVEL)_tree$$suffix.lib INSERTION_FILE=$(LEVEL_DIR)/tree_insertion.txt \
	      NO_PORT_DRIVERS=1 INPUT_DB=$(LEVEL_DIR)/cts.odb $(OPENROAD) flow/tree_views.tcl || exit 1; \
	  done && cat $(LEVEL_DIR)/tree_insertion.txt)

# CHECKS
# Not stamped: a check always runs. check-db takes any database and SDC, so
# that the test of the check can hand it damaged copies.
CHECK_DB ?= $(LEVEL_DIR)/global.odb

check-global: global
	@$(MAKE) --no-print-directory -f flow/stages.mk check-db

check-db:
	@INPUT_DB=$(CHECK_DB) $(OPENROAD) flow/check_global.tcl > $(CHECK_DB:.odb=.check.log) 2>&1 \
	  || { grep -h 'check\|Error' $(CHECK_DB:.odb=.check.log); exit 1; }
	@grep -h '^check' $(CHECK_DB:.odb=.check.log)
