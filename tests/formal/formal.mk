# MUTANT PROOFS
# Surviving mutants that change no output of their level. A lane or queue miter proves the mutant
# equal to the original where the partition or the top reads it, and the partition-level proofs
# show that the partition reads it only there: lane sums only for an edge in P6 (agg_contract.sv),
# and done pulses that do not depend on the edge data (agg_data_independence.sv). The count
# memory's falling-edge write is proved at the macro (count_ram_miter.sv) and at the count unit
# (count_miter.sv), whose rule on pops the ingress obeys (count_contract.sv).
FORMAL_PROOF := tests/formal/mutant_proof.sh
FORMAL_MUTANTS := tests/cases/mutant_s1_high_sum_up_hold.patch tests/cases/mutant_s1_low_sum_enable.patch \
	tests/cases/mutant_p4_product_load.patch tests/cases/mutant_written_flag.patch \
	tests/cases/mutant_count_write_clock.patch

formal-mutants:
	@failed=0; \
	$(FORMAL_PROOF) contract || failed=1; \
	$(FORMAL_PROOF) independence || failed=1; \
	$(FORMAL_PROOF) count_contract || failed=1; \
	for patch in $(FORMAL_MUTANTS); do \
	  $(FORMAL_PROOF) $$patch || failed=1; \
	done; \
	exit $$failed

# Each of these changes an output, so each proof must end in a counterexample.
formal-mutants-bad:
	@failed=0; \
	$(FORMAL_PROOF) contract tests/cases/contract_forward_after_wait_bad.patch; [ $$? -eq 1 ] || failed=1; \
	$(FORMAL_PROOF) independence tests/cases/independence_done_on_data_bad.patch; [ $$? -eq 1 ] || failed=1; \
	$(FORMAL_PROOF) tests/cases/mutant_s1_high_sum_up_load_bad.patch; [ $$? -eq 1 ] || failed=1; \
	$(FORMAL_PROOF) tests/cases/mutant_written_flag_bad.patch; [ $$? -eq 1 ] || failed=1; \
	$(FORMAL_PROOF) tests/cases/mutant_count_read_clock_bad.patch; [ $$? -eq 1 ] || failed=1; \
	exit $$failed

.PHONY: formal-mutants formal-mutants-bad
