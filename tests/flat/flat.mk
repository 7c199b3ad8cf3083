# FLAT TIMING
# Both levels' netlists with each pipe copy's parasitics, in every mode at SS
# and FF. FLAT_STAGE names the databases (FLAT_TOP_STAGE the top's, if it
# differs): the released ones for sign-off, place while the
# routed ones don't exist (parasitics are then the placement estimate). A
# session holds up to 6 GB, so FLAT_JOBS and FLAT_MIN_FREE_GB keep the runs
# within what a shared machine has free.
include flow/settings.mk

FLAT_STAGE ?= final
FLAT_DIR ?= $(BUILD)/flat/$(FLAT_STAGE)
FLAT_JOBS ?= 3
FLAT_MIN_FREE_GB ?= 0
FLAT_PIPE_DB := $(BUILD)/bind_pipe/$(FLAT_STAGE).odb
FLAT_TOP_STAGE ?= $(FLAT_STAGE)
FLAT_TOP_DB := $(BUILD)/acamar_nat/$(FLAT_TOP_STAGE).odb
FLAT_EXPORT := openroad -no_init -no_splash -threads $(THREADS) -exit tests/flat/export.tcl
FLAT_ENV := SS_LIBS="$(SS_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" RC_TCL=$(RC_TCL) THREADS=$(THREADS) \
            RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules OUT_DIR=$(FLAT_DIR)
FLAT_ARGS = --top-netlist $(1)/acamar_nat.v --pipe-netlist $(1)/bind_pipe.v \
            --top-spef $(1)/acamar_nat.spef --pipe-spef $(2) --slow-libs $(SS_LIBS) $(MACRO_LIBS) \
            --fast-libs $(FF_LIBS) $(MACRO_LIBS) --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
            $(BUILD)/bind_pipe/bind_pipe.lef --slow-pipe-lib $(BUILD)/bind_pipe/bind_pipe.lib \
            --fast-pipe-lib $(BUILD)/bind_pipe/bind_pipe_FF.lib --jobs $(FLAT_JOBS) --min-free-gb $(FLAT_MIN_FREE_GB)

.PHONY: flat-timing flat-export test-flat-bad

flat-export:
	@mkdir -p $(FLAT_DIR)
	@$(FLAT_ENV) LEVEL=bind_pipe INPUT_DB=$(FLAT_PIPE_DB) EXTRA_LIBS= $(FLAT_EXPORT) > $(FLAT_DIR)/export_pipe.log 2>&1
	@$(FLAT_ENV) LEVEL=acamar_nat INPUT_DB=$(FLAT_TOP_DB) EXTRA_LIBS=$(BUILD)/bind_pipe/bind_pipe.lib \
	  $(FLAT_EXPORT) > $(FLAT_DIR)/export_top.log 2>&1
	@echo "flat: parasitics are the $$(cat $(FLAT_DIR)/bind_pipe.source) (pipe), $$(cat $(FLAT_DIR)/acamar_nat.source) (top)"

flat-timing: flat-export
	@$(PYTHON) tests/flat/flat.py --out $(FLAT_DIR)/sta $(call FLAT_ARGS,$(FLAT_DIR),$(FLAT_DIR)/bind_pipe.spef)

# DAMAGED INPUTS
# Every case starts from the outputs of flat-timing and must fail for its own
# reason. Only the cut parasitics run the flat sessions again.
flat_caught = if $(PYTHON) tests/flat/flat.py --out $(FLAT_DIR)/$(1) $(3) > $(FLAT_DIR)/$(1).log 2>&1; then \
                echo "flat: $(1) was not caught"; exit 1; fi; \
              grep -q "$(2)" $(FLAT_DIR)/$(1).log || { echo "flat: $(1) failed for another reason"; \
                cat $(FLAT_DIR)/$(1).log; exit 1; }; \
              echo "flat: $(1) caught"
FLAT_GOOD_ARGS = $(call FLAT_ARGS,$(FLAT_DIR),$(FLAT_DIR)/bind_pipe.spef)
flat_log_case = cp $(FLAT_DIR)/sta/*_SS.log $(FLAT_DIR)/sta/*_FF.log $(FLAT_DIR)/$(1)/; \
                rm -f $(FLAT_DIR)/$(1)/reference_*; \
                sed -i '/^$(3) /d' $(FLAT_DIR)/$(1)/$(2); \
                $(call flat_caught,$(1),$(4),$(FLAT_GOOD_ARGS) --references $(FLAT_DIR)/sta --results $(FLAT_DIR)/$(1))

test-flat-bad:
	@rm -rf $(addprefix $(FLAT_DIR)/bad_,ideal reference paths clock clocks)
	@mkdir -p $(addprefix $(FLAT_DIR)/bad_,ideal reference paths clock clocks)

# Port delays on the ideal edge, as the flat session alone would read them
	@cp $(FLAT_DIR)/sta/reference_* $(FLAT_DIR)/bad_ideal/
	@sed -i 's/ -reference_pin \[get_pins {[^}]*}\]//' $(FLAT_DIR)/bad_ideal/reference_func_SS.sdc
	@$(call flat_caught,bad_ideal,counts from the ideal edge,$(FLAT_GOOD_ARGS) --references $(FLAT_DIR)/bad_ideal --results $(FLAT_DIR)/sta)

# The top's own session without its reference line for clk
	@cp $(FLAT_DIR)/sta/reference_* $(FLAT_DIR)/bad_reference/
	@sed -i '/^flat reference clk /d' $(FLAT_DIR)/bad_reference/reference_half_FF.log
	@$(call flat_caught,bad_reference,no reference line for clock clk,$(FLAT_GOOD_ARGS) --references $(FLAT_DIR)/bad_reference --results $(FLAT_DIR)/sta)

# Flat sessions without one class's line, without the reference pin's arrival
# and without the count of clocked registers
	@$(call flat_log_case,bad_paths,shift_FF.log,flat paths shift FF pipe_top hold,no hold line for class pipe_top)
	@$(call flat_log_case,bad_clock,func_SS.log,flat clock clk,no clock line for clk)
	@$(call flat_log_case,bad_clocks,half_SS.log,flat clocks,no clocked register line)

# A pipe copy's parasitics cut short. The copy ends at a net's *END, so that
# it still reads.
	@awk -v half=$$(( $$(wc -l < $(FLAT_DIR)/bind_pipe.spef) / 2 )) '{ print } NR > half && /^\*END/ { exit }' \
	  $(FLAT_DIR)/bind_pipe.spef > $(FLAT_DIR)/bind_pipe_cut.spef
	@$(call flat_caught,bad,drivers without parasitics,$(call FLAT_ARGS,$(FLAT_DIR),$(FLAT_DIR)/bind_pipe_cut.spef) --references $(FLAT_DIR)/sta)
