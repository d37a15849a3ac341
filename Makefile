# Tone rendition engine: checks, synthesis, layout and sign-off.

.DEFAULT_GOAL := help

BUILD   := build
CONFIG  := signoff/tone_engine.toml
SIGNOFF := signoff run $(CONFIG)

include tools/tools.mk
include flow/flow.mk
-include tools/sim.mk
-include flow/signoff.mk

.PHONY: help ci ci-bench early signoff signoff-run

help:
	@echo "make ci        bench and mutants, synthesis, placement, checks, equivalence, early sign-off"
	@echo "make signoff   every stage to GDS, the sign-off command and the project's own scripts"

# CI

ci: ci-bench synth floorplan place check-floorplan check-place equiv early

ci-bench:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci

PLACED_DEF = $(LAYOUT_RESULTS)/3_place.odb.def

early:
	$(SIGNOFF) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# SIGN-OFF

signoff: synth floorplan place cts route final signoff-run

signoff-run:
	$(SIGNOFF) --out $(BUILD)/signoff/full
