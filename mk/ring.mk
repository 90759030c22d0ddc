# Ring of eight RTL nodes, outside CI
.PHONY: ring
ring:
	@$(PYTHON) scripts/ring_runs.py short
