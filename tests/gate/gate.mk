# GATE-LEVEL CHECKS
# Scan shift through every chain of both placed levels, the four-state clamp
# simulation on the RTL and on the top's netlist, the four-state reset
# simulation and the power-down and power-up sequence. Each test-gate-*-bad
# target runs its check on a damaged copy and passes only when the check fails
# there. The scan check and gate-clamp-top read GATE_TOP_DB (the top's netlist
# runs with pipes 0 and 1 as RTL), the others the RTL.
GATE_DIR := $(BUILD)/gate
GATE_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))
GATE_PIPE_DB ?= $(BUILD)/bind_pipe/place.odb
GATE_TOP_DB ?= $(BUILD)/acamar_nat/place.odb
GATE_DBS = --pipe-db $(GATE_PIPE_DB) --top-db $(GATE_TOP_DB)

.PHONY: gate gate-scan gate-scan-pipe gate-clamp gate-clamp-top gate-reset gate-power
.PHONY: test-gate test-gate-scan-bad test-gate-clamp-bad test-gate-clamp-keys-bad test-gate-reset-bad
.PHONY: test-gate-clamp-top-bad test-gate-power-bad test-gate-power-reset-bad

gate: gate-scan gate-clamp gate-clamp-top gate-reset gate-power

gate-scan:
	$(GATE_PYTHON) tests/gate/scan.py $(GATE_DBS) --build $(GATE_DIR)/scan

gate-scan-pipe:
	$(GATE_PYTHON) tests/gate/scan.py $(GATE_DBS) --pipe-only --build $(GATE_DIR)/scan-pipe

gate-clamp:
	$(GATE_PYTHON) tests/gate/clamp.py --build $(GATE_DIR)/clamp

gate-clamp-top:
	$(GATE_PYTHON) tests/gate/clamp.py --netlist top --top-db $(GATE_TOP_DB) --build $(GATE_DIR)/clamp-top

gate-reset:
	$(GATE_PYTHON) tests/gate/reset.py --build $(GATE_DIR)/reset

gate-power:
	$(GATE_PYTHON) tests/gate/power.py --build $(GATE_DIR)/power

test-gate: test-gate-scan-bad test-gate-clamp-bad test-gate-clamp-keys-bad test-gate-reset-bad \
  test-gate-power-bad test-gate-power-reset-bad

# The cut chain must be named among the failures.
test-gate-scan-bad:
	@mkdir -p $(GATE_DIR)
	@if $(GATE_PYTHON) tests/gate/scan.py $(GATE_DBS) --pipe-only --cut --build $(GATE_DIR)/scan-cut > $(GATE_DIR)/scan-cut.txt 2>&1; then \
	  cat $(GATE_DIR)/scan-cut.txt; echo "test-gate-scan-bad: FAIL, the scan check passed with a chain cut"; exit 1; \
	fi
	@chain=$$(sed -n 's/^damaged copy: chain \([0-9]*\) .*/\1/p' $(GATE_DIR)/scan-cut.txt); \
	if [ -z "$$chain" ] || ! grep -q "^  bind_pipe chain $$chain shifts" $(GATE_DIR)/scan-cut.txt; then \
	  cat $(GATE_DIR)/scan-cut.txt; echo "test-gate-scan-bad: FAIL, the cut chain is not named"; exit 1; \
	fi; \
	echo "test-gate-scan-bad: PASS, the scan check fails on bind_pipe chain $$chain cut"

test-gate-clamp-bad:
	@mkdir -p $(GATE_DIR)
	@if $(GATE_PYTHON) tests/gate/clamp.py --clamps-off --build $(GATE_DIR)/clamp-off > $(GATE_DIR)/clamp-off.txt 2>&1; then \
	  cat $(GATE_DIR)/clamp-off.txt; echo "test-gate-clamp-bad: FAIL, the clamp check passed with the clamps off"; exit 1; \
	fi
	@grep -q "X from pipes 2 and 3 reaches" $(GATE_DIR)/clamp-off.txt || \
	  { cat $(GATE_DIR)/clamp-off.txt; echo "test-gate-clamp-bad: FAIL, no output was seen unknown"; exit 1; }
	@echo "test-gate-clamp-bad: PASS, $$(grep -m1 -o 'X from pipes 2 and 3 reaches [^(]*' $(GATE_DIR)/clamp-off.txt)"

# Traffic that only fills full rows must not pass for want of words to compare.
test-gate-clamp-keys-bad:
	@mkdir -p $(GATE_DIR)
	@if $(GATE_PYTHON) tests/gate/clamp.py --collapsed-keys --build $(GATE_DIR)/clamp-keys > $(GATE_DIR)/clamp-keys.txt 2>&1; then \
	  cat $(GATE_DIR)/clamp-keys.txt; echo "test-gate-clamp-keys-bad: FAIL, the clamp check passed with keys in two rows"; exit 1; \
	fi
	@grep -q "with the rail off, pipe [01] translated" $(GATE_DIR)/clamp-keys.txt || \
	  { cat $(GATE_DIR)/clamp-keys.txt; echo "test-gate-clamp-keys-bad: FAIL, no shortfall of translated headers was named"; exit 1; }
	@echo "test-gate-clamp-keys-bad: PASS, $$(grep -m1 -o 'burst [0-9]* with the rail off, pipe [01] translated [0-9]* headers' $(GATE_DIR)/clamp-keys.txt)"

# The open clamps must let X out in a phase other than scan_en, where a
# netlist whose clamp registers shift with scan_en (run top-19) fails too.
test-gate-clamp-top-bad:
	@mkdir -p $(GATE_DIR)
	@if $(GATE_PYTHON) tests/gate/clamp.py --netlist top --top-db $(GATE_TOP_DB) --clamps-off \
	    --build $(GATE_DIR)/clamp-top-off > $(GATE_DIR)/clamp-top-off.txt 2>&1; then \
	  cat $(GATE_DIR)/clamp-top-off.txt; echo "test-gate-clamp-top-bad: FAIL, the clamp check passed with the clamps off"; exit 1; \
	fi
	@reach=$$(grep -o "X from pipes 2 and 3 reaches .*" $(GATE_DIR)/clamp-top-off.txt | grep -v "(scan_en)$$" | head -1); \
	if [ -z "$$reach" ]; then \
	  cat $(GATE_DIR)/clamp-top-off.txt; echo "test-gate-clamp-top-bad: FAIL, no output was seen unknown outside scan_en"; exit 1; \
	fi; \
	echo "test-gate-clamp-top-bad: PASS, $$reach"

test-gate-reset-bad:
	@mkdir -p $(GATE_DIR)
	@if $(GATE_PYTHON) tests/gate/reset.py --no-reset --build $(GATE_DIR)/reset-missing > $(GATE_DIR)/reset-missing.txt 2>&1; then \
	  cat $(GATE_DIR)/reset-missing.txt; echo "test-gate-reset-bad: FAIL, the reset check passed with a reset removed"; exit 1; \
	fi
	@grep -q "us_out_valid unknown" $(GATE_DIR)/reset-missing.txt || \
	  { cat $(GATE_DIR)/reset-missing.txt; echo "test-gate-reset-bad: FAIL, us_out_valid was not seen unknown"; exit 1; }
	@echo "test-gate-reset-bad: PASS, the reset check fails with the reset of us_out_valid removed"

# With the clamps tied open, an output must go unknown once the rail is off.
test-gate-power-bad:
	@mkdir -p $(GATE_DIR)
	@if $(GATE_PYTHON) tests/gate/power.py --clamps-off --build $(GATE_DIR)/power-off > $(GATE_DIR)/power-off.txt 2>&1; then \
	  cat $(GATE_DIR)/power-off.txt; echo "test-gate-power-bad: FAIL, the power check passed with the clamps off"; exit 1; \
	fi
	@grep -q "unknown run: .* unknown in cycle [0-9]* (rail_off)" $(GATE_DIR)/power-off.txt || \
	  { cat $(GATE_DIR)/power-off.txt; echo "test-gate-power-bad: FAIL, no output was seen unknown with the rail off"; exit 1; }
	@echo "test-gate-power-bad: PASS, $$(grep -m1 -o 'X from pipes 2 and 3 reaches .*' $(GATE_DIR)/power-off.txt)"

# Pipes 2 and 3 left out of reset must be seen at their pins, and their lost
# state must reach an output once they are back in service.
test-gate-power-reset-bad:
	@mkdir -p $(GATE_DIR)
	@if $(GATE_PYTHON) tests/gate/power.py --no-pipe-reset --build $(GATE_DIR)/power-reset > $(GATE_DIR)/power-reset.txt 2>&1; then \
	  cat $(GATE_DIR)/power-reset.txt; echo "test-gate-power-reset-bad: FAIL, the power check passed without the pipe reset"; exit 1; \
	fi
	@grep -q "unknown run: pipes 2 and 3 not held in reset" $(GATE_DIR)/power-reset.txt && \
	  grep -q -E "X from pipes 2 and 3 reaches .*\((fill|full_again)\)" $(GATE_DIR)/power-reset.txt || \
	  { cat $(GATE_DIR)/power-reset.txt; echo "test-gate-power-reset-bad: FAIL, the missing reset or its unknown outputs were not seen"; exit 1; }
	@echo "test-gate-power-reset-bad: PASS, $$(grep -m1 -o 'X from pipes 2 and 3 reaches .*' $(GATE_DIR)/power-reset.txt)"
