# HAND-OFF VARIANTS
# Read from the sign-off configurations' own file, so that make and signoff judge the same layouts.
HANDOFF_VARIANTS := $(dir $(lastword $(MAKEFILE_LIST)))../signoff/handoff.toml
ifeq ($(origin AGG_VARIANT),undefined)
AGG_VARIANT := $(shell sed -n 's/^agg = "\([a-z0-9]*\)"$$/\1/p' $(HANDOFF_VARIANTS))
endif
ifeq ($(origin TILE_VARIANT),undefined)
TILE_VARIANT := $(shell sed -n 's/^tile = "\([a-z0-9]*\)"$$/\1/p' $(HANDOFF_VARIANTS))
endif
ifeq ($(AGG_VARIANT),)
$(error no partition variant in $(HANDOFF_VARIANTS))
endif
ifeq ($(TILE_VARIANT),)
$(error no top variant in $(HANDOFF_VARIANTS))
endif
