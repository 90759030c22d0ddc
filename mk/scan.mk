# Bingol-URC scan shift simulation

.PHONY: scan-flush scan-flush-bad

SCAN_ODB = $(or $(ODB),$(RESULTS)/6_final.odb)
SCAN_CHAINS = $(RESULTS)/scan_chains.txt

scan-flush:
	cd $(REPO_DIR) && ODB=$(SCAN_ODB) CHAINS=$(SCAN_CHAINS) OUT=$(REPO_DIR)/build/scan_flush \
	  $(PYTHON) scripts/scan_flush.py

# Swap the scan inputs of two flops of one chain in a copy of the database,
# which cuts 500 flops out of the chain, and expect the simulation to fail
# on that chain alone. Exit status 2 is a script error, not a failed chain.
SCAN_BAD = $(REPO_DIR)/build/scan_flush_bad
BROKEN_CHAIN = 4
scan-flush-bad:
	mkdir -p $(SCAN_BAD)
	ODB=$(SCAN_ODB) CHAINS=$(SCAN_CHAINS) BROKEN=$(SCAN_BAD)/broken.odb BROKEN_CHAIN=$(BROKEN_CHAIN) \
	  BROKEN_POSITIONS="1000 1500" $(OPENROAD) -exit -no_init -no_splash $(REPO_DIR)/scripts/break_scan.tcl
	cd $(REPO_DIR) && ODB=$(SCAN_BAD)/broken.odb CHAINS=$(SCAN_CHAINS) OUT=$(SCAN_BAD) \
	  $(PYTHON) scripts/scan_flush.py; status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^$(BROKEN_CHAIN) .*FAIL' $(SCAN_BAD)/results.txt \
	  && [ $$(grep -c FAIL $(SCAN_BAD)/results.txt) -eq 1 ]; then \
	  echo "scan-flush-bad: the simulation failed on chain $(BROKEN_CHAIN) alone, as expected"; \
	else echo "scan-flush-bad: the simulation did not fail on chain $(BROKEN_CHAIN) alone (status $$status)"; exit 1; fi
