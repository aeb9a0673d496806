# AMMER-XBAR flow targets

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 12
FLOW_VARIANT ?= base

FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/ammer_xbar/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/ammer_xbar/$(FLOW_VARIANT)
FLOW_PLAN = $(FLOW_WORK)/floorplan/$(FLOW_VARIANT)
FLOW_PLAN_ARGS ?=
FLOW_HOOKS = $(FLOW_DIR)/hooks
FLOW_RTL = $(shell python3 $(FLOW_DIR)/design_files.py $(FLOW_ROOT))
PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

# Pass on VERILOG_FILES or SDC_FILE when they are given on the command line
FLOW_VARS = DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) \
  $(if $(VERILOG_FILES),VERILOG_FILES="$(VERILOG_FILES)") \
  $(if $(SDC_FILE),SDC_FILE=$(SDC_FILE))
ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) $(FLOW_VARS)

.PHONY: flow-synth flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow-eco flow-eco-round check-place \
  check-floorplan check-placed-timing check-clocks check-overflow flow-image flow-clean

# Content stamps
# Each stage waits on a stamp of its own inputs, whose date moves only when
# their contents change. A new checkout of the same files then redoes no
# stage, and a changed file redoes its stage whatever its date.
FLOW_STAMPS = $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
stamp = $(FLOW_STAMPS)/$(1).sha$(eval STAMP_INPUTS_$(1) := $(2))
$(FLOW_STAMPS)/%.sha: FORCE
	@python3 $(FLOW_DIR)/stamp.py $@ $(STAMP_INPUTS_$*)
.PHONY: FORCE
FORCE:

flow-synth: $(FLOW_RESULTS)/1_synth.odb
flow-floorplan: $(FLOW_RESULTS)/2_floorplan.odb
flow-place: $(PLACED_ODB) check-place check-floorplan

# Synthesis
$(FLOW_RESULTS)/1_synth.odb: $(call stamp,synth,$(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_area.script $(if $(VERILOG_FILES),$(VERILOG_FILES),$(FLOW_RTL)))
	$(ORFS) clean_synth
	$(ORFS) synth

# Outline, macro slots and pin ranges from the netlist
$(FLOW_PLAN)/floorplan.mk: $(FLOW_RESULTS)/1_synth.odb $(call stamp,floorplan,$(FLOW_DIR)/floorplan.py)
	python3 $(FLOW_DIR)/floorplan.py --netlist $(FLOW_RESULTS)/1_2_yosys.v --output $(FLOW_PLAN) $(FLOW_PLAN_ARGS)

# Floorplan stages, each rerun when its own script changes
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_PLAN)/floorplan.mk $(call stamp,2_1,$(FLOW_HOOKS)/scan_replace.tcl \
    $(FLOW_HOOKS)/make_tracks.tcl $(FLOW_HOOKS)/fastroute.tcl)
	$(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(call stamp,2_2,$(FLOW_HOOKS)/macro_placement.tcl)
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(call stamp,2_3,$(FLOW_HOOKS)/tapcell.tcl)
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(call stamp,2_4,$(FLOW_DIR)/pdn.tcl)
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement, scan stitching and pins
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_RESULTS)/2_floorplan.odb $(call stamp,3_1,$(FLOW_HOOKS)/scan_stitch.tcl)
	$(ORFS) do-3_1_place_gp_skip_io

$(FLOW_RESULTS)/3_2_place_iop.odb: $(FLOW_RESULTS)/3_1_place_gp_skip_io.odb $(call stamp,3_2,$(FLOW_HOOKS)/io_placement.tcl)
	$(ORFS) do-3_2_place_iop

$(PLACED_ODB): $(FLOW_RESULTS)/3_2_place_iop.odb $(call stamp,3_3,$(FLOW_HOOKS)/global_place.tcl \
    $(FLOW_HOOKS)/global_place_end.tcl $(FLOW_DIR)/config.mk)
	$(ORFS) do-3_3_place_gp

# Constraints, grid and macros on the placed design
check-place: $(PLACED_ODB)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/check_place.tcl RUN_LOG_NAME_STEM=3_3_check
	grep -q "^Placement check passed" $(FLOW_LOGS)/3_3_check.log

# Floorplan and scan targets
check-floorplan: $(PLACED_ODB)
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --odb $(PLACED_ODB) --config $(FLOW_DIR)/config.mk

# Resizing, register pull and setup repair, and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(PLACED_ODB) $(call stamp,3_4,$(FLOW_DIR)/config.mk \
    $(FLOW_HOOKS)/place_timing.tcl $(FLOW_HOOKS)/register_pull.tcl $(FLOW_HOOKS)/supply_connect.tcl \
    $(FLOW_HOOKS)/corner_rc.tcl)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Placed timing at the slow corner, in func3g and func1g5
# Fails when fab_a misses -0.35 ns in func3g or fab_b misses in func1g5.
check-placed-timing: $(FLOW_RESULTS)/3_place.odb
	PLACED_REPORT_ODB=$< $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report_placed.tcl RUN_LOG_NAME_STEM=3_place_timing
	PLACED_REPORT_ODB=$< SIGNOFF_MODE=func1g5 $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/report_placed.tcl \
	  RUN_LOG_NAME_STEM=3_place_timing_func1g5
	grep -E "^(clock|path) " $(FLOW_LOGS)/3_place_timing.log $(FLOW_LOGS)/3_place_timing_func1g5.log

# Constraints for the later stages, written again when they change
# The stock flow carries the copy that the floorplan stage wrote, so a
# constraint changed after the floorplan would never reach the tree or the
# router.
$(FLOW_RESULTS)/3_place.sdc: $(FLOW_RESULTS)/3_place.odb $(call stamp,sdc,$(FLOW_ROOT)/constraints/ammer_xbar.sdc \
    $(FLOW_ROOT)/constraints/scan.sdc)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/write_sdc.tcl RUN_LOG_NAME_STEM=3_place_sdc

# Clock tree, tree balance and timing repair
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.sdc $(call stamp,4,$(FLOW_HOOKS)/pre_cts.tcl $(FLOW_HOOKS)/clock_tree.tcl \
    $(FLOW_HOOKS)/post_cts.tcl $(FLOW_HOOKS)/corner_rc.tcl $(FLOW_DIR)/config.mk)
	$(ORFS) do-4_1_cts do-4_cts

# Global routing, repair and antennas
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(call stamp,5_1,$(FLOW_HOOKS)/global_route.tcl \
    $(FLOW_HOOKS)/global_route_repair.tcl $(FLOW_HOOKS)/corner_rc.tcl $(FLOW_DIR)/config.mk)
	$(ORFS) do-5_1_grt

# Stop before detailed routing while any global routing edge overflows
# The last congestion report of the stage counts, after the incremental
# routes that follow each repair.
check-overflow: $(FLOW_RESULTS)/5_1_grt.odb
	@grep -E "^Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ / +[0-9]+ / +[0-9]+" $(FLOW_LOGS)/5_1_grt.log | tail -1 \
	  | tee /dev/stderr | grep -qE "/ +0$$"

# Detailed routing and fill cells
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(call stamp,5_2,$(FLOW_HOOKS)/detail_route_antennas.tcl \
    $(FLOW_DIR)/config.mk) | check-overflow
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final reports and GDS
# The stock finish target checks the dates of every earlier stage's files
# again and rebuilt the floorplan after a restored placement, so the steps
# are called directly, as above.
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# Timing ECO on the routed database, in variants of their own
# The ECO mends setup, hold and slew with the routed design's own
# extraction and routes only the nets that it changed (flow/eco.tcl). The
# first round (variant eco) starts from the routed design, and each of the
# three rounds after it (variants eco2 to eco4) from the layout before it
# with its new extraction and useful skew ahead of any repair. The fourth
# round's layout is the final one that sign-off reads.
ECO_SETUP_MARGIN ?= 0.1
# The detailed router's result depends on its thread count, so the ECO
# runs at a fixed one
ECO_THREADS = 8
eco_results = $(FLOW_WORK)/results/ihp-sg13g2/ammer_xbar/$(1)
orfs_eco = TMPDIR=/tmp ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(1) NUM_CORES=$(ECO_THREADS)
ECO_INPUTS = $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/antenna_strict.tcl $(FLOW_HOOKS)/detail_route_antennas.tcl \
  $(FLOW_HOOKS)/corner_rc.tcl

# Recipe of one round: variant $(1) from the results folder $(2), with the
# settings $(3)
define eco_round
	rm -rf $(call eco_results,$(1)) $(FLOW_WORK)/logs/ihp-sg13g2/ammer_xbar/$(1) \
	  $(FLOW_WORK)/reports/ihp-sg13g2/ammer_xbar/$(1)
	mkdir -p $(call eco_results,$(1)) $(FLOW_WORK)/floorplan/$(1)
	cp $(FLOW_PLAN)/floorplan.* $(FLOW_WORK)/floorplan/$(1)/
	cp $(2)/6_final.odb $(2)/6_final.sdc $(2)/6_final.spef $(FLOW_RESULTS)/1_2_yosys.v \
	  $(call eco_results,$(1))/
	$(3) $(call orfs_eco,$(1)) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(call eco_results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/6_final.sdc
	$(call orfs_eco,$(1)) do-6_report do-gds
endef

$(call eco_results,eco)/6_final.gds: $(FLOW_RESULTS)/6_final.gds $(call stamp,eco,$(ECO_INPUTS))
	$(call eco_round,eco,$(FLOW_RESULTS))
$(call eco_results,eco2)/6_final.gds: $(call eco_results,eco)/6_final.gds $(call stamp,eco2,$(ECO_INPUTS))
	$(call eco_round,eco2,$(call eco_results,eco),ECO_SKEW_FIRST=1)
$(call eco_results,eco3)/6_final.gds: $(call eco_results,eco2)/6_final.gds $(call stamp,eco3,$(ECO_INPUTS))
	$(call eco_round,eco3,$(call eco_results,eco2),ECO_SKEW_FIRST=1)
$(call eco_results,eco4)/6_final.gds: $(call eco_results,eco3)/6_final.gds $(call stamp,eco4,$(ECO_INPUTS))
	$(call eco_round,eco4,$(call eco_results,eco3),ECO_SKEW_FIRST=1)
flow-eco: $(call eco_results,eco4)/6_final.gds

# One more round, outside flow-eco and make signoff: variant ECO_TO from
# the layout of variant ECO_FROM, with useful skew first, as the rounds
# after the first
flow-eco-round:
	test -n "$(ECO_FROM)" -a -n "$(ECO_TO)" -a -f $(call eco_results,$(ECO_FROM))/6_final.gds
	$(call eco_round,$(ECO_TO),$(call eco_results,$(ECO_FROM)),ECO_SKEW_FIRST=1)

flow-cts: $(FLOW_RESULTS)/4_cts.odb
flow-grt: $(FLOW_RESULTS)/5_1_grt.odb
flow-route: $(FLOW_RESULTS)/5_route.odb
flow-final: $(FLOW_RESULTS)/6_final.gds

# Clock tree figures at the tree stage, against 2.25 ns of insertion and
# 0.35 ns of skew, since the placement estimate read 0.27 ns low on the
# insertion and 0.28 ns low on the skew of the first routed layout
check-clocks: $(FLOW_RESULTS)/4_cts.odb
	python3 $(FLOW_ROOT)/scripts/clock_tree_figures.py --odb $(FLOW_RESULTS)/4_cts.odb --insertion 2.25 --skew 0.35

# Picture of the placed design, or of the routed one with FLOW_IMAGE=route
FLOW_IMAGE ?= place
IMAGE_STAGE = $(if $(filter route,$(FLOW_IMAGE)),5_route,3_3_place_gp)
flow-image: $(FLOW_RESULTS)/$(IMAGE_STAGE).odb
	ODB=$< DEF=$(FLOW_WORK)/$(IMAGE_STAGE).def openroad -no_init -exit $(FLOW_DIR)/write_def.tcl
	klayout -b -r $(FLOW_DIR)/save_image.py -rd def_file=$(FLOW_WORK)/$(IMAGE_STAGE).def \
	  -rd image=$(FLOW_WORK)/$(IMAGE_STAGE).png $(if $(filter route,$(FLOW_IMAGE)),-rd routed=1)

# Any other ORFS target, for example make flow-orfs-gui_place
flow-orfs-%:
	$(ORFS) $*

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_PLAN)
