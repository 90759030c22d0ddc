# Bingol-URC metal-only ECO on release 1.3

ECO_DIR = $(REPO_DIR)/build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_CONFIG = signoff/bingol_urc_eco.toml
ECO_FIX = eco/replay_unsent_load.patch
ECO_CASE = eco/backlog_case.patch

.PHONY: eco-src eco-bench eco-bench-base

# Copy the sources and apply the bench case and the fix to the copy
define eco_copy
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(REPO_DIR) && cp -r rtl tb tests model constraints signoff eco doc flow design.json $(ECO_SRC)/
	cd $(ECO_SRC) && for patch in $(1); do echo "eco-src: applying $$patch"; patch -p1 --quiet < $$patch || exit 1; done
endef

eco-src:
	$(call eco_copy,$(ECO_CASE) $(ECO_FIX))

# the bench of the ECO's configuration on the patched copy
eco-bench: eco-src
	cd $(ECO_SRC) && $(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_DIR)/signoff_bench

# The bench case on the RTL of release 1.3, without the fix, must fail the
# break run on a block sent twice.
eco-bench-base:
	$(call eco_copy,$(ECO_CASE))
	cd $(ECO_SRC) && $(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_DIR)/signoff_bench_base \
	  > $(ECO_DIR)/bench_base.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|N/A|SIGNOFF)|fail run' $(ECO_DIR)/bench_base.log; \
	if [ $$status -ne 0 ] && grep -q 'fail run/test=break: .*sent again' $(ECO_DIR)/bench_base.log \
	  && [ $$(grep -c 'fail run' $(ECO_DIR)/bench_base.log) -eq 1 ]; then \
	  echo "eco-bench-base: the break run failed on a block sent twice without the fix, as expected"; \
	else echo "eco-bench-base: the bench did not fail as expected without the fix (status $$status)"; exit 1; fi

# Bench variants that the fix does not cover. Each applies to the patched
# copy and fails the break run on a block sent twice. They are known misses,
# kept as tests, and the target fails while any of them does.
ECO_MISSES = $(sort $(wildcard $(REPO_DIR)/eco/misses/*.patch))
.PHONY: eco-bench-misses
eco-bench-misses:
	@status=0; for miss in $(ECO_MISSES); do \
	  name=$$(basename $$miss .patch); \
	  $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) eco-src ECO_SRC=$(ECO_DIR)/$$name >/dev/null || exit 2; \
	  (cd $(ECO_DIR)/$$name && patch -p1 --quiet < $$miss) || exit 2; \
	  (cd $(ECO_DIR)/$$name && $(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_DIR)/signoff_$$name > $(ECO_DIR)/$$name.log 2>&1) \
	    && echo "eco-bench-misses: $$name passes" \
	    || { echo "eco-bench-misses: $$name FAILS (known miss)"; grep 'fail run' $(ECO_DIR)/$$name.log; status=1; }; \
	done; exit $$status
