# Revision C: the corrected flag, a functional ECO on revision B's final database.

REVC_SRC := build/revc
REVC_DESIGN := eco/design_revc.json

.PHONY: revc-sources function-revc bench-revc-fault

# PATCHED SOURCES
# The released RTL, model and testbench are copied and the patch is applied to
# the copies. The copy is made again on every call, which costs under a second.
revc-sources:
	@rm -rf $(REVC_SRC)
	@mkdir -p $(REVC_SRC)
	@cp -r rtl model tb $(REVC_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(REVC_SRC) < eco/revc.patch

function-revc: revc-sources
	signoff run signoff/ssm_revc.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function_revc

# The pinned flags of revision C's bench must fail on the released lane, whose
# bit 44 stays 0. The patched copies are made again afterwards.
bench-revc-fault: revc-sources
	@mkdir -p $(SIGNOFF_OUT)
	cp rtl/ssm_lane.sv $(REVC_SRC)/rtl/ssm_lane.sv
	@status=0; \
	if signoff run signoff/ssm_revc.toml --only design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench_revc_fault \
	    > $(SIGNOFF_OUT)/bench_revc_fault.log 2>&1; then \
	  echo "bench-revc-fault: the bench passed a lane without the flag"; status=1; \
	elif ! grep -q 'bit 44 expected 1' "$(SIGNOFF_OUT)/bench_revc_fault/bench/run.test=errors.log"; then \
	  tail -n 20 $(SIGNOFF_OUT)/bench_revc_fault.log; echo "bench-revc-fault: the errors run failed, but not on a pinned flag"; status=1; \
	else \
	  grep -m 3 'bit 44 expected 1' "$(SIGNOFF_OUT)/bench_revc_fault/bench/run.test=errors.log"; \
	  echo "bench-revc-fault: the bench failed the lane without the flag, as it should"; \
	fi; \
	$(MAKE) -s revc-sources; \
	exit $$status
