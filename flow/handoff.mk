# HAND-OFF
# The views for chip integration are written into one folder from the released
# databases of both levels (the pipe's final stage, the top's mend stage). Nothing here builds a stage, so a database that
# make signoff has not written stops the target instead of starting the flow.
# The Makefile includes this file, and each level's part runs in a make of its
# own with LEVEL set, which reads that level's settings.
HANDOFF_DIR := $(BUILD)/handoff

ifndef LEVEL

HANDOFF_MAKE = $(MAKE) --no-print-directory -f flow/handoff.mk BUILD=$(BUILD) LEVEL=$(1)

.PHONY: handoff

handoff:
	@$(call HANDOFF_MAKE,bind_pipe) handoff-inputs
	@$(call HANDOFF_MAKE,acamar_nat) handoff-inputs
	@$(call HANDOFF_MAKE,bind_pipe) handoff-netlist handoff-spef handoff-sdc
	@$(call HANDOFF_MAKE,acamar_nat) handoff-netlist handoff-spef handoff-sdc handoff-views handoff-timing handoff-gds handoff-upf
	@$(call HANDOFF_MAKE,acamar_nat) handoff-manifest

else

include flow/stages.mk

# The top's sessions each hold about 6 GB, so the steps of a level run one at a time.
.NOTPARALLEL:

PIPE_DIR := $(BUILD)/bind_pipe
PIPE_GDS := $(PIPE_DIR)/final.gds
PIPE_CONES := $(PIPE_DIR)/handoff_cones.txt
TOP_CONES := $(LEVEL_DIR)/handoff_cones.txt
CORNER_TAGS := SS TT FF
RELEASE := $(RELEASE_$(LEVEL))

# Physical-only cells carry no logic and are left out of the netlist.
PHYSICAL_CELLS := $(FILL_CELLS) $(TAP_CELL)

# MODES
# The same SDC files as the modes of the signoff configuration.
MODES_bind_pipe := func shift
MODES_acamar_nat := func half shift
MODES := $(MODES_$(LEVEL))
SDC_func := constraints/$(LEVEL)/func.sdc
SDC_half := constraints/$(LEVEL)/func.sdc constraints/$(LEVEL)/half.sdc
SDC_shift := constraints/$(LEVEL)/shift.sdc

# INPUTS
# A stage's stamp is written only when the stage succeeded, so it is asked
# for beside the files, and the stamps stand for the files in the hashes.
LEVEL_INPUTS := $(LEVEL_DIR)/$(RELEASE).stamp $(LEVEL_DIR)/$(RELEASE).odb $(LEVEL_DIR)/$(RELEASE).spef \
                $(foreach mode,$(MODES),$(SDC_$(mode)))
ifeq ($(LEVEL),acamar_nat)
LEVEL_INPUTS += $(LEVEL_DIR)/$(RELEASE).gds $(PIPE_DIR)/views.stamp $(PIPE_GDS) $(EXTRA_LEFS) \
                $(EXTRA_LIBS) $(EXTRA_TT_LIBS) $(EXTRA_FF_LIBS) upf/acamar_nat.upf upf/bind_pipe.upf
endif

.PHONY: handoff-inputs handoff-netlist handoff-spef handoff-sdc handoff-views handoff-timing
.PHONY: handoff-gds handoff-upf handoff-manifest

handoff-inputs:
	@missing=""; \
	for path in $(LEVEL_INPUTS); do [ -f $$path ] || missing="$$missing $$path"; done; \
	if [ -n "$$missing" ]; then \
	  echo "$(LEVEL) handoff: missing inputs:$$missing"; echo "$(LEVEL) handoff: run make signoff first"; exit 1; \
	fi; \
	echo "$(LEVEL) handoff: all $(words $(LEVEL_INPUTS)) inputs present"

# NETLIST AND PARASITICS
NETLIST := $(HANDOFF_DIR)/netlist/$(LEVEL).v
NETLIST_INPUTS := $(call values,TOOLS PHYSICAL_CELLS) flow/handoff.mk flow/handoff_netlist.tcl $(LEVEL_DIR)/$(RELEASE).stamp

handoff-netlist:
	$(call stage,handoff_netlist,$(NETLIST_INPUTS),$(NETLIST), \
	  mkdir -p $(dir $(NETLIST)) && \
	  INPUT_DB=$(LEVEL_DIR)/$(RELEASE).odb NETLIST=$(NETLIST) PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
	    $(OPENROAD) flow/handoff_netlist.tcl)

# The released stage extracts once with the kit's single set of rules and reads
# that SPEF at every corner, so one copy serves the three corner names.
SPEF_FILES := $(foreach tag,$(CORNER_TAGS),$(HANDOFF_DIR)/spef/$(LEVEL)_$(tag).spef)
SPEF_INPUTS := flow/handoff.mk $(LEVEL_DIR)/$(RELEASE).stamp

handoff-spef:
	$(call stage,handoff_spef,$(SPEF_INPUTS),$(SPEF_FILES), \
	  mkdir -p $(HANDOFF_DIR)/spef && rm -f $(SPEF_FILES) && \
	  cp $(LEVEL_DIR)/$(RELEASE).spef $(HANDOFF_DIR)/spef/$(LEVEL)_SS.spef && \
	  ln -s $(LEVEL)_SS.spef $(HANDOFF_DIR)/spef/$(LEVEL)_TT.spef && \
	  ln -s $(LEVEL)_SS.spef $(HANDOFF_DIR)/spef/$(LEVEL)_FF.spef)

# CONSTRAINTS
# Each mode is read in a session of its own on the extracted database, as the
# flow's final stage reads it, and written out whole, so that the SDC needs
# neither the project's scripts nor its environment. The pipe's func session
# also lists its ports whose cone reaches an SRAM, for the top's note.
SDC_OUT = $(HANDOFF_DIR)/constraints/$(LEVEL)/$(1).sdc
SDC_INPUTS := $(call values,TOOLS CORNERS MODES) $(foreach mode,$(MODES),$(SDC_$(mode))) $(SS_LIBS) $(FF_LIBS) \
              $(MACRO_LIBS) $(EXTRA_LIBS) $(EXTRA_FF_LIBS) $(RC_TCL) /opt/signoff/sdc.tcl \
              flow/handoff.mk flow/open_corners.tcl flow/handoff_sdc.tcl flow/handoff_cones.tcl $(LEVEL_DIR)/$(RELEASE).stamp
SDC_CONES := $(if $(filter bind_pipe,$(LEVEL)),CONES=$(PIPE_CONES))

handoff-sdc:
	$(call stage,handoff_sdc,$(SDC_INPUTS),$(foreach mode,$(MODES),$(call SDC_OUT,$(mode))) $(if $(SDC_CONES),$(PIPE_CONES)), \
	  mkdir -p $(HANDOFF_DIR)/constraints/$(LEVEL) && \
	  $(foreach mode,$(MODES), \
	    INPUT_DB=$(LEVEL_DIR)/$(RELEASE).odb SPEF=$(LEVEL_DIR)/$(RELEASE).spef SDC_FILES="$(SDC_$(mode))" \
	    OUTPUT_SDC=$(call SDC_OUT,$(mode)) $(if $(filter func,$(mode)),$(SDC_CONES)) \
	      $(OPENROAD) flow/handoff_sdc.tcl && ) true)

ifeq ($(LEVEL),acamar_nat)

# TIMING VIEWS AND ABSTRACT
# Each corner's view is written in a session with only that corner loaded,
# from the func SDC without port drivers, as the pipe's views are. The same
# session measures the worst port paths for the correlation, and the slow
# one writes the abstract and the cones for the note on the SRAM views.
LIB_OUT = $(HANDOFF_DIR)/lib/$(LEVEL)_$(1).lib
FIGURES = $(LEVEL_DIR)/handoff_figures_$(1).txt
LEF_OUT := $(HANDOFF_DIR)/lef/$(LEVEL).lef
SUPPLY_NETS := VDD VDD_PIPE VSS
SUPPLY_LAYERS := M8 M9
# Scan and asynchronous inputs carry exceptions, so only the stream ports are correlated.
STREAM_PORTS := us_* ds_* thru_* punt_* frag_*
CORRELATED_PORTS := 4
VIEWS_OUTPUTS := $(foreach tag,$(CORNER_TAGS),$(call LIB_OUT,$(tag)) $(call FIGURES,$(tag))) $(LEF_OUT) $(TOP_CONES)
HANDOFF_VIEWS_INPUTS := $(call values,TOOLS SUPPLY_NETS SUPPLY_LAYERS STREAM_PORTS CORRELATED_PORTS MACRO_NAMES PIPE) \
                        $(SDC_FUNC) $(SS_LIBS) $(TT_LIBS) $(FF_LIBS) $(MACRO_LIBS) $(EXTRA_LIBS) $(EXTRA_TT_LIBS) \
                        $(EXTRA_FF_LIBS) $(RC_TCL) /opt/signoff/sdc.tcl flow/handoff.mk flow/open_corners.tcl \
                        flow/handoff_views.tcl flow/handoff_cones.tcl $(PIPE_DIR)/views.stamp $(LEVEL_DIR)/$(RELEASE).stamp
VIEW_SESSION_ENV := NO_PORT_DRIVERS=1 INPUT_DB=$(LEVEL_DIR)/$(RELEASE).odb SPEF=$(LEVEL_DIR)/$(RELEASE).spef \
                    STREAM_PORTS="$(STREAM_PORTS)" CORRELATED_PORTS=$(CORRELATED_PORTS)

handoff-views:
	$(call stage,handoff_views,$(HANDOFF_VIEWS_INPUTS),$(VIEWS_OUTPUTS), \
	  mkdir -p $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/lef && \
	  CORNERS=ss LIBRARY_NAME=$(LEVEL)_SS VIEW_LIB=$(call LIB_OUT,SS) FIGURES=$(call FIGURES,SS) \
	    VIEW_LEF=$(LEF_OUT) SUPPLY_NETS="$(SUPPLY_NETS)" SUPPLY_LAYERS="$(SUPPLY_LAYERS)" \
	    CONES=$(TOP_CONES) CONE_MACROS="$(MACRO_NAMES) $(PIPE)" $(VIEW_SESSION_ENV) $(OPENROAD) flow/handoff_views.tcl && \
	  CORNERS=tt LIBRARY_NAME=$(LEVEL)_TT VIEW_LIB=$(call LIB_OUT,TT) FIGURES=$(call FIGURES,TT) \
	    $(VIEW_SESSION_ENV) $(OPENROAD) flow/handoff_views.tcl && \
	  CORNERS=ff LIBRARY_NAME=$(LEVEL)_FF VIEW_LIB=$(call LIB_OUT,FF) FIGURES=$(call FIGURES,FF) \
	    $(VIEW_SESSION_ENV) $(OPENROAD) flow/handoff_views.tcl)

# CORRELATION AND ESTIMATES
CORRELATION := $(HANDOFF_DIR)/correlation.txt
ESTIMATES := $(HANDOFF_DIR)/lib/estimates.txt
TIMING_INPUTS := $(call values,MACRO_NAMES PIPE) flow/handoff.mk flow/handoff_timing.py \
                 $(LEVEL_DIR)/handoff_views.stamp $(PIPE_DIR)/handoff_sdc.stamp

handoff-timing:
	$(call stage,handoff_timing,$(TIMING_INPUTS),$(CORRELATION) $(ESTIMATES), \
	  $(PYTHON) flow/handoff_timing.py --corners $(CORNER_TAGS) \
	    --libs $(foreach tag,$(CORNER_TAGS),$(call LIB_OUT,$(tag))) \
	    --figures $(foreach tag,$(CORNER_TAGS),$(call FIGURES,$(tag))) \
	    --top-cones $(TOP_CONES) --pipe-cones $(PIPE_CONES) --pipe $(PIPE) --srams $(MACRO_NAMES) \
	    --correlation $(CORRELATION) --estimates $(ESTIMATES) && cat $(CORRELATION))

# LAYOUT
# The top's GDS is taken as its mend stage streamed it, and the pipe's cell
# is filled again from the pipe's own final GDS, so that the hand-off holds
# exactly the layout that the pipe's sign-off read. The kit has no layout for
# the SRAMs, so their cells stay empty and are listed.
GDS_OUT := $(HANDOFF_DIR)/gds/$(LEVEL).gds
HANDOFF_GDS_INPUTS := $(call values,TOOLS MACRO_NAMES PIPE) flow/handoff.mk flow/handoff_gds.py \
                      $(PIPE_DIR)/final.stamp $(LEVEL_DIR)/$(RELEASE).stamp $(LEVEL_DIR)/handoff_views.stamp

handoff-gds:
	$(call stage,handoff_gds,$(HANDOFF_GDS_INPUTS),$(GDS_OUT), \
	  mkdir -p $(dir $(GDS_OUT)) && \
	  $$PYTHON_EXE flow/handoff_gds.py --top $(LEVEL_DIR)/$(RELEASE).gds --top-lef $(LEF_OUT) \
	    --macro $(PIPE)=$(PIPE_GDS)=$(EXTRA_LEFS) --empty $(MACRO_NAMES) --out $(GDS_OUT))

# POWER INTENT
# The committed UPF is handed over as it stands. Its isolation strategies
# describe the clamps of the RTL, which power-upf holds to the final netlist.
UPF_FILES := $(HANDOFF_DIR)/upf/acamar_nat.upf $(HANDOFF_DIR)/upf/bind_pipe.upf

handoff-upf:
	$(call stage,handoff_upf,flow/handoff.mk upf/acamar_nat.upf upf/bind_pipe.upf,$(UPF_FILES), \
	  mkdir -p $(HANDOFF_DIR)/upf && cp upf/acamar_nat.upf upf/bind_pipe.upf $(HANDOFF_DIR)/upf/)

# MANIFEST
# Size and checksum of every file, written after the rest, so not stamped.
handoff-manifest:
	@cd $(HANDOFF_DIR) && rm -f MANIFEST && \
	  find . -type f ! -name 'MANIFEST*' | sed 's|^\./||' | sort | while read path; do \
	    printf '%12d  %s  %s\n' $$(stat -c %s $$path) $$(sha256sum $$path | cut -c1-16) $$path; \
	  done > MANIFEST.tmp && \
	  find . -type l | sed 's|^\./||' | sort | while read path; do \
	    printf '%12s  %-16s  %s -> %s\n' link - $$path $$(readlink $$path); \
	  done >> MANIFEST.tmp && mv MANIFEST.tmp MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

endif
endif
