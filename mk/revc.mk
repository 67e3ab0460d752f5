# Revision C: the corrected flag, a functional ECO on revision B's final database.

REVC_SRC := build/revc
REVC_DESIGN := eco/design_revc.json

.PHONY: revc-sources function-revc revc-work synth-revc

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

# SYNTHESIS
# The released synthesis script writes to build/flow, so it runs in a work
# folder whose build/flow leads to revision C's own synthesis folder. Links are
# absolute because build/ can itself be a link.
FLOW_REVC := build/flow_revc
REVC_WORK := $(FLOW_REVC)/work
REVC_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVC_DESIGN)"))["files"]))')
SYNTH_REVC_INPUTS := flow/synth.tcl flow/settings.tcl $(REVC_RTL)

revc-work:
	@mkdir -p $(REVC_WORK)/build $(FLOW_REVC)/synth
	@for folder in flow constraints scripts; do ln -sfn $(CURDIR)/$$folder $(REVC_WORK)/$$folder; done
	@ln -sfn $(CURDIR)/$(FLOW_REVC)/synth $(REVC_WORK)/build/flow
	@ln -sfn $(CURDIR)/$(FLOW_REVC) $(REVC_WORK)/build/flow_revb

# Revision A's netlist and its hash must come through untouched.
revision_a_synth = { sha256sum $(FLOW)/synth.v $(FLOW)/synth.sha256 2>/dev/null || true; }

synth-revc: revc-sources revc-work
	@$(revision_a_synth) > $(FLOW_REVC)/revision_a_before.txt
	$(call stage,synth_revc,$(SYNTH_REVC_INPUTS),$(FLOW_REVC)/synth/synth.v,(cd $(REVC_WORK) && SSM_RTL="$(addprefix $(CURDIR)/,$(REVC_RTL))" yosys -c flow/synth.tcl),$(FLOW_REVC))
	@$(revision_a_synth) | cmp -s - $(FLOW_REVC)/revision_a_before.txt || { echo "synth-revc: $(FLOW)/synth.v or its hash changed"; exit 1; }
	@cat $(FLOW_REVC)/synth/reports/synth_cells.txt
