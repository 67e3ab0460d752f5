# Revision C: the corrected flag, a functional ECO on revision B's final database.

REVC_SRC := build/revc
REVC_DESIGN := eco/design_revc.json

.PHONY: revc-sources function-revc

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
