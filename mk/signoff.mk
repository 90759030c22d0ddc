# Bingol-URC sign-off of the final layout

CLOCK_REPORT = $(REPO_DIR)/build/clock_report

.PHONY: signoff clock-report

# Report the clock trees at both corners from the routed database
clock-report:
	mkdir -p $(CLOCK_REPORT)
	for corner in slow fast; do \
	  echo "clock-report: $$corner corner"; \
	  ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef CORNER=$$corner OUT=$(CLOCK_REPORT) REPO_DIR=$(REPO_DIR) \
	    $(OPENROAD) -exit -no_init -no_splash $(REPO_DIR)/scripts/clock_report.tcl > $(CLOCK_REPORT)/clock_$$corner.log 2>&1 \
	    || { tail -20 $(CLOCK_REPORT)/clock_$$corner.log; exit 1; }; \
	  cat $(CLOCK_REPORT)/clock_$$corner.rpt; \
	done

# Build the layout, run the project's own checks, then the sign-off
# command. Every step runs, and the target fails if any of them did.
signoff: final
	@status=0; \
	for step in clock-report scan-flush scan-flush-bad handoff; do \
	  $(MAKE) --no-print-directory -C $(REPO_DIR) $$step || { echo "signoff: $$step FAILED"; status=1; }; \
	done; \
	cd $(REPO_DIR) && $(SIGNOFF) run $(CONFIG) > build/signoff.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)" build/signoff.log; \
	exit $$status
