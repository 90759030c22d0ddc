# Known misses of the bench: runs that fail on the current RTL
.PHONY: bench-misses
bench-misses:
	@scripts/bench_run.sh --misses
