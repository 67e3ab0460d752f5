# Revision B: the timing ECO on revision A's routed database, and its sign-off.

FLOW_REVB := build/flow_revb
OWN_REVB := build/own_revb
REVB_SDC := constraints/ssm_revb_func.sdc constraints/ssm_revb_shift.sdc
ECO_REVB_INPUTS := flow/eco_revb.tcl flow/eco_revb_common.tcl flow/eco_revb_extract.tcl flow/eco_revb_check.tcl flow/eco_revb_fix.tcl flow/routing.tcl flow/eco_common.tcl $(COMMON) $(SDC) $(REVB_SDC) $(FLOW)/final.odb
ECO_REVB_FINAL_INPUTS := flow/eco_revb_final.tcl flow/eco_revb_common.tcl flow/eco_revb_extract.tcl flow/eco_revb_check.tcl flow/eco_revb_fix.tcl flow/routing.tcl flow/eco_common.tcl $(COMMON) $(REVB_SDC) $(FLOW_REVB)/6_eco_revb.odb
REVB_OWN_VARS := OWN=$(OWN_REVB) OWN_DB=$(FLOW_REVB)/final.odb OWN_SPEF=$(FLOW_REVB)/final.spef \
  OWN_NETLIST=$(FLOW_REVB)/final.v OWN_GDS=$(FLOW_REVB)/final.gds CHECK_REVISION=b \
  LATER_REPAIR_REPORTS="$(LATER_REPAIR_REPORTS) $(FLOW_REVB)/reports/eco_revb.txt cells_added"

.PHONY: eco-revb eco-revb-final gds-revb revb-frozen revb-frozen-fault own-checks-revb signoff-revb

eco-revb: gds
	$(call stage,eco_revb,$(ECO_REVB_INPUTS),$(FLOW_REVB)/6_eco_revb.odb,$(OPENROAD) flow/eco_revb.tcl,$(FLOW_REVB))

# The last transition misses are repaired on the extracted route.
eco-revb-final: eco-revb
	$(call stage,eco_revb_final,$(ECO_REVB_FINAL_INPUTS),$(FLOW_REVB)/6_eco_revb_final.odb,$(OPENROAD) flow/eco_revb_final.tcl,$(FLOW_REVB))

gds-revb: eco-revb-final
	$(call stage,gds_revb,flow/gds.py $(FLOW_REVB)/final.def,$(FLOW_REVB)/final.gds,klayout -b -r flow/gds.py -rd def_file=$(FLOW_REVB)/final.def -rd gds_file=$(FLOW_REVB)/final.gds,$(FLOW_REVB))

# FROZEN OBJECTS
# The Metal5 straps, the SRAM places and the scan chain order, which [frozen]
# cannot name, must equal revision A's.
frozen_print = CHECK_DB=$(1) FROZEN_PRINT=$(2) timeout $(OWN_TIMEOUT) $(OPENROAD) scripts/frozen_print.tcl > $(2).log 2>&1 || { tail -n 5 $(2).log; exit 1; }

revb-frozen:
	@mkdir -p $(OWN_REVB)
	@$(call frozen_print,$(FLOW)/final.odb,$(OWN_REVB)/frozen_start.txt)
	@$(call frozen_print,$(FLOW_REVB)/final.odb,$(OWN_REVB)/frozen_final.txt)
	python3 scripts/revb_frozen.py $(OWN_REVB)/frozen_start.txt $(OWN_REVB)/frozen_final.txt

# Each of the three must fail on a copy of the database with one of them changed.
revb-frozen-fault:
	@mkdir -p $(OWN_REVB)/fault
	@$(call frozen_print,$(FLOW)/final.odb,$(OWN_REVB)/fault/frozen_start.txt)
	@for plant in straps srams chains; do \
	  CHECK_DB=$(FLOW_REVB)/final.odb PLANT=$$plant PLANTED_DB=$(OWN_REVB)/fault/planted_$$plant.odb \
	    $(OPENROAD) tests/revb_frozen_planted.tcl > $(OWN_REVB)/fault/planted_$$plant.log 2>&1 || exit 1; \
	  $(call frozen_print,$(OWN_REVB)/fault/planted_$$plant.odb,$(OWN_REVB)/fault/frozen_$$plant.txt); \
	  if python3 scripts/revb_frozen.py $(OWN_REVB)/fault/frozen_start.txt $(OWN_REVB)/fault/frozen_$$plant.txt \
	      > $(OWN_REVB)/fault/compare_$$plant.log; then \
	    cat $(OWN_REVB)/fault/compare_$$plant.log; echo "$@: the check passed a database with its $$plant changed"; exit 1; \
	  fi; \
	  grep "^FAIL revb-frozen $$plant:" $(OWN_REVB)/fault/compare_$$plant.log || { echo "$@: $$plant not named"; exit 1; }; \
	done
	@echo "$@: the check failed on each changed database, as it should"

# ALL
REVB_CHECKS := scan-shift clock-slew hold-area tm2-empty check-views-revb
REVB_FAULTS := scan-shift-fault clock-slew-fault

own-checks-revb:
	@mkdir -p $(OWN_REVB)/logs
	@failed=0; summary=""; \
	for target in $(REVB_CHECKS) revb-frozen $(REVB_FAULTS) revb-frozen-fault; do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target $(REVB_OWN_VARS) > $(OWN_REVB)/logs/$$target.log 2>&1; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  line=$$(printf '%-18s %-5s %5d s' $$target $$verdict $$(( $$(date +%s) - start ))); \
	  echo "$$line"; summary="$$summary$$line\n"; \
	done; \
	printf "$$summary" > $(OWN_REVB)/own_checks.txt; \
	exit $$failed

signoff-revb: gds-revb power-sources
	@mkdir -p $(OWN_REVB)
	@status=0; \
	$(MAKE) own-checks-revb > $(OWN_REVB)/make_own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/ssm_revb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || { status=1; echo "own checks failed, see $(OWN_REVB)/make_own_checks.log"; }; \
	cat $(OWN_REVB)/own_checks.txt; \
	exit $$status
