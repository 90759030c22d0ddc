# Bingol-URC sign-off of the final layout

CLOCK_REPORT = $(REPO_DIR)/build/clock_report
CLOCK_ODB = $(RESULTS)/6_final.odb
CLOCK_EXCERPT = $(REPO_DIR)/runs/clock_report.rst
CLOCK_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
CLOCK_SESSION = RCX_RULES=$(CLOCK_RULES) REPO_DIR=$(REPO_DIR) FLOW_HOME=$(FLOW_HOME) \
  $(OPENROAD) -threads 4 -exit -no_init -no_splash $(REPO_DIR)/scripts/clock_report.tcl
SIGNOFF_JOBS = 12

.PHONY: signoff clock-report clock-report-bad

# Report the clock trees from the routed database, one corner per session
# because a session with both views gives the fast corner slow delays. A
# failed figure is a verdict in the report, and only a script error stops
# the target.
clock-report:
	mkdir -p $(CLOCK_REPORT)
	for corner in slow fast; do \
	  echo "clock-report: $$corner corner"; \
	  ODB=$(CLOCK_ODB) CORNER=$$corner OUT=$(CLOCK_REPORT) $(CLOCK_SESSION) > $(CLOCK_REPORT)/clock_$$corner.log 2>&1 \
	    || { tail -20 $(CLOCK_REPORT)/clock_$$corner.log; exit 1; }; \
	  cat $(CLOCK_REPORT)/clock_$$corner.rpt; \
	done
	$(PYTHON) $(REPO_DIR)/scripts/clock_report_excerpt.py --odb $(CLOCK_ODB) --reports $(CLOCK_REPORT) \
	  --out $(CLOCK_EXCERPT) --command "make clock-report"

# Run the report on an unknown corner and on a copy of the database with the
# replay gate's output disconnected, and expect each to stop with its own
# error.
CLOCK_BAD = $(REPO_DIR)/build/clock_report_bad
BROKEN_GATE = u_cg_replay.u_icg
clock-report-bad:
	mkdir -p $(CLOCK_BAD)
	ODB=$(CLOCK_ODB) CORNER=typical OUT=$(CLOCK_BAD) $(CLOCK_SESSION) > $(CLOCK_BAD)/corner.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "Unknown corner 'typical'" $(CLOCK_BAD)/corner.log; then \
	  echo "clock-report-bad: an unknown corner stopped the report, as expected"; \
	else echo "clock-report-bad: an unknown corner did not stop the report (status $$status)"; exit 1; fi
	ODB=$(CLOCK_ODB) BROKEN=$(CLOCK_BAD)/broken.odb BROKEN_GATE=$(BROKEN_GATE) \
	  $(OPENROAD) -exit -no_init -no_splash $(REPO_DIR)/scripts/break_clock.tcl
	ODB=$(CLOCK_BAD)/broken.odb CORNER=slow OUT=$(CLOCK_BAD) $(CLOCK_SESSION) > $(CLOCK_BAD)/gate.log 2>&1; status=$$?; \
	rm -f $(CLOCK_BAD)/broken.odb; \
	if [ $$status -ne 0 ] && grep -q "Output $(BROKEN_GATE)/GCLK of group history_replay is not connected" $(CLOCK_BAD)/gate.log; then \
	  echo "clock-report-bad: the disconnected $(BROKEN_GATE) stopped the report, as expected"; \
	else echo "clock-report-bad: the disconnected $(BROKEN_GATE) did not stop the report (status $$status)"; exit 1; fi

# Build the layout, then run the sign-off command beside the project's own
# checks. The command writes its figures to runs/signoff.csv for the record
# check of later runs. Every step runs, and the target fails if any of them
# did.
signoff: final
	@cd $(REPO_DIR) && rm -f build/signoff.status && \
	  { $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record > build/signoff.log 2>&1; echo $$? > build/signoff.status; } & \
	status=0; \
	for step in clock-report clock-report-bad spare-report scan-flush scan-flush-bad handoff; do \
	  $(MAKE) --no-print-directory -C $(REPO_DIR) $$step || { echo "signoff: $$step FAILED"; status=1; }; \
	done; \
	wait; \
	grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)" $(REPO_DIR)/build/signoff.log; \
	[ "$$(cat $(REPO_DIR)/build/signoff.status)" = 0 ] || status=1; \
	exit $$status
