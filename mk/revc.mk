# Revision C: the corrected flag, a functional ECO on revision B's final database.

REVC_SRC := build/revc
REVC_DESIGN := eco/design_revc.json

.PHONY: revc-sources function-revc revc-work synth-revc flags-revc flags-revc-fault eco-revc eco-revc-hold eco-revc-final bench-revc-fault \
  bench-revc-found-fault bench-revc-flag-faults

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

# FLAG MUTANTS
# One-line faults of the patched lane's flag logic. Each must fail the directed
# run named beside it on a pinned flag, so that no random seed is needed to
# catch it.
flag_sed.found := s/assign geo_fixed = p8_found & geo_single;/assign geo_fixed = geo_single;/
flag_run.found := errors
flag_check.found := bit 44 expected 0 actual .*: no hit while the scrubber reads upsets

flag_sed.found_early := s/assign geo_fixed = p8_found & geo_single;/assign geo_fixed = p7_found \& geo_single;/
flag_run.found_early := errors
flag_check.found_early := bit 44 expected 1 actual .*: geometry upset in superlayer 0

flag_sed.found_late := s/assign geo_fixed = p8_found & geo_single;/assign geo_fixed = p9_found \& geo_single;/
flag_run.found_late := errors
flag_check.found_late := bit 44 expected 1 actual .*: geometry upset whose write-back a write cancels

flag_sed.geo_double := s/assign geo_fixed = p8_found & geo_single;/assign geo_fixed = p8_found \& (geo_single | geo_double);/
flag_run.geo_double := errors
flag_check.geo_double := bit 44 expected 0 actual .*: geometry double error

flag_sed.geo_lost := s/p9_corrected <= p8_corrected | (|geo_fixed);/p9_corrected <= p8_corrected;/
flag_run.geo_lost := errors
flag_check.geo_lost := bit 44 expected 1 actual .*: geometry upset whose write-back a write cancels

flag_sed.geo_bad_clear := s/p9_corrected <= p8_corrected | (|geo_fixed);/p9_corrected <= (p8_corrected | (|geo_fixed)) \& ~(|geo_bad);/
flag_run.geo_bad_clear := errors
flag_check.geo_bad_clear := bit 44 expected 1 actual .*: curvature upset beside a geometry double error

flag_sed.crv_double := s/p3_corrected <= crv_single;/p3_corrected <= crv_single | crv_double;/
flag_run.crv_double := errors
flag_check.crv_double := bit 44 expected 0 actual .*: curvature double error

flag_sed.crv_lost := s/p3_corrected <= crv_single;/p3_corrected <= 1'b0;/
flag_run.crv_lost := errors
flag_check.crv_lost := bit 44 expected 1 actual .*: curvature upset whose write-back a write cancels

# The first tracks after a reset are out of step, so they carry the frame error.
flag_sed.frame_clear := s/p9_corrected <= p8_corrected | (|geo_fixed);/p9_corrected <= (p8_corrected | (|geo_fixed)) \& ~p8_frame_error;/
flag_run.frame_clear := errors
flag_check.frame_clear := bit 44 expected 1 actual .*: curvature upset whose write-back a write cancels

flag_sed.frame_set := s/p9_corrected <= p8_corrected | (|geo_fixed);/p9_corrected <= p8_corrected | (|geo_fixed) | p8_frame_error;/
flag_run.frame_set := errors
flag_check.frame_set := bit 44 expected 0 actual .*: frame error over a curvature double error

flag_sed.select_table := s/p11_id, p11_corrected,/p11_id, p11_table_error,/
flag_run.select_table := errors
flag_check.select_table := bit 44 expected 0 actual .*: curvature double error

flag_sed.select_early := s/p11_id, p11_corrected,/p11_id, p10_corrected,/
flag_run.select_early := errors
flag_check.select_early := bit 44 expected 1 actual .*: upset dropped on a full queue

flag_sed.select_late := s/p11_id, p11_corrected,/p11_id, res_data[44],/
flag_run.select_late := errors
flag_check.select_late := bit 44 expected 1 actual .*: curvature upset whose write-back a write cancels

REVC_FLAG_FAULTS := found_early found_late geo_double geo_lost geo_bad_clear crv_double crv_lost frame_clear \
  frame_set select_table select_early select_late

# Shell lines that run the bench on the patched lane with mutant $(1) and
# set status to 1 unless the named run fails on its pinned flag.
define flag_fault
$(MAKE) -s revc-sources; \
cp $(REVC_SRC)/rtl/ssm_lane.sv $(SIGNOFF_OUT)/revc_lane.sv; \
sed -i "$(flag_sed.$(1))" $(REVC_SRC)/rtl/ssm_lane.sv; \
out=$(SIGNOFF_OUT)/bench_revc_$(1); \
log="$$out/bench/run.test=$(flag_run.$(1)).log"; \
if [ "$$(diff $(SIGNOFF_OUT)/revc_lane.sv $(REVC_SRC)/rtl/ssm_lane.sv | grep -c '^>')" != 1 ]; then \
  echo "$@: mutant $(1) does not change exactly one line of the lane"; status=1; \
elif signoff run signoff/ssm_revc.toml --only design,bench -j $(SIGNOFF_JOBS) --out $$out > $$out.log 2>&1; then \
  echo "$@: the bench passed mutant $(1)"; status=1; \
elif ! grep -q "$(flag_check.$(1))" "$$log"; then \
  tail -n 20 $$out.log; grep -m 3 'BENCH FAIL' "$$log"; \
  echo "$@: mutant $(1) failed the bench, but not on the pinned flag of run $(flag_run.$(1))"; status=1; \
else \
  grep -m 1 "$(flag_check.$(1))" "$$log"; echo "$@: mutant $(1) failed run $(flag_run.$(1)), as it should"; \
fi
endef

# The found bit at P9, which the bench must catch in a directed run.
bench-revc-found-fault:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(call flag_fault,found); \
	$(MAKE) -s revc-sources; \
	exit $$status

# Every other flag mutant, each in a bench run of its own.
bench-revc-flag-faults:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(foreach name,$(REVC_FLAG_FAULTS),$(call flag_fault,$(name)); ) \
	$(MAKE) -s revc-sources; \
	if [ $$status = 0 ]; then echo "$@: every flag mutant failed its directed run, as it should"; fi; \
	exit $$status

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
	@ln -sfn $(CURDIR)/$(FLOW_REVC) $(REVC_WORK)/build/flow_revc
	@mkdir -p build/views
	@ln -sfn $(CURDIR)/build/views $(REVC_WORK)/build/views

# Revision A's netlist and its hash must come through untouched.
revision_a_synth = { sha256sum $(FLOW)/synth.v $(FLOW)/synth.sha256 2>/dev/null || true; }

synth-revc: revc-sources revc-work
	@$(revision_a_synth) > $(FLOW_REVC)/revision_a_before.txt
	$(call stage,synth_revc,$(SYNTH_REVC_INPUTS),$(FLOW_REVC)/synth/synth.v,(cd $(REVC_WORK) && SSM_RTL="$(addprefix $(CURDIR)/,$(REVC_RTL))" yosys -c flow/synth.tcl),$(FLOW_REVC))
	@$(revision_a_synth) | cmp -s - $(FLOW_REVC)/revision_a_before.txt || { echo "synth-revc: $(FLOW)/synth.v or its hash changed"; exit 1; }
	@cat $(FLOW_REVC)/synth/reports/synth_cells.txt

# SINGLE-ERROR FLAGS
# Revision B's nets that equal each decoder's single-error flag, found by
# simulation from the word registers and proved against the decoder RTL.
FLAG_JOBS ?= 4
FLAG_TIMEOUT ?= 300
FLAGS_REVC_INPUTS := flow/flag_nets.py flow/settings.tcl $(FLOW_REVB)/final.v $(REVC_SRC)/rtl/ssm_secded_decode.sv

#   $(call flag_search,NETLIST,DECODER,FOLDER)
flag_search = python3 flow/flag_nets.py --netlist $(1) --decoder $(2) --settings flow/settings.tcl \
  --out $(3)/flag_nets.txt --report $(3)/reports/flag_nets.txt --work $(3)/flags \
  --jobs $(FLAG_JOBS) --timeout $(FLAG_TIMEOUT)

flags-revc: revc-sources
	$(call stage,flags_revc,$(FLAGS_REVC_INPUTS),$(FLOW_REVC)/flag_nets.txt,$(call flag_search,$(FLOW_REVB)/final.v,$(REVC_SRC)/rtl/ssm_secded_decode.sv,$(FLOW_REVC)),$(FLOW_REVC))
	@grep -E '^(PASS|FAIL) flags' $(FLOW_REVC)/logs/flags_revc.log
	@cat $(FLOW_REVC)/reports/flag_nets.txt

# The search must fail lane 1's geo2 decoder, and only it, on a copy of the
# netlist with the driver of that flag net changed to another function. With a
# decoder whose parity leaves out c[0], every proof must find a counterexample.
FLAGS_FAULT := $(FLOW_REVC)/fault

flags-revc-fault: flags-revc
	@mkdir -p $(FLAGS_FAULT)
	python3 tests/flags_planted.py $(FLOW_REVB)/final.v $(FLOW_REVC)/flag_nets.txt u_lane1 geo2 $(FLAGS_FAULT)/final.v
	@if $(call flag_search,$(FLAGS_FAULT)/final.v,$(REVC_SRC)/rtl/ssm_secded_decode.sv,$(FLAGS_FAULT)/netlist) > $(FLAGS_FAULT)/netlist.log 2>&1; then \
	  cat $(FLAGS_FAULT)/netlist.log; echo "$@: the search passed the changed netlist"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) flags' $(FLAGS_FAULT)/netlist.log
	@grep -q '^FAIL flags u_lane1 geo2:' $(FLAGS_FAULT)/netlist.log || { echo "$@: lane 1's geo2 decoder not named"; exit 1; }
	@test "$$(grep -c '^PASS flags' $(FLAGS_FAULT)/netlist.log)" = 9 || { echo "$@: other decoders failed too"; exit 1; }
	python3 formal/mutate.py parity_short $(REVC_SRC)/rtl/ssm_secded_decode.sv $(FLAGS_FAULT)/ssm_secded_decode.sv
	@if $(call flag_search,$(FLOW_REVB)/final.v,$(FLAGS_FAULT)/ssm_secded_decode.sv,$(FLAGS_FAULT)/decoder) > $(FLAGS_FAULT)/decoder.log 2>&1; then \
	  cat $(FLAGS_FAULT)/decoder.log; echo "$@: the search passed a decoder without c[0]"; exit 1; \
	fi
	@grep -E '^(PASS|FAIL) flags' $(FLAGS_FAULT)/decoder.log
	@test "$$(grep -c '^FAIL flags u_lane[01] [a-z0-9]*: no proved net (.*disproved' $(FLAGS_FAULT)/decoder.log)" = 10 || \
	  { echo "$@: not every decoder failed on a counterexample"; exit 1; }
	@echo "$@: the search failed lane 1's geo2 decoder alone on the changed netlist and every decoder on the short parity, as it should"

# ECO
# New cells, the clock and scan links of the new registers, placement and the
# route of what changed, on revision B's final database.
ECO_REVC_INPUTS := flow/eco_revc.tcl flow/eco_revb_common.tcl flow/eco_revb_extract.tcl flow/eco_revb_check.tcl \
  flow/eco_revb_fix.tcl flow/routing.tcl flow/eco_common.tcl $(COMMON) $(REVB_SDC) $(FLOW_REVB)/final.odb \
  $(FLOW_REVC)/flag_nets.txt $(FLOW)/reports/scan_chains.txt
ECO_REVC_ENV := REVC_START_DB=$(abspath $(FLOW_REVB)/final.odb) REVC_FLAGS=$(abspath $(FLOW_REVC)/flag_nets.txt) \
  REVC_CHAINS=$(abspath $(FLOW)/reports/scan_chains.txt)

eco-revc: gds-revb flags-revc revc-work
	$(call stage,eco_revc,$(ECO_REVC_INPUTS),$(FLOW_REVC)/6_eco_revc.odb,(cd $(REVC_WORK) && env $(ECO_REVC_ENV) $(OPENROAD) flow/eco_revc.tcl),$(FLOW_REVC))

# Hold chains on the new links, which the final stage mends one buffer a round.
ECO_REVC_HOLD_INPUTS := flow/eco_revc_hold.tcl flow/eco_revb_common.tcl flow/eco_revb_extract.tcl \
  flow/eco_revb_check.tcl flow/eco_revb_fix.tcl flow/routing.tcl flow/eco_common.tcl $(COMMON) $(REVB_SDC) \
  $(FLOW_REVC)/6_eco_revc.odb

eco-revc-hold: eco-revc
	$(call stage,eco_revc_hold,$(ECO_REVC_HOLD_INPUTS),$(FLOW_REVC)/6_eco_revc_hold.odb,(cd $(REVC_WORK) && $(OPENROAD) flow/eco_revc_hold.tcl),$(FLOW_REVC))

# Revision B's final stage, unchanged, reads its start as 6_eco_revb.odb.
ECO_REVC_FINAL_INPUTS := flow/eco_revb_final.tcl flow/eco_revb_common.tcl flow/eco_revb_extract.tcl \
  flow/eco_revb_check.tcl flow/eco_revb_fix.tcl flow/routing.tcl flow/eco_common.tcl $(COMMON) $(REVB_SDC) \
  $(FLOW_REVC)/6_eco_revc_hold.odb

eco-revc-final: eco-revc-hold
	@ln -sfn 6_eco_revc_hold.odb $(FLOW_REVC)/6_eco_revb.odb
	$(call stage,eco_revc_final,$(ECO_REVC_FINAL_INPUTS),$(FLOW_REVC)/6_eco_revb_final.odb,(cd $(REVC_WORK) && $(OPENROAD) flow/eco_revb_final.tcl),$(FLOW_REVC))
