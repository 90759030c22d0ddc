# Mutant equivalence proofs

.PHONY: mutant-proofs mutant-proofs-bad

mutant-proofs:
	bash scripts/mutant_proofs.sh

# Give every proof the wrong mutant and expect the script to fail
mutant-proofs-bad:
	@if bash scripts/mutant_proofs.sh --swap 2 --swap 10 --swap 15; then \
	  echo "mutant-proofs-bad: the proofs passed with the wrong mutants"; exit 1; \
	else echo "mutant-proofs-bad: the proofs failed with the wrong mutants, as expected"; fi
