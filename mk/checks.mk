# Function checks, the early sign-off run and the continuous integration set.

SIGNOFF_OUT := build/signoff
SIGNOFF_JOBS ?= 8
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: bench function early xcheck xcheck-fault revb-probe power-sources signoff ci ci-function ci-function-revc \
  ci-function-revd1 ci-proofs ci-place

# FUNCTION
bench:
	signoff run signoff/ssm.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

function:
	signoff run signoff/ssm.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

xcheck:
	sh scripts/xcheck.sh

# The four-state check must fail when reset is left out.
xcheck-fault:
	sh scripts/xcheck.sh fault

# CONSTRAINTS ON THE PLACED DATABASE
early: place
	signoff run signoff/ssm.toml --early $(FLOW)/4_place.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# Revision B's clock entry must bind 60 ps of hold uncertainty over the locked
# 40 ps, so revision A's constraints have to fail this run's sdc check.
revb-probe: place
	-signoff run tests/cases/revb_uncertainty_probe.toml --early $(FLOW)/4_place.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/revb_probe
	python3 -c 'import json, sys; items = json.load(open("$(SIGNOFF_OUT)/revb_probe/report.json"))["checks"]["sdc"]["items"]; sys.exit(0 if any(i["name"] == "uncertainty/func" and i["status"] == "fail" for i in items) else 1)'

# IR-DROP FEED POINTS
# The committed signoff/ssm.power.toml must equal this one (sign-off's rebuilt check).
# The file is renamed into place, so that a sign-off run reading it beside
# another make never sees it half written.
power-sources: pdn
	PDN_DB=$(FLOW)/3_pdn.odb POWER_TOML=$(FLOW)/ssm.power.toml.new $(OPENROAD) scripts/feed_points.tcl
	mv $(FLOW)/ssm.power.toml.new $(FLOW)/ssm.power.toml

# WHOLE SIGN-OFF
# The project's own checks run beside the sign-off run, with their log in
# build/own; make fails when either fails. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: gds power-sources picture
	@mkdir -p build/own
	@status=0; \
	$(MAKE) own-checks > build/own/make_own_checks.log 2>&1 & own=$$!; \
	signoff run signoff/ssm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || { status=1; echo "own checks failed, see build/own/make_own_checks.log"; }; \
	cat build/own/own_checks.txt; \
	exit $$status

# CONTINUOUS INTEGRATION
# Five groups run side by side within 15 cores: the function checks of
# revisions A, C and D1, the proofs one after another, and the flow through
# placement with its floorplan check and early sign-off. Their outputs are
# printed group by group.
CI_JOBS := 3
CI_THREADS := 5

ci:
	$(MAKE) -j 5 --output-sync=target ci-function ci-function-revc ci-function-revd1 ci-proofs ci-place

ci-function:
	$(MAKE) function SIGNOFF_JOBS=$(CI_JOBS)

ci-function-revc:
	$(MAKE) function-revc SIGNOFF_JOBS=$(CI_JOBS)

ci-function-revd1:
	$(MAKE) function-revd1 SIGNOFF_JOBS=$(CI_JOBS)

ci-proofs:
	$(MAKE) xcheck xcheck-fault
	$(MAKE) formal formal-fault
	$(MAKE) z-equiv z-equiv-fault

ci-place:
	$(MAKE) place check-floorplan check-floorplan-fault THREADS=$(CI_THREADS)
	$(MAKE) early SIGNOFF_JOBS=2 THREADS=$(CI_THREADS)
