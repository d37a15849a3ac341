# Tone rendition engine: RTL checks, synthesis, layout and sign-off.

.DEFAULT_GOAL := help

BUILD := build

include tools/tools.mk
include flow/flow.mk

help:
	@echo "targets: synth equiv floorplan place check-place early ci signoff views"
