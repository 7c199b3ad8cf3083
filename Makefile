BUILD := build
PYTHON ?= python3
STAGES := $(MAKE) --no-print-directory -f flow/stages.mk BUILD=$(BUILD)
ODB_PYTHON := openroad -python -no_splash -threads 4 -exit

.PHONY: all flow pipe top ci-flow check-floorplan test-flow test-flow-top

all: flow

# FLOW
# Stages of each level: synth, floorplan, pdn, global, place, cts, route,
# final. The block also writes its views: the abstract of the placed block,
# or the routed views for each corner. The top's finished database is then
# mended after routing by threshold swaps (mend; see flow/mend.mk).
PIPE_STAGES := synth floorplan pdn global place abstract cts tree route eco final views
TOP_STAGES := synth floorplan pdn global place cts route eco final mend

.PHONY: $(addprefix pipe-,$(PIPE_STAGES)) $(addprefix top-,$(TOP_STAGES))

$(addprefix pipe-,$(PIPE_STAGES)):
	@$(STAGES) LEVEL=bind_pipe $(@:pipe-%=%)

# The top is built on the routed views of the block once they exist, and on
# the placed abstract until then (or with PIPE_VIEWS=abstract).
PIPE_VIEWS ?= $(if $(wildcard $(BUILD)/bind_pipe/views.stamp),views,abstract)

top-floorplan top-pdn top-global top-place top-cts top-route top-eco top-final top-mend: pipe-$(PIPE_VIEWS)

# The top's tree reads the pipe's insertion delay from the pipe's tree views.
top-cts top-route top-eco top-final top-mend: pipe-tree

$(addprefix top-,$(TOP_STAGES)):
	@$(STAGES) LEVEL=acamar_nat $(@:top-%=%)

pipe: pipe-abstract
top: top-place
flow: pipe top

# LAYOUT PICTURES
# Each placed level is drawn to build/<level>/place.png. The run records
# keep copies of these in runs/img/.
.PHONY: pictures pipe-picture top-picture

pipe-picture:
	@$(MAKE) --no-print-directory -f flow/picture.mk BUILD=$(BUILD) LEVEL=bind_pipe picture

top-picture: pipe-$(PIPE_VIEWS)
	@$(MAKE) --no-print-directory -f flow/picture.mk BUILD=$(BUILD) LEVEL=acamar_nat picture

pictures: pipe-picture top-picture

# Density and routing maps of the top's placement.
.PHONY: top-maps

top-maps: pipe-$(PIPE_VIEWS)
	@$(MAKE) --no-print-directory -f flow/picture.mk BUILD=$(BUILD) LEVEL=acamar_nat maps

# FLOW CHECKS
# CI runs the block through global placement, holds it to its constraints,
# macro rules and supplies, then to the floorplan and scan targets, and shows
# that the target check fails on a perturbed copy.
ci-flow:
	@$(STAGES) LEVEL=bind_pipe check-global
	@$(ODB_PYTHON) tests/flow/check_floorplan.py bind_pipe $(BUILD)/bind_pipe/global.odb
	@$(MAKE) --no-print-directory test-flow

check-floorplan: pipe-place top-place
	@$(ODB_PYTHON) tests/flow/check_floorplan.py bind_pipe $(BUILD)/bind_pipe/place.odb --legal
	@$(ODB_PYTHON) tests/flow/check_floorplan.py acamar_nat $(BUILD)/acamar_nat/place.odb --legal

test-flow: pipe-global
	@$(ODB_PYTHON) tests/flow/perturb.py bind_pipe $(BUILD)/bind_pipe/global.odb $(BUILD)/flow-test

test-flow-top: top-place
	@$(ODB_PYTHON) tests/flow/perturb.py acamar_nat $(BUILD)/acamar_nat/place.odb $(BUILD)/flow-test-top
include checks.mk
include flow/handoff.mk
