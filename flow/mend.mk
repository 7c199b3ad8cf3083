# POST-ROUTE MEND OF THE TOP
# The mend stage takes the finished database of the final stage and moves
# each cell of a path that misses MEND_SETUP_MARGIN ps of setup at SS to
# SLVT, keeping MEND_HOLD_MARGIN ps of hold at every data pin of the cell, as
# the extracted routes of the final stage give them. An endpoint that still
# misses then takes its clock later: a cell on its register's clock path
# (the leaf's driver first, then up to two levels above it) moves to a slower
# flavour, where the registers below it keep their setup and hold margins and
# their clock pins stay within MEND_CLOCK_SLEW at TT (flow/mend.tcl gives the
# rules). The driver of a leaf with a register clock pin over the clock slew
# limit at TT (60 ps) moves to a faster flavour where the same margins hold.
# A swap of flavour keeps the cell's outline and pins, so the wires and the
# fill stand. The stage writes the top's release files:
# build/acamar_nat/mend.odb, .def, .v, .spef and .gds, and reports the
# register clock pins over the slew limit before and after.
MEND_CLOCK_SLEW := 60
# The detailed route does not repeat exactly from build to build: two builds
# of commit 7911d14 left its mend stage at -5.0 ps and (read by signoff)
# -15.5 ps at SS. So the stage works to a margin of 10 ps. On the same
# database signoff and this stage agree: both read run top-37's final
# database at -21.7 ps.
MEND_SETUP_MARGIN := 10
MEND_HOLD_MARGIN := 5
export MEND_CLOCK_SLEW MEND_SETUP_MARGIN MEND_HOLD_MARGIN

MEND_INPUTS = $(call values,TOOLS FILL_CELLS GDS_ALLOW_EMPTY MEND_CLOCK_SLEW MEND_SETUP_MARGIN MEND_HOLD_MARGIN) \
              $(SDC_FUNC) $(SS_LIBS) $(TT_LIBS) $(FF_LIBS) $(MACRO_LIBS) $(EXTRA_LIBS) $(EXTRA_TT_LIBS) $(EXTRA_FF_LIBS) \
              $(RC_TCL) $(RCX_RULES) $(CELL_GDS) $(MACRO_GDS) \
              flow/mend.mk flow/open_corners.tcl flow/mend_clocks.tcl flow/mend.tcl flow/report_corners.tcl \
              $(LEVEL_DIR)/final.stamp

.PHONY: mend reroute
mend: final
	$(call stage,mend,$(MEND_INPUTS), \
	  $(LEVEL_DIR)/mend.odb $(LEVEL_DIR)/mend.def $(LEVEL_DIR)/mend.v $(LEVEL_DIR)/mend.spef $(LEVEL_DIR)/mend.gds $(LEVEL_DIR)/mend.rpt, \
	  rm -f $(LEVEL_DIR)/mend_notes.txt && \
	  CORNERS=tt INPUT_DB=$(LEVEL_DIR)/final.odb SPEF=$(LEVEL_DIR)/final.spef SLEW_DRIVERS=$(LEVEL_DIR)/mend_slew_drivers.txt \
	    SLEW_NOTE=$(LEVEL_DIR)/mend_notes.txt SLEW_WHEN="final database" $(OPENROAD) flow/mend_clocks.tcl && \
	  STAGE=mend CORNERS="ss tt ff" INPUT_DB=$(LEVEL_DIR)/final.odb SPEF=$(LEVEL_DIR)/final.spef \
	    SLEW_DRIVERS=$(LEVEL_DIR)/mend_slew_drivers.txt $(OPENROAD) flow/mend.tcl && \
	  CORNERS=tt INPUT_DB=$(LEVEL_DIR)/mend.odb SPEF=$(LEVEL_DIR)/mend.spef \
	    SLEW_NOTE=$(LEVEL_DIR)/mend.rpt SLEW_WHEN="mended database" $(OPENROAD) flow/mend_clocks.tcl && \
	  klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(LEVEL_DIR)/mend.def \
	    -rd in_files="$(CELL_GDS) $(MERGE_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(LEVEL_DIR)/klayout.lyt -rd out_file=$(LEVEL_DIR)/mend.gds \
	    -r $$FLOW_HOME/util/def2stream.py && \
	  cat $(LEVEL_DIR)/mend.rpt)

# REROUTE (outside the build)
# A trial on run top-36's final database, not taken into the flow: the leaf
# nets with a register clock pin over 57 ps at TT are split, each with a copy
# of its driver (flow/mend_clocks.tcl with SPLIT_PLAN), and the nets that
# changed or that the router's last violations name are routed again with
# every other wire in place (flow/reroute.tcl). On run top-36 the detailed
# router stopped once with DRT-1231 on an untouched net's scan enable pin, and
# after that net lost its wires it left 364 violations after 40 passes, shorts
# and spacing of the changed nets on M2 to M4 that later passes did not touch.
REROUTE_SLEW := 57
reroute: final
	rm -f $(LEVEL_DIR)/reroute_notes.txt
	CORNERS=tt INPUT_DB=$(LEVEL_DIR)/final.odb SPEF=$(LEVEL_DIR)/final.spef MEND_CLOCK_SLEW=$(REROUTE_SLEW) \
	  SPLIT_PLAN=$(LEVEL_DIR)/reroute_splits.txt SLEW_NOTE=$(LEVEL_DIR)/reroute_notes.txt SLEW_WHEN="final database" \
	  $(OPENROAD) flow/mend_clocks.tcl > $(LEVEL_DIR)/reroute.log 2>&1
	CORNERS=ss INPUT_DB=$(LEVEL_DIR)/final.odb SPLIT_PLAN=$(LEVEL_DIR)/reroute_splits.txt MEND_CLOCK_SLEW=$(REROUTE_SLEW) \
	  $(OPENROAD) flow/reroute.tcl >> $(LEVEL_DIR)/reroute.log 2>&1
