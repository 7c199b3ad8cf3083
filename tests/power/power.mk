# POWER AND AREA CHECKS
# Own checks of targets that signoff does not judge: utilization, channels
# and SLVT share of each level, the IR drop of the two levels added, and the
# UPF. Each runs on the placed databases unless POWER_STAGE names another
# (POWER_TOP_STAGE the top's, if it differs).
BUILD ?= build
PYTHON ?= python3
POWER_STAGE ?= place
POWER_TOP_STAGE ?= $(POWER_STAGE)
POWER_PYTHON := openroad -python -no_splash -threads 4 -exit
POWER_TCL := openroad -no_init -no_splash -threads 4 -exit
POWER_MAKE := $(MAKE) --no-print-directory -f tests/power/power.mk BUILD=$(BUILD) POWER_STAGE=$(POWER_STAGE) POWER_TOP_STAGE=$(POWER_TOP_STAGE)
POWER_OUT := $(BUILD)/power-checks
SIGNOFF_OUT ?= build/signoff
comma := ,
TOP_DOMAINS := PD_VDD=.;PD_VDD_PIPE=u_pipe2$(comma)u_pipe3
TOP_CLAMPS := u_pipe2=u_clamp2;u_pipe3=u_clamp3
TOP_UPF_CHECK := DOMAINS="$(TOP_DOMAINS)" CLAMPS="$(TOP_CLAMPS)" $(POWER_TCL) tests/power/upf_load.tcl

.PHONY: power-area power-ir power-ir-own power-upf power-bumps power-bumps-check power-test power-test-upf

power-area:
	$(POWER_PYTHON) tests/power/area_targets.py bind_pipe $(BUILD)/bind_pipe/$(POWER_STAGE).odb
	$(POWER_PYTHON) tests/power/area_targets.py acamar_nat $(BUILD)/acamar_nat/$(POWER_TOP_STAGE).odb

# IR SPLIT
# signoff's figures of whole runs of both levels are used once they exist.
# Until then the own runs stand in, on the same feed points.
power-ir: power-ir-own
	$(PYTHON) tests/power/ir_split.py \
	  --signoff-top $(SIGNOFF_OUT)/acamar_nat/report.json --signoff-pipe $(SIGNOFF_OUT)/bind_pipe/report.json \
	  --own-top $(POWER_OUT)/acamar_nat.ir --own-pipe $(POWER_OUT)/bind_pipe.ir

# The pipe runs first, since its total power is the load of each pipe at the top.
power-ir-own:
	@$(POWER_MAKE) POWER_LEVEL=bind_pipe IR_SOURCES=power/bind_pipe_sources.toml IR_NETS="VDD VSS" power-ir-level
	@$(POWER_MAKE) POWER_LEVEL=acamar_nat IR_SOURCES=power/acamar_nat_bumps.toml IR_NETS="VDD VDD_PIPE VSS" \
	  PIPE_MW=$$(awk '$$1 == "total_mw" {print $$2}' $(POWER_OUT)/bind_pipe.ir) power-ir-level

# IR MAPS
# The worst drop in each tile, from the voltage files of signoff's IR check
# of a whole run of each level (SIGNOFF_OUT/LEVEL/ir), in percent of its
# 0.7 V: the pipe in 5 um tiles against its 0.6% share of the limit, the top
# in 10 um tiles against its 1.8%. At the top VDD_PIPE reaches only the two
# pipes' pins; the pipe's own maps are those of its cells on either rail.
IR_MAP_DIR := $(POWER_OUT)/ir_maps
IR_MAPS := bind_pipe:VDD:power:5:0.6 bind_pipe:VSS:ground:5:0.6 acamar_nat:VDD:power:10:1.8 acamar_nat:VSS:ground:10:1.8

.PHONY: ir-maps
ir-maps:
	@mkdir -p $(IR_MAP_DIR)
	@set -e; for entry in $(IR_MAPS); do \
	  set -- $$(echo $$entry | tr : ' '); \
	  $(PYTHON) runs/ir_tiles.py $(SIGNOFF_OUT)/$$1/ir/$$2.voltage.csv 0.7 $$3 $$4 $(IR_MAP_DIR)/$$1_$$2.csv; \
	  $(PYTHON) runs/tile_map.py $(IR_MAP_DIR)/$$1_$$2.csv $$5 $(IR_MAP_DIR)/$$1_$$2.png; \
	done

# UPF
power-upf:
	INPUT_DB=$(BUILD)/bind_pipe/$(POWER_STAGE).odb UPF=upf/bind_pipe.upf DOMAINS="PD_PIPE=." \
	  $(POWER_TCL) tests/power/upf_load.tcl
	INPUT_DB=$(BUILD)/acamar_nat/$(POWER_TOP_STAGE).odb UPF=upf/acamar_nat.upf $(TOP_UPF_CHECK)

# BUMPS
# Writes the bump map of the top and the pipe's feed points from the top's
# grid. The check fails when the committed files no longer match the grid.
power-bumps:
	$(POWER_PYTHON) power/bumps.py $(BUILD)/acamar_nat/pdn.odb power/acamar_nat_bumps.toml power/bind_pipe_sources.toml

power-bumps-check:
	@mkdir -p $(POWER_OUT)
	$(POWER_PYTHON) power/bumps.py $(BUILD)/acamar_nat/pdn.odb $(POWER_OUT)/acamar_nat_bumps.toml $(POWER_OUT)/bind_pipe_sources.toml
	cmp power/acamar_nat_bumps.toml $(POWER_OUT)/acamar_nat_bumps.toml
	cmp power/bind_pipe_sources.toml $(POWER_OUT)/bind_pipe_sources.toml

# TESTS OF THE CHECKS
# Each check must reject a damaged copy of its input with the expected line.
TEST_DIR := $(POWER_OUT)/test
define expect_failure
	@if $(2) > $(TEST_DIR)/$(1).log 2>&1; then echo "power-test: $(1) passed a damaged copy"; exit 1; fi
	@grep -q "$(3)" $(TEST_DIR)/$(1).log || { tail -n 5 $(TEST_DIR)/$(1).log; echo "power-test: $(1) failed without '$(3)'"; exit 1; }
	@echo "power-test: $(1) fails as it should: $$(grep -m 1 "$(3)" $(TEST_DIR)/$(1).log)"
endef

power-test:
	@rm -rf $(TEST_DIR) && mkdir -p $(TEST_DIR)
	@$(POWER_PYTHON) tests/power/damage.py wide-channel $(BUILD)/acamar_nat/$(POWER_TOP_STAGE).odb $(TEST_DIR)/wide.odb > /dev/null
	$(call expect_failure,area-channel,$(POWER_PYTHON) tests/power/area_targets.py acamar_nat $(TEST_DIR)/wide.odb,north channel.*FAIL)
	@$(POWER_PYTHON) tests/power/damage.py slvt $(BUILD)/bind_pipe/$(POWER_STAGE).odb $(TEST_DIR)/slvt.odb > /dev/null
	$(call expect_failure,area-slvt,$(POWER_PYTHON) tests/power/area_targets.py bind_pipe $(TEST_DIR)/slvt.odb,SLVT share.*FAIL)
	$(call expect_failure,area-missing,$(POWER_PYTHON) tests/power/area_targets.py bind_pipe $(TEST_DIR)/none.odb,no database)
	@sed 's/^drop VDD .*/drop VDD 15.750 mV 2.500 %/' $(POWER_OUT)/bind_pipe.ir > $(TEST_DIR)/high.ir
	$(call expect_failure,ir-high,$(PYTHON) tests/power/ir_split.py --signoff-top $(TEST_DIR)/none.json \
	  --signoff-pipe $(TEST_DIR)/none.json --own-top $(POWER_OUT)/acamar_nat.ir --own-pipe $(TEST_DIR)/high.ir,pending row: power-ir-split)
	@grep -v '^drop' $(POWER_OUT)/bind_pipe.ir > $(TEST_DIR)/no_drop.ir
	$(call expect_failure,ir-no-drop,$(PYTHON) tests/power/ir_split.py --signoff-top $(TEST_DIR)/none.json \
	  --signoff-pipe $(TEST_DIR)/none.json --own-top $(POWER_OUT)/acamar_nat.ir --own-pipe $(TEST_DIR)/no_drop.ir,no drop lines)
	@echo '{"verdict": "FAIL", "early": false, "figures": {}, "checks": {"ir": {"status": "fail", "figures": {}, "items": []}}}' \
	  > $(TEST_DIR)/report.json
	$(call expect_failure,ir-no-figure,$(PYTHON) tests/power/ir_split.py --signoff-top $(TEST_DIR)/report.json \
	  --signoff-pipe $(TEST_DIR)/report.json --own-top $(POWER_OUT)/acamar_nat.ir --own-pipe $(POWER_OUT)/bind_pipe.ir,no ir_drop_pct)
	@$(POWER_MAKE) power-test-upf

# The UPF tests need only the top's grid.
power-test-upf:
	@mkdir -p $(TEST_DIR)
	@sed 's/u_pipe3/u_pipe4/g' upf/acamar_nat.upf > $(TEST_DIR)/renamed.upf
	$(call expect_failure,upf-renamed,INPUT_DB=$(BUILD)/acamar_nat/pdn.odb UPF=$(TEST_DIR)/renamed.upf \
	  DOMAINS="$(TOP_DOMAINS)" $(POWER_TCL) tests/power/upf_load.tcl,FAIL domain PD_VDD_PIPE)
	@$(POWER_PYTHON) tests/power/damage.py extra-load $(BUILD)/acamar_nat/pdn.odb $(TEST_DIR)/load.odb > /dev/null
	$(call expect_failure,upf-bypass,INPUT_DB=$(TEST_DIR)/load.odb UPF=upf/acamar_nat.upf \
	  $(TOP_UPF_CHECK),FAIL u_pipe2/rsp_valid drives 2 cells)
	@sed 's/{clamp_pass\[3\]}/{clamp_pass[4]}/' upf/acamar_nat.upf > $(TEST_DIR)/signal.upf
	$(call expect_failure,upf-signal,INPUT_DB=$(BUILD)/acamar_nat/pdn.odb UPF=$(TEST_DIR)/signal.upf \
	  $(TOP_UPF_CHECK),FAIL [0-9]* clamps of iso_pass3 do not take clamp_pass\[4\])
	@$(POWER_PYTHON) tests/power/damage.py inverted-enable $(BUILD)/acamar_nat/pdn.odb $(TEST_DIR)/inverted.odb > /dev/null
	$(call expect_failure,upf-sense,INPUT_DB=$(TEST_DIR)/inverted.odb UPF=upf/acamar_nat.upf \
	  $(TOP_UPF_CHECK),FAIL 1 clamps of iso_pass0 .* the wrong sense)

# ONE LEVEL'S OWN IR RUN
ifdef POWER_LEVEL
include flow/settings.mk
include flow/$(POWER_LEVEL).mk
export THREADS SS_LIBS MACRO_LIBS EXTRA_LIBS RC_TCL SDC_FUNC PIPE_MW IR_NETS
export TMPDIR := /tmp

# The SS views are read, so the drop is taken against their 0.63 V.
IR_VOLTS := 0.63

.PHONY: power-ir-level
power-ir-level:
	@mkdir -p $(POWER_OUT)/$(POWER_LEVEL).vsrc
	@rm -f $(POWER_OUT)/$(POWER_LEVEL).ir
	$(PYTHON) tests/power/vsrc.py $(IR_SOURCES) $(POWER_OUT)/$(POWER_LEVEL).vsrc $(IR_VOLTS)
	FLOW_DIR=flow INPUT_DB=$(BUILD)/$(POWER_LEVEL)/$(if $(filter acamar_nat,$(POWER_LEVEL)),$(POWER_TOP_STAGE),$(POWER_STAGE)).odb VSRC_DIR=$(POWER_OUT)/$(POWER_LEVEL).vsrc \
	  IR_VOLTS=$(IR_VOLTS) IR_OUT=$(POWER_OUT)/$(POWER_LEVEL).ir \
	  $(POWER_TCL) tests/power/ir_run.tcl > $(POWER_OUT)/$(POWER_LEVEL).ir.log 2>&1 \
	  || { tail -n 20 $(POWER_OUT)/$(POWER_LEVEL).ir.log; exit 1; }
	@cat $(POWER_OUT)/$(POWER_LEVEL).ir
endif
