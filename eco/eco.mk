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

# --- the metal-only ECO on the final database of release 1.3 ---------------
#
# eco-layout maps the fix onto the base's spares and routes the changed nets
# (eco/eco_layout.sh); eco-synth synthesises the patched RTL for the
# equivalence check; eco-signoff runs the ECO's sign-off configuration on
# both; eco-masks lists the masks that differ from the base, and
# eco-masks-moved shows on a copy with one cell moved that the list names
# base layers. The flow itself does not run on the ECO.
ECO_LAYOUT = $(ECO_DIR)/layout
ECO_VARIANT = eco
ECO_RESULTS = $(WORK_HOME)/results/asap7/bingol_urc/$(ECO_VARIANT)
ECO_LIBS = $(ECO_DIR)/slow_libs.txt
ECO_ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(REPO_DIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(ECO_VARIANT) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(DONT_USE)"
ECO_MASKS = M1,V1,M2,V2,M3,V3,M4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_SYNTH_WORK = $(ECO_DIR)/synth_flow
ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(REPO_DIR)/design.json'))['files']))")

.PHONY: eco-layout eco-synth eco-signoff eco-masks eco-masks-moved eco-map-bad eco-clock-report eco-handoff eco-metal

# (mk/eco.mk is read before mk/flow.mk sets REPO_DIR, so no rule here names
# a path in its target or prerequisites.) eco/avoid_spares.txt lists the
# spares whose pins the held wiring of 1.3's routed database blocks: the
# first round of run eco_routed_trial left its three shorts there
# (runs/release_1_4.rst), and the second, without them, routed clean.
eco-layout: final
	mkdir -p $(ECO_DIR)
	$(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p' > $(ECO_LIBS)
	test -s $(ECO_LIBS)
	ECO_AVOID=$(REPO_DIR)/eco/avoid_spares.txt \
	  ECO_BASE=$(RESULTS)/6_final.odb ECO_BASE_SDC=$(RESULTS)/6_final.sdc ECO_LIBS=$(ECO_LIBS) \
	  ECO_LAYOUT=$(ECO_LAYOUT) ECO_RESULTS=$(ECO_RESULTS) ORFS_ECO='$(ECO_ORFS)' OPENROAD_EXE=$(OPENROAD) \
	  bash $(REPO_DIR)/eco/eco_layout.sh

# synthesis of the patched copy, with the flow's own settings
eco-synth: eco-src
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) synth WORK_HOME=$(ECO_SYNTH_WORK) \
	  VERILOG_FILES="$(addprefix $(ECO_SRC)/,$(ECO_RTL))"
	mkdir -p $(ECO_DIR)/synth
	cp $(ECO_SYNTH_WORK)/results/asap7/bingol_urc/base/1_2_yosys.v $(ECO_DIR)/synth/1_2_yosys.v

# The configuration's paths count from the patched copy: the layout in
# build/eco/layout, the patched synthesis in build/eco/synth and the base
# for [frozen] in build/flow. --record writes the figures to the copy's
# runs/signoff.csv, which a release run in the copy measures again.
eco-signoff: eco-synth
	test -s $(ECO_LAYOUT)/6_final.odb
	cd $(ECO_SRC) && $(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(ECO_DIR)/signoff > $(ECO_DIR)/signoff.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|OPEN|N/A|SIGNOFF)" $(ECO_DIR)/signoff.log; exit $$status

eco-masks:
	$(KLAYOUT_PYTHON) $(REPO_DIR)/eco/mask_diff.py $(RESULTS)/6_final.gds $(ECO_LAYOUT)/6_final.gds \
	  --out $(ECO_DIR)/masks.txt --expect $(ECO_MASKS)

# One cell moved in a copy of the ECO's GDS must show base layers in the list.
eco-masks-moved:
	$(KLAYOUT_PYTHON) $(REPO_DIR)/eco/mask_diff.py $(RESULTS)/6_final.gds $(ECO_LAYOUT)/6_final.gds \
	  --out $(ECO_DIR)/masks_moved.txt --move-one > $(ECO_DIR)/masks_moved.log 2>&1; cat $(ECO_DIR)/masks_moved.log
	@if grep -q "^masks that differ:.* Active" $(ECO_DIR)/masks_moved.txt; then \
	  echo "eco-masks-moved: the list names base layers for one moved cell, as expected"; \
	else echo "eco-masks-moved: the list did not name the base layers of a moved cell"; exit 1; fi

# The mapping's own check must fail on an edit with dir swapped in the term.
eco-map-bad:
	cd $(REPO_DIR) && python3 eco/eco_map.py --dump $(ECO_LAYOUT)/work/base.dump --arrivals $(ECO_LAYOUT)/work/arrivals.txt \
	  --edits $(ECO_DIR)/bad_edits.tcl --report $(ECO_DIR)/bad_map.rpt --broken > $(ECO_DIR)/bad_map.log 2>&1; status=$$?; \
	grep -E "FAULT|the edit" $(ECO_DIR)/bad_map.log; \
	if [ $$status -ne 0 ] && grep -q "FAULT" $(ECO_DIR)/bad_map.log; then \
	  echo "eco-map-bad: the check failed on the broken edit, as expected"; \
	else echo "eco-map-bad: the check passed a broken edit (status $$status)"; exit 1; fi

eco-clock-report:
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) clock-report CLOCK_ODB=$(ECO_LAYOUT)/6_final.odb \
	  CLOCK_REPORT=$(ECO_DIR)/clock_report CLOCK_EXCERPT=$(ECO_DIR)/clock_report.rst

eco-handoff:
	$(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) handoff ODB=$(ECO_LAYOUT)/6_final.odb \
	  HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_DEV=0

# The whole ECO after the base's sign-off: every step runs, and the target
# fails if any of them did.
eco-metal:
	@status=0; for step in eco-layout eco-map-bad eco-signoff eco-clock-report eco-masks eco-masks-moved eco-handoff; do \
	  $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) $$step || { echo "eco-metal: $$step FAILED"; status=1; }; \
	done; exit $$status
