# HAND-OFF VIEWS
# Revision A comes from the flow's results, revision B from the ECO's own folder
# and mode constraints. Each view is a plain file rule on those results.

VIEWS := build/views
REVB_FLOW ?= build/flow_revb
REVB_FUNC_SDC ?= constraints/ssm_revb_func.sdc
REVB_SHIFT_SDC ?= constraints/ssm_revb_shift.sdc

.PHONY: views views-revb

#   $(call view_rules,REVISION,RESULTS,FUNC_SDC,SHIFT_SDC)
define view_rules
$(VIEWS)/$(1)/ssm_slow.lib $(VIEWS)/$(1)/ssm_fast.lib: $(VIEWS)/$(1)/ssm_%.lib: flow/views.tcl $(COMMON) \
    $(SDC) $(3) $(2)/final.odb $(2)/final.spef
	@mkdir -p $$(@D)/logs
	@echo "views $(1) $$*: log in $$(@D)/logs/model_$$*.log"
	@VIEW_PART=model VIEW_CORNER=$$* VIEW_RESULTS=$(2) VIEW_SDC=$(3) VIEW_OUT=$$(@D) \
	  $$(OPENROAD) flow/views.tcl > $$(@D)/logs/model_$$*.log 2>&1 || \
	  { tail -n 20 $$(@D)/logs/model_$$*.log; rm -f $$@; exit 1; }

$(VIEWS)/$(1)/ssm.lef $(VIEWS)/$(1)/ssm.v &: flow/views.tcl $(COMMON) $(2)/final.odb
	@mkdir -p $$(@D)/logs
	@echo "views $(1) abstract: log in $$(@D)/logs/abstract.log"
	@VIEW_PART=abstract VIEW_RESULTS=$(2) VIEW_SDC=$(3) VIEW_OUT=$$(@D) \
	  $$(OPENROAD) flow/views.tcl > $$(@D)/logs/abstract.log 2>&1 || \
	  { tail -n 20 $$(@D)/logs/abstract.log; rm -f $$@; exit 1; }

$(VIEWS)/$(1)/ssm.gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/ssm.spef: $(2)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/ssm_func.sdc $(VIEWS)/$(1)/ssm_shift.sdc: $(VIEWS)/$(1)/ssm_%.sdc: flow/views.tcl $(COMMON) $(SDC) \
    $(3) $(4) $(2)/final.odb
	@mkdir -p $$(@D)/logs
	@echo "views $(1) $$* constraints: log in $$(@D)/logs/sdc_$$*.log"
	@VIEW_PART=sdc VIEW_MODE=$$* VIEW_RESULTS=$(2) VIEW_SDC=$$(if $$(filter func,$$*),$(3),$(4)) VIEW_OUT=$$(@D) \
	  $$(OPENROAD) flow/views.tcl > $$(@D)/logs/sdc_$$*.log 2>&1 || \
	  { tail -n 20 $$(@D)/logs/sdc_$$*.log; rm -f $$@; exit 1; }

$(1)_VIEWS := $(addprefix $(VIEWS)/$(1)/,ssm.gds ssm.lef ssm.v ssm_slow.lib ssm_fast.lib ssm.spef \
  ssm_func.sdc ssm_shift.sdc)
endef

$(eval $(call view_rules,reva,$(FLOW),constraints/ssm_func.sdc,constraints/ssm_shift.sdc))
$(eval $(call view_rules,revb,$(REVB_FLOW),$(REVB_FUNC_SDC),$(REVB_SHIFT_SDC)))

views: $(reva_VIEWS)
	ls -l $(VIEWS)/reva

views-revb: $(revb_VIEWS)
	ls -l $(VIEWS)/revb
