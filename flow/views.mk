VIEWS_DIR ?= $(FLOW_ROOT)/build/views
VIEWS_DB ?= $(FLOW_DIR)/final.odb
VIEWS_GDS ?= $(FLOW_DIR)/final.gds
VIEWS_THREADS ?= $(FLOW_THREADS)
VIEWS_LIMITS ?= $(FLOW_ROOT)/signoff/kielce_ic.limits.toml
VIEWS_CONSTRAINTS ?= $(FLOW_ROOT)/constraints/kielce_ic
VIEWS_CORNERS := SS FF TT
VIEWS_MODES := func shift
VIEWS_DESIGN := kielce_ic

VIEWS_ENV = FLOW_THREADS=$(VIEWS_THREADS) PLATFORM_DIR=$(FLOW_PLATFORM) VIEWS_DB=$(abspath $(VIEWS_DB)) \
  VIEWS_DIR=$(VIEWS_DIR) VIEWS_LIMITS=$(VIEWS_LIMITS)

# Each view is redone when the hash of its inputs changes, as in the flow stages.
define views_hash
$(VIEWS_DIR)/hash/$(1).hash: $(2) flow-force
	@mkdir -p $(VIEWS_DIR)/hash $(VIEWS_DIR)/logs
	@new=$$@.new.$$$$$$$$; { sha256sum $(2); echo '$(3)'; echo '$(FLOW_TOOLS)'; } >$$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

define views_openroad
	@echo "views: $(1)"
	@env $(VIEWS_ENV) $(2) openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS) $(FLOW_SCRIPTS)/$(3).tcl \
	  >$(VIEWS_DIR)/logs/$(1).log 2>&1 || { tail -30 $(VIEWS_DIR)/logs/$(1).log; rm -f $(4); exit 1; }
	@grep -h '^$(3):' $(VIEWS_DIR)/logs/$(1).log || true
endef

# ABSTRACT, NETLISTS, PARASITICS, PIN ORDER AND SRAM POWER
VIEWS_PHYSICAL := $(addprefix $(VIEWS_DIR)/$(VIEWS_DESIGN),.lef .v .lvs.v .spef .pins.csv .sram_power.csv)
$(eval $(call views_hash,physical,$(VIEWS_DB) $(VIEWS_LIMITS) $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/open.tcl,))
$(VIEWS_PHYSICAL) &: $(VIEWS_DIR)/hash/physical.hash
	$(call views_openroad,physical,,views,$(VIEWS_PHYSICAL))

# CONSTRAINTS BY MODE
# write_sdc in the finished database gives plain SDC: the port delays' reference pins are resolved
# and the derates and case analysis written out, without the sign-off procedures the source files use.
define views_sdc
$(eval $(call views_hash,sdc_$(1),$(VIEWS_DB) $(VIEWS_CONSTRAINTS).$(1).sdc $(FLOW_SCRIPTS)/view_sdc.tcl $(FLOW_SCRIPTS)/open.tcl,))
$(VIEWS_DIR)/$(VIEWS_DESIGN).$(1).sdc: $(VIEWS_DIR)/hash/sdc_$(1).hash
	$$(call views_openroad,sdc_$(1),VIEWS_SDC=$(VIEWS_CONSTRAINTS).$(1).sdc VIEWS_OUT=$$@,view_sdc,$$@)
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc,$(mode))))

# TIMING MODELS
# The functional constraints without set_driving_cell. The file is rewritten only when its content
# changes, so the models keep their dates otherwise.
define undriven_sdc
	@mkdir -p $(@D)
	@sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< >$@.new
	@if grep -q 'set_driving_cell' $@.new; then echo "views: set_driving_cell left in $@.new"; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

VIEWS_MODEL_SDC := $(VIEWS_DIR)/liberty/$(VIEWS_DESIGN).func.undriven.sdc
$(VIEWS_MODEL_SDC): $(VIEWS_CONSTRAINTS).func.sdc
	$(undriven_sdc)

# B0's constraints source A0's from their own folder, so A0's functional file goes beside the model
# SDC, without set_driving_cell too.
VIEWS_BASE_CONSTRAINTS := $(FLOW_ROOT)/constraints/kielce_ic
VIEWS_MODEL_SOURCED :=
ifneq ($(VIEWS_CONSTRAINTS),$(VIEWS_BASE_CONSTRAINTS))
VIEWS_MODEL_SOURCED := $(VIEWS_DIR)/liberty/$(notdir $(VIEWS_BASE_CONSTRAINTS)).func.sdc
$(VIEWS_MODEL_SOURCED): $(VIEWS_BASE_CONSTRAINTS).func.sdc
	$(undriven_sdc)
endif

define views_liberty
$(eval $(call views_hash,liberty_$(1),$(VIEWS_DB) $(VIEWS_DIR)/$(VIEWS_DESIGN).spef $(VIEWS_MODEL_SDC) $(VIEWS_MODEL_SOURCED) $(FLOW_SCRIPTS)/view_liberty.tcl,$(1)))
$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(1).lib: $(VIEWS_DIR)/hash/liberty_$(1).hash
	$$(call views_openroad,liberty_$(1),VIEW_CORNER=$(1) VIEWS_SPEF=$(VIEWS_DIR)/$(VIEWS_DESIGN).spef VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_OUT=$$@,view_liberty,$$@)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_liberty,$(corner))))

# LAYOUT
# The finishing stage streams the GDS in the same step that writes final.odb.
$(VIEWS_GDS): $(VIEWS_DB) ;
$(eval $(call views_hash,gds,$(VIEWS_GDS),))
$(VIEWS_DIR)/$(VIEWS_DESIGN).gds: $(VIEWS_DIR)/hash/gds.hash
	cp $(VIEWS_GDS) $@

VIEWS_ALL := $(VIEWS_PHYSICAL) $(VIEWS_DIR)/$(VIEWS_DESIGN).gds \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_DESIGN).$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(VIEWS_DESIGN)_$(corner).lib)

.PHONY: views
views: $(VIEWS_ALL)
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEWS_ALL))

# B0
# The same views of B0's database, into B0's own folder, from B0's constraints.
B0_VIEWS_DIR := $(FLOW_ROOT)/build/b0/views

.PHONY: views-b0
views-b0: flow-b0
	$(MAKE) --no-print-directory views VIEWS_DB=$(FLOW_ROOT)/build/b0/final.odb VIEWS_GDS=$(FLOW_ROOT)/build/b0/final.gds \
	  VIEWS_DIR=$(B0_VIEWS_DIR) VIEWS_CONSTRAINTS=$(FLOW_ROOT)/constraints/kielce_ic_b0

# COMMITTED TEXT VIEWS
# The small views of each revision are kept in views/a0 and views/b0, so that an integrator can read
# them without a build. The sign-off configurations compare them with a fresh build.
VIEWS_TEXT := $(VIEWS_DESIGN).lef $(VIEWS_DESIGN).pins.csv $(VIEWS_DESIGN).sram_power.csv \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DESIGN).$(mode).sdc) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DESIGN)_$(corner).lib)

.PHONY: views-text views-text-a0 views-text-b0
views-text: views-text-a0 views-text-b0
views-text-a0: views
	@mkdir -p $(FLOW_ROOT)/views/a0
	@for file in $(VIEWS_TEXT); do cp $(VIEWS_DIR)/$$file $(FLOW_ROOT)/views/a0/$$file; done
	@ls -l $(FLOW_ROOT)/views/a0
views-text-b0: views-b0
	@mkdir -p $(FLOW_ROOT)/views/b0
	@for file in $(VIEWS_TEXT); do cp $(B0_VIEWS_DIR)/$$file $(FLOW_ROOT)/views/b0/$$file; done
	@ls -l $(FLOW_ROOT)/views/b0
