# Bingol-URC hand-off views

HANDOFF_DESIGN = bingol_urc
HANDOFF_FINAL = $(RESULTS)/6_final.odb
ODB ?= $(HANDOFF_FINAL)
GDS ?= $(ODB:.odb=.gds)
HANDOFF_THREADS ?= 2

# Views of any other database than the final one go to a folder of their
# own, and there the GDS and the SPEF may be left out.
HANDOFF_DEV = $(if $(filter $(abspath $(HANDOFF_FINAL)),$(abspath $(ODB))),0,1)
HANDOFF_DIR ?= $(REPO_DIR)/build/$(if $(filter 1,$(HANDOFF_DEV)),handoff_dev,handoff)
HANDOFF_WORK = $(HANDOFF_DIR)/work

HANDOFF_ENV = ODB=$(abspath $(ODB)) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
  HANDOFF_DEV=$(HANDOFF_DEV) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
HANDOFF_LIB_ENV = SLOW_LIB_FILES="$$(cat $(HANDOFF_WORK)/slow_libs.txt)" FAST_LIB_FILES="$$(cat $(HANDOFF_WORK)/fast_libs.txt)"
HANDOFF_OPENROAD = $(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_LIBS = $(HANDOFF_WORK)/slow_libs.txt $(HANDOFF_WORK)/fast_libs.txt $(FAST_RAM_LIBS)

# Run one openroad session with its output in a log, and show the log's
# tail if it fails.
define handoff_session
	@echo "handoff: $(1)"
	@start=$$(date +%s); \
	  if ! (cd $(REPO_DIR) && $(HANDOFF_ENV) $(2) $(HANDOFF_OPENROAD) $(3) > $(HANDOFF_WORK)/$(4).log 2>&1); then \
	    tail -n 20 $(HANDOFF_WORK)/$(4).log; echo "handoff: $(1) FAILED, see $(HANDOFF_WORK)/$(4).log"; exit 1; fi; \
	  grep "^handoff:" $(HANDOFF_WORK)/$(4).log; \
	  echo "handoff: $(1) took $$(( $$(date +%s) - start )) s"
	@touch $@
endef

# The GDS and the SPEF carry the date of the last commit that changed a
# build input (scripts/handoff_dates.py), not the time they were written,
# so that two builds of one commit give the same checksums.
HANDOFF_INPUTS = rtl constraints flow mk scripts design.json Makefile

.PHONY: handoff handoff-source

handoff: $(HANDOFF_WORK)/views.done $(HANDOFF_WORK)/sdc_func.done $(HANDOFF_WORK)/sdc_shift.done \
  $(HANDOFF_WORK)/model_slow.done $(HANDOFF_WORK)/model_fast.done
	@rm -f $(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds
	@if [ -f $(abspath $(GDS)) ]; then echo "handoff: copying $(abspath $(GDS))"; cp $(abspath $(GDS)) $(HANDOFF_DIR)/$(HANDOFF_DESIGN).gds; fi
	@epoch=$$(git -C $(REPO_DIR) log -1 --format=%ct -- $(HANDOFF_INPUTS)); \
	  if [ -z "$$epoch" ]; then echo "handoff: FAILED, no commit date of the build inputs could be read"; exit 1; fi; \
	  dated=$$(for view in $(HANDOFF_DESIGN).gds $(HANDOFF_DESIGN).spef; do \
	    if [ -f $(HANDOFF_DIR)/$$view ]; then echo $(HANDOFF_DIR)/$$view; fi; done); \
	  if [ -n "$$dated" ]; then python3 $(REPO_DIR)/scripts/handoff_dates.py $$epoch $$dated; fi
	@REPO_DIR=$(REPO_DIR) HANDOFF_DIR=$(HANDOFF_DIR) DESIGN=$(HANDOFF_DESIGN) HANDOFF_DEV=$(HANDOFF_DEV) ODB=$(abspath $(ODB)) GDS=$(abspath $(GDS)) \
	  tclsh $(REPO_DIR)/scripts/handoff_manifest.tcl

# Liberty lists of each corner, as the flow reads them
$(HANDOFF_WORK)/%_libs.txt: $(REPO_DIR)/flow/config.mk
	@mkdir -p $(@D)
	@corner=$$(echo $* | tr a-z A-Z); \
	  $(ORFS) print-$${corner}_LIB_FILES | sed -n "s/^$${corner}_LIB_FILES: //p" > $@; \
	  if [ ! -s $@ ]; then rm -f $@; echo "handoff: the flow gave no $${corner}_LIB_FILES"; exit 1; fi

# Keep the database's path in a file that changes only with the path, so
# that another database rebuilds every view even when it is older.
$(HANDOFF_WORK)/source.txt: handoff-source
	@mkdir -p $(@D)
	@echo "$(abspath $(ODB))" | cmp -s - $@ || echo "$(abspath $(ODB))" > $@

# netlists, abstract and SPEF
$(HANDOFF_WORK)/views.done: $(HANDOFF_WORK)/source.txt $(wildcard $(ODB)) $(REPO_DIR)/scripts/handoff_views.tcl
	@test -f $(ODB) || { echo "handoff: $(ODB) does not exist"; exit 1; }
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_session,layout views,RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules,scripts/handoff_views.tcl,views)

# constraints of each mode, with both corners loaded as in the flow
$(HANDOFF_WORK)/sdc_%.done: $(HANDOFF_WORK)/views.done $(HANDOFF_LIBS) $(REPO_DIR)/constraints/%.sdc \
  $(REPO_DIR)/scripts/handoff_sdc.tcl $(REPO_DIR)/scripts/handoff_load.tcl
	$(call handoff_session,$* constraints,$(HANDOFF_LIB_ENV) MODE=$* CORNERS="slow fast",scripts/handoff_sdc.tcl,sdc_$*)

# Liberty model of each corner, one corner per session
$(HANDOFF_WORK)/model_%.done: $(HANDOFF_WORK)/views.done $(HANDOFF_LIBS) $(REPO_DIR)/constraints/func.sdc \
  $(REPO_DIR)/scripts/handoff_model.tcl $(REPO_DIR)/scripts/handoff_load.tcl
	$(call handoff_session,$* timing model,$(HANDOFF_LIB_ENV) CORNERS=$*,scripts/handoff_model.tcl,model_$*)
