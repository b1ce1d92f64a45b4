CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_DIR := $(CHECKS_ROOT)/build/checks
CHECKS_THREADS := 2
CHECKS_TIME_LIMIT := 1800

# SCAN SHIFT
# The netlist may also be a database, which the script writes out as Verilog first.
SCAN_NETLIST ?= $(CHECKS_ROOT)/build/flow/final.v
# Two runs side by side (A0's and B0's sign-off) give each its own log and work folder.
SCAN_LOG ?= $(CHECKS_DIR)/check_scan_shift.log
SCAN_WORK ?=

check-scan-shift:
	@mkdir -p $(CHECKS_DIR) $(dir $(abspath $(SCAN_LOG)))
	@status=0; env CHECK_THREADS=$(CHECKS_THREADS) $(if $(SCAN_WORK),SCAN_WORK=$(abspath $(SCAN_WORK))) \
	  bash $(CHECKS_ROOT)/scripts/check_scan_shift.sh $(abspath $(SCAN_NETLIST)) \
	  >$(abspath $(SCAN_LOG)) 2>&1 || status=$$?; cat $(abspath $(SCAN_LOG)); \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT CHECK PASS' $(abspath $(SCAN_LOG))

# TARGETS NOT MEASURED BY SIGNOFF
# Without a SPEF the clock targets are measured on a placement estimate.
TARGETS_DB ?= $(CHECKS_ROOT)/build/flow/final.odb
TARGETS_SPEF ?=
TARGETS_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

check-targets:
	@mkdir -p $(CHECKS_DIR)
	@status=0; env TARGETS_DB=$(abspath $(TARGETS_DB)) TARGETS_SPEF=$(if $(TARGETS_SPEF),$(abspath $(TARGETS_SPEF))) \
	  $(TARGETS_ENV) timeout $(CHECKS_TIME_LIMIT) openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) \
	  $(CHECKS_ROOT)/scripts/check_targets.tcl >$(CHECKS_DIR)/check_targets.log 2>&1 || status=$$?; \
	  grep -v '^\[INFO' $(CHECKS_DIR)/check_targets.log || true; \
	  [ $$status -ne 124 ] || echo "FAIL targets: time-out after $(CHECKS_TIME_LIMIT) s"; \
	  [ $$status -eq 0 ] || echo "FAIL targets: openroad exit status $$status"; \
	  [ $$status -eq 0 ] && grep -q '^check_targets: all [0-9]* targets met' $(CHECKS_DIR)/check_targets.log

# TARGETS CHECK ON BAD INPUTS
# One port register of the clock tree database gets a chain of delay buffers in front of its clock
# pin. The check must then fail its clock skew target and name that register. In a second copy the
# clk port drives the tree without its input buffer, and the check must fail its clock-net
# transition target on the clk net.
TARGETS_FAULT_DB ?= $(CHECKS_ROOT)/build/flow/cts.odb
TARGETS_FAULT_DIR = $(CHECKS_DIR)/targets_fault

check-targets-fault:
	@mkdir -p $(TARGETS_FAULT_DIR)
	@env TARGETS_GOOD_DB=$(abspath $(TARGETS_FAULT_DB)) TARGETS_BAD_DB=$(TARGETS_FAULT_DIR)/delayed_port_register.odb \
	  timeout $(CHECKS_TIME_LIMIT) openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) \
	  $(CHECKS_ROOT)/tests/cases/targets/delay_port_register.tcl >$(TARGETS_FAULT_DIR)/generate.log 2>&1 \
	  || { cat $(TARGETS_FAULT_DIR)/generate.log; echo "TARGETS FAULT CHECK FAIL: bad input not generated"; exit 1; }
	@grep '^delayed port register' $(TARGETS_FAULT_DIR)/generate.log
	@register=$$(sed -n 's/^delayed port register \([^ ]*\) .*/\1/p' $(TARGETS_FAULT_DIR)/generate.log); \
	  status=0; env TARGETS_DB=$(TARGETS_FAULT_DIR)/delayed_port_register.odb TARGETS_SPEF= $(TARGETS_ENV) \
	  timeout $(CHECKS_TIME_LIMIT) openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) \
	  $(CHECKS_ROOT)/scripts/check_targets.tcl >$(TARGETS_FAULT_DIR)/check_targets.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|check_targets)' $(TARGETS_FAULT_DIR)/check_targets.log; \
	  [ -n "$$register" ] || { echo "TARGETS FAULT CHECK FAIL: the generator named no register"; exit 1; }; \
	  [ $$status -eq 1 ] || { echo "TARGETS FAULT CHECK FAIL: exit status $$status, expected 1"; exit 1; }; \
	  grep '^FAIL clk_port_skew: ' $(TARGETS_FAULT_DIR)/check_targets.log | grep -F "($$register/CLK)" >/dev/null \
	    || { echo "TARGETS FAULT CHECK FAIL: clk_port_skew does not fail on $$register"; exit 1; }; \
	  grep -q '^check_targets: [0-9]* of [0-9]* targets missed' $(TARGETS_FAULT_DIR)/check_targets.log \
	    || { echo "TARGETS FAULT CHECK FAIL: no final count of missed targets"; exit 1; }; \
	  echo "TARGETS FAULT CHECK PASS: clk_port_skew fails on $$register"
	@env TARGETS_GOOD_DB=$(abspath $(TARGETS_FAULT_DB)) TARGETS_BAD_DB=$(TARGETS_FAULT_DIR)/no_clock_input_buffer.odb \
	  timeout $(CHECKS_TIME_LIMIT) openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) \
	  $(CHECKS_ROOT)/tests/cases/targets/remove_clock_input_buffer.tcl >$(TARGETS_FAULT_DIR)/generate_input.log 2>&1 \
	  || { cat $(TARGETS_FAULT_DIR)/generate_input.log; echo "TARGETS FAULT CHECK FAIL: bad input without the clock input buffer not generated"; exit 1; }
	@grep '^removed clock input buffer' $(TARGETS_FAULT_DIR)/generate_input.log
	@status=0; env TARGETS_DB=$(TARGETS_FAULT_DIR)/no_clock_input_buffer.odb TARGETS_SPEF= $(TARGETS_ENV) \
	  timeout $(CHECKS_TIME_LIMIT) openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) \
	  $(CHECKS_ROOT)/scripts/check_targets.tcl >$(TARGETS_FAULT_DIR)/check_targets_input.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|check_targets)' $(TARGETS_FAULT_DIR)/check_targets_input.log; \
	  [ $$status -eq 1 ] || { echo "TARGETS FAULT CHECK FAIL: exit status $$status, expected 1"; exit 1; }; \
	  grep '^FAIL clock_net_slew: ' $(TARGETS_FAULT_DIR)/check_targets_input.log | grep -qE 'worst at (clk|clkbuf_[^ ]*/A) ' \
	    || { echo "TARGETS FAULT CHECK FAIL: clock_net_slew does not fail on the clk port net"; exit 1; }; \
	  echo "TARGETS FAULT CHECK PASS: clock_net_slew fails on the clk port net without its input buffer"

# FOUR-STATE CHECK ON A BAD INPUT
# Two copies of the RTL. In the first the L2 A output register takes an unknown value in reset, and
# the check must name l2_a_valid as unknown at the pins and as a register at the core release. In
# the second the same register has no reset at all, which the check must see in the core reset of
# one cycle, both at the pin and as a register that left its reset value.
XPROP_FAULT_DIR = $(CHECKS_DIR)/xprop_fault
XPROP_FAULT_LINES = '^(RESET|REGISTER|TRAFFIC|unknown control|[a-z0-9_]+ unknown in|registers:|XPROP)'

check-xprop-fault:
	@mkdir -p $(XPROP_FAULT_DIR)
	@bash $(CHECKS_ROOT)/tests/cases/xprop/l2_a_valid_reset_unknown.sh $(CHECKS_ROOT)/rtl $(XPROP_FAULT_DIR)/reset_unknown/rtl \
	  || { echo "XPROP FAULT CHECK FAIL: bad input not generated"; exit 1; }
	@status=0; env XPROP_BUILD=$(XPROP_FAULT_DIR)/reset_unknown/build bash $(CHECKS_ROOT)/scripts/check_xprop.sh \
	  $(XPROP_FAULT_DIR)/reset_unknown/rtl >$(XPROP_FAULT_DIR)/reset_unknown.log 2>&1 || status=$$?; \
	  grep -E $(XPROP_FAULT_LINES) $(XPROP_FAULT_DIR)/reset_unknown.log || true; \
	  [ $$status -eq 1 ] || { echo "XPROP FAULT CHECK FAIL: exit status $$status, expected 1"; exit 1; }; \
	  grep -q '^XPROP CHECK FAIL: unknown values' $(XPROP_FAULT_DIR)/reset_unknown.log \
	    || { echo "XPROP FAULT CHECK FAIL: the check failed for another reason"; exit 1; }; \
	  grep -q '^l2_a_valid unknown in [1-9]' $(XPROP_FAULT_DIR)/reset_unknown.log \
	    || { echo "XPROP FAULT CHECK FAIL: l2_a_valid is not named as unknown"; exit 1; }; \
	  grep -q '^REGISTER u_miss_unit.l2_a_valid = x at the core release' $(XPROP_FAULT_DIR)/reset_unknown.log \
	    || { echo "XPROP FAULT CHECK FAIL: the register l2_a_valid is not named as unknown at the core release"; exit 1; }
	@bash $(CHECKS_ROOT)/tests/cases/xprop/l2_a_valid_reset_removed.sh $(CHECKS_ROOT)/rtl $(XPROP_FAULT_DIR)/reset_removed/rtl \
	  || { echo "XPROP FAULT CHECK FAIL: bad input not generated"; exit 1; }
	@status=0; env XPROP_BUILD=$(XPROP_FAULT_DIR)/reset_removed/build bash $(CHECKS_ROOT)/scripts/check_xprop.sh \
	  $(XPROP_FAULT_DIR)/reset_removed/rtl >$(XPROP_FAULT_DIR)/reset_removed.log 2>&1 || status=$$?; \
	  grep -E $(XPROP_FAULT_LINES) $(XPROP_FAULT_DIR)/reset_removed.log || true; \
	  [ $$status -eq 1 ] || { echo "XPROP FAULT CHECK FAIL: exit status $$status, expected 1"; exit 1; }; \
	  grep -q '^XPROP CHECK FAIL: unknown values or traffic errors, and registers without their reset' \
	    $(XPROP_FAULT_DIR)/reset_removed.log || { echo "XPROP FAULT CHECK FAIL: the check failed for another reason"; exit 1; }; \
	  grep -q '^RESET l2_a_valid = 1 in reset, expected 0' $(XPROP_FAULT_DIR)/reset_removed.log \
	    || { echo "XPROP FAULT CHECK FAIL: l2_a_valid is not named high in the core reset of one cycle"; exit 1; }; \
	  grep -q '^REGISTER u_miss_unit.l2_a_valid = 1 after the core reset of one cycle' $(XPROP_FAULT_DIR)/reset_removed.log \
	    || { echo "XPROP FAULT CHECK FAIL: the register l2_a_valid is not named after the core reset of one cycle"; exit 1; }
	@echo "XPROP FAULT CHECK PASS: l2_a_valid unknown after reset, and without its reset high in a reset of one cycle"

# SCAN SHIFT CHECK ON A BAD INPUT
# Two copies of the placed database, each with one flop pin tied low. SI low on chain 3 breaks the
# chain, which the trace must report. SE low on chain 5 leaves the chain whole, and the shift must
# then see wrong bits at scan_out[5] alone.
SCAN_FAULT_DB ?= $(CHECKS_ROOT)/build/flow/place.odb
SCAN_FAULT_DIR = $(CHECKS_DIR)/scan_fault
SCAN_FAULT_GENERATE = timeout $(CHECKS_TIME_LIMIT) openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) \
  $(CHECKS_ROOT)/tests/cases/scan/break_chain.tcl

check-scan-shift-fault:
	@mkdir -p $(SCAN_FAULT_DIR)
	@[ -f $(abspath $(SCAN_FAULT_DB)) ] || { echo "SCAN FAULT CHECK FAIL: $(abspath $(SCAN_FAULT_DB)) missing"; exit 1; }
	@env SCAN_GOOD_DB=$(abspath $(SCAN_FAULT_DB)) SCAN_BAD_DB=$(SCAN_FAULT_DIR)/scan_in_low.odb \
	  SCAN_FAULT_CHAIN=3 SCAN_FAULT_POSITION=100 SCAN_FAULT_PIN=SI $(SCAN_FAULT_GENERATE) \
	  >$(SCAN_FAULT_DIR)/generate_scan_in_low.log 2>&1 \
	  || { tail -n 20 $(SCAN_FAULT_DIR)/generate_scan_in_low.log; echo "SCAN FAULT CHECK FAIL: bad input not generated"; exit 1; }
	@grep '^tied' $(SCAN_FAULT_DIR)/generate_scan_in_low.log
	@status=0; env CHECK_THREADS=$(CHECKS_THREADS) SCAN_WORK=$(SCAN_FAULT_DIR)/scan_in_low \
	  bash $(CHECKS_ROOT)/scripts/check_scan_shift.sh $(SCAN_FAULT_DIR)/scan_in_low.odb \
	  >$(SCAN_FAULT_DIR)/scan_in_low.log 2>&1 || status=$$?; \
	  grep -E '^(SCAN|chain)' $(SCAN_FAULT_DIR)/scan_in_low.log || true; \
	  [ $$status -eq 1 ] || { echo "SCAN FAULT CHECK FAIL: exit status $$status, expected 1"; exit 1; }; \
	  grep -q '^SCAN TRACE FAIL: chain 3 has 0 successors after 99 flops' $(SCAN_FAULT_DIR)/scan_in_low.log \
	    || { echo "SCAN FAULT CHECK FAIL: the trace does not name chain 3"; exit 1; }
	@env SCAN_GOOD_DB=$(abspath $(SCAN_FAULT_DB)) SCAN_BAD_DB=$(SCAN_FAULT_DIR)/scan_enable_low.odb \
	  SCAN_FAULT_CHAIN=5 SCAN_FAULT_POSITION=200 SCAN_FAULT_PIN=SE $(SCAN_FAULT_GENERATE) \
	  >$(SCAN_FAULT_DIR)/generate_scan_enable_low.log 2>&1 \
	  || { tail -n 20 $(SCAN_FAULT_DIR)/generate_scan_enable_low.log; echo "SCAN FAULT CHECK FAIL: bad input not generated"; exit 1; }
	@grep '^tied' $(SCAN_FAULT_DIR)/generate_scan_enable_low.log
	@status=0; env CHECK_THREADS=$(CHECKS_THREADS) SCAN_WORK=$(SCAN_FAULT_DIR)/scan_enable_low \
	  bash $(CHECKS_ROOT)/scripts/check_scan_shift.sh $(SCAN_FAULT_DIR)/scan_enable_low.odb \
	  >$(SCAN_FAULT_DIR)/scan_enable_low.log 2>&1 || status=$$?; \
	  grep -E '^(SCAN|chain [0-9]+: [0-9]+ flops, [0-9]+ bits)' $(SCAN_FAULT_DIR)/scan_enable_low.log || true; \
	  [ $$status -eq 1 ] || { echo "SCAN FAULT CHECK FAIL: exit status $$status, expected 1"; exit 1; }; \
	  grep -q '^SCAN SHIFT CHECK FAIL: wrong bits at scan_out' $(SCAN_FAULT_DIR)/scan_enable_low.log \
	    || { echo "SCAN FAULT CHECK FAIL: the shift failed for another reason"; exit 1; }; \
	  [ "$$(grep -cE '^chain [0-9]+: .* [1-9][0-9]* wrong' $(SCAN_FAULT_DIR)/scan_enable_low.log)" -eq 1 ] \
	    && grep -qE '^chain 5: .* [1-9][0-9]* wrong' $(SCAN_FAULT_DIR)/scan_enable_low.log \
	    || { echo "SCAN FAULT CHECK FAIL: wrong bits not on chain 5 alone"; exit 1; }
	@echo "SCAN FAULT CHECK PASS: the trace breaks on chain 3, the shift fails on chain 5"

# FLOORPLAN CHECK ON A BAD INPUT
# A copy of the placed database with one tag macro mirrored in its place. The check must then fail
# on that macro and on nothing else.
FLOORPLAN_FAULT_DB ?= $(CHECKS_ROOT)/build/flow/place.odb
FLOORPLAN_FAULT_FLOORPLAN_DB ?= $(CHECKS_ROOT)/build/flow/floorplan.odb
FLOORPLAN_FAULT_MACRO = u_tag_way0.u_macro
FLOORPLAN_FAULT_DIR = $(CHECKS_DIR)/floorplan_fault

check-floorplan-fault:
	@mkdir -p $(FLOORPLAN_FAULT_DIR)
	@env FLOORPLAN_GOOD_DB=$(abspath $(FLOORPLAN_FAULT_DB)) FLOORPLAN_BAD_DB=$(FLOORPLAN_FAULT_DIR)/turned_macro.odb \
	  FLOORPLAN_FAULT_MACRO=$(FLOORPLAN_FAULT_MACRO) timeout $(CHECKS_TIME_LIMIT) openroad -no_init -no_splash -exit \
	  -threads $(CHECKS_THREADS) $(CHECKS_ROOT)/tests/cases/floorplan/turn_macro.tcl >$(FLOORPLAN_FAULT_DIR)/generate.log 2>&1 \
	  || { tail -n 20 $(FLOORPLAN_FAULT_DIR)/generate.log; echo "FLOORPLAN FAULT CHECK FAIL: bad input not generated"; exit 1; }
	@grep '^turned' $(FLOORPLAN_FAULT_DIR)/generate.log
	@status=0; env CHECK_DB=$(FLOORPLAN_FAULT_DIR)/turned_macro.odb FLOORPLAN_DB=$(abspath $(FLOORPLAN_FAULT_FLOORPLAN_DB)) \
	  $(FLOORPLAN_SETTINGS) $(SCAN_SETTINGS) $(ROUTING_SETTINGS) timeout $(CHECKS_TIME_LIMIT) \
	  openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) $(CHECKS_ROOT)/scripts/check_floorplan.tcl \
	  >$(FLOORPLAN_FAULT_DIR)/check_floorplan.log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|check_floorplan)' $(FLOORPLAN_FAULT_DIR)/check_floorplan.log || true; \
	  [ $$status -eq 1 ] || { echo "FLOORPLAN FAULT CHECK FAIL: exit status $$status, expected 1"; exit 1; }; \
	  grep -qF 'FAIL macro_$(FLOORPLAN_FAULT_MACRO): orientation' $(FLOORPLAN_FAULT_DIR)/check_floorplan.log \
	    || { echo "FLOORPLAN FAULT CHECK FAIL: $(FLOORPLAN_FAULT_MACRO) not named"; exit 1; }; \
	  [ "$$(grep -c '^FAIL' $(FLOORPLAN_FAULT_DIR)/check_floorplan.log)" -eq 1 ] \
	    || { echo "FLOORPLAN FAULT CHECK FAIL: other checks failed as well"; exit 1; }; \
	  echo "FLOORPLAN FAULT CHECK PASS: $(FLOORPLAN_FAULT_MACRO) fails on its orientation"

.PHONY: check-scan-shift check-targets check-targets-fault check-xprop-fault check-scan-shift-fault check-floorplan-fault

# DEF WIRE ENDS
# The script that drops covered wire end points before B0's DEF is streamed (flow/b0.mk) is run on a
# small DEF with two covered end points and four that must stay, and must give the expected DEF; on
# a DEF without a NETS section it must fail. As a bad input, a copy of the script that counts only 3
# nm as covered must make the comparison fail.
WIRE_ENDS_CASES = $(CHECKS_ROOT)/tests/cases/def_wire_ends
WIRE_ENDS_DIR = $(CHECKS_DIR)/def_wire_ends

define wire_ends_compare
{ python3 $(1) $(WIRE_ENDS_CASES)/wires.def $(WIRE_ENDS_DIR)/$(2).def >$(WIRE_ENDS_DIR)/$(2).log 2>&1 \
  && grep -qx 'def_wire_ends: 2 end points dropped' $(WIRE_ENDS_DIR)/$(2).log \
  && cmp -s $(WIRE_ENDS_DIR)/$(2).def $(WIRE_ENDS_CASES)/expected.def; }
endef

check-def-wire-ends:
	@rm -rf $(WIRE_ENDS_DIR) && mkdir -p $(WIRE_ENDS_DIR)
	@$(call wire_ends_compare,$(CHECKS_ROOT)/scripts/def_wire_ends.py,good) \
	  || { cat $(WIRE_ENDS_DIR)/good.log; echo "DEF WIRE ENDS CHECK FAIL: output differs from the expected DEF"; exit 1; }
	@printf 'VERSION 5.8 ;\nEND DESIGN\n' >$(WIRE_ENDS_DIR)/no_nets.def
	@! python3 $(CHECKS_ROOT)/scripts/def_wire_ends.py $(WIRE_ENDS_DIR)/no_nets.def $(WIRE_ENDS_DIR)/no_nets.out.def \
	  >$(WIRE_ENDS_DIR)/no_nets.log 2>&1 || { echo "DEF WIRE ENDS CHECK FAIL: a DEF without nets passed"; exit 1; }
	@sed 's/^COVERED = 9$$/COVERED = 3/' $(CHECKS_ROOT)/scripts/def_wire_ends.py >$(WIRE_ENDS_DIR)/narrow.py
	@! cmp -s $(CHECKS_ROOT)/scripts/def_wire_ends.py $(WIRE_ENDS_DIR)/narrow.py \
	  || { echo "DEF WIRE ENDS CHECK FAIL: bad input not generated"; exit 1; }
	@! $(call wire_ends_compare,$(WIRE_ENDS_DIR)/narrow.py,narrow) \
	  || { echo "DEF WIRE ENDS CHECK FAIL: the bad copy of the script passed"; exit 1; }
	@echo "DEF WIRE ENDS CHECK PASS: 2 covered end points dropped, 4 kept; no NETS and the bad copy fail"

.PHONY: check-def-wire-ends

# LAST SLOT OF THE DEMAND QUEUE
# A directed run of the miss unit at 24 entries that fills the demand queue's last slot while both
# rules of the formal miters hold: the L2 accepts the request on the A port during a flush, which
# issues nothing, and the entry is granted, written and allocated again. The two bad inputs, the
# same run without the flush and one with a beat for the source on the A port, must each fail.
LAST_SLOT_DIR = $(CHECKS_DIR)/last_slot

check-last-slot:
	@LAST_SLOT_BUILD=$(LAST_SLOT_DIR)/run bash $(CHECKS_ROOT)/scripts/check_last_slot.sh

define last_slot_fault
status=0; LAST_SLOT_BUILD=$(LAST_SLOT_DIR)/$(1) bash $(CHECKS_ROOT)/scripts/check_last_slot.sh +$(1) \
  >$(LAST_SLOT_DIR)/$(1).log 2>&1 || status=$$?; \
[ $$status -eq 1 ] || { echo "LAST SLOT FAULT CHECK FAIL: +$(1) gave exit status $$status, expected 1"; exit 1; }; \
grep -q '^LAST SLOT FAIL: $(2)' $(LAST_SLOT_DIR)/$(1).log \
  || { tail -n 5 $(LAST_SLOT_DIR)/$(1).log; echo "LAST SLOT FAULT CHECK FAIL: +$(1) failed for another reason"; exit 1; }
endef

check-last-slot-fault:
	@mkdir -p $(LAST_SLOT_DIR)
	@$(call last_slot_fault,no_flush,slot 23 of the demand queue never valid)
	@$(call last_slot_fault,early_beat,beat for source 0 while it waits on the A port)
	@echo "LAST SLOT FAULT CHECK PASS: without the flush the slot stays empty, and a beat on the A port's source is caught"

.PHONY: check-last-slot check-last-slot-fault

# SETUP PATHS
# The worst setup paths at SS in each mode, one per endpoint, with their startpoints, logic depth,
# delay shares and clock skew. Each mode's table and full paths go to SETUP_DIR.
SETUP_DB ?= $(CHECKS_ROOT)/build/flow/final.odb
SETUP_SPEF ?= $(CHECKS_ROOT)/build/signoff/kielce_ic/parasitics/SS.spef
SETUP_DIR ?= $(CHECKS_DIR)/setup_paths
SETUP_MODES ?= func shift

setup-paths:
	@mkdir -p $(SETUP_DIR)
	@for mode in $(SETUP_MODES); do \
	  status=0; env SETUP_DB=$(abspath $(SETUP_DB)) SETUP_SPEF=$(abspath $(SETUP_SPEF)) \
	    SETUP_SDC=$(CHECKS_ROOT)/constraints/kielce_ic.$$mode.sdc SETUP_DIR=$(abspath $(SETUP_DIR)) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FLOW_THREADS=$(CHECKS_THREADS) timeout $(CHECKS_TIME_LIMIT) \
	    openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) $(CHECKS_ROOT)/scripts/setup_paths.tcl \
	    >$(SETUP_DIR)/setup_paths_$$mode.log 2>&1 || status=$$?; \
	  [ $$status -eq 0 ] || { grep -v '^\[INFO' $(SETUP_DIR)/setup_paths_$$mode.log | tail -n 20; \
	    echo "FAIL setup_paths: openroad exit status $$status in mode $$mode"; exit 1; }; \
	  cat $(SETUP_DIR)/setup_paths_$$mode.txt; echo; \
	done

.PHONY: setup-paths

# B0 CONSTRAINTS ON A0
# A0's final database timed with B0's constraints at SS and FF in both modes, each in a session of
# its own, with the extracted parasitics of that corner. The survey counts the data nets over B0's
# transition limit by class and the hold endpoints below 0.
SURVEY_DB ?= $(CHECKS_ROOT)/build/flow/final.odb
SURVEY_SPEF_DIR ?= $(CHECKS_ROOT)/build/signoff/kielce_ic/parasitics
SURVEY_DIR ?= $(CHECKS_DIR)/b0_survey

b0-survey:
	@mkdir -p $(SURVEY_DIR)
	@for corner in SS FF; do for mode in func shift; do \
	  status=0; env SURVEY_DB=$(abspath $(SURVEY_DB)) SURVEY_SPEF=$(abspath $(SURVEY_SPEF_DIR))/$$corner.spef \
	    SURVEY_SDC=$(CHECKS_ROOT)/constraints/kielce_ic_b0.$$mode.sdc SURVEY_CORNER=$$corner SURVEY_MODE=$$mode \
	    SURVEY_OUT=$(abspath $(SURVEY_DIR)) SURVEY_DONT_USE="$(FLOW_DONT_USE)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    timeout $(CHECKS_TIME_LIMIT) openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS) \
	    $(CHECKS_ROOT)/scripts/b0_survey.tcl >$(SURVEY_DIR)/$${corner}_$$mode.log 2>&1 || status=$$?; \
	  [ $$status -eq 0 ] || { grep -v '^\[INFO' $(SURVEY_DIR)/$${corner}_$$mode.log | tail -n 20; \
	    echo "FAIL b0_survey: openroad exit status $$status at $$corner in mode $$mode"; exit 1; }; \
	  grep '^b0_survey:' $(SURVEY_DIR)/$${corner}_$$mode.log; \
	done; done

.PHONY: b0-survey
