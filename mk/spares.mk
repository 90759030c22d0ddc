# Bingol-URC spare cell report

.PHONY: spare-report

SPARE_ODB = $(or $(ODB),$(RESULTS)/6_final.odb)
SPARE_REPORT = $(REPO_DIR)/build/spare_report

spare-report:
	mkdir -p $(SPARE_REPORT)
	ODB=$(SPARE_ODB) $(OPENROAD) -exit -no_init -no_splash $(REPO_DIR)/scripts/spare_report.tcl > $(SPARE_REPORT)/report.log 2>&1 \
	  || { tail -20 $(SPARE_REPORT)/report.log; exit 1; }
	grep -v '^\[' $(SPARE_REPORT)/report.log | grep -A100 '^Spare report' | tee $(SPARE_REPORT)/report.txt
