# Bingol-URC sign-off of the final layout

CLOCK_REPORT = $(REPO_DIR)/build/clock_report
SIGNOFF_JOBS = 12

.PHONY: signoff clock-report

# Report the clock trees at both corners from the routed database
clock-report:
	mkdir -p $(CLOCK_REPORT)
	for corner in slow fast; do \
	  echo "clock-report: $$corner corner"; \
	  ODB=$(RESULTS)/6_final.odb RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules CORNER=$$corner OUT=$(CLOCK_REPORT) REPO_DIR=$(REPO_DIR) \
	    $(OPENROAD) -exit -no_init -no_splash $(REPO_DIR)/scripts/clock_report.tcl > $(CLOCK_REPORT)/clock_$$corner.log 2>&1 \
	    || { tail -20 $(CLOCK_REPORT)/clock_$$corner.log; exit 1; }; \
	  cat $(CLOCK_REPORT)/clock_$$corner.rpt; \
	done

# Build the layout, then run the sign-off command beside the project's own
# checks. The command writes its figures to runs/signoff.csv for the record
# check of later runs. Every step runs, and the target fails if any of them
# did.
signoff: final
	@cd $(REPO_DIR) && rm -f build/signoff.status && \
	  { $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record > build/signoff.log 2>&1; echo $$? > build/signoff.status; } & \
	status=0; \
	for step in clock-report scan-flush scan-flush-bad handoff; do \
	  $(MAKE) --no-print-directory -C $(REPO_DIR) $$step || { echo "signoff: $$step FAILED"; status=1; }; \
	done; \
	wait; \
	grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)" $(REPO_DIR)/build/signoff.log; \
	[ "$$(cat $(REPO_DIR)/build/signoff.status)" = 0 ] || status=1; \
	exit $$status
