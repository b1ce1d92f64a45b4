SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := all

CONFIG         := signoff/kielce_ic.toml
SIGNOFF_CORES  ?= 6

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/b0_checks.mk
include flow/views.mk
include flow/b0.mk

.PHONY: all ci function early check-floorplan check-xprop prove-mutants signoff pictures drc-draws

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
# A0 and then B0: every stage to the GDS, the hand-off views, the project's own scripts and the
# command in both modes at both corners. B0 is signed off whatever A0 gave. It takes hours.
# SIGNOFF_FLAGS go to both runs, A0_SIGNOFF_FLAGS and B0_SIGNOFF_FLAGS to one. --record renews that
# revision's rows of runs/signoff.csv, and --release applies the release bars. The command takes
# only one of them in a run, so a first record and the release are two runs:
#   make signoff A0_SIGNOFF_FLAGS=--release B0_SIGNOFF_FLAGS=--record
#   SIGNOFF_CONFIG=signoff/kielce_ic_b0.toml SIGNOFF_FLAGS=--release ... bash scripts/signoff.sh
SIGNOFF_FLAGS ?=
A0_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
B0_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
B0_CONFIG := signoff/kielce_ic_b0.toml
define B0_OWN_CHECKS
b0 check-b0
scan_shift_b0 check-scan-shift SCAN_NETLIST=build/b0/final.v SCAN_LOG=build/checks/b0/check_scan_shift.log SCAN_WORK=build/checks/scan/b0
endef
export B0_OWN_CHECKS

# A0 is signed off while the B0 ECO runs on A0's final database, which neither writes, so that
# neither waits on the other. B0 is signed off as soon as it is built, beside A0's run if that has
# not ended. Each run writes its own log, and both are printed when both are done.
signoff: flow-finish views
	@status=0; mkdir -p build/signoff; \
	  env SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_CONFIG=$(CONFIG) SIGNOFF_FLAGS="$(A0_SIGNOFF_FLAGS)" \
	    TARGETS_SPEF=$(FLOW_DIR)/eco.spef bash scripts/signoff.sh >build/signoff/a0.log 2>&1 & a0=$$!; \
	  b0=; \
	  if $(MAKE) --no-print-directory flow-b0 views-b0; then \
	    env SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_CONFIG=$(B0_CONFIG) SIGNOFF_FLAGS="$(B0_SIGNOFF_FLAGS)" \
	      SIGNOFF_OWN_DIR=build/signoff/own_b0 SIGNOFF_OWN_CHECKS="$$B0_OWN_CHECKS" bash scripts/signoff.sh \
	      >build/signoff/b0.log 2>&1 & b0=$$!; \
	  else \
	    status=1; echo "signoff: B0 was not built, so it is not signed off"; \
	  fi; \
	  wait $$a0 || status=1; \
	  if [ -n "$$b0" ]; then wait $$b0 || status=1; fi; \
	  echo "== A0"; cat build/signoff/a0.log; \
	  if [ -n "$$b0" ]; then echo "== B0"; cat build/signoff/b0.log; fi; \
	  exit $$status

check-xprop:
	bash scripts/check_xprop.sh

# SURVIVING MUTANTS
# Miters of the miss unit against control mutants 93 and 101, and bad inputs that must fail. Hours
# at the default limit of 2700 s a solver run, so not in CI.
prove-mutants:
	bash formal/mutants/run.sh build/formal/mutants

# DRC DRAWS
# The drc check judges a sample of the die's windows, drawn anew by --seed. Further draws run side
# by side, each with its own seed and folder, at DRC_CORES cores each, and scripts/drc_windows.py
# then counts the windows that the draws cover together and prints every draw's markers. A marker
# in any draw is a failure, as in a sign-off run. The covered windows are also counted by their share
# of standard-cell rows, since a window with no row lies on the SRAMs, black boxes in the GDS.
#   make drc-draws DRC_CONFIG=signoff/kielce_ic_b0.toml DRC_SEEDS="1 2 3 4" DRC_CORES=3
DRC_CONFIG ?= $(CONFIG)
DRC_SEEDS ?= 1 2 3 4
DRC_CORES ?= 3
DRC_NAME = $(basename $(notdir $(DRC_CONFIG)))
DRC_ROWS := build/checks/window_rows.csv
drc-draws: $(DRC_ROWS)
	@status=0; pids=; \
	  for seed in $(DRC_SEEDS); do \
	    out=build/signoff/drc_$(DRC_NAME)_seed$$seed; mkdir -p build/signoff; \
	    signoff run $(DRC_CONFIG) --only drc --seed $$seed -j $(DRC_CORES) --out $$out \
	      >build/signoff/drc_$(DRC_NAME)_seed$$seed.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for seed in $(DRC_SEEDS); do tail -n 1 build/signoff/drc_$(DRC_NAME)_seed$$seed.log; done; \
	  $(PICTURES_PYTHON) scripts/drc_windows.py --rows=$(DRC_ROWS) \
	    $(foreach seed,$(DRC_SEEDS),build/signoff/drc_$(DRC_NAME)_seed$(seed)) || status=1; \
	  exit $$status

# Each window's share of standard-cell rows, which A0 and B0 share.
$(DRC_ROWS): $(FLOW_DIR)/final.odb scripts/window_rows.tcl
	@mkdir -p $(dir $@)
	WINDOW_DB=$< WINDOW_CSV=$@ openroad -no_init -exit scripts/window_rows.tcl

# PICTURES
# Layout and cell density of the finished database, for the README and the run records. The DEF is
# written with final.odb, and the scripts read the cell sizes from the platform's LEF files.
PICTURES_DEF ?= $(FLOW_DIR)/final.def
PICTURES_GDS ?= $(FLOW_DIR)/final.gds
PICTURES_DIR ?= doc/images
PICTURES_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURES_ENV = PLATFORM_DIR=$(FLOW_PLATFORM)

pictures:
	env $(PICTURES_ENV) $(PICTURES_PYTHON) scripts/layout_picture.py $(PICTURES_DEF) $(PICTURES_GDS) \
	  $(PICTURES_DIR)/kielce_ic_layout.png
	env $(PICTURES_ENV) $(PICTURES_PYTHON) scripts/density_picture.py $(PICTURES_DEF) $(PICTURES_DIR)/kielce_ic_density.png

ci:
	bash scripts/ci.sh
