# FORMAL
# Miters of the table port against the two control mutants that no bench run
# can catch, and against two functional mutants that they must reject. A
# second miter holds the port against the release 1.1 port, whose queue kept
# whole words, and must reject a write-back mask one bit off.

FORMAL := build/formal
FORMAL_JOBS ?= 4
FORMAL_PROOFS := history_curvature history_geometry read_done_curvature read_done_geometry \
                 history_cover read_done_cover
FORMAL_FAULTS := history_lost_fault read_done_low_fault
FORMAL_MUTANTS := history_reset read_done_high history_lost read_done_low write_mask_off
RELEASE_PROOFS := geometry curvature release_cover
RELEASE_FAULTS := write_mask_off_fault
PORT_JOBS := $(shell expr $(FORMAL_JOBS) - 1 \| 1)

.PHONY: formal formal-fault formal-mutants

formal-mutants:
	@mkdir -p $(FORMAL)/mutants
	for mutant in $(FORMAL_MUTANTS); do \
	  python3 formal/mutate.py $$mutant rtl/ssm_table_port.sv $(FORMAL)/mutants/$$mutant.sv || exit 1; \
	done

#   $(call formal_report,PREFIX,TASKS)
# Every task must end in PASS: a proof by k-induction, or every cover reached.
define formal_report
	for task in $(2); do \
	  result=$$(cat $(1)_$$task/status 2>/dev/null || echo "no status"); \
	  how=$$(grep -ho 'successful proof by k-induction\|Reached cover statement.*' $(1)_$$task/logfile.txt | head -n 1); \
	  echo "$$task: $$result, $$how"; \
	  case "$$result" in PASS*) ;; *) status=1 ;; esac; \
	done
endef

#   $(call formal_fault_report,PREFIX,TASKS,MITER)
# Each fault task must give a counterexample on an output property.
define formal_fault_report
	for task in $(2); do \
	  result=$$(cat $(1)_$$task/status 2>/dev/null || echo "no status"); \
	  echo "$$task: $$result"; \
	  case "$$result" in FAIL*) ;; *) echo "formal-fault: $$task did not fail"; exit 1 ;; esac; \
	  grep -q 'failed assertion $(3)\.output_' $(1)_$$task/logfile.txt || \
	    { echo "formal-fault: $$task failed, but not on an output"; exit 1; }; \
	  grep -h 'failed assertion' $(1)_$$task/logfile.txt | sed 's/.*\] summary: *//'; \
	done
endef

# The release 1.1 miter takes one of the jobs beside the port miters, whose
# history proof of the curvature table is the longest.
formal: formal-mutants
	@status=0; start=$$(date +%s); \
	sby -f -j $(PORT_JOBS) --prefix $(FORMAL)/port formal/ssm_port.sby $(FORMAL_PROOFS) > $(FORMAL)/sby.log 2>&1 & port=$$!; \
	sby -f -j 1 --prefix $(FORMAL)/r11 formal/ssm_port_r11.sby $(RELEASE_PROOFS) > $(FORMAL)/r11.log 2>&1 || status=1; \
	wait $$port || status=1; \
	$(call formal_report,$(FORMAL)/port,$(FORMAL_PROOFS)); \
	$(call formal_report,$(FORMAL)/r11,$(RELEASE_PROOFS)); \
	echo "formal: $$(( $$(date +%s) - start )) s on $(FORMAL_JOBS) jobs"; \
	exit $$status

formal-fault: formal-mutants
	@if sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/port formal/ssm_port.sby $(FORMAL_FAULTS) > $(FORMAL)/fault.log 2>&1; then \
	  echo "formal-fault: the miter passed a functional mutant"; exit 1; \
	fi
	@$(call formal_fault_report,$(FORMAL)/port,$(FORMAL_FAULTS),ssm_port_miter)
	@if sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/r11 formal/ssm_port_r11.sby $(RELEASE_FAULTS) > $(FORMAL)/r11_fault.log 2>&1; then \
	  echo "formal-fault: the release 1.1 miter passed a faulty write-back mask"; exit 1; \
	fi
	@$(call formal_fault_report,$(FORMAL)/r11,$(RELEASE_FAULTS),ssm_port_r11_miter)
	@echo "formal-fault: the miters failed every functional mutant, as they should"

# Z EQUIVALENCE
# Both z units are simulated for every one of the 2^27 operand pairs, which is
# a complete proof that the Booth unit gives the release 1.1 result.
Z_EQUIV := $(FORMAL)/z_equiv
Z_EQUIV_THREADS ?= 4

.PHONY: z-equiv z-equiv-fault

#   $(call z_equiv_build,FOLDER,Z_UNIT_SOURCE)
define z_equiv_build
	@mkdir -p $(1)
	@verilator --cc --exe --build -j 4 --top-module ssm_z_equiv -CFLAGS -O2 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O2" \
	  -Mdir $(1) formal/ssm_z_equiv.sv formal/ssm_z_unit_r11.sv $(2) $(CURDIR)/formal/ssm_z_equiv.cpp \
	  -o ssm_z_equiv > $(1)/build.log 2>&1 || \
	  { tail -n 20 $(1)/build.log; echo "z-equiv: the run could not be built"; exit 1; }
endef

z-equiv:
	$(call z_equiv_build,$(Z_EQUIV)/booth,rtl/ssm_z_unit.sv)
	@start=$$(date +%s); \
	$(Z_EQUIV)/booth/ssm_z_equiv $(Z_EQUIV_THREADS) | tee $(Z_EQUIV)/booth.log; \
	status=$$?; \
	echo "z-equiv: $$(( $$(date +%s) - start )) s on $(Z_EQUIV_THREADS) threads"; \
	exit $$status

# A half adder's carry made an OR must give a mismatch.
z-equiv-fault:
	@mkdir -p $(Z_EQUIV)/fault
	@python3 formal/mutate.py z_half_carry rtl/ssm_z_unit.sv $(Z_EQUIV)/fault/ssm_z_unit.sv
	$(call z_equiv_build,$(Z_EQUIV)/fault,$(Z_EQUIV)/fault/ssm_z_unit.sv)
	@if $(Z_EQUIV)/fault/ssm_z_equiv $(Z_EQUIV_THREADS) stop > $(Z_EQUIV)/fault.log 2>&1; then \
	  cat $(Z_EQUIV)/fault.log; echo "z-equiv-fault: the run passed the faulty unit"; exit 1; \
	fi
	@cat $(Z_EQUIV)/fault.log
	@grep -q '^mismatch: ' $(Z_EQUIV)/fault.log || { echo "z-equiv-fault: the run failed, but on no mismatch"; exit 1; }
	@echo "z-equiv-fault: the run found the planted fault, as it should"
