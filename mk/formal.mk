# FORMAL
# Miters of the table port against the two control mutants that no bench run
# can catch, and against two functional mutants that they must reject.

FORMAL := build/formal
FORMAL_JOBS ?= 4
FORMAL_PROOFS := history_curvature history_bank0 history_bank1 history_bank2 history_bank3 \
                 read_done_bank0 read_done_bank1 read_done_bank2 read_done_bank3 \
                 history_cover read_done_cover
FORMAL_FAULTS := history_lost_fault read_done_low_fault
FORMAL_MUTANTS := history_reset read_done_high history_lost read_done_low

.PHONY: formal formal-fault formal-mutants

formal-mutants:
	@mkdir -p $(FORMAL)/mutants
	for mutant in $(FORMAL_MUTANTS); do \
	  python3 formal/mutate.py $$mutant rtl/ssm_table_port.sv $(FORMAL)/mutants/$$mutant.sv || exit 1; \
	done

# Every task must end in PASS: a proof by k-induction, or every cover reached.
formal: formal-mutants
	@status=0; \
	sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/port formal/ssm_port.sby $(FORMAL_PROOFS) > $(FORMAL)/sby.log 2>&1 || status=1; \
	for task in $(FORMAL_PROOFS); do \
	  result=$$(cat $(FORMAL)/port_$$task/status 2>/dev/null || echo "no status"); \
	  how=$$(grep -ho 'successful proof by k-induction\|Reached cover statement.*' $(FORMAL)/port_$$task/logfile.txt | head -n 1); \
	  echo "$$task: $$result, $$how"; \
	  case "$$result" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# Each functional mutant must give a counterexample on an output property.
formal-fault: formal-mutants
	@if sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/port formal/ssm_port.sby $(FORMAL_FAULTS) > $(FORMAL)/fault.log 2>&1; then \
	  echo "formal-fault: the miter passed a functional mutant"; exit 1; \
	fi
	@for task in $(FORMAL_FAULTS); do \
	  result=$$(cat $(FORMAL)/port_$$task/status 2>/dev/null || echo "no status"); \
	  echo "$$task: $$result"; \
	  case "$$result" in FAIL*) ;; *) echo "formal-fault: $$task did not fail"; exit 1 ;; esac; \
	  grep -q 'failed assertion ssm_port_miter\.output_' $(FORMAL)/port_$$task/logfile.txt || \
	    { echo "formal-fault: $$task failed, but not on an output"; exit 1; }; \
	  grep -h 'failed assertion' $(FORMAL)/port_$$task/logfile.txt | sed 's/.*\] summary: *//'; \
	done
	@echo "formal-fault: the miter failed both functional mutants, as it should"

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
