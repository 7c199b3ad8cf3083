# CHECKS
# What CI runs on every landing: the function checks of both levels, the
# block's flow through global placement with its own checks, the early
# constraint runs of both levels, and the reference model's tests.
SIGNOFF_CI := lock,design,bench,coverage,mutants
CI_DIR := $(BUILD)/ci

.PHONY: ci ci-function ci-early ci-gate test-model

ci: test-model ci-function ci-flow ci-early ci-gate

ci-function:
	signoff run signoff/bind_pipe.toml --only $(SIGNOFF_CI) --out $(CI_DIR)/bind_pipe
	signoff run signoff/acamar_nat.toml --only $(SIGNOFF_CI) --out $(CI_DIR)/acamar_nat

# The block is held on its placed database, the top on its netlist. The pipe's
# placed view stands in for all three of its corners until the flow writes
# the typical and fast views.
PIPE_VIEW := $(BUILD)/bind_pipe/bind_pipe.lib

ci-early: pipe-abstract top-synth
	signoff run signoff/bind_pipe.toml --early $(BUILD)/bind_pipe/place.odb --out $(CI_DIR)/bind_pipe.early
	signoff run signoff/acamar_nat.toml --early $(BUILD)/acamar_nat/synth.v \
	  -D pipe_typical=$(PIPE_VIEW) -D pipe_fast=$(PIPE_VIEW) --out $(CI_DIR)/acamar_nat.early

test-model:
	$(PYTHON) -m unittest discover -s tests/model -v

# MODELS
# The Murphi models run outside CI (Debian package rumur).
.PHONY: model
model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/model

# RATE OVER SEEDS
# The top bench's rate test over many seeds runs outside CI (make rate-seeds).
include tests/rate/rate.mk

# GATE-LEVEL, FLAT, POWER AND AREA CHECKS
# CI shifts the block's chains on its globally placed database, and runs the
# clamp, power sequence and reset simulations on the RTL, each with its damaged
# input. The clamp simulation on the top's netlist needs a placed top. The
# top's chains, flat timing, IR, UPF and area need the placed and routed
# levels (make signoff).
include tests/gate/gate.mk
include tests/flat/flat.mk
include tests/power/power.mk

ci-gate: pipe-global
	@$(MAKE) --no-print-directory -f Makefile GATE_PIPE_DB=$(BUILD)/bind_pipe/global.odb \
	  gate-scan-pipe gate-clamp gate-power gate-reset test-gate

# SIGN-OFF
# Both levels to GDS from the committed files, a whole recorded signoff run of
# each, then the own checks on the final databases. Each step runs in a make
# of its own, so that the top is built on the routed views of the pipe; every
# step runs, and the target fails if any of them failed.
SIGNOFF_STEPS := signoff-pipe signoff-top own-final
FINAL_CHECKS := gate-scan gate-clamp gate-clamp-top gate-power gate-reset flat-timing power-area power-upf power-ir

.PHONY: signoff signoff-pipe signoff-top own-final

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

signoff-pipe: pipe-views
	signoff run signoff/bind_pipe.toml --record --out $(SIGNOFF_OUT)/bind_pipe

signoff-top: top-mend
	signoff run signoff/acamar_nat.toml --record --out $(SIGNOFF_OUT)/acamar_nat

own-final: top-mend
	@failed=""; \
	for check in $(FINAL_CHECKS); do \
	  $(MAKE) --no-print-directory $$check GATE_PIPE_DB=$(BUILD)/bind_pipe/final.odb \
	    GATE_TOP_DB=$(BUILD)/acamar_nat/$(RELEASE_acamar_nat).odb \
	    FLAT_STAGE=final FLAT_TOP_STAGE=$(RELEASE_acamar_nat) POWER_STAGE=final POWER_TOP_STAGE=$(RELEASE_acamar_nat) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: failed:$$failed"; exit 1; fi
