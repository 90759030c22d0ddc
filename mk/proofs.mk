# Mutant equivalence proofs

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	bash scripts/mutant_proofs.sh

# Give every proof the wrong mutant and expect each proof to fail on its own
mutant-proofs-bad:
	@mkdir -p build
	@bash scripts/mutant_proofs.sh --swap 2 --swap 15 | tee build/mutant_proofs_bad.log; \
	status=0; \
	for number in 2 15; do \
	  if grep -q "mutant $$number proof: not proved" build/mutant_proofs_bad.log; then \
	    echo "mutant-proofs-bad: mutant $$number failed to prove with the wrong mutant, as expected"; \
	  else echo "mutant-proofs-bad: mutant $$number did not fail with the wrong mutant"; status=1; fi; \
	done; \
	exit $$status
