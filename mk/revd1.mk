# Revision D1: the stepping code, a metal-only change on revision D.

REVD1_SRC := build/revd1

.PHONY: revd1-sources function-revd1 bench-revd1-fault

# PATCHED SOURCES
# Revision C's patch goes first, then revision D1's, on fresh copies.
revd1-sources:
	@rm -rf $(REVD1_SRC)
	@mkdir -p $(REVD1_SRC)
	@cp -r rtl model tb $(REVD1_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(REVD1_SRC) < eco/revc.patch
	patch -p1 -s --no-backup-if-mismatch -d $(REVD1_SRC) < eco/revd1.patch

function-revd1: revd1-sources
	signoff run signoff/ssm_revd1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function_revd1

# The pinned stepping replies must fail on revision C's configuration unit,
# which drops a status read of counter 7. The patched copies are made again
# afterwards.
bench-revd1-fault: revd1-sources
	@mkdir -p $(SIGNOFF_OUT)
	cp rtl/ssm_config.sv $(REVD1_SRC)/rtl/ssm_config.sv
	@status=0; \
	if signoff run signoff/ssm_revd1.toml --only design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench_revd1_fault \
	    > $(SIGNOFF_OUT)/bench_revd1_fault.log 2>&1; then \
	  echo "bench-revd1-fault: the bench passed revision C's configuration unit"; status=1; \
	elif ! grep -q 'stepping code expected' "$(SIGNOFF_OUT)/bench_revd1_fault/bench/run.test=stepping.log"; then \
	  tail -n 20 $(SIGNOFF_OUT)/bench_revd1_fault.log; echo "bench-revd1-fault: the stepping run failed, but not on a pinned reply"; status=1; \
	else \
	  grep -m 3 'stepping code expected' "$(SIGNOFF_OUT)/bench_revd1_fault/bench/run.test=stepping.log"; \
	  echo "bench-revd1-fault: the bench failed revision C's configuration unit, as it should"; \
	fi; \
	$(MAKE) -s revd1-sources; \
	exit $$status
