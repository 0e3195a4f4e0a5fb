# MUTANT PROOFS
# Surviving mutants that change no output of their level. A lane or queue miter proves the mutant
# equal to the original where the partition or the top reads it, and the partition-level proofs
# show that the partition reads it only there: lane sums only for an edge in P6 (agg_contract.sv),
# and done pulses that do not depend on the edge data (agg_data_independence.sv). The count
# memory's falling-edge write is proved at the macro (count_ram_miter.sv) and at the count unit
# (count_miter.sv), whose rule on pops the ingress obeys (count_contract.sv). In the partition, a
# pinned entry 7 is harmless while the entry stays free (buffer_miter.sv), and it stays free when
# read-backs never come in consecutive cycles (agg_entry_contract.sv), which the top's read-back
# unit obeys (readback_contract.sv). A bank enabled for idle reads returns the original's data in
# the cycle after each read of the original (bank_miter.sv), and the partition reads bank data
# only then (agg_bank_contract.sv). The entry proof also takes the round rule of the partition
# ports, and the bank proof the round and read-back rules (Interface, Partition ports and Requests
# that meet).
#
# PARTITION PORT RULES
# The top units that drive the partition ports are proved to keep every rule that the partition
# proofs take of those ports. The core reset is taken after its synchronizer and is low in the first
# cycle. The tile's other inputs, and the outputs of the units that a proof leaves out, are free.
# The broadcast sends an edge only while each partition holds a credit, and never while a
# partition's reset is asserted or in the two cycles after it is released (edge_contract.sv).
# Read-backs never come in consecutive cycles (readback_contract.sv, round_contract.sv). A first edge or
# a read-back goes out only for a node with no edge in flight in any partition, and no edge of the
# node goes out with its read-back or in the four cycles after. This last rule is proved in two
# parts. round_contract.sv shows that such an edge or read-back goes out only once every done count
# has met the tag of the node's last edge, and edge_contract.sv that no edge of the node is in
# flight in a partition whose done count has met that tag. Both take the tag condition from
# watched_node.svh. Joining the two parts is argued, not checked by a tool, because the joined proof
# did not finish in ten minutes. The count macros are cut, and in round_contract.sv a read of the
# watched node's row returns its arrived count as last written, as the macro model does. Beyond that
# joining step and the macro model, no rule of the partition ports is left assumed.
FORMAL_PROOF := tests/formal/mutant_proof.sh
FORMAL_MUTANTS := tests/cases/mutant_s1_high_sum_up_hold.patch tests/cases/mutant_s1_low_sum_enable.patch \
	tests/cases/mutant_p4_product_load.patch tests/cases/mutant_written_flag.patch \
	tests/cases/mutant_count_write_clock.patch tests/cases/mutant_entry_pin.patch \
	tests/cases/mutant_bank_enable.patch

formal-mutants:
	@failed=0; \
	$(FORMAL_PROOF) contract || failed=1; \
	$(FORMAL_PROOF) independence || failed=1; \
	$(FORMAL_PROOF) count_contract || failed=1; \
	$(FORMAL_PROOF) readback_contract || failed=1; \
	$(FORMAL_PROOF) entry_contract || failed=1; \
	$(FORMAL_PROOF) bank_contract || failed=1; \
	$(FORMAL_PROOF) round_contract || failed=1; \
	$(FORMAL_PROOF) edge_contract || failed=1; \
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
	$(FORMAL_PROOF) readback_contract tests/cases/readback_contract_launch_bad.patch; [ $$? -eq 1 ] || failed=1; \
	$(FORMAL_PROOF) entry_contract tests/cases/entry_contract_no_wait_bad.patch; [ $$? -eq 1 ] || failed=1; \
	$(FORMAL_PROOF) bank_contract tests/cases/bank_contract_operand_after_wait_bad.patch; [ $$? -eq 1 ] || failed=1; \
	$(FORMAL_PROOF) round_contract tests/cases/round_contract_queue_hold_bad.patch; [ $$? -eq 1 ] || failed=1; \
	$(FORMAL_PROOF) round_contract tests/cases/round_contract_launch_bad.patch; [ $$? -eq 1 ] || failed=1; \
	$(FORMAL_PROOF) edge_contract tests/cases/edge_contract_credit_bad.patch; [ $$? -eq 1 ] || failed=1; \
	$(FORMAL_PROOF) edge_contract tests/cases/edge_contract_done_bad.patch; [ $$? -eq 1 ] || failed=1; \
	$(FORMAL_PROOF) tests/cases/mutant_entry_pin_bad.patch; [ $$? -eq 1 ] || failed=1; \
	$(FORMAL_PROOF) tests/cases/mutant_bank_edge_read_bad.patch; [ $$? -eq 1 ] || failed=1; \
	exit $$failed

.PHONY: formal-mutants formal-mutants-bad
