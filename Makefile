# Implementation flow of the ssm block: make place runs synthesis through detailed placement.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export THREADS PDK_ROOT FLOW_HOME

FLOW := build/flow
LOGS := $(FLOW)/logs

# RTL: design.json's file list once it exists, else the package first and then rtl/.
ifneq ($(wildcard design.json),)
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
RTL ?= rtl/ssm_pkg.sv $(filter-out rtl/ssm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
INCLUDES ?=
endif
export SSM_RTL = $(RTL)
export SSM_INCLUDES = $(INCLUDES)

COMMON := flow/common.tcl flow/settings.tcl flow/parasitics.tcl flow/rc.tcl flow/clock_tree.tcl
SDC := constraints/ssm.sdc constraints/ssm_func.sdc constraints/ssm_shift.sdc

SYNTH_INPUTS := flow/synth.tcl flow/settings.tcl $(RTL)
FLOORPLAN_INPUTS := flow/floorplan.tcl $(COMMON) $(SDC) $(FLOW)/synth.v
PDN_INPUTS := flow/pdn.tcl $(COMMON) $(FLOW)/2_floorplan.odb
PLACE_INPUTS := flow/place.tcl flow/scan_stitch.tcl $(COMMON) $(SDC) $(FLOW)/3_pdn.odb
CTS_INPUTS := flow/cts.tcl $(COMMON) $(SDC) $(FLOW)/4_place.odb
ROUTE_INPUTS := flow/route.tcl flow/routing.tcl $(COMMON) $(SDC) $(FLOW)/5_cts.odb
ECO_INPUTS := flow/eco.tcl flow/routing.tcl flow/eco_common.tcl $(COMMON) $(SDC) $(FLOW)/6_route.odb
GDS_INPUTS := flow/gds.py $(FLOW)/final.def

OPENROAD := openroad -no_init -exit

# A stage runs again only when the content of its inputs changes: the sha256 of
# its input files is kept beside its output and compared.
# A missing input file stops the stage.
#   $(call stage,NAME,INPUTS,OUTPUT,COMMAND[,FOLDER])
define stage
	@mkdir -p $(or $(5),$(FLOW))/reports $(or $(5),$(FLOW))/logs
	@sum=$$(sha256sum $(2) | sha256sum | cut -d' ' -f1) || { echo "$(1): an input is missing"; exit 1; }; \
	if [ -f $(3) ] && [ "$$(cat $(or $(5),$(FLOW))/$(1).sha256 2>/dev/null)" = "$$sum" ]; then \
	  echo "$(1): inputs unchanged, keeping $(3)"; \
	else \
	  rm -f $(or $(5),$(FLOW))/$(1).sha256; \
	  echo "$(1): running, log in $(or $(5),$(FLOW))/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if $(4) > $(or $(5),$(FLOW))/logs/$(1).log 2>&1; then \
	    echo "$$sum" > $(or $(5),$(FLOW))/$(1).sha256; \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -n 30 $(or $(5),$(FLOW))/logs/$(1).log; echo "$(1): FAILED"; exit 1; \
	  fi; \
	fi
endef

.PHONY: synth floorplan pdn place cts route eco gds check-floorplan check-floorplan-fault clean-flow

synth:
	$(call stage,synth,$(SYNTH_INPUTS),$(FLOW)/synth.v,yosys -c flow/synth.tcl)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(FLOW)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(PDN_INPUTS),$(FLOW)/3_pdn.odb,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,place,$(PLACE_INPUTS),$(FLOW)/4_place.odb,$(OPENROAD) flow/place.tcl)

cts: place
	$(call stage,cts,$(CTS_INPUTS),$(FLOW)/5_cts.odb,$(OPENROAD) flow/cts.tcl)

# The route stage stops ahead of detailed routing when global routing overflows.
route: cts
	$(call stage,route,$(ROUTE_INPUTS),$(FLOW)/6_route.odb,$(OPENROAD) flow/route.tcl)

# Repair on the routed database with extracted parasitics, as an ECO.
eco: route
	$(call stage,eco,$(ECO_INPUTS),$(FLOW)/6_eco.odb,$(OPENROAD) flow/eco.tcl)

gds: eco
	$(call stage,gds,$(GDS_INPUTS),$(FLOW)/final.gds,klayout -b -r flow/gds.py -rd def_file=$(FLOW)/final.def -rd gds_file=$(FLOW)/final.gds)

# FLOORPLAN CHECKS
check-floorplan: place
	FLOORPLAN_DB=$(FLOW)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on a database with a port moved to the wrong edge.
check-floorplan-fault: place
	@mkdir -p $(FLOW)/fault
	$(OPENROAD) tests/floorplan_bad_input.tcl > $(FLOW)/fault/bad_input.log 2>&1
	@if FLOORPLAN_DB=$(FLOW)/fault/bad_pin.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/fault/check.log 2>&1; then \
	  cat $(FLOW)/fault/check.log; echo "check-floorplan-fault: the check passed a broken database"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(FLOW)/fault/check.log
	@grep -q '^FAIL pins' $(FLOW)/fault/check.log
	@echo "check-floorplan-fault: the check failed the broken database, as it should"

clean-flow:
	rm -rf $(FLOW)
include mk/views.mk
include mk/checks.mk
include mk/signoff.mk
include mk/revb.mk
include mk/revc.mk
include mk/revc_checks.mk
include mk/revd.mk
include mk/revd1.mk
include mk/pictures.mk
include mk/revc_record.mk
include mk/formal.mk
include mk/area.mk
