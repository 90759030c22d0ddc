# Bingol-URC flow targets

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad
WORK_HOME ?= $(REPO_DIR)/build/flow
FLOW_VARIANT ?= base

# Placement and routing results depend on the thread count, so it is fixed.
FLOW_CORES = 8
RESULTS = $(WORK_HOME)/results/asap7/bingol_urc/$(FLOW_VARIANT)
LOGS = $(WORK_HOME)/logs/asap7/bingol_urc/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the
# command line. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# The do- targets of ORFS list their steps as goals of one make, which would
# run side by side under make -j, so ORFS is kept to one job.
ORFS = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(REPO_DIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(DONT_USE)" \
  $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

.PHONY: synth floorplan place cts scan-repair route eco final early check-floorplan check-floorplan-bad picture

# SRAM views for the fast corner, renamed
FAST_RAM_LIBS = $(WORK_HOME)/lib/fakeram_256x128_fast.lib $(WORK_HOME)/lib/fakeram7_64x256_fast.lib
$(WORK_HOME)/lib/%_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed '1s/^library(\(.*\))/library(\1_fast)/' $< > $@

# stage order
FLOW_STAGES = synth floorplan place cts scan-repair route eco final
.PHONY: $(addprefix run-,$(FLOW_STAGES))
STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)
STAMP = STAMP_DIR=$(STAMPS) FLOW_STAGES="$(FLOW_STAGES)" $(REPO_DIR)/scripts/stamp.sh
CHECK_LOGS = $(REPO_DIR)/flow/check_logs.sh $(LOGS)

# Stage inputs
#
# A stage runs when the hash of its inputs and of the previous stage's stamp
# differs from its own stamp in $(STAMPS), or when one of its results is
# missing, and every later stage then runs too. File dates play no part.
#
# A hook script reaches its stage through the variable that names it in
# flow/config.mk (HOOKS_<stage>). A new hook under a variable listed here
# needs no edit, one under another ORFS variable needs its name added to the
# list of the stage that runs it. Scripts that the project runs itself, and
# scripts that a hook sources, are listed by path (FILES_<stage>). A
# flow/*.tcl file that no list claims is hashed into synthesis, so that a
# change to it reruns the whole flow until it is given its stage.
HOOKS_synth = PRE_SYNTH_TCL POST_SYNTH_TCL SYNTH_CANONICALIZE_TCL
HOOKS_floorplan = FOOTPRINT_TCL PRE_FLOORPLAN_TCL POST_FLOORPLAN_TCL \
  PRE_MACRO_PLACE_TCL MACRO_PLACEMENT_TCL POST_MACRO_PLACE_TCL \
  PRE_TAPCELL_TCL TAPCELL_TCL POST_TAPCELL_TCL PRE_PDN_TCL PDN_TCL POST_PDN_TCL SET_RC_TCL
HOOKS_place = PRE_GLOBAL_PLACE_SKIP_IO_TCL POST_GLOBAL_PLACE_SKIP_IO_TCL \
  PRE_IO_PLACEMENT_TCL POST_IO_PLACEMENT_TCL PRE_GLOBAL_PLACE_TCL POST_GLOBAL_PLACE_TCL \
  PRE_RESIZE_TCL POST_RESIZE_TCL PRE_DETAIL_PLACE_TCL POST_DETAIL_PLACE_TCL \
  PRE_REPAIR_TIMING_POST_PLACE_TCL POST_REPAIR_TIMING_POST_PLACE_TCL
HOOKS_cts = PRE_CTS_TCL POST_CTS_TCL
HOOKS_route = FASTROUTE_TCL PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL \
  PRE_DETAIL_ROUTE_TCL POST_DETAIL_ROUTE_TCL PRE_FILLCELL_TCL POST_FILLCELL_TCL
HOOKS_final = PRE_DENSITY_FILL_TCL POST_DENSITY_FILL_TCL PRE_FINAL_REPORT_TCL POST_FINAL_REPORT_TCL

RTL_FILES = $(or $(VERILOG_FILES),$(shell python3 -c "import json; print(' '.join(json.load(open('$(REPO_DIR)/design.json'))['files']))"))
FILES_synth = $(RTL_FILES) constraints/func.sdc flow/config.mk mk/flow.mk
FILES_floorplan = flow/outline.tcl
FILES_place = flow/spares.tcl flow/scan_stitch.tcl
FILES_cts = flow/clock_balance.tcl
FILES_scan-repair = flow/scan_repair.tcl constraints/shift.sdc
FILES_eco = flow/eco.tcl flow/eco_apply.tcl
FILES_final = flow/net_names.tcl

# Hook variables of flow/config.mk, as VARIABLE=flow/file.tcl
CONFIG_HOOKS = $(shell sed -n 's/^\(export \)\{0,1\}\([A-Z0-9_]*_TCL\)[ \t]*[:?]\{0,1\}=[ \t]*$$(FLOW_DIR)\/\([^ \t]*\).*/\2=flow\/\3/p' $(REPO_DIR)/flow/config.mk)
stage_hooks = $(foreach variable,$(HOOKS_$(1)),$(patsubst $(variable)=%,%,$(filter $(variable)=%,$(CONFIG_HOOKS))))
CLAIMED_TCL = $(foreach stage,$(FLOW_STAGES),$(call stage_hooks,$(stage)) $(filter flow/%.tcl,$(FILES_$(stage))))
UNCLAIMED_TCL = $(filter-out $(CLAIMED_TCL),$(patsubst $(REPO_DIR)/%,%,$(wildcard $(REPO_DIR)/flow/*.tcl)))
stage_inputs = $(call stage_hooks,$(1)) $(FILES_$(1)) $(if $(filter synth,$(1)),$(UNCLAIMED_TCL))

# Settings given on the command line are hashed with synthesis, because
# mk/flow.mk holds only their defaults.
STAMP_SETTINGS = FLOW_HOME=$(FLOW_HOME) FLOW_VARIANT=$(FLOW_VARIANT) FLOW_CORES=$(FLOW_CORES) \
  DONT_USE=$(DONT_USE) VERILOG_FILES=$(VERILOG_FILES)

# the stage $(1) and every stage after it
stages_from = $(if $(2),$(if $(filter $(1),$(firstword $(2))),$(2),$(call stages_from,$(1),$(wordlist 2,99,$(2)))))
later_stages = $(call stages_from,$(1),$(FLOW_STAGES))

# Results of each stage, checked before it is skipped and cleaned with it
ORFS_CLEAN_synth = clean_synth
ORFS_CLEAN_floorplan = clean_floorplan
ORFS_CLEAN_place = clean_place
ORFS_CLEAN_cts = clean_cts
ORFS_CLEAN_route = clean_route
ORFS_CLEAN_final = clean_finish
OWN_RESULTS_floorplan = $(WORK_HOME)/outline.mk
OWN_RESULTS_place = $(RESULTS)/scan_chains.txt
OWN_RESULTS_scan-repair = $(RESULTS)/4_2_scan_repair.odb $(RESULTS)/4_shift.sdc
OWN_RESULTS_eco = $(RESULTS)/5_4_eco_swaps.txt $(RESULTS)/5_4_eco.odb
RESULTS_synth = $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc
RESULTS_floorplan = $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(OWN_RESULTS_floorplan)
RESULTS_place = $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(OWN_RESULTS_place)
RESULTS_cts = $(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc
RESULTS_scan-repair = $(OWN_RESULTS_scan-repair)
RESULTS_route = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(RESULTS)/5_route_pre_eco.odb
RESULTS_eco = $(OWN_RESULTS_eco)
RESULTS_final = $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc $(RESULTS)/6_final.gds

# Run a stage through its run- target when the check finds it stale (exit
# status 10), and record the stamp after the run has passed. Any other
# status of the check is an error.
FLOW_MAKEFILE = $(abspath $(firstword $(MAKEFILE_LIST)))
define run_stage
@$(if $(filter synth,$(1)),$(if $(UNCLAIMED_TCL),echo "stamp: $(UNCLAIMED_TCL) belong to no stage and are hashed with synth";)) \
  $(STAMP) check $(1) $(if $(filter synth,$(1)),-s '$(STAMP_SETTINGS)') -i $(call stage_inputs,$(1)) -r $(RESULTS_$(1)); \
  status=$$?; [ $$status -eq 10 ] || exit $$status; \
  $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) run-$(1) && $(STAMP) commit $(1)
endef

# Clean the results of a stage and of every later stage before it runs
define clean_from
$(ORFS) $(foreach stage,$(call later_stages,$(1)),$(ORFS_CLEAN_$(stage)))
rm -f $(foreach stage,$(call later_stages,$(1)),$(OWN_RESULTS_$(stage)))
endef

# The stages call the do- targets of ORFS, which skip its date checks,
# because new file dates (a fresh checkout, a touched RTL file) would
# otherwise send ORFS back to synthesis from any stage. Synthesis has no
# do- target, and its own target reruns in full once its results are
# cleaned.
synth: $(FAST_RAM_LIBS)
	$(call run_stage,synth)

run-synth:
	$(call clean_from,synth)
	$(ORFS) synth
	grep -A40 "Chip area" $(WORK_HOME)/reports/asap7/bingol_urc/$(FLOW_VARIANT)/synth_stat.txt | head -3

floorplan: synth
	$(call run_stage,floorplan)

run-floorplan:
	$(call clean_from,floorplan)
	RESULTS_DIR=$(RESULTS) OUTLINE_FILE=$(WORK_HOME)/outline.mk $(OPENROAD) -exit -no_init -no_splash $(REPO_DIR)/flow/outline.tcl
	$(ORFS) do-floorplan
	$(CHECK_LOGS) 2_

place: floorplan
	$(call run_stage,place)

run-place:
	$(call clean_from,place)
	$(ORFS) do-place
	$(CHECK_LOGS) 3_

cts: place
	$(call run_stage,cts)

run-cts:
	$(call clean_from,cts)
	$(ORFS) do-cts
	$(CHECK_LOGS) 4_

# The scan enable tree and shift hold are repaired in a session of its own,
# with the shift constraints, and its database replaces the tree step's for
# routing.
scan-repair: cts
	$(call run_stage,scan-repair)

run-scan-repair:
	$(call clean_from,scan-repair)
	cp $(REPO_DIR)/constraints/shift.sdc $(RESULTS)/4_shift.sdc
	$(ORFS) run RUN_SCRIPT=$(REPO_DIR)/flow/scan_repair.tcl RUN_LOG_NAME_STEM=4_2_scan_repair
	test -s $(RESULTS)/4_2_scan_repair.odb
	cp $(RESULTS)/4_2_scan_repair.odb $(RESULTS)/4_cts.odb

# Keep the routed database under a name of its own, because the ECO stage
# puts its database in place of 5_route.odb and starts again from this copy
# when it reruns alone.
route: scan-repair
	$(call run_stage,route)

run-route:
	$(call clean_from,route)
	$(ORFS) do-route
	$(CHECK_LOGS) 5_
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_pre_eco.odb

# The ECO database takes the place of 5_route.odb, so that the final stage
# of ORFS continues from it.
eco: route
	$(call run_stage,eco)

run-eco:
	$(call clean_from,eco)
	cp $(RESULTS)/5_route_pre_eco.odb $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(REPO_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(ORFS) run RUN_SCRIPT=$(REPO_DIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply
	test -s $(RESULTS)/5_4_eco.odb
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb

# Rename nets that share an instance's name in the final database, which
# Verilog readers refuse.
final: eco
	$(call run_stage,final)

run-final:
	$(call clean_from,final)
	$(ORFS) do-finish do-gds
	ODB=$(RESULTS)/6_final.odb $(OPENROAD) -exit -no_init -no_splash $(REPO_DIR)/flow/net_names.tcl

early:
	cd $(REPO_DIR) && signoff run signoff/bingol_urc.toml --early $(RESULTS)/3_place.odb $(if $(EARLY_JOBS),-j $(EARLY_JOBS)) --out build/signoff_early

# Display controls need the GUI, and the GUI wrote no image on the offscreen
# Qt platform, so the picture runs under xvfb-run.
PICTURE_STAGE ?= 3_place
picture:
	ODB=$(RESULTS)/$(PICTURE_STAGE).odb IMAGE=$(WORK_HOME)/$(PICTURE_STAGE).png WIDTH=800 DENSITY=$(DENSITY) \
	  xvfb-run -a -s "-screen 0 1600x1200x24" $(OPENROAD) -gui -no_splash $(REPO_DIR)/scripts/layout_picture.tcl

check-floorplan:
	cd $(REPO_DIR) && ODB=$(RESULTS)/3_place.odb CHAINS=$(RESULTS)/scan_chains.txt CONFIG=flow/config.mk \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# Break a copy of the placed design (one macro turned R90, one port moved
# to the wrong edge) and the settings (routing up to M8), and expect the
# check to fail on it.
BAD = $(REPO_DIR)/build/check_floorplan_bad
check-floorplan-bad:
	mkdir -p $(BAD)
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' $(REPO_DIR)/flow/config.mk > $(BAD)/config.mk
	ODB=$(RESULTS)/3_place.odb BROKEN=$(BAD)/3_place.odb $(OPENROAD) -exit -no_init -no_splash $(REPO_DIR)/scripts/break_floorplan.tcl
	cd $(REPO_DIR) && if ODB=$(BAD)/3_place.odb CHAINS=$(RESULTS)/scan_chains.txt CONFIG=$(BAD)/config.mk \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-bad: the check passed a broken design"; exit 1; \
	else echo "check-floorplan-bad: the check failed on the broken design, as expected"; fi
