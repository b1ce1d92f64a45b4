SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

CONFIG         := signoff/kielce_ic.toml
SIGNOFF_CORES  ?= 6

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include flow/views.mk

.PHONY: all ci function early check-floorplan check-xprop signoff

all: flow-place

# FUNCTION
# Lock, sources, testbench and mutants, as CI runs them.
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# CONSTRAINTS AND TAPS BEFORE ROUTING
early: $(FLOW_DIR)/place.odb
	signoff run $(CONFIG) --early $< -j $(SIGNOFF_CORES) --out build/signoff/early

check-floorplan: flow-check

# SIGN-OFF
# Every stage to the GDS, the hand-off views, the project's own scripts and the command in both
# modes at both corners. It takes hours. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: flow-finish views
	env SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_CONFIG=$(CONFIG) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" \
	  TARGETS_SPEF=$(FLOW_DIR)/eco.spef bash scripts/signoff.sh

check-xprop:
	bash scripts/check_xprop.sh

ci:
	bash scripts/ci.sh
