# HELD RATE OVER SEEDS
# The top bench's rate test (or RATE_TEST=burst) over seeds 1 to RATE_SEEDS,
# RATE_JOBS runs at a time, with a table of the worst 4,000-cycle window of
# each mode and input.
# A sweep of 48 seeds takes a few minutes, so it stays outside CI. test-rate-seeds-bad
# cuts a copy of seed 1's log short at its fill figures and passes only when the
# sweep then fails on that seed.
RATE_DIR := $(BUILD)/rate
RATE_SEEDS ?= 48
RATE_JOBS ?= 2
RATE_TEST ?= rate
RATE_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))
RATE_MODELS := tests/gate/fakeram_256x128.sv tests/gate/fakeram7_256x256.sv tests/gate/icg.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v models/fakeram7_128x64.sv

.PHONY: rate-bench rate-seeds test-rate-seeds-bad

rate-bench: $(RATE_DIR)/bench

# The kit's fakeram7_256x256.sv is a port-only stub, so the SRAM takes the
# model of tests/gate. The bench's initial block becomes one coroutine of
# over 50 MB of C++, which gcc -O1 takes far beyond half an hour to compile,
# so every generated file over 10 MB is moved to the slow (unoptimized) list.
$(RATE_DIR)/bench: designs/acamar_nat.json $(wildcard rtl/*.sv tb/*.sv) $(RATE_MODELS)
	@mkdir -p $(RATE_DIR)
	verilator --timing --cc --main --exe -o bench -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module acamar_nat_tb --timescale 1ns/1ps --x-initial unique \
	  --x-assign unique --output-groups 4 --output-split-cfuncs 1000 $(RATE_MODELS) \
	  $$($(RATE_PYTHON) -c "import json; d = json.load(open('designs/acamar_nat.json')); print(' '.join(d['files'] + d['bench']['files']))") \
	  --Mdir $(RATE_DIR)/obj > $(RATE_DIR)/build.log 2>&1
	for file in $$(cd $(RATE_DIR)/obj && find . -maxdepth 1 -name 'Vacamar_nat_tb___024root__*.cpp' -size +10M -printf '%f\n'); do \
	  class=$${file%.cpp}; \
	  sed -i "/^VM_CLASSES_FAST += /,/^\$$/{/^  $$class \\\\\$$/d}; s/^VM_CLASSES_SLOW += \\\\\$$/&\n  $$class \\\\/" \
	    $(RATE_DIR)/obj/Vacamar_nat_tb_classes.mk; \
	done
	$(MAKE) -s -C $(RATE_DIR)/obj -f Vacamar_nat_tb.mk -j $(RATE_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(RATE_DIR)/build.log 2>&1
	cp $(RATE_DIR)/obj/bench $@

rate-seeds: $(RATE_DIR)/bench
	$(RATE_PYTHON) tests/rate/rate_seeds.py $< --test $(RATE_TEST) --seeds $(RATE_SEEDS) --jobs $(RATE_JOBS) \
	  --out $(RATE_DIR)/$(if $(filter rate,$(RATE_TEST)),logs,logs_$(RATE_TEST))

test-rate-seeds-bad:
	@test -f $(RATE_DIR)/logs/seed1.log || { echo "test-rate-seeds-bad: FAIL, no log of seed 1 (make rate-seeds)"; exit 1; }
	@rm -rf $(RATE_DIR)/cut && mkdir -p $(RATE_DIR)/cut
	@sed "/^FIGURE fill_/,\$$d" $(RATE_DIR)/logs/seed1.log > $(RATE_DIR)/cut/seed1.log
	@if $(RATE_PYTHON) tests/rate/rate_seeds.py --seeds 1 --logs-only --out $(RATE_DIR)/cut > $(RATE_DIR)/cut.txt 2>&1; then \
	  cat $(RATE_DIR)/cut.txt; echo "test-rate-seeds-bad: FAIL, the sweep passed a log without its fill figures"; exit 1; \
	fi
	@grep -q "no figure for fill upstream, fill downstream" $(RATE_DIR)/cut.txt || \
	  { cat $(RATE_DIR)/cut.txt; echo "test-rate-seeds-bad: FAIL, the missing figures are not named"; exit 1; }
	@echo "test-rate-seeds-bad: PASS, the sweep fails on seed 1 without its fill figures"
