# B0 ECO
# B0 is scripted onto A0's finished database and A0's extracted parasitics, and builds in a folder
# of its own. Its stage is redone when the hash of its inputs and settings changes, as A0's stages are.
B0_DIR := $(FLOW_ROOT)/build/b0
B0_SDC := $(FLOW_ROOT)/constraints/kielce_ic_b0.flow.sdc
B0_START_DB := $(FLOW_DIR)/final.odb
B0_START_SPEF := $(FLOW_DIR)/eco.spef

# Transition is repaired to 10% below the limit, hold to 5 ps and setup to 20 ps above it, for what
# routing moves: the nets that a round changes are timed from placement estimates, and routed they
# took setup at SS from +10 ps to -3.6 ps (B0 on run r7's database). A net that repair_design leaves
# over the limit gets one BUFx4f. Later rounds repair what routing leaves, or setup at SS under
# B0_SETUP_GOAL ps, at most three in all: clean builds ended at +2.4 to +11.4 ps with a round only
# on a miss. The caps are the specification's.
B0_SETTINGS = DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ROUTING_SETTINGS) CELL_PAD=$(CELL_PAD) \
  LAYER_ADJUSTMENTS="$(LAYER_ADJUSTMENTS)" B0_SLEW_MARGIN=10 B0_HOLD_MARGIN=5 B0_SETUP_MARGIN=20 \
  B0_SETUP_GOAL=10 B0_ROUNDS=3 \
  B0_BUFFER=BUFx4f_ASAP7_75t_R B0_CHANGE_PERCENT=4 B0_SLVT_PERCENT=35 B0_HOLD_AREA_PERCENT=10
B0_ENV = FLOW_DIR=$(B0_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=$(B0_SDC) PLATFORM_DIR=$(FLOW_PLATFORM) \
  B0_START_DB=$(B0_START_DB) B0_START_SPEF=$(B0_START_SPEF)

# The B0 constraints source A0's flow and functional constraints, so all three are inputs. The SPEF
# is written with A0's eco.odb, which final.odb follows, so it is hashed but not a prerequisite.
B0_INPUTS = $(B0_START_DB) $(B0_SDC) $(FLOW_SDC) $(SYNTH_SDC) $(FLOW_SCRIPTS)/eco_b0.tcl \
  $(FLOW_SCRIPTS)/eco_b0_route.tcl $(FLOW_SCRIPTS)/eco_b0_drt.tcl $(FLOW_SCRIPTS)/clock_freeze.tcl $(FLOW_SCRIPTS)/pin_access.tcl $(FLOW_SCRIPTS)/b0_def.tcl $(FLOW_SCRIPTS)/fill_extract.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/open.tcl \
  $(FLOW_ROOT)/scripts/def_wire_ends.py

$(B0_DIR)/eco_b0.hash: $(B0_INPUTS) flow-force
	@mkdir -p $(B0_DIR)/logs $(B0_DIR)/reports
	@new=$@.new.$$$$; { sha256sum $(B0_INPUTS) $(B0_START_SPEF); echo '$(B0_SETTINGS)'; echo '$(FLOW_TOOLS)'; } >$$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# STAGE AND GDS
# The stage routes on the machine's cores less one, as A0's ECO does. Its database is written before
# the last extraction, which reorders the wires, and the DEF is written from that database in a
# session of its own. The GDS is streamed as A0's is, with a layer file whose LEF paths count from
# B0's folder, where its DEF is. A DEF
# written after extraction ended a few wires with a point a few nanometres past the one before, at
# an extension of 0, which KLayout's DEF reader draws short of the database's metal (run r9's B0: 7
# wires on M2, which sign-off's lvs gds/wires failed). scripts/def_wire_ends.py drops such end
# points from a copy of the DEF, which leaves the metal as the database has it, and the copy is
# streamed; its log says how many it dropped.
$(B0_DIR)/final.odb: private FLOW_THREADS := 14
$(B0_DIR)/final.odb: $(B0_DIR)/eco_b0.hash
	@echo "flow: eco_b0"
	@env $(B0_ENV) $(B0_SETTINGS) /usr/bin/time -f 'eco_b0 %e s' -o $(B0_DIR)/logs/eco_b0.time \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/eco_b0.tcl \
	  >$(B0_DIR)/logs/eco_b0.log 2>&1 || { tail -30 $(B0_DIR)/logs/eco_b0.log; rm -f $(B0_DIR)/final.odb; exit 1; }
	@grep -hE '^(eco_b0|final):' $(B0_DIR)/logs/eco_b0.log || true
	@cat $(B0_DIR)/logs/eco_b0.time
	@env $(B0_ENV) openroad -no_init -no_splash -exit $(FLOW_SCRIPTS)/b0_def.tcl >$(B0_DIR)/logs/b0_def.log 2>&1 \
	  || { tail -30 $(B0_DIR)/logs/b0_def.log; rm -f $(B0_DIR)/final.odb; exit 1; }
	@grep -h '^b0_def:' $(B0_DIR)/logs/b0_def.log
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(B0_DIR)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(B0_DIR) \
	  >$(B0_DIR)/logs/gds.log 2>&1
	@python3 $(FLOW_ROOT)/scripts/def_wire_ends.py $(B0_DIR)/final.def $(B0_DIR)/final_gds.def >$(B0_DIR)/logs/def_wire_ends.log \
	  || { cat $(B0_DIR)/logs/def_wire_ends.log; rm -f $(B0_DIR)/final.odb; exit 1; }
	@tail -1 $(B0_DIR)/logs/def_wire_ends.log
	@env $(GDS_SETTINGS) /usr/bin/time -f 'gds %e s' -o $(B0_DIR)/logs/gds.time \
	  klayout -zz -rd design_name=kielce_ic -rd in_def=$(B0_DIR)/final_gds.def -rd in_files="$(FLOW_GDS)" \
	  -rd seal_file= -rd out_file=$(B0_DIR)/final.gds -rd tech_file=$(B0_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >>$(B0_DIR)/logs/gds.log 2>&1 \
	  || { tail -30 $(B0_DIR)/logs/gds.log; rm -f $(B0_DIR)/final.odb $(B0_DIR)/final.gds; exit 1; }
	@cat $(B0_DIR)/logs/gds.time

# FIGURES BY MODE
# Setup, hold and data-net transition of A0 (before) and B0 (after) under B0's constraints of each
# mode, measured by the B0 survey one corner and one mode a session, each in a folder of its own.
B0_MODES = func shift
B0_CORNERS = SS FF
B0_SURVEY = $(FLOW_ROOT)/scripts/b0_survey.tcl

define b0_survey
$(B0_DIR)/survey/$(1)_$(2)_$(3)/$(2)_$(3).txt: $(4) $(FLOW_ROOT)/constraints/kielce_ic_b0.$(3).sdc \
  $(FLOW_ROOT)/constraints/kielce_ic.$(3).sdc $(B0_SURVEY)
	@mkdir -p $$(@D)
	@env SURVEY_DB=$(4) SURVEY_SPEF=$(5) SURVEY_SDC=$(FLOW_ROOT)/constraints/kielce_ic_b0.$(3).sdc \
	  SURVEY_CORNER=$(2) SURVEY_MODE=$(3) SURVEY_OUT=$$(@D) SURVEY_DONT_USE="$(FLOW_DONT_USE)" \
	  PLATFORM_DIR=$(FLOW_PLATFORM) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) $(B0_SURVEY) \
	  >$$(@D)/survey.log 2>&1 || { grep -v '^\[INFO' $$(@D)/survey.log | tail -20; rm -f $$@; exit 1; }
endef

B0_FIGURES :=
$(foreach corner,$(B0_CORNERS),$(foreach mode,$(B0_MODES), \
  $(eval $(call b0_survey,before,$(corner),$(mode),$(B0_START_DB),$(B0_START_SPEF))) \
  $(eval $(call b0_survey,after,$(corner),$(mode),$(B0_DIR)/final.odb,$(B0_DIR)/final.spef)) \
  $(eval B0_FIGURES += $(foreach side,before after,$(B0_DIR)/survey/$(side)_$(corner)_$(mode)/$(corner)_$(mode).txt))))

.PHONY: flow-b0
flow-b0: $(B0_DIR)/final.odb $(B0_FIGURES)
	@grep -hE '^eco_b0(_after)?: ' $(B0_DIR)/logs/eco_b0.log | grep -vE ' ps on |new wires'
	@for figures in $(B0_FIGURES); do \
	  side=$$(basename $$(dirname $$figures) | cut -d_ -f1); \
	  grep -E '^(setup|hold|transition):' $$figures | sed "s/^/b0: $$side $$(basename $$figures .txt) /"; \
	done
