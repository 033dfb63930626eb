# equivalence proofs of surviving mutants
# decode_queue_full is a mutant that the testbench kills, so its proof must
# find the difference. MUTANT_PROOFS_OPEN holds proofs not decided yet.
MUTANT_PROOF_DIR ?= build/mut/proof
MUTANT_PROOF_THREADS ?= 4
MUTANT_PROOF_WALL ?= 900
MUTANT_PROOFS = md_has_rx_issue md_has_rx_modify md_has_rx_modify_back decode_queue_full
MUTANT_PROOFS_OPEN = read_gate

.PHONY: mutant-proofs mutant-proofs-open

mutant-proofs:
	@failed=0; for proof in $(MUTANT_PROOFS); do \
	  tclsh tools/mutant_proof.tcl $(MUTANT_PROOF_DIR) $$proof $(MUTANT_PROOF_THREADS) $(MUTANT_PROOF_WALL) "$(SYNTH_LIBS)" || failed=1; \
	done; exit $$failed

mutant-proofs-open:
	@failed=0; for proof in $(MUTANT_PROOFS_OPEN); do \
	  tclsh tools/mutant_proof.tcl $(MUTANT_PROOF_DIR) $$proof $(MUTANT_PROOF_THREADS) $(MUTANT_PROOF_WALL) "$(SYNTH_LIBS)" || failed=1; \
	done; exit $$failed
