# B0 AGAINST A0
# check_targets.tcl runs on each revision with its own extracted parasitics, and check_b0.tcl then
# compares the two databases and the two target logs. With B0_SPEF and B0_BASE_SPEF both empty the
# clock figures of both come from placement estimates.
B0_BASE_DB ?= $(CHECKS_ROOT)/build/flow/final.odb
B0_BASE_SPEF ?= $(CHECKS_ROOT)/build/flow/eco.spef
B0_DB ?= $(CHECKS_ROOT)/build/b0/final.odb
B0_SPEF ?= $(CHECKS_ROOT)/build/b0/final.spef
B0_CHECK_DIR = $(CHECKS_DIR)/b0

# The ECO keeps every clock tree cell and sink, so a clock arrival can move only through rerouted
# or newly coupled neighbours of the tree's wires. A0's own ECO of 161 cells moved the worst port
# register by 0.3 ps (run r5). 2 ps stays well inside the 30 ps allowed at the port registers and
# the 10 ps of B0's hold uncertainty.
B0_TOLERANCE_PS = 2

B0_OPENROAD = timeout $(CHECKS_TIME_LIMIT) openroad -no_init -no_splash -exit -threads $(CHECKS_THREADS)

# check_targets.tcl on database $(1) with parasitics $(2), logged to $(3). It exits 1 on a missed
# target, which check_b0.tcl reads from the log. Any other status stops the recipe.
define b0_targets
	@status=0; env TARGETS_DB=$(1) TARGETS_SPEF=$(2) $(TARGETS_ENV) $(B0_OPENROAD) \
	  $(CHECKS_ROOT)/scripts/check_targets.tcl >$(3) 2>&1 || status=$$?; \
	  [ $$status -le 1 ] || { tail -n 20 $(3); echo "FAIL b0: check_targets exit status $$status on $(1)"; exit 1; }
endef

# check_b0.tcl on database $(2) against A0's $(1), with their target logs $(3) and $(4), logged to $(5).
# The lines that match $(6) are printed, and the exit status is kept beside the log.
define b0_compare
	@status=0; env B0_BASE_DB=$(1) B0_DB=$(2) B0_BASE_TARGETS_LOG=$(3) B0_TARGETS_LOG=$(4) \
	  B0_TOLERANCE_PS=$(B0_TOLERANCE_PS) $(B0_OPENROAD) $(CHECKS_ROOT)/scripts/check_b0.tcl >$(5) 2>&1 || status=$$?; \
	  grep -E '$(6)' $(5) || tail -n 20 $(5); \
	  echo $$status >$(5).status
endef

check-b0:
	@mkdir -p $(B0_CHECK_DIR)
	@for file in $(abspath $(B0_BASE_DB) $(B0_DB) $(B0_BASE_SPEF) $(B0_SPEF)); do \
	  [ -f $$file ] || { echo "FAIL b0: $$file missing"; exit 1; }; done
	$(call b0_targets,$(abspath $(B0_BASE_DB)),$(if $(B0_BASE_SPEF),$(abspath $(B0_BASE_SPEF))),$(B0_CHECK_DIR)/targets_a0.log)
	$(call b0_targets,$(abspath $(B0_DB)),$(if $(B0_SPEF),$(abspath $(B0_SPEF))),$(B0_CHECK_DIR)/targets_b0.log)
	$(call b0_compare,$(abspath $(B0_BASE_DB)),$(abspath $(B0_DB)),$(B0_CHECK_DIR)/targets_a0.log,$(B0_CHECK_DIR)/targets_b0.log,$(B0_CHECK_DIR)/check_b0.log,^(PASS|FAIL|check_b0))
	@[ "$$(cat $(B0_CHECK_DIR)/check_b0.log.status)" -eq 0 ] && grep -q '^check_b0: all [0-9]* checks passed' $(B0_CHECK_DIR)/check_b0.log

# B0 CHECK ON BAD INPUTS
# Copies of A0's final database, each with one fault, are judged against A0 with A0's parasitics,
# whose net names they keep. check_b0.tcl must fail on each, on the checks listed for it, and name
# the instance that the fault changed (NAME). Each fault is a target of its own, so make -j2 runs
# two at a time.
B0_FAULT_DB ?= $(B0_BASE_DB)
B0_FAULT_SPEF ?= $(B0_BASE_SPEF)
B0_FAULT_DIR = $(CHECKS_DIR)/b0_fault
B0_FAULTS = moved_register moved_macro resized_cells resized_clock_buffer resized_clock_root slvt_cells hold_buffers \
  clock_wiring
B0_EXPECT_moved_register = fixed_registers:NAME
B0_EXPECT_moved_macro = fixed_macros:NAME
B0_EXPECT_resized_cells = changed_instances:
B0_EXPECT_resized_clock_buffer = clock_tree:NAME clk_port_skew_change:
B0_EXPECT_resized_clock_root = clock_tree:NAME clk_insertion_change:
B0_EXPECT_slvt_cells = slvt_share:
B0_EXPECT_hold_buffers = hold_buffer_area:
B0_EXPECT_clock_wiring = clock_wiring:NAME

b0-fault-base:
	@mkdir -p $(B0_FAULT_DIR)
	@for file in $(abspath $(B0_FAULT_DB) $(B0_FAULT_SPEF)); do \
	  [ -f $$file ] || { echo "B0 FAULT CHECK FAIL: $$file missing"; exit 1; }; done
	$(call b0_targets,$(abspath $(B0_FAULT_DB)),$(if $(B0_FAULT_SPEF),$(abspath $(B0_FAULT_SPEF))),$(B0_FAULT_DIR)/targets_a0.log)

$(addprefix check-b0-fault-,$(B0_FAULTS)): check-b0-fault-%: b0-fault-base
	@env B0_GOOD_DB=$(abspath $(B0_FAULT_DB)) B0_BAD_DB=$(B0_FAULT_DIR)/$*.odb B0_FAULT=$* $(B0_OPENROAD) \
	  $(CHECKS_ROOT)/tests/cases/b0/damage_a0.tcl \
	  >$(B0_FAULT_DIR)/$*.generate.log 2>&1 \
	  || { tail -n 20 $(B0_FAULT_DIR)/$*.generate.log; echo "B0 FAULT CHECK FAIL: bad input $* not generated"; exit 1; }
	@grep '^b0 fault' $(B0_FAULT_DIR)/$*.generate.log
	$(call b0_targets,$(B0_FAULT_DIR)/$*.odb,$(if $(B0_FAULT_SPEF),$(abspath $(B0_FAULT_SPEF))),$(B0_FAULT_DIR)/$*.targets.log)
	$(call b0_compare,$(abspath $(B0_FAULT_DB)),$(B0_FAULT_DIR)/$*.odb,$(B0_FAULT_DIR)/targets_a0.log,$(B0_FAULT_DIR)/$*.targets.log,$(B0_FAULT_DIR)/$*.log,^(FAIL|check_b0))
	@log=$(B0_FAULT_DIR)/$*.log; \
	  name=$$(sed -n 's/^b0 fault $*: \([^ ]*\) .*/\1/p' $(B0_FAULT_DIR)/$*.generate.log); \
	  [ "$$(cat $$log.status)" -eq 1 ] || { echo "B0 FAULT CHECK FAIL: $* gives exit status $$(cat $$log.status), expected 1"; exit 1; }; \
	  grep -q '^check_b0: [0-9]* of [0-9]* checks failed' $$log \
	    || { echo "B0 FAULT CHECK FAIL: check_b0 did not judge $*"; exit 1; }; \
	  found=""; \
	  for expect in $(B0_EXPECT_$*); do \
	    check=$${expect%%:*}; needle=$${expect#*:}; \
	    [ "$$needle" != NAME ] || [ -n "$$name" ] || { echo "B0 FAULT CHECK FAIL: the generator named no instance"; exit 1; }; \
	    needle=$${needle/NAME/$$name}; \
	    grep "^FAIL $$check: " $$log | grep -qF -- "$$needle" \
	      || { echo "B0 FAULT CHECK FAIL: $* does not fail $$check$${needle:+ on $$needle}"; exit 1; }; \
	    found="$$found$${found:+, }$$check$${needle:+ on $$needle}"; \
	  done; \
	  echo "B0 FAULT CHECK PASS: $* fails $$found"

check-b0-fault: $(addprefix check-b0-fault-,$(B0_FAULTS))
	@echo "B0 FAULT CHECK PASS: check_b0 fails on all $(words $(B0_FAULTS)) bad inputs"

.PHONY: check-b0 check-b0-fault b0-fault-base $(addprefix check-b0-fault-,$(B0_FAULTS))
