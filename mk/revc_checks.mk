# Revision C: its GDS, its own checks and its sign-off, on the ECO's results.

FLOW_REVC := build/flow_revc
OWN_REVC := build/own_revc
RELEASE_SUMS := runs/release_1.2.md5

# Revision C is timed with revision B's constraints (CHECK_REVISION=b). The tree
# is still revision A's. Revision B's final report counts every cell added since
# revision A, and revision C's three stages report their own.
REVC_REPAIR_REPORTS := $(FLOW)/reports/route.txt repair_cells_global $(FLOW)/reports/eco.txt changed_cells \
  $(FLOW_REVB)/reports/eco_revb_final.txt cells_added $(FLOW_REVC)/reports/eco_revc.txt cells_added \
  $(FLOW_REVC)/reports/eco_revc_hold.txt cells_added \
  $(FLOW_REVC)/reports/eco_revb_final.txt cells_added
REVC_OWN_VARS := OWN=$(OWN_REVC) OWN_DB=$(FLOW_REVC)/final.odb OWN_SPEF=$(FLOW_REVC)/final.spef \
  OWN_NETLIST=$(FLOW_REVC)/final.v OWN_GDS=$(FLOW_REVC)/final.gds CHECK_REVISION=b \
  SCAN_CHAIN_REPORT=$(FLOW_REVC)/reports/scan_chains.txt TREE_REPORT=$(FLOW)/reports/cts.txt \
  LATER_REPAIR_REPORTS="$(REVC_REPAIR_REPORTS)"

.PHONY: gds-revc revc-frozen revc-frozen-fault views-revc revc-view-files check-views-revc check-views-revc-fault \
  release-sums release-sums-fault own-checks-revc power-sources-revc signoff-revc

gds-revc: eco-revc-final
	$(call stage,gds_revc,flow/gds.py $(FLOW_REVC)/final.def,$(FLOW_REVC)/final.gds,klayout -b -r flow/gds.py -rd def_file=$(FLOW_REVC)/final.def -rd gds_file=$(FLOW_REVC)/final.gds,$(FLOW_REVC))

# HOLD BUFFER REPORTS
# hold_area.tcl passes over a later report that is not there, so for revision C
# every report is a prerequisite and a missing one stops the target.
ifeq ($(OWN),$(OWN_REVC))
hold-area hold-area-fault: $(TREE_REPORT) $(filter-out repair_cells_global changed_cells cells_added,$(REVC_REPAIR_REPORTS))
endif

# FROZEN OBJECTS
# The Metal5 straps and SRAM places must equal revision B's, and every chain
# must keep revision B's order with only registers new to revision C inserted.
instance_names = CHECK_DB=$(1) NAMES_OUT=$(2) timeout $(OWN_TIMEOUT) $(OPENROAD) scripts/instance_names.tcl > $(2).log 2>&1 || { tail -n 5 $(2).log; exit 1; }

revc-frozen:
	@mkdir -p $(OWN_REVC)
	@rm -f $(OWN_REVC)/frozen_*.txt $(OWN_REVC)/names_revb.txt
	@$(call frozen_print,$(FLOW_REVB)/final.odb,$(OWN_REVC)/frozen_revb.txt)
	@$(call instance_names,$(FLOW_REVB)/final.odb,$(OWN_REVC)/names_revb.txt)
	@$(call frozen_print,$(FLOW_REVC)/final.odb,$(OWN_REVC)/frozen_revc.txt)
	python3 scripts/revc_frozen.py $(OWN_REVC)/frozen_revb.txt $(OWN_REVC)/frozen_revc.txt $(OWN_REVC)/names_revb.txt

# Each plant on a copy of revision C's database must fail: a Metal5 strap taken
# away, an SRAM moved by a row, two flops of chain 0 exchanged, and a register
# of revision B moved from chain 1 into chain 2.
revc-frozen-fault:
	@rm -rf $(OWN_REVC)/fault/frozen
	@mkdir -p $(OWN_REVC)/fault/frozen
	@$(call frozen_print,$(FLOW_REVB)/final.odb,$(OWN_REVC)/fault/frozen/frozen_revb.txt)
	@$(call instance_names,$(FLOW_REVB)/final.odb,$(OWN_REVC)/fault/frozen/names_revb.txt)
	@for plant in straps srams chains old; do \
	  case $$plant in \
	    old) script=tests/revc_frozen_planted.tcl; expected='^FAIL revc-frozen chains: .*old register .* of revision B \(chain 1, ' ;; \
	    *) script=tests/revb_frozen_planted.tcl; expected="^FAIL revc-frozen $$plant:" ;; \
	  esac; \
	  CHECK_DB=$(FLOW_REVC)/final.odb PLANT=$$plant PLANTED_DB=$(OWN_REVC)/fault/frozen/planted_$$plant.odb \
	    timeout $(OWN_TIMEOUT) $(OPENROAD) $$script > $(OWN_REVC)/fault/frozen/planted_$$plant.log 2>&1 || \
	    { tail -n 5 $(OWN_REVC)/fault/frozen/planted_$$plant.log; exit 1; }; \
	  $(call frozen_print,$(OWN_REVC)/fault/frozen/planted_$$plant.odb,$(OWN_REVC)/fault/frozen/frozen_$$plant.txt); \
	  if python3 scripts/revc_frozen.py $(OWN_REVC)/fault/frozen/frozen_revb.txt $(OWN_REVC)/fault/frozen/frozen_$$plant.txt \
	      $(OWN_REVC)/fault/frozen/names_revb.txt > $(OWN_REVC)/fault/frozen/compare_$$plant.log 2>&1; then \
	    cat $(OWN_REVC)/fault/frozen/compare_$$plant.log; echo "$@: the check passed the $$plant plant"; exit 1; \
	  fi; \
	  grep -E "$$expected" $(OWN_REVC)/fault/frozen/compare_$$plant.log || \
	    { cat $(OWN_REVC)/fault/frozen/compare_$$plant.log; echo "$@: the $$plant plant was not named"; exit 1; }; \
	  rm -f $(OWN_REVC)/fault/frozen/planted_$$plant.odb; \
	done
	@echo "$@: the check failed on each planted database, as it should"

# HAND-OFF VIEWS
# Revision C keeps revision B's constraints. Its OpenROAD sessions run in the
# work folder, so that the step reports of flow/common.tcl stay in revision C's
# own folder.
$(eval $(call view_rules,revc,$(FLOW_REVC),$(REVB_FUNC_SDC),$(REVB_SHIFT_SDC)))
$(foreach corner,slow fast,$(eval $(call model_rules,revc,$(FLOW_REVC),$(REVB_FUNC_SDC),$(corner))))
$(VIEWS)/revc/%: OPENROAD = env -C $(REVC_WORK) openroad -no_init -exit

# The work folder comes first, then the views in a make of their own.
views-revc: revc-work
	$(MAKE) --no-print-directory revc-view-files
	ls -l $(VIEWS)/revc

revc-view-files: $(revc_VIEWS)

check-views-revc: views-revc
	$(call check_views,$(VIEWS)/revc,$(FLOW_REVC),$(REVB_FUNC_SDC),$(OWN_REVC)/views)

# As check-views-fault, on revision C's fast models.
check-views-revc-fault: views-revc
	@rm -rf $(OWN_REVC)/fault/views
	@mkdir -p $(OWN_REVC)/fault/views
	@for file in $(filter-out %/ssm_fast.lib %/ssm_fast_early.lib,$(revc_VIEWS)); do \
	  ln -s $(abspath $$file) $(OWN_REVC)/fault/views/; \
	done
	@for model in ssm_fast.lib ssm_fast_early.lib; do \
	  python3 tests/views_lowered_hold.py $(VIEWS)/revc/$$model $(OWN_REVC)/fault/views/$$model '$(FAULT_PORT)' 0.030 || exit 1; \
	done
	$(call expect_failure,$@,$(OWN_REVC)/fault/check_views.log,^FAIL check-views timing fast: 4 port checks [a-z ]*: \
	  ($(subst [,\[,$(subst ],\],$(FAULT_PORT))) hold (rise|fall) (sdc|sharp): model kinder by [0-9.]+ ps(; |$$)){4},\
	  $(call check_views,$(OWN_REVC)/fault/views,$(FLOW_REVC),$(REVB_FUNC_SDC),$(OWN_REVC)/fault/views_check) \
	    > $(OWN_REVC)/fault/check_views.log 2>&1)
	@grep -q '^PASS check-views timing slow' $(OWN_REVC)/fault/check_views.log || { echo "$@: the slow models failed too"; exit 1; }

# RELEASE DATABASES
# Revision C's work must leave release 1.2's databases of revisions A and B as
# they were built (sums from run R32).
release-sums:
	md5sum --check --strict $(RELEASE_SUMS)

release-sums-fault:
	@mkdir -p $(OWN_REVC)/fault
	@awk 'NR == 1 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' \
	  $(RELEASE_SUMS) > $(OWN_REVC)/fault/release_sums.md5
	@if md5sum --check --strict $(OWN_REVC)/fault/release_sums.md5 > $(OWN_REVC)/fault/release_sums.log 2>&1; then \
	  cat $(OWN_REVC)/fault/release_sums.log; echo "$@: the comparison passed a changed sum"; exit 1; \
	fi
	@cat $(OWN_REVC)/fault/release_sums.log
	@test "$$(grep -c ': FAILED$$' $(OWN_REVC)/fault/release_sums.log)" = 1 && \
	  test "$$(grep -c ': OK$$' $(OWN_REVC)/fault/release_sums.log)" = "$$(( $$(wc -l < $(RELEASE_SUMS)) - 1 ))" || \
	  { echo "$@: not exactly the changed line failed"; exit 1; }
	@echo "$@: the comparison failed on the changed sum, as it should"

# ALL
REVC_CHECKS := scan-shift clock-slew hold-area tm2-empty check-views-revc revc-frozen release-sums
REVC_FAULTS := scan-shift-fault clock-slew-fault hold-area-fault tm2-empty-fault check-views-revc-fault \
  revc-frozen-fault release-sums-fault

own-checks-revc:
	@mkdir -p $(OWN_REVC)/logs
	@failed=0; summary=""; \
	for target in $(REVC_CHECKS) $(REVC_FAULTS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target $(REVC_OWN_VARS) > $(OWN_REVC)/logs/$$target.log 2>&1; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  line=$$(printf '%-22s %-5s %5d s' $$target $$verdict $$(( $$(date +%s) - start ))); \
	  echo "$$line"; summary="$$summary$$line\n"; \
	done; \
	printf "$$summary" > $(OWN_REVC)/own_checks.txt; \
	exit $$failed

# IR-DROP FEED POINTS
# Revision C keeps revision A's grid. Its copy of the feed points is written
# into its own folder, so that revision A's is left as built.
power-sources-revc: pdn
	@mkdir -p $(FLOW_REVC)
	PDN_DB=$(FLOW)/3_pdn.odb POWER_TOML=$(FLOW_REVC)/ssm.power.toml.new $(OPENROAD) scripts/feed_points.tcl
	mv $(FLOW_REVC)/ssm.power.toml.new $(FLOW_REVC)/ssm.power.toml

# The sums are compared last, after the sign-off run and the own checks.
signoff-revc: gds-revc synth-revc power-sources-revc
	@mkdir -p $(OWN_REVC)
	@status=0; \
	$(MAKE) own-checks-revc > $(OWN_REVC)/make_own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/ssm_revc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || { status=1; echo "own checks failed, see $(OWN_REVC)/make_own_checks.log"; }; \
	cat $(OWN_REVC)/own_checks.txt; \
	$(MAKE) --no-print-directory release-sums || status=1; \
	exit $$status
