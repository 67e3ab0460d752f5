# The block's own sign-off scripts, for what the signoff command does not measure.

OWN := build/own
OWN_DB ?= $(FLOW)/final.odb
OWN_SPEF ?= $(FLOW)/final.spef
OWN_NETLIST ?= $(FLOW)/final.v
OWN_START_DB ?= $(FLOW)/2_floorplan.odb
OWN_GDS ?= $(FLOW)/final.gds
OWN_THREADS ?= 3
OWN_TIMEOUT ?= 1800
SCAN_CHAIN_REPORT ?= $(FLOW)/reports/scan_chains.txt
TREE_REPORT ?= $(FLOW)/reports/cts.txt
LATER_REPAIR_REPORTS ?= $(FLOW)/reports/route.txt repair_cells_global $(FLOW)/reports/eco.txt changed_cells
FLOORPLAN_REPORT ?= $(FLOW)/reports/floorplan.txt

OWN_CHECKS := scan-shift clock-slew hold-area utilization revb-count tm2-empty check-views
OWN_FAULTS := scan-shift-fault clock-slew-fault hold-area-fault utilization-fault tm2-empty-fault check-views-fault

.PHONY: own-checks $(OWN_CHECKS) $(OWN_FAULTS) check-views-revb

# Runs an OpenROAD script with a time limit.
#   $(call own_openroad,SCRIPT,LOG,ENVIRONMENT)
own_openroad = env $(3) CHECK_THREADS=$(OWN_THREADS) timeout $(OWN_TIMEOUT) $(OPENROAD) $(1) > $(2) 2>&1

# A fault target passes only when the check exits non-zero and its log holds the expected verdict.
#   $(call expect_failure,NAME,LOG,PATTERN,COMMAND)
define expect_failure
	@if $(4); then \
	  tail -n 20 $(2); echo "$(1): the check passed a bad input"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL)' $(2) | head -n 20
	@grep -qE '$(3)' $(2) || { echo "$(1): the check failed, but not with '$(3)'"; exit 1; }
	@echo "$(1): the check failed on the bad input, as it should"
endef

# NETLISTS
# A netlist of any flow database, for runs before the routed netlist exists
# (make scan-shift OWN_NETLIST=build/own/5_cts.v).
$(OWN)/%.v: $(FLOW)/%.odb
	@mkdir -p $(OWN)
	echo "read_db $<; write_verilog $@" > $(OWN)/write_netlist.tcl
	$(OPENROAD) $(OWN)/write_netlist.tcl > $(OWN)/write_netlist.log 2>&1

# SCAN SHIFT
scan-shift: $(OWN_NETLIST)
	python3 scripts/scan_shift.py --netlist $(OWN_NETLIST) --chains $(SCAN_CHAIN_REPORT) \
	  --out $(OWN)/scan_shift --timeout $(OWN_TIMEOUT)

scan-shift-fault: $(OWN_NETLIST)
	@mkdir -p $(OWN)/fault
	python3 tests/scan_broken_link.py $(OWN_NETLIST) $(SCAN_CHAIN_REPORT) $(OWN)/fault/scan_broken.v
	$(call expect_failure,$@,$(OWN)/fault/scan_shift.log,^FAIL shift chain 3:,\
	  python3 scripts/scan_shift.py --netlist $(OWN)/fault/scan_broken.v --chains $(SCAN_CHAIN_REPORT) \
	    --out $(OWN)/fault/scan_shift --timeout $(OWN_TIMEOUT) > $(OWN)/fault/scan_shift.log 2>&1)
	@grep -q '^FAIL trace chain 3:' $(OWN)/fault/scan_shift.log || { echo "$@: the trace missed the broken link"; exit 1; }
	@test $$(grep -c '^PASS shift chain' $(OWN)/fault/scan_shift.log) -eq 7 || { echo "$@: the other seven chains did not pass"; exit 1; }

# CLOCK SLEW
# Both modes run, and the target fails when either does.
clock-slew:
	@mkdir -p $(OWN)
	@rm -f $(OWN)/clock_slew*.txt
	@status=0; \
	for mode in func shift; do \
	  $(call own_openroad,scripts/clock_slew.tcl,$(OWN)/clock_slew_$$mode.log,\
	    CHECK_MODE=$$mode CHECK_DB=$(OWN_DB) CHECK_SPEF=$(OWN_SPEF) CHECK_OUT=$(OWN)) || status=1; \
	  grep -E '^(PASS|FAIL)' $(OWN)/clock_slew_$$mode.log || { tail -n 5 $(OWN)/clock_slew_$$mode.log; status=1; }; \
	done; \
	cat $(OWN)/clock_slew_func.txt $(OWN)/clock_slew_shift.txt > $(OWN)/clock_slew.txt 2>/dev/null; \
	exit $$status

clock-slew-fault:
	@mkdir -p $(OWN)/fault
	$(call expect_failure,$@,$(OWN)/fault/clock_slew.log,^FAIL clock-slew func slow:,\
	  $(call own_openroad,scripts/clock_slew.tcl,$(OWN)/fault/clock_slew.log,\
	    CHECK_MODE=func CHECK_DB=$(OWN_DB) CHECK_SPEF=$(OWN_SPEF) CHECK_OUT=$(OWN)/fault \
	    CLOCK_SLEW_EXTRA_SDC=tests/clock_slew_low_limit.sdc))

# HOLD BUFFER AREA
hold-area:
	@mkdir -p $(OWN)
	@$(call own_openroad,scripts/hold_area.tcl,$(OWN)/hold_area.log,\
	  CHECK_DB=$(OWN_DB) HOLD_TREE_REPORT=$(TREE_REPORT) HOLD_LATER_REPORTS="$(LATER_REPAIR_REPORTS)" CHECK_OUT=$(OWN)); \
	status=$$?; grep -E '^(PASS|FAIL)' $(OWN)/hold_area.log || tail -n 5 $(OWN)/hold_area.log; exit $$status

# The design's share (0.93% in R29, 2.6% in release 1.1) must fail a limit of 0.1%.
hold-area-fault:
	@mkdir -p $(OWN)/fault
	$(call expect_failure,$@,$(OWN)/fault/hold_area.log,^FAIL hold-area: .*limit below 0.1 %,\
	  $(call own_openroad,scripts/hold_area.tcl,$(OWN)/fault/hold_area.log,\
	    CHECK_DB=$(OWN_DB) HOLD_TREE_REPORT=$(TREE_REPORT) HOLD_LATER_REPORTS="$(LATER_REPAIR_REPORTS)" CHECK_OUT=$(OWN)/fault HOLD_AREA_LIMIT=0.1))

# UTILIZATION AT THE START
utilization:
	@mkdir -p $(OWN)
	@$(call own_openroad,scripts/utilization.tcl,$(OWN)/utilization.log,\
	  START_DB=$(OWN_START_DB) FLOORPLAN_REPORT=$(FLOORPLAN_REPORT) CHECK_OUT=$(OWN)); \
	status=$$?; grep -E '^(PASS|FAIL)' $(OWN)/utilization.log || tail -n 5 $(OWN)/utilization.log; exit $$status

utilization-fault:
	@mkdir -p $(OWN)/fault
	START_DB=$(OWN_START_DB) PLANTED_DB=$(OWN)/fault/planted_start.odb \
	  $(OPENROAD) tests/utilization_planted.tcl > $(OWN)/fault/utilization_planted.log 2>&1
	$(call expect_failure,$@,$(OWN)/fault/utilization.log,^FAIL utilization: 5[7-9]\.,\
	  $(call own_openroad,scripts/utilization.tcl,$(OWN)/fault/utilization.log,\
	    START_DB=$(OWN)/fault/planted_start.odb CHECK_OUT=$(OWN)/fault))

# NOTHING ON TOPMETAL2
# TopMetal2 is the chip's, so the block's GDS must hold no shape on it.
tm2-empty:
	@mkdir -p $(OWN)
	@timeout $(OWN_TIMEOUT) $(PYTHON_EXE) scripts/tm2_empty.py $(OWN_GDS) > $(OWN)/tm2_empty.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(OWN)/tm2_empty.log || { tail -n 5 $(OWN)/tm2_empty.log; status=1; }; exit $$status

# One 10 x 200 um strap planted in the top cell must fail the check.
tm2-empty-fault:
	@mkdir -p $(OWN)/fault
	$(PYTHON_EXE) tests/tm2_planted.py $(OWN_GDS) $(OWN)/fault/tm2_planted.gds > $(OWN)/fault/tm2_planted.log 2>&1
	$(call expect_failure,$@,$(OWN)/fault/tm2_empty.log,^FAIL tm2-empty: TopMetal2 .* holds 1 shape in,\
	  timeout $(OWN_TIMEOUT) $(PYTHON_EXE) scripts/tm2_empty.py $(OWN)/fault/tm2_planted.gds > $(OWN)/fault/tm2_empty.log 2>&1)

# REVISION B COUNT
# Reports only: the target fails when a run breaks, never on the count.
revb-count:
	@mkdir -p $(OWN)
	@rm -f $(OWN)/revb_*.txt
	@for mode in func shift; do \
	  $(call own_openroad,scripts/revb_count.tcl,$(OWN)/revb_$$mode.log,\
	    CHECK_MODE=$$mode CHECK_DB=$(OWN_DB) CHECK_SPEF=$(OWN_SPEF) CHECK_OUT=$(OWN)) || \
	    { tail -n 5 $(OWN)/revb_$$mode.log; exit 1; }; \
	  grep '^INFO [a-z]* [a-z]*:' $(OWN)/revb_$$mode.log; \
	done
	python3 scripts/revb_summary.py $(OWN)/revb_count.txt $(OWN)/revb_func.txt $(OWN)/revb_shift.txt

# HAND-OFF VIEWS
# Every view is read back, and each corner's models are timed against the derated flat block.
#   $(call check_views,VIEWS,RESULTS,TIMING_SDC,OUT)
check_views = PYTHON_EXE=$(PYTHON_EXE) python3 scripts/check_views.py --views $(1) --results $(2) \
  --sdc ssm_func.sdc ssm_shift.sdc --timing-sdc $(3) --guard $(MODEL_GUARD) \
  --out $(4) --jobs $(OWN_THREADS) --timeout $(OWN_TIMEOUT)

check-views: views
	$(call check_views,$(VIEWS)/reva,$(FLOW),constraints/ssm_func.sdc,$(OWN)/views_reva)

check-views-revb: views-revb
	$(call check_views,$(VIEWS)/revb,$(REVB_FLOW),$(REVB_FUNC_SDC),$(OWN)/views_revb)

# Fast models whose one input has its hold constraints 30 ps low must fail at
# that port, in both drives and for both edges, and the slow models must pass.
FAULT_PORT := trk0_data[5]
check-views-fault: views
	@rm -rf $(OWN)/fault/views
	@mkdir -p $(OWN)/fault/views
	@for file in $(filter-out %/ssm_fast.lib %/ssm_fast_early.lib,$(reva_VIEWS)); do \
	  ln -s $(abspath $$file) $(OWN)/fault/views/; \
	done
	@for model in ssm_fast.lib ssm_fast_early.lib; do \
	  python3 tests/views_lowered_hold.py $(VIEWS)/reva/$$model $(OWN)/fault/views/$$model '$(FAULT_PORT)' 0.030 || exit 1; \
	done
	$(call expect_failure,$@,$(OWN)/fault/check_views.log,^FAIL check-views timing fast: 4 port checks [a-z ]*: \
	  ($(subst [,\[,$(subst ],\],$(FAULT_PORT))) hold (rise|fall) (sdc|sharp): model kinder by [0-9.]+ ps(; |$$)){4},\
	  $(call check_views,$(OWN)/fault/views,$(FLOW),constraints/ssm_func.sdc,$(OWN)/fault/views_check) \
	    > $(OWN)/fault/check_views.log 2>&1)
	@grep -q '^PASS check-views timing slow' $(OWN)/fault/check_views.log || { echo "$@: the slow models failed too"; exit 1; }

# ALL
# Each target runs in turn, with its log in build/own/logs, and the table gives
# the verdict and the time of each.
own-checks:
	@mkdir -p $(OWN)/logs
	@failed=0; summary=""; \
	for target in $(OWN_CHECKS) $(OWN_FAULTS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target > $(OWN)/logs/$$target.log 2>&1; then verdict=pass; else verdict=FAIL; failed=1; fi; \
	  line=$$(printf '%-18s %-5s %5d s' $$target $$verdict $$(( $$(date +%s) - start ))); \
	  echo "$$line"; summary="$$summary$$line\n"; \
	done; \
	printf "$$summary" > $(OWN)/own_checks.txt; \
	exit $$failed
