# Proofs behind the slice mutants that the testbench cannot kill

.PHONY: mutant-proofs mutant-proofs-cases

# proofs, cover traces and the cases that must fail
mutant-proofs:
	bash tests/formal/run.sh all

mutant-proofs-cases:
	bash tests/formal/run.sh cases
