# Revision D: spare cells in revision C's free sites, an ECO on its final database.

FLOW_REVD := build/flow_revd
REVD_WORK := $(FLOW_REVD)/work
OWN_REVD := build/own_revd

.PHONY: spare-grid revd-work eco-revd eco-revd-final gds-revd spare-count spare-count-fault revd-kept revd-kept-fault \
  revd-frozen revd-frozen-fault views-revd revd-view-files check-views-revd check-views-revd-fault own-checks-revd \
  power-sources-revd signoff-revd

# SPARE GRID
# Pitch, rows and group places, derived from revision C's floorplan and cells.
SPARE_GRID_INPUTS := scripts/spare_grid.py scripts/cell_places.tcl scripts/check_common.tcl $(FLOW_REVC)/final.odb

spare-grid:
	$(call stage,spare_grid,$(SPARE_GRID_INPUTS),$(FLOW_REVD)/spare_grid.txt,\
	  (CHECK_DB=$(FLOW_REVC)/final.odb PLACES_OUT=$(FLOW_REVD)/places_revc.txt $(OPENROAD) scripts/cell_places.tcl && \
	  python3 scripts/spare_grid.py --places $(FLOW_REVD)/places_revc.txt --out $(FLOW_REVD)/spare_grid.txt \
	    --report $(FLOW_REVD)/reports/spare_grid.txt),$(FLOW_REVD))
	@cat $(FLOW_REVD)/reports/spare_grid.txt

# WORK FOLDER
# Revision B's scripts write to build/flow_revb and flow/common.tcl to
# build/flow, so revision D's sessions run in a work folder where both, and
# build/flow_revd for the views, lead to revision D's own folder. Links are absolute because build/ can be a link.
revd-work:
	@mkdir -p $(REVD_WORK)/build
	@for folder in flow constraints scripts; do ln -sfn $(CURDIR)/$$folder $(REVD_WORK)/$$folder; done
	@ln -sfn $(CURDIR)/$(FLOW_REVD) $(REVD_WORK)/build/flow
	@ln -sfn $(CURDIR)/$(FLOW_REVD) $(REVD_WORK)/build/flow_revb
	@ln -sfn $(CURDIR)/$(FLOW_REVD) $(REVD_WORK)/build/flow_revd
	@mkdir -p build/views
	@ln -sfn $(CURDIR)/build/views $(REVD_WORK)/build/views

# Every net of revision C must keep its connections and wire, and every cell
# its master and place.
revd_kept = python3 scripts/revd_kept.py --start $(FLOW_REVC)/final.def --final $(FLOW_REVD)/final.def

# ECO
# The spare groups, their fill and the route of their tie nets, on revision
# C's final database.
ECO_REVD_INPUTS := flow/eco_revd.tcl flow/eco_revd_common.tcl flow/eco_revd_fix.tcl flow/eco_revb_common.tcl \
  flow/eco_revb_extract.tcl flow/eco_revb_check.tcl flow/eco_revb_fix.tcl flow/routing.tcl flow/eco_common.tcl \
  $(COMMON) $(REVB_SDC) scripts/revd_kept.py $(FLOW_REVC)/final.odb $(FLOW_REVC)/final.def $(FLOW_REVD)/spare_grid.txt
ECO_REVD_ENV := REVD_START_DB=$(abspath $(FLOW_REVC)/final.odb) REVD_GRID=$(abspath $(FLOW_REVD)/spare_grid.txt)

eco-revd: gds-revc spare-grid revd-work
	$(call stage,eco_revd,$(ECO_REVD_INPUTS),$(FLOW_REVD)/6_eco_revd.odb,\
	  ((cd $(REVD_WORK) && env $(ECO_REVD_ENV) $(OPENROAD) flow/eco_revd.tcl) && $(revd_kept)),$(FLOW_REVD))
	@grep -E '^(PASS|FAIL)' $(FLOW_REVD)/logs/eco_revd.log

# Revision B's final stage, unchanged, reads its start as 6_eco_revb.odb. It
# must find nothing to repair: a resized or moved cell of revision C, or a
# round that repairs, fails the target.
ECO_REVD_FINAL_INPUTS := flow/eco_revd_final.tcl flow/eco_revd_common.tcl flow/eco_revb_final.tcl \
  flow/eco_revb_common.tcl flow/eco_revb_extract.tcl flow/eco_revb_check.tcl flow/eco_revb_fix.tcl flow/routing.tcl \
  flow/eco_common.tcl $(COMMON) $(REVB_SDC) scripts/revd_kept.py $(FLOW_REVD)/6_eco_revd.odb
revd_final_report := $(FLOW_REVD)/reports/eco_revb_final.txt
revd_repaired = { grep -E '^repair_|^cells_(resized|moved) +[1-9]' $(revd_final_report) && \
  echo "eco_revd_final: revision B's final stage repaired or moved a cell of revision C"; }

eco-revd-final: eco-revd
	@ln -sfn 6_eco_revd.odb $(FLOW_REVD)/6_eco_revb.odb
	$(call stage,eco_revd_final,$(ECO_REVD_FINAL_INPUTS),$(FLOW_REVD)/6_eco_revb_final.odb,\
	  ((cd $(REVD_WORK) && $(OPENROAD) flow/eco_revd_final.tcl) && ! $(revd_repaired) && $(revd_kept)),$(FLOW_REVD))
	@grep -E '^(PASS|FAIL)|^round_' $(FLOW_REVD)/logs/eco_revd_final.log

gds-revd: eco-revd-final
	$(call stage,gds_revd,flow/gds.py $(FLOW_REVD)/final.def,$(FLOW_REVD)/final.gds,klayout -b -r flow/gds.py -rd def_file=$(FLOW_REVD)/final.def -rd gds_file=$(FLOW_REVD)/final.gds,$(FLOW_REVD))

# OWN CHECKS
# Revision D is timed with revision B's constraints on revision A's tree, and
# keeps revision C's scan chains and hold buffers. The spares add no hold
# buffer, so the hold-buffer bound is revision C's.
REVD_OWN_VARS := OWN=$(OWN_REVD) OWN_DB=$(FLOW_REVD)/final.odb OWN_SPEF=$(FLOW_REVD)/final.spef \
  OWN_NETLIST=$(FLOW_REVD)/final.v OWN_GDS=$(FLOW_REVD)/final.gds CHECK_REVISION=b \
  SCAN_CHAIN_REPORT=$(FLOW_REVC)/reports/scan_chains.txt TREE_REPORT=$(FLOW)/reports/cts.txt \
  LATER_REPAIR_REPORTS="$(REVC_REPAIR_REPORTS)"

ifeq ($(OWN),$(OWN_REVD))
hold-area hold-area-fault: $(TREE_REPORT) $(filter-out repair_cells_global changed_cells cells_added,$(REVC_REPAIR_REPORTS))
endif

# SPARE COUNT
# Groups against the grid, their ties, area by kind and the largest reach
# from a cell to its nearest group.
cell_places = CHECK_DB=$(1) PLACES_OUT=$(2) timeout $(OWN_TIMEOUT) $(OPENROAD) scripts/cell_places.tcl > $(2).log 2>&1 || { tail -n 5 $(2).log; exit 1; }
spare_count = python3 scripts/spare_count.py --places $(1) --grid $(FLOW_REVD)/spare_grid.txt --report $(2)

spare-count:
	@mkdir -p $(OWN_REVD)
	@$(call cell_places,$(FLOW_REVD)/final.odb,$(OWN_REVD)/places_revd.txt)
	$(call spare_count,$(OWN_REVD)/places_revd.txt,$(OWN_REVD)/spare_count.txt)

# The group nearest the core's centre is taken out of a copy of the database,
# which must fail with that group named as missing.
spare-count-fault:
	@mkdir -p $(OWN_REVD)/fault
	CHECK_DB=$(FLOW_REVD)/final.odb PLANTED_DB=$(OWN_REVD)/fault/spare_gap.odb \
	  $(OPENROAD) tests/spare_gap_planted.tcl > $(OWN_REVD)/fault/spare_gap.log 2>&1 || { tail -n 5 $(OWN_REVD)/fault/spare_gap.log; exit 1; }
	@grep '^INFO' $(OWN_REVD)/fault/spare_gap.log
	@$(call cell_places,$(OWN_REVD)/fault/spare_gap.odb,$(OWN_REVD)/fault/places_gap.txt)
	$(call expect_failure,$@,$(OWN_REVD)/fault/spare_count.log,^FAIL spare-count groups: group [0-9]{3} missing,\
	  $(call spare_count,$(OWN_REVD)/fault/places_gap.txt,$(OWN_REVD)/fault/spare_count.txt) > $(OWN_REVD)/fault/spare_count.log 2>&1)
	@rm -f $(OWN_REVD)/fault/spare_gap.odb

# KEPT WIRES AND CELLS
revd-kept:
	$(revd_kept)

# A copy of the DEF with one point of one net's wire moved by a track must fail.
revd-kept-fault:
	@mkdir -p $(OWN_REVD)/fault
	python3 tests/def_moved_wire.py $(FLOW_REVD)/final.def $(OWN_REVD)/fault/moved_wire.def
	$(call expect_failure,$@,$(OWN_REVD)/fault/kept.log,^FAIL revd-kept wires: 1 nets of revision C changed,\
	  python3 scripts/revd_kept.py --start $(FLOW_REVC)/final.def --final $(OWN_REVD)/fault/moved_wire.def \
	    > $(OWN_REVD)/fault/kept.log 2>&1)
	@rm -f $(OWN_REVD)/fault/moved_wire.def

# FROZEN OBJECTS
# The Metal5 straps, the SRAM places and every scan chain's order must equal
# revision C's.
revd-frozen:
	@mkdir -p $(OWN_REVD)
	@$(call frozen_print,$(FLOW_REVC)/final.odb,$(OWN_REVD)/frozen_revc.txt)
	@$(call frozen_print,$(FLOW_REVD)/final.odb,$(OWN_REVD)/frozen_revd.txt)
	python3 scripts/revb_frozen.py $(OWN_REVD)/frozen_revc.txt $(OWN_REVD)/frozen_revd.txt revd-frozen

# A Metal5 strap taken away, an SRAM moved by a row and two flops of chain 0
# exchanged, each on a copy of revision D's database, must fail.
revd-frozen-fault:
	@rm -rf $(OWN_REVD)/fault/frozen
	@mkdir -p $(OWN_REVD)/fault/frozen
	@$(call frozen_print,$(FLOW_REVC)/final.odb,$(OWN_REVD)/fault/frozen/frozen_revc.txt)
	@for plant in straps srams chains; do \
	  CHECK_DB=$(FLOW_REVD)/final.odb PLANT=$$plant PLANTED_DB=$(OWN_REVD)/fault/frozen/planted_$$plant.odb \
	    timeout $(OWN_TIMEOUT) $(OPENROAD) tests/revb_frozen_planted.tcl > $(OWN_REVD)/fault/frozen/planted_$$plant.log 2>&1 || \
	    { tail -n 5 $(OWN_REVD)/fault/frozen/planted_$$plant.log; exit 1; }; \
	  $(call frozen_print,$(OWN_REVD)/fault/frozen/planted_$$plant.odb,$(OWN_REVD)/fault/frozen/frozen_$$plant.txt); \
	  if python3 scripts/revb_frozen.py $(OWN_REVD)/fault/frozen/frozen_revc.txt $(OWN_REVD)/fault/frozen/frozen_$$plant.txt \
	      revd-frozen > $(OWN_REVD)/fault/frozen/compare_$$plant.log 2>&1; then \
	    cat $(OWN_REVD)/fault/frozen/compare_$$plant.log; echo "$@: the check passed the $$plant plant"; exit 1; \
	  fi; \
	  grep "^FAIL revd-frozen $$plant:" $(OWN_REVD)/fault/frozen/compare_$$plant.log || \
	    { cat $(OWN_REVD)/fault/frozen/compare_$$plant.log; echo "$@: the $$plant plant was not named"; exit 1; }; \
	  rm -f $(OWN_REVD)/fault/frozen/planted_$$plant.odb; \
	done
	@echo "$@: the check failed on each planted database, as it should"

# HAND-OFF VIEWS
# As revision C's, from revision D's folder and work folder.
$(eval $(call view_rules,revd,$(FLOW_REVD),$(REVB_FUNC_SDC),$(REVB_SHIFT_SDC)))
$(foreach corner,slow fast,$(eval $(call model_rules,revd,$(FLOW_REVD),$(REVB_FUNC_SDC),$(corner))))
$(VIEWS)/revd/%: OPENROAD = env -C $(REVD_WORK) openroad -no_init -exit

views-revd: revd-work
	$(MAKE) --no-print-directory revd-view-files
	ls -l $(VIEWS)/revd

revd-view-files: $(revd_VIEWS)

check-views-revd: views-revd
	$(call check_views,$(VIEWS)/revd,$(FLOW_REVD),$(REVB_FUNC_SDC),$(OWN_REVD)/views)

# As check-views-fault, on revision D's fast models.
check-views-revd-fault: views-revd
	@rm -rf $(OWN_REVD)/fault/views
	@mkdir -p $(OWN_REVD)/fault/views
	@for file in $(filter-out %/ssm_fast.lib %/ssm_fast_early.lib,$(revd_VIEWS)); do \
	  ln -s $(abspath $$file) $(OWN_REVD)/fault/views/; \
	done
	@for model in ssm_fast.lib ssm_fast_early.lib; do \
	  python3 tests/views_lowered_hold.py $(VIEWS)/revd/$$model $(OWN_REVD)/fault/views/$$model '$(FAULT_PORT)' 0.030 || exit 1; \
	done
	$(call expect_failure,$@,$(OWN_REVD)/fault/check_views.log,^FAIL check-views timing fast: 4 port checks [a-z ]*: \
	  ($(subst [,\[,$(subst ],\],$(FAULT_PORT))) hold (rise|fall) (sdc|sharp): model kinder by [0-9.]+ ps(; |$$$$)){4},\
	  $(call check_views,$(OWN_REVD)/fault/views,$(FLOW_REVD),$(REVB_FUNC_SDC),$(OWN_REVD)/fault/views_check) \
	    > $(OWN_REVD)/fault/check_views.log 2>&1)
	@grep -q '^PASS check-views timing slow' $(OWN_REVD)/fault/check_views.log || { echo "$@: the slow models failed too"; exit 1; }

# ALL
REVD_CHECKS := scan-shift clock-slew hold-area tm2-empty check-views-revd revd-frozen spare-count revd-kept
REVD_FAULTS := scan-shift-fault clock-slew-fault hold-area-fault tm2-empty-fault check-views-revd-fault \
  revd-frozen-fault spare-count-fault revd-kept-fault

own-checks-revd:
	@mkdir -p $(OWN_REVD)/logs
	@failed=0; summary=""; \
	for target in $(REVD_CHECKS) $(REVD_FAULTS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target $(REVD_OWN_VARS) > $(OWN_REVD)/logs/$$target.log 2>&1; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  line=$$(printf '%-22s %-5s %5d s' $$target $$verdict $$(( $$(date +%s) - start ))); \
	  echo "$$line"; summary="$$summary$$line\n"; \
	done; \
	printf "$$summary" > $(OWN_REVD)/own_checks.txt; \
	exit $$failed

# SIGN-OFF
# Revision D keeps revision A's grid, with its feed points in its own folder.
power-sources-revd: pdn
	@mkdir -p $(FLOW_REVD)
	PDN_DB=$(FLOW)/3_pdn.odb POWER_TOML=$(FLOW_REVD)/ssm.power.toml $(OPENROAD) scripts/feed_points.tcl

signoff-revd: gds-revd synth-revc power-sources-revd
	@mkdir -p $(OWN_REVD)
	@status=0; \
	$(MAKE) own-checks-revd > $(OWN_REVD)/make_own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/ssm_revd.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || { status=1; echo "own checks failed, see $(OWN_REVD)/make_own_checks.log"; }; \
	cat $(OWN_REVD)/own_checks.txt; \
	exit $$status
