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

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(REPO_DIR)/flow/config.mk \
  WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS="$(DONT_USE)" \
  $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)")

.PHONY: synth floorplan place cts route final early check-floorplan check-floorplan-bad picture

# SRAM views for the fast corner, renamed
FAST_RAM_LIBS = $(WORK_HOME)/lib/fakeram_256x128_fast.lib $(WORK_HOME)/lib/fakeram7_64x256_fast.lib
$(WORK_HOME)/lib/%_fast.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed '1s/^library(\(.*\))/library(\1_fast)/' $< > $@

synth: $(FAST_RAM_LIBS)
	$(ORFS) synth
	grep -A40 "Chip area" $(WORK_HOME)/reports/asap7/bingol_urc/$(FLOW_VARIANT)/synth_stat.txt | head -3

floorplan: synth
	RESULTS_DIR=$(RESULTS) OUTLINE_FILE=$(WORK_HOME)/outline.mk $(OPENROAD) -exit -no_init -no_splash $(REPO_DIR)/flow/outline.tcl
	$(ORFS) floorplan
	$(REPO_DIR)/flow/check_logs.sh $(LOGS) 2_

place: floorplan
	$(ORFS) place
	$(REPO_DIR)/flow/check_logs.sh $(LOGS) 3_

cts: place
	$(ORFS) cts
	$(REPO_DIR)/flow/check_logs.sh $(LOGS) 4_

# The scan enable tree and shift hold are repaired in a session of its own,
# with the shift constraints, and its database replaces the tree step's for
# routing.
$(RESULTS)/4_2_scan_repair.odb: $(RESULTS)/4_1_cts.odb $(REPO_DIR)/flow/scan_repair.tcl $(REPO_DIR)/constraints/shift.sdc
	rm -f $@
	cp $(REPO_DIR)/constraints/shift.sdc $(RESULTS)/4_shift.sdc
	$(ORFS) run RUN_SCRIPT=$(REPO_DIR)/flow/scan_repair.tcl RUN_LOG_NAME_STEM=4_2_scan_repair
	test -s $@
	cp $@ $(RESULTS)/4_cts.odb

route: cts $(RESULTS)/4_2_scan_repair.odb
	$(ORFS) route
	$(REPO_DIR)/flow/check_logs.sh $(LOGS) 5_

final: route
	$(ORFS) finish
	$(MAKE) --no-print-directory -C $(REPO_DIR) $(RESULTS)/6_final.names

# Rename nets that share an instance's name in the final database, which
# Verilog readers refuse. The stamp is written after the database.
$(RESULTS)/6_final.names: $(RESULTS)/6_final.odb $(REPO_DIR)/flow/net_names.tcl
	ODB=$(RESULTS)/6_final.odb $(OPENROAD) -exit -no_init -no_splash $(REPO_DIR)/flow/net_names.tcl
	touch $@

early:
	cd $(REPO_DIR) && signoff run signoff/bingol_urc.toml --early $(RESULTS)/3_place.odb --out build/signoff_early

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
