FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DIR := $(FLOW_ROOT)/build/flow
FLOW_SCRIPTS := $(FLOW_ROOT)/flow/scripts
FLOW_THREADS := 8
FLOW_RTL ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
# Synthesis reads the functional constraints; the stages after it read the flow's, which leave the
# scan ports free for repair.
SYNTH_SDC := $(FLOW_ROOT)/constraints/kielce_ic.func.sdc
FLOW_SDC ?= $(FLOW_ROOT)/constraints/kielce_ic.flow.sdc
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_ORFS_RESULTS := $(FLOW_DIR)/orfs/results/asap7/kielce_ic/base
FLOW_TOOLS := $(shell yosys -V) $(shell openroad -version)

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=$(abspath $(FLOW_SDC)) \
  PLATFORM_DIR=$(FLOW_PLATFORM) ORFS_RESULTS=$(FLOW_ORFS_RESULTS)

# SYNTHESIS
# The platform overwrites DONT_USE_CELLS in its own makefile, so the list goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
SYNTH_SETTINGS = DONT_USE_CELLS="$(FLOW_DONT_USE)"

# FLOORPLAN
MACRO_KEEPOUT = 1.08
# CORE_SIZE is the core that 52% gave at the RTL freeze (specification, section RTL freeze).
FLOORPLAN_SETTINGS = CORE_UTILIZATION=0.52 CORE_ASPECT=1.6 CORE_MARGIN=2.16 CORE_SIZE="191.052 305.640" \
  BAND_SHARES="45 50 45" MACRO_KEEPOUT=$(MACRO_KEEPOUT)

# POWER GRID
PDN_SETTINGS = PDN_M5_WIDTH=0.12 PDN_M5_PITCH=5.4 PDN_M6_WIDTH=0.288 PDN_M6_PITCH=5.4 \
  PDN_M7_WIDTH=0.544 PDN_MESH_WIDTH=1.6 PDN_MESH_PITCH=10.8 MACRO_KEEPOUT=$(MACRO_KEEPOUT)

# TAPS
TAP_REACH = 30
TAP_SETTINGS = TAP_SPACING=40 TAP_REACH=$(TAP_REACH)

# GLOBAL PLACEMENT
ROUTING_SETTINGS = SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7
# At a target density of 0.60 the middle channels filled to 60-77% in 10 um bins, and detailed
# routing could not reach the pins there (run r1). One site of padding on each side of every cell
# holds from global placement to the last legalization.
CELL_PAD = 1
GLOBAL_PLACE_SETTINGS = PLACE_DENSITY=0.45 CELL_PAD=$(CELL_PAD) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ROUTING_SETTINGS)

# SCAN
# The scan-enable tree ends in leaves of at most 32 loads, each buffer driving one leaf or up to eight
# buffers. SCAN_ENABLE_BUFFERS gives the buffer of each level from the root down.
SCAN_SETTINGS = SCAN_CHAINS=8 SCAN_ENABLE_LEAF=32 \
  SCAN_ENABLE_BUFFERS="BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L"

# REPAIR AND DETAILED PLACEMENT
PLACE_SETTINGS = DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ROUTING_SETTINGS) TAP_REACH=$(TAP_REACH) CELL_PAD=$(CELL_PAD)

# CLOCK TREE AND REPAIR
# Hold repair adds delay where the fast corner needs it, with a margin for what routing changes:
# at 10 ps, hold at FF went from +4.5 ps after global routing to -4.0 ps after detailed routing
# (run r3).
HOLD_SETTINGS = HOLD_MARGIN=20 HOLD_BUFFER_PERCENT=20
# No clock gate copy or register group reaches further than this, in um, in either direction.
GROUP_SPAN = 40
CTS_SETTINGS = DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ROUTING_SETTINGS) CLOCK_WIRE_LAYER=M5 \
  GATE_GROUP_SIZE=64 REGISTER_GROUP_SIZE=24 GROUP_SPAN=$(GROUP_SPAN) GROUP_BUFFER=BUFx4_ASAP7_75t_L CTS_ROOT_BUFFER=BUFx16f_ASAP7_75t_L \
  CTS_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" CTS_CLUSTER_SIZE=16 \
  CTS_CLUSTER_DIAMETER=30 CLOCK_SLEW_LIMIT=55 SRAM_CLOCK_BUFFER=BUFx12_ASAP7_75t_L \
  CLOCK_INPUT_BUFFER=BUFx6f_ASAP7_75t_R DELAY_BUFFER=BUFx2_ASAP7_75t_L DELAY_STEP=14 BALANCE_PERCENTILE=80 \
  CELL_PAD=$(CELL_PAD) $(HOLD_SETTINGS)

# ROUTING
# With the stock reduction of 0.25 on every layer, global routing left 300 overflows, all on the
# horizontal M4 and M6 where the pins of the sector 3 data macros leave into their channel, while no
# layer was over 36% used. M4 to M7 keep more of their tracks. On M2 and M3, where cell pins are
# reached, detailed routing met 6,762 end-of-line and 2,158 spacing violations in its first pass
# (run r1): global routing leaves them more room there.
LAYER_ADJUSTMENTS = M2 0.45 M3 0.35 M4 0.10 M5 0.15 M6 0.10 M7 0.10
GROUTE_SETTINGS = DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ROUTING_SETTINGS) \
  LAYER_ADJUSTMENTS="$(LAYER_ADJUSTMENTS)" CELL_PAD=$(CELL_PAD) SETUP_MARGIN=20 $(HOLD_SETTINGS)
ROUTE_PASSES ?=
ROUTE_SETTINGS = DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ROUTING_SETTINGS) ROUTE_PASSES=$(ROUTE_PASSES)

# ECO ON THE ROUTED DATABASE
# Repair from extracted parasitics, aiming inside each limit by these margins (percent of the slew
# limit, ps of setup and hold), for what routing moves. Port registers more than ECO_PORT_TRIM ps
# early get delay buffers of the tree stage's step. Rounds after the first run only where a miss is
# left or setup at SS is under ECO_SETUP_GOAL ps, at most ECO_ROUNDS in all. With a repair margin
# of 10 ps and a round only on a miss, clean builds of the same RTL and scripts ended at +3.5 ps (run
# r12) and +7.5 ps (run r9, and a clean build of release 1.0); setup is now repaired to 20 ps, and
# the stage goes on until it ends at 10 ps or more. The refill repair's layout ended its first three
# rounds at -12.8, -24.1 and -14.8 ps (run r19), and the fourth at +14.9 ps. A round of clock net
# repair follows the first round that leaves no other miss, and may call for a further round of
# setup or hold repair, so up to eight rounds are allowed.
ECO_SETTINGS = DONT_USE_CELLS="$(FLOW_DONT_USE)" $(ROUTING_SETTINGS) CELL_PAD=$(CELL_PAD) \
  ECO_SLEW_MARGIN=20 ECO_CLOCK_SLEW_MARGIN=20 ECO_CLOCK_MOVE=5 ECO_SETUP_MARGIN=20 ECO_SETUP_GOAL=10 ECO_HOLD_MARGIN=10 HOLD_BUFFER_PERCENT=20 \
  ECO_PORT_TRIM=20 ECO_ROUNDS=8 DELAY_BUFFER=BUFx2_ASAP7_75t_L DELAY_STEP=14

# FINISHING
# The SRAM abstracts have no layout, so their cells stay empty in the GDS.
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x34 fakeregfile_64x64,$(FLOW_PLATFORM)/lef/$(macro).lef)
FLOW_GDS = $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_SETTINGS = GDS_ALLOW_EMPTY="fake.*"

# Each stage is redone when the hash of its inputs and settings changes. The hash file keeps its date
# otherwise, so make's date rule then compares contents.
define flow_hash
$(FLOW_DIR)/$(1).hash: $(2) flow-force
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); echo '$(3)'; echo '$(FLOW_TOOLS)'; } >$$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

define flow_openroad
	@echo "flow: $(1)"
	@env $(FLOW_ENV) $(2) /usr/bin/time -f '$(1) %e s' -o $(FLOW_DIR)/logs/$(1).time \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/$(1).tcl \
	  >$(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(1).log; rm -f $(FLOW_DIR)/$(1).odb; exit 1; }
	@grep -h '^$(1):' $(FLOW_DIR)/logs/$(1).log || true
	@cat $(FLOW_DIR)/logs/$(1).time
endef

$(eval $(call flow_hash,synth,$(FLOW_RTL) $(SYNTH_SDC) $(FLOW_ROOT)/flow/config.mk $(FLOW_SCRIPTS)/synth.tcl $(FLOW_SCRIPTS)/open.tcl,$(SYNTH_SETTINGS)))
$(FLOW_DIR)/synth.odb: $(FLOW_DIR)/synth.hash
	@echo "flow: synthesis"
	@mkdir -p $(FLOW_DIR)/synth
	@env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL /usr/bin/time -f 'orfs_synth %e s' -o $(FLOW_DIR)/logs/orfs_synth.time \
	  make -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_DIR)/orfs \
	  NUM_CORES=$(FLOW_THREADS) $(SYNTH_SETTINGS) VERILOG_FILES="$(abspath $(FLOW_RTL))" \
	  SDC_FILE=$(SYNTH_SDC) clean_synth synth >$(FLOW_DIR)/logs/orfs_synth.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/orfs_synth.log; exit 1; }
	@cp $(FLOW_ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/synth/kielce_ic.v
	@cat $(FLOW_DIR)/logs/orfs_synth.time
	$(call flow_openroad,synth)

$(eval $(call flow_hash,floorplan,$(FLOW_DIR)/synth.odb $(FLOW_SDC) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/open.tcl,$(FLOORPLAN_SETTINGS)))
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.hash
	$(call flow_openroad,floorplan,$(FLOORPLAN_SETTINGS))

$(eval $(call flow_hash,pdn,$(FLOW_DIR)/floorplan.odb $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/open.tcl,$(PDN_SETTINGS)))
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.hash
	$(call flow_openroad,pdn,$(PDN_SETTINGS))

$(eval $(call flow_hash,taps,$(FLOW_DIR)/pdn.odb $(FLOW_SCRIPTS)/taps.tcl $(FLOW_SCRIPTS)/open.tcl,$(TAP_SETTINGS)))
$(FLOW_DIR)/taps.odb: $(FLOW_DIR)/taps.hash
	$(call flow_openroad,taps,$(TAP_SETTINGS))

$(eval $(call flow_hash,global_place,$(FLOW_DIR)/taps.odb $(FLOW_SDC) $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/density.tcl $(FLOW_SCRIPTS)/open.tcl,$(GLOBAL_PLACE_SETTINGS)))
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/global_place.hash
	$(call flow_openroad,global_place,$(GLOBAL_PLACE_SETTINGS))

$(eval $(call flow_hash,scan,$(FLOW_DIR)/global_place.odb $(FLOW_SCRIPTS)/scan.tcl $(FLOW_SCRIPTS)/open.tcl,$(SCAN_SETTINGS)))
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.hash
	$(call flow_openroad,scan,$(SCAN_SETTINGS))

$(eval $(call flow_hash,place,$(FLOW_DIR)/scan.odb $(FLOW_SDC) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/density.tcl $(FLOW_SCRIPTS)/open.tcl,$(PLACE_SETTINGS)))
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.hash
	$(call flow_openroad,place,$(PLACE_SETTINGS))

# The tree and its repairs write cts_tree.odb, and cells are mirrored on it in a session of their
# own, which writes cts.odb (flow/scripts/cts_mirror.tcl says why).
$(eval $(call flow_hash,cts,$(FLOW_DIR)/place.odb $(FLOW_SDC) $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/cts_mirror.tcl $(FLOW_SCRIPTS)/density.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/open.tcl,$(CTS_SETTINGS)))
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.hash
	@rm -f $@ $(FLOW_DIR)/cts_tree.odb
	$(call flow_openroad,cts,$(CTS_SETTINGS))
	$(call flow_openroad,cts_mirror,$(CTS_SETTINGS))

$(eval $(call flow_hash,groute,$(FLOW_DIR)/cts.odb $(FLOW_SDC) $(FLOW_SCRIPTS)/groute.tcl $(FLOW_SCRIPTS)/density.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/open.tcl,$(GROUTE_SETTINGS)))
$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/groute.hash
	$(call flow_openroad,groute,$(GROUTE_SETTINGS))

# Detailed routing runs alone, with the machine's cores less one: about 30 minutes and 16 GB for a
# whole route (run r4).
$(FLOW_DIR)/route.odb: private FLOW_THREADS := 14
$(eval $(call flow_hash,route,$(FLOW_DIR)/groute.odb $(FLOW_SDC) $(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/fill_extract.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/open.tcl,$(ROUTE_SETTINGS)))
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.hash
	$(call flow_openroad,route,$(ROUTE_SETTINGS))

# Each SPEF is written with its stage's database.
$(FLOW_DIR)/route.spef: $(FLOW_DIR)/route.odb ;
$(FLOW_DIR)/eco.spef: $(FLOW_DIR)/eco.odb ;

# The ECO's database is then written again without the router's pin access points, whose order
# follows its threads (flow/scripts/eco_pin_access.tcl, run r16).
$(FLOW_DIR)/eco.odb: private FLOW_THREADS := 14
$(eval $(call flow_hash,eco,$(FLOW_DIR)/route.odb $(FLOW_DIR)/route.spef $(FLOW_SDC) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/fill_extract.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/open.tcl $(FLOW_SCRIPTS)/eco_pin_access.tcl $(FLOW_SCRIPTS)/pin_access.tcl,$(ECO_SETTINGS)))
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.hash
	$(call flow_openroad,eco,$(ECO_SETTINGS))
	@env $(FLOW_ENV) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/eco_pin_access.tcl \
	  >$(FLOW_DIR)/logs/eco_pin_access.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/eco_pin_access.log; rm -f $(FLOW_DIR)/eco.odb; exit 1; }
	@grep -h '^eco_pin_access:' $(FLOW_DIR)/logs/eco_pin_access.log

# The GDS is streamed by the platform's merge script, with a layer file whose LEF paths count from
# the build folder, where the DEF is.
$(eval $(call flow_hash,finish,$(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.spef $(FLOW_SDC) $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/open.tcl,$(GDS_SETTINGS)))
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/finish.hash
	$(call flow_openroad,finish)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_DIR) \
	  >$(FLOW_DIR)/logs/gds.log 2>&1
	@env $(GDS_SETTINGS) /usr/bin/time -f 'gds %e s' -o $(FLOW_DIR)/logs/gds.time \
	  klayout -zz -rd design_name=kielce_ic -rd in_def=$(FLOW_DIR)/final.def -rd in_files="$(FLOW_GDS)" \
	  -rd seal_file= -rd out_file=$(FLOW_DIR)/final.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >>$(FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail -30 $(FLOW_DIR)/logs/gds.log; rm -f $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds; exit 1; }
	@cat $(FLOW_DIR)/logs/gds.time

# FLOORPLAN AND SCAN CHECK
CHECK_DB ?= $(FLOW_DIR)/place.odb
flow-check: $(FLOW_DIR)/place.odb $(FLOW_DIR)/floorplan.odb
	@env CHECK_DB=$(CHECK_DB) FLOORPLAN_DB=$(FLOW_DIR)/floorplan.odb $(FLOORPLAN_SETTINGS) $(SCAN_SETTINGS) \
	  $(ROUTING_SETTINGS) openroad -no_init -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  2>&1 | tee $(FLOW_DIR)/logs/check_floorplan.log | grep -E '^(PASS|FAIL|check_floorplan)'; \
	  grep -q '^check_floorplan: all checks passed' $(FLOW_DIR)/logs/check_floorplan.log

.PHONY: flow-check flow-synth flow-floorplan flow-pdn flow-taps flow-global-place flow-scan flow-place flow-force \
  flow-cts flow-groute flow-route flow-eco flow-finish
flow-synth: $(FLOW_DIR)/synth.odb
flow-floorplan: $(FLOW_DIR)/floorplan.odb
flow-pdn: $(FLOW_DIR)/pdn.odb
flow-taps: $(FLOW_DIR)/taps.odb
flow-global-place: $(FLOW_DIR)/global_place.odb
flow-scan: $(FLOW_DIR)/scan.odb
flow-place: $(FLOW_DIR)/place.odb
flow-cts: $(FLOW_DIR)/cts.odb
flow-groute: $(FLOW_DIR)/groute.odb
flow-route: $(FLOW_DIR)/route.odb
flow-eco: $(FLOW_DIR)/eco.odb
flow-finish: $(FLOW_DIR)/final.odb
flow-force:
