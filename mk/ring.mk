# Ring of eight RTL nodes, outside CI
.PHONY: ring ring-link6
ring:
	@$(PYTHON) scripts/ring_runs.py short

ring-link6:
	@$(PYTHON) scripts/ring_runs.py link6
