# Layout flow: OpenROAD-flow-scripts on the router laypnr, from the synthesized netlist of each level.
# make -f tools/flow.mk hacc_partition-place hacc-place check-floorplan

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD_DIR ?= $(PROJECT_ROOT)/build
FLOW_HOME ?= /opt/orfs/flow
FLOW_PNR ?= /usr/local/bin/laypnr
# Threads of each level's runs, pinned, since the placer's result depends on them: the delivered
# partition (run part-nwell) was built on 4 and the delivered top (run top-strip) on 8.
FLOW_THREADS_hacc_partition ?= 4
FLOW_THREADS_hacc ?= 8
FLOW_VARIANT ?= base
# The ECO's scratch route bridges antenna faults by layer changes instead of diodes, since a metal-only
# change can add no cell.
ECO_DETAILED_ROUTE_ARGS ?= -bridge_antennas
SIGNOFF ?= signoff

FLOW_LEVELS = hacc_partition hacc

# flow_results LEVEL: the flow's result folder of a level
flow_results = $(BUILD_DIR)/$(1)/flow/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT)

# flow_make LEVEL: the flow's own make, pinned to the router and the thread count, with synthesis
# taken from build/LEVEL/synth.v (or NETLIST_LEVEL). Both yosys outputs are named old, so make never
# runs synthesis again.
flow_netlist = $(or $(NETLIST_$(1)),$(BUILD_DIR)/$(1)/synth.v)
flow_make = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(BUILD_DIR)/$(1)/flow FLOW_VARIANT=$(FLOW_VARIANT) \
	OPENROAD_EXE=$(FLOW_PNR) NUM_CORES=$(FLOW_THREADS_$(1)) \
	SYNTH_NETLIST_FILES=$(call flow_netlist,$(1)) HACC_BUILD=$(BUILD_DIR) \
	HACC_PARTITION_VIEWS=$(call level_out,hacc_partition)/views \
	HACC_MERGE_GDS=$(call level_out,hacc)/merge \
	-o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc

# level_out LEVEL: where a level's final files and views go; a variant other than base keeps its own
level_out = $(BUILD_DIR)/$(1)$(if $(filter-out base,$(FLOW_VARIANT)),/$(FLOW_VARIANT))

# flow_run LEVEL SCRIPT: a script of our own in a router session with the level's settings
flow_run = $(call flow_make,$(1)) RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))) run

# CONTENT STAMPS
# A step whose outputs are kept between calls is redone only when the checksums of its inputs differ
# from those in its stamp, written beside the outputs once the step has passed, or when an output is
# missing. File dates are not used, since a restored build folder or a fresh checkout gives them in no
# order. The decision is taken when the recipe is expanded, so make -n shows it.
content_sums = for file in $(1); do sha256sum < $$file || exit 1; done
# content_changed STAMP INPUTS OUTPUTS: non-empty when the step must be redone
content_changed = $(shell ( $(call content_sums,$(2)) ) 2>/dev/null | cmp -s - $(1) && ls $(3) >/dev/null 2>&1 || echo changed)
# content_stamp STAMP INPUTS
content_stamp = ( $(call content_sums,$(2)) ) > $(1)

.PHONY: $(addsuffix -synth,$(FLOW_LEVELS)) $(addsuffix -floorplan,$(FLOW_LEVELS)) \
	$(addsuffix -gp,$(FLOW_LEVELS)) $(addsuffix -place,$(FLOW_LEVELS)) \
	$(addsuffix -early,$(FLOW_LEVELS)) hacc_partition-abstract check-floorplan check-floorplan-fails \
	$(addsuffix -cts,$(FLOW_LEVELS)) $(addsuffix -grt,$(FLOW_LEVELS)) $(addsuffix -route,$(FLOW_LEVELS)) \
	$(addsuffix -final,$(FLOW_LEVELS)) hacc_partition-parasitics hacc_partition-views hacc-merge-gds \
	check-stage-fails flow-stamps \
	flow-clean

# FLOW STEPS BY CONTENT
# The flow's own make compares file dates, which a restored build folder or a fresh checkout gives in
# no useful order. Its steps are therefore called one by one through the flow's do- targets, which
# check nothing, and a step is called only when the checksums of what it reads differ from those in
# its stamp (STEP.sha256 beside its results, written once the step has passed), when one of its
# results is missing, or when the step before it is redone. What a step reads:
#  - the results that it loads, and for the first step the netlist and constraints they are copied from
#  - the level's config.mk, the platform's settings and parasitics, the LEF and Liberty files of every
#    corner (for the top, the partition's views among them) and the flow's shared scripts
#  - the flow's script of the step, and the files named by the step's PRE_ and POST_ hook settings and
#    by the other settings listed below
#  - the scripts that those hooks source, and the files named by the settings that these read
#  - the files that the project's constraints source, where the step reads them
# The router's version and thread count head every stamp. The decision is taken when a target's recipe
# is expanded, so make -n shows it, and the steps of a later target are decided once those before
# them have run: a step redone with the same result leaves the next one current.

define flow_step
FLOW_STEPS += $(strip $(1))
step_script.$(strip $(1)) := $(strip $(2))
step_loads.$(strip $(1)) := $(strip $(3))
step_writes.$(strip $(1)) := $(strip $(4)) $(strip $(5))
step_run.$(strip $(1)) := do-$(strip $(1)) $(addprefix do-,$(patsubst %.odb,%,$(5)))
endef

#                        step                   flow script           loads                                        writes                                          flow's copies
$(eval $(call flow_step, 1_synth,               synth_odb,            1_2_yosys.v 1_2_yosys.sdc,                   1_synth.odb 1_synth.sdc,))
$(eval $(call flow_step, 2_1_floorplan,         floorplan,            1_synth.odb 1_synth.sdc,                     2_1_floorplan.odb 2_1_floorplan.sdc,            2_floorplan.sdc))
$(eval $(call flow_step, 2_2_floorplan_macro,   macro_place,          2_1_floorplan.odb 2_1_floorplan.sdc,         2_2_floorplan_macro.odb,))
$(eval $(call flow_step, 2_3_floorplan_tapcell, tapcell,              2_2_floorplan_macro.odb 2_1_floorplan.sdc,   2_3_floorplan_tapcell.odb,))
$(eval $(call flow_step, 2_4_floorplan_pdn,     pdn,                  2_3_floorplan_tapcell.odb 2_1_floorplan.sdc, 2_4_floorplan_pdn.odb,                          2_floorplan.odb))
$(eval $(call flow_step, 3_1_place_gp_skip_io,  global_place_skip_io, 2_floorplan.odb 2_floorplan.sdc,             3_1_place_gp_skip_io.odb,))
$(eval $(call flow_step, 3_2_place_iop,         io_placement,         3_1_place_gp_skip_io.odb 2_floorplan.sdc,    3_2_place_iop.odb,))
$(eval $(call flow_step, 3_3_place_gp,          global_place,         3_2_place_iop.odb 2_floorplan.sdc,           3_3_place_gp.odb,))
$(eval $(call flow_step, 3_4_place_resized,     resize,               3_3_place_gp.odb 2_floorplan.sdc,            3_4_place_resized.odb,))
$(eval $(call flow_step, 3_5_place_dp,          detail_place,         3_4_place_resized.odb 2_floorplan.sdc,       3_5_place_dp.odb,                               3_place.odb 3_place.sdc))
$(eval $(call flow_step, 4_1_cts,               cts,                  3_place.odb 3_place.sdc,                     4_1_cts.odb 4_cts.sdc,                          4_cts.odb))
$(eval $(call flow_step, 5_1_grt,               global_route,         4_cts.odb 4_cts.sdc,                         5_1_grt.odb 5_1_grt.sdc,                        5_route.sdc))
$(eval $(call flow_step, 5_2_route,             detail_route,         5_1_grt.odb 5_1_grt.sdc,                     5_2_route.odb,))
$(eval $(call flow_step, 5_3_fillcell,          fillcell,             5_2_route.odb 5_1_grt.sdc,                   5_3_fillcell.odb,                               5_route.odb))
$(eval $(call flow_step, 6_1_fill,              density_fill,         5_route.odb 5_route.sdc,                     6_1_fill.odb,                                   6_1_fill.sdc 6_final.sdc))
$(eval $(call flow_step, 6_report,              final_report,         6_1_fill.odb 6_1_fill.sdc,                   6_final.odb 6_final.def 6_final.v 6_final.spef,))
$(eval $(call flow_step, 6_1_merge,             ,                     6_final.def,                                 6_final.gds,))

# The GDS is merged by the flow's gds targets, which have no script of their own.
step_run.6_1_merge := do-gds

# Settings that name further files that a step reads
step_settings.2_1_floorplan = MAKE_TRACKS FASTROUTE_TCL FOOTPRINT_TCL
step_settings.2_2_floorplan_macro = MACRO_PLACEMENT_TCL
step_settings.2_3_floorplan_tapcell = TAPCELL_TCL
step_settings.2_4_floorplan_pdn = PDN_TCL
step_settings.3_2_place_iop = FOOTPRINT_TCL
step_settings.5_1_grt = FASTROUTE_TCL
step_settings.6_1_fill = FILL_CONFIG
step_settings.6_report = RCX_RULES
step_settings.6_1_merge = GDSOAS_FILES SEAL_GDSOAS KLAYOUT_TECH_FILE GDS_LAYER_MAP

# Settings that name files which every step reads
LEVEL_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES SLOW_LIB_FILES FAST_LIB_FILES TYP_LIB_FILES \
	PLATFORM_TCL

previous_step :=
$(foreach step,$(FLOW_STEPS),$(eval step_before.$(step) := $(previous_step))$(eval previous_step := $(step)))

define newline


endef

# step_hook_settings STEP: its PRE_ and POST_ hooks and its settings above; script_settings SCRIPTS:
# the settings that they read
step_hook_settings = $(if $(step_script.$(1)),$(addsuffix _$(shell echo $(step_script.$(1)) | tr a-z A-Z)_TCL,PRE POST)) \
	$(step_settings.$(1))
script_settings = $(sort $(shell cat $(1) /dev/null | grep -o 'env([A-Z0-9_]*)' | tr -d '()' | sed 's/^env//'))
flow_setting_names = PLATFORM_DIR $(LEVEL_SETTINGS) $(foreach step,$(FLOW_STEPS),$(call step_hook_settings,$(step))) \
	$(call script_settings,$(wildcard $(PROJECT_ROOT)/flow/scripts/*.tcl))

# flow_setting LEVEL NAME: the value of a setting as the flow's make sees it. Every setting that a
# stamp can need is read in one call of the flow's make, the first time one is asked for.
flow_setting = $(strip $(if $(flow_settings_read.$(1)),,$(eval $(subst ;;,$(newline),$(shell MAKEFLAGS= \
	$(call flow_make,$(1)) -s $(addprefix print-,$(flow_setting_names)) 2>/dev/null \
	| sed -n 's/^\([A-Z0-9_]*\): *\(.*\)$$/flow.$(1).\1 := \2;;/p')))$(eval flow_settings_read.$(1) := 1)\
	$(if $(flow.$(1).PLATFORM_DIR),,$(error the flow's make gave no settings for $(1))))$(flow.$(1).$(2)))

# files_only PATHS: those that are files, in the order given; unique WORDS: each word once, in order
files_only = $(shell for path in $(1); do test -f $$path && echo $$path; done)
unique = $(if $(1),$(firstword $(1)) $(call unique,$(filter-out $(firstword $(1)),$(1))))
# sourced SCRIPTS: the scripts with those of the project that they source, and those that these source
sourced_by = $(addprefix $(PROJECT_ROOT)/flow/scripts/,$(shell cat $(1) /dev/null | sed -n 's|.*HACC_SCRIPTS./\([A-Za-z0-9_.]*\).*|\1|p'))
sourced = $(if $(filter-out $(1),$(call sourced_by,$(1))),$(call sourced,$(1) $(filter-out $(1),$(call sourced_by,$(1)))),$(1))

level_files = $(PROJECT_ROOT)/flow/$(1)/config.mk \
	$(addprefix $(call flow_setting,$(1),PLATFORM_DIR)/,config.mk setRC.tcl) \
	$(wildcard $(call flow_setting,$(1),PLATFORM_DIR)/derate.tcl) \
	$(addprefix $(FLOW_HOME)/scripts/,load.tcl util.tcl read_liberty.tcl) \
	$(foreach name,$(LEVEL_SETTINGS),$(call flow_setting,$(1),$(name)))
step_hooks = $(call sourced,$(filter %.tcl,$(call files_only,$(foreach name,$(call step_hook_settings,$(2)),\
	$(call flow_setting,$(1),$(name))))))
step_sources = $(if $(filter 1_synth,$(2)),$(call flow_netlist,$(1)) $(PROJECT_ROOT)/constraints/$(1).func.sdc,\
	$(addprefix $(call flow_results,$(1))/,$(step_loads.$(2))))
# constraint_sources SDC_FILES: the files that the constraints source
constraint_sources = $(call files_only,$(shell cat $(1) /dev/null | sed -n 's/^ *source  *\([^ ;]*\).*/\1/p'))

# step_inputs LEVEL STEP: every file that the step reads. The flow's netlist and constraints are
# copies made by the synth target, so the first step is keyed on their sources, which make -n sees.
step_inputs = $(call unique,$(call step_sources,$(1),$(2)) $(call level_files,$(1)) \
	$(wildcard $(FLOW_HOME)/scripts/$(step_script.$(2)).tcl) \
	$(call files_only,$(foreach name,$(call step_hook_settings,$(2)),$(call flow_setting,$(1),$(name)))) \
	$(call step_hooks,$(1),$(2)) \
	$(call files_only,$(foreach name,$(call script_settings,$(call step_hooks,$(1),$(2))),$(call flow_setting,$(1),$(name)))) \
	$(call constraint_sources,$(filter $(PROJECT_ROOT)/constraints/%.sdc,$(call step_sources,$(1),$(2)) \
	  $(foreach name,$(call script_settings,$(call step_hooks,$(1),$(2))),$(call flow_setting,$(1),$(name))))))

step_stamp = $(call flow_results,$(1))/$(2).sha256
step_sums = echo "$$($(FLOW_PNR) -version) threads $(FLOW_THREADS_$(1))" && \
	for file in $(call step_inputs,$(1),$(2)); do sum=$$(sha256sum < $$file) && echo "$${sum%% *} $$(basename $$file)" || exit 1; done

# step_stale LEVEL STEP: non-empty when the step must be redone. A step found current stays so for
# the rest of the call, since nothing before it is redone.
step_changed = $(shell ( $(call step_sums,$(1),$(2)) ) 2>/dev/null | cmp -s - $(call step_stamp,$(1),$(2)) \
	&& ls $(addprefix $(call flow_results,$(1))/,$(step_writes.$(2))) >/dev/null 2>&1 || echo changed)
step_stale = $(strip $(if $(step_current.$(1).$(2)),,\
	$(if $(or $(if $(step_before.$(2)),$(call step_stale,$(1),$(step_before.$(2)))),$(call step_changed,$(1),$(2))),\
	  stale,$(eval step_current.$(1).$(2) := 1))))

# flow_steps LEVEL STEPS: a recipe line a step, which either redoes the step and writes its stamp or
# says that it is kept. The old stamp goes first, so that a step which fails is never taken as current.
flow_steps = $(foreach step,$(2),$(if $(call step_stale,$(1),$(step)),\
	rm -f $(call step_stamp,$(1),$(step)) && $(call flow_make,$(1)) $(step_run.$(step)) \
	  && ( $(call step_sums,$(1),$(step)) ) > $(call step_stamp,$(1),$(step)),\
	echo "$(1) $(step): inputs unchanged, kept")$(newline))

# NETLIST INTO THE FLOW
# The flow's copies of the netlist and constraints are renewed when they differ from their sources.
$(addsuffix -synth,$(FLOW_LEVELS)): %-synth:
	@test -f $(call flow_netlist,$*) || { echo "no netlist $(call flow_netlist,$*)"; exit 1; }
	mkdir -p $(call flow_results,$*)
	cmp -s $(call flow_netlist,$*) $(call flow_results,$*)/1_2_yosys.v \
	  || cp $(call flow_netlist,$*) $(call flow_results,$*)/1_2_yosys.v
	cmp -s $(PROJECT_ROOT)/constraints/$*.func.sdc $(call flow_results,$*)/1_2_yosys.sdc \
	  || cp $(PROJECT_ROOT)/constraints/$*.func.sdc $(call flow_results,$*)/1_2_yosys.sdc
	$(call flow_steps,$*,1_synth)

# FLOORPLAN
# Floorplan, macros, keep-outs and grid, with the flops swapped for scan flops and the pins placed.
$(addsuffix -floorplan,$(FLOW_LEVELS)): %-floorplan: %-synth
	$(call flow_steps,$*,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn)

# GLOBAL PLACEMENT AND ITS CHECK
# The stage that every landing runs: through global placement and the scan stitch, then the
# constraint, macro and supply check of each mode.
$(addsuffix -gp,$(FLOW_LEVELS)): %-gp: %-floorplan
	$(call flow_steps,$*,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp)
	$(call flow_run,$*,$(PROJECT_ROOT)/flow/scripts/check_stage.tcl) HACC_STAGE_DB=3_3_place_gp.odb

# PLACEMENT
# Through detailed placement, then the DEF that the early sign-off reads.
placed_def = $(BUILD_DIR)/$(1)/placed.def
placed_inputs = $(call flow_results,$(1))/3_place.odb $(PROJECT_ROOT)/flow/scripts/write_placed.tcl
$(addsuffix -place,$(FLOW_LEVELS)): %-place: %-gp
	$(call flow_steps,$*,3_4_place_resized 3_5_place_dp)
	$(if $(or $(call step_stale,$*,3_5_place_dp),\
	    $(call content_changed,$(call placed_def,$*).sha256,$(call placed_inputs,$*),$(call placed_def,$*))),\
	  $(call flow_run,$*,$(PROJECT_ROOT)/flow/scripts/write_placed.tcl) HACC_STAGE_DB=3_place.odb \
	    HACC_DEF=$(call placed_def,$*) && $(call content_stamp,$(call placed_def,$*).sha256,$(call placed_inputs,$*)),\
	  echo "$*-place: placed database unchanged, DEF kept")

# EARLY PARTITION VIEWS
# From the placed partition, with constraints that leave out the port drivers: these name the slow
# library, and the timing model would count the clock driver into every arc. One session a corner, so
# that each view has its own corner's clock-to-output. They stay in the flow's results; the top reads
# the views of the routed partition.
ABSTRACT_RESULTS = $(call flow_results,hacc_partition)
hacc_partition-abstract:
	cp $(ABSTRACT_RESULTS)/3_place.odb $(ABSTRACT_RESULTS)/3_views.odb
	grep -v '^set_driving_cell' $(ABSTRACT_RESULTS)/3_place.sdc > $(ABSTRACT_RESULTS)/3_views.sdc
	$(call flow_make,hacc_partition) ABSTRACT_SOURCE=3_views CORNERS=slow do-generate_abstract
	$(call flow_make,hacc_partition) ABSTRACT_SOURCE=3_views CORNERS=fast do-generate_abstract

# CLOCK TREE, ROUTING AND FINISHING
$(addsuffix -cts,$(FLOW_LEVELS)): %-cts: %-place
	$(call flow_steps,$*,4_1_cts)

$(addsuffix -grt,$(FLOW_LEVELS)): %-grt: %-cts
	$(call flow_steps,$*,5_1_grt)

$(addsuffix -route,$(FLOW_LEVELS)): %-route: %-grt
	$(call flow_steps,$*,5_2_route 5_3_fillcell)

# The final database, its DEF and the merged GDS, with copies where sign-off reads them. A copy is only
# renewed when it differs, so that the top is not laid out again for nothing.
$(addsuffix -final,$(FLOW_LEVELS)): %-final: %-route
	$(call flow_steps,$*,6_1_fill 6_report 6_1_merge)
	mkdir -p $(call level_out,$*)
	cmp -s $(call flow_results,$*)/6_final.def $(call level_out,$*)/final.def \
	  || cp $(call flow_results,$*)/6_final.def $(call level_out,$*)/final.def
	cmp -s $(call flow_results,$*)/6_final.gds $(call level_out,$*)/final.gds \
	  || cp $(call flow_results,$*)/6_final.gds $(call level_out,$*)/final.gds

# PARTITION VIEWS FOR THE TOP
# From the routed partition with each corner's parasitics, and from constraints without the port
# drivers, as above, and without the flow's own hold margin at the SRAMs.
VIEW_CORNERS = fast typ slow
VIEWS_DIR = $(call level_out,hacc_partition)/views

# Parasitics of each corner, one session a corner, extracted as sign-off extracts them. The kit's
# rules are nominal only, and sign-off gives the slow and fast corners 1.12 and 0.88 times their wire
# capacitance through the SPEF's capacitance unit, so each corner's SPEF gets the same unit. OpenROAD
# extracts, from the final DEF, because laypnr's own extraction gave 3% more wire capacitance than
# sign-off's and put the top's hold at the partition inputs further from flat timing (run record
# Partition views by corner). Redone only when the content of the final DEF, the rules or the script
# has changed.
VIEW_EXTRACTOR ?= openroad
VIEW_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEW_CAP_SCALE_slow = 1.12
VIEW_CAP_SCALE_typ = 1
VIEW_CAP_SCALE_fast = 0.88
view_spef = $(ABSTRACT_RESULTS)/6_views_$(1).spef
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(call view_spef,$(corner)))
PARASITICS_STAMP = $(ABSTRACT_RESULTS)/6_views_spef.sha256
PARASITICS_INPUTS = $(ABSTRACT_RESULTS)/6_final.def $(VIEW_RCX_RULES) $(PROJECT_ROOT)/flow/scripts/extract_corner.tcl
hacc_partition-parasitics: hacc_partition-final
	$(if $(call content_changed,$(PARASITICS_STAMP),$(PARASITICS_INPUTS),$(VIEW_SPEFS)),\
	  $(foreach corner,$(VIEW_CORNERS),\
	    $(call flow_run,hacc_partition,$(PROJECT_ROOT)/flow/scripts/extract_corner.tcl) \
	      OPENROAD_EXE=$$(command -v $(VIEW_EXTRACTOR)) RUN_LOG_NAME_STEM=extract_$(corner) \
	      HACC_STAGE_DEF=6_final.def HACC_RCX_RULES=$(VIEW_RCX_RULES) HACC_SPEF=$(call view_spef,$(corner)) && \
	    sed -i '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(VIEW_CAP_SCALE_$(corner)) PF/' $(call view_spef,$(corner)) && \
	    grep -q '^\*C_UNIT $(VIEW_CAP_SCALE_$(corner)) PF$$' $(call view_spef,$(corner)) &&) \
	  $(call content_stamp,$(PARASITICS_STAMP),$(PARASITICS_INPUTS)),\
	  echo "hacc_partition-parasitics: final DEF and rules unchanged, parasitics kept")

# One session a corner, each from that corner's parasitics, and only when the content of the final
# database, the constraints or a corner's parasitics has changed.
VIEWS_STAMP = $(VIEWS_DIR)/inputs.sha256
VIEWS_INPUTS = $(addprefix $(ABSTRACT_RESULTS)/6_final.,odb sdc) $(VIEW_SPEFS)
VIEWS_OUTPUTS = $(VIEWS_DIR)/hacc_partition.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/hacc_partition_$(corner).lib)
hacc_partition-views: hacc_partition-parasitics
	mkdir -p $(VIEWS_DIR)
	$(if $(call content_changed,$(VIEWS_STAMP),$(VIEWS_INPUTS),$(VIEWS_OUTPUTS)),\
	  grep -v -e '^set_driving_cell' -e '^set_clock_uncertainty .*A_CLK' $(ABSTRACT_RESULTS)/6_final.sdc \
	    > $(ABSTRACT_RESULTS)/6_views.sdc && \
	  for corner in $(VIEW_CORNERS); do \
	    test -s $(ABSTRACT_RESULTS)/6_views_$$corner.spef && \
	    cp $(ABSTRACT_RESULTS)/6_final.odb $(ABSTRACT_RESULTS)/6_views_$$corner.odb && \
	    cp $(ABSTRACT_RESULTS)/6_views.sdc $(ABSTRACT_RESULTS)/6_views_$$corner.sdc && \
	    $(call flow_make,hacc_partition) ABSTRACT_SOURCE=6_views_$$corner CORNERS=$$corner do-generate_abstract \
	      && cp $(ABSTRACT_RESULTS)/hacc_partition_$$corner.lib $(VIEWS_DIR)/ || exit 1; \
	  done && \
	  cp $(ABSTRACT_RESULTS)/hacc_partition.lef $(VIEWS_DIR)/ && \
	  $(call content_stamp,$(VIEWS_STAMP),$(VIEWS_INPUTS)),\
	  echo "hacc_partition-views: final database, constraints and parasitics unchanged, views kept")

# The top's first database already reads the partition's views.
hacc-synth: hacc_partition-views

# GDS FOR THE TOP'S MERGE
# The merge reads every file into one layout, and a cell that two files define gets its shapes twice:
# the kit's SRAMs share sub-cells, and the partition's GDS holds the kit's cells. These copies leave
# empty each cell that a file read before them defines; the shared cells' geometry was seen to be
# equal in every file.
KIT_CELL_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
KIT_SRAM_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
FRAME_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
MOTION_SRAM = RM_IHPSG13_1P_64x64_c2_bm_bist
MERGE_DIR = $(call level_out,hacc)/merge
MERGE_SCRIPT = $(PROJECT_ROOT)/scripts/merge_gds.py
MOTION_MERGE_INPUTS = $(MERGE_SCRIPT) $(KIT_SRAM_GDS)/$(MOTION_SRAM).gds $(KIT_CELL_GDS) $(KIT_SRAM_GDS)/$(FRAME_SRAM).gds
PARTITION_MERGE_INPUTS = $(MERGE_SCRIPT) $(call level_out,hacc_partition)/final.gds $(KIT_CELL_GDS) \
	$(KIT_SRAM_GDS)/$(FRAME_SRAM).gds $(KIT_SRAM_GDS)/$(MOTION_SRAM).gds
hacc-merge-gds: hacc_partition-final
	mkdir -p $(MERGE_DIR)
	$(if $(call content_changed,$(MERGE_DIR)/$(MOTION_SRAM).sha256,$(MOTION_MERGE_INPUTS),$(MERGE_DIR)/$(MOTION_SRAM).gds),\
	  python3 $(MERGE_SCRIPT) --gds $(KIT_SRAM_GDS)/$(MOTION_SRAM).gds \
	    --library $(KIT_CELL_GDS) $(KIT_SRAM_GDS)/$(FRAME_SRAM).gds --out $(MERGE_DIR)/$(MOTION_SRAM).gds && \
	  $(call content_stamp,$(MERGE_DIR)/$(MOTION_SRAM).sha256,$(MOTION_MERGE_INPUTS)),\
	  echo "hacc-merge-gds: $(MOTION_SRAM) inputs unchanged, copy kept")
	$(if $(call content_changed,$(MERGE_DIR)/hacc_partition.sha256,$(PARTITION_MERGE_INPUTS),$(MERGE_DIR)/hacc_partition.gds),\
	  python3 $(MERGE_SCRIPT) --gds $(call level_out,hacc_partition)/final.gds \
	    --library $(KIT_CELL_GDS) $(KIT_SRAM_GDS)/$(FRAME_SRAM).gds $(KIT_SRAM_GDS)/$(MOTION_SRAM).gds \
	    --out $(MERGE_DIR)/hacc_partition.gds && \
	  $(call content_stamp,$(MERGE_DIR)/hacc_partition.sha256,$(PARTITION_MERGE_INPUTS)),\
	  echo "hacc-merge-gds: partition GDS and kit inputs unchanged, copy kept")

hacc-final: hacc-merge-gds

# Stamps for a build whose outputs are known to belong to their inputs, such as a delivered build from
# before the stamps: each output that exists gets its stamp, and nothing is redone.
flow-stamps:
	$(foreach level,$(FLOW_LEVELS),$(foreach step,$(FLOW_STEPS),\
	  if ls $(addprefix $(call flow_results,$(level))/,$(step_writes.$(step))) >/dev/null 2>&1; then \
	    ( $(call step_sums,$(level),$(step)) ) > $(call step_stamp,$(level),$(step)); fi$(newline)))
	$(foreach level,$(FLOW_LEVELS),if test -f $(call placed_def,$(level)); then \
	  $(call content_stamp,$(call placed_def,$(level)).sha256,$(call placed_inputs,$(level))); fi;)
	if ls $(VIEW_SPEFS) >/dev/null 2>&1; then $(call content_stamp,$(PARASITICS_STAMP),$(PARASITICS_INPUTS)); fi
	if test -f $(VIEWS_DIR)/hacc_partition.lef && ls $(VIEW_SPEFS) >/dev/null 2>&1; then \
	  $(call content_stamp,$(VIEWS_STAMP),$(VIEWS_INPUTS)); fi
	if test -f $(MERGE_DIR)/$(MOTION_SRAM).gds; then \
	  $(call content_stamp,$(MERGE_DIR)/$(MOTION_SRAM).sha256,$(MOTION_MERGE_INPUTS)); fi
	if test -f $(MERGE_DIR)/hacc_partition.gds; then \
	  $(call content_stamp,$(MERGE_DIR)/hacc_partition.sha256,$(PARTITION_MERGE_INPUTS)); fi

# EARLY SIGN-OFF ON THE PLACED DEF
$(addsuffix -early,$(FLOW_LEVELS)): %-early:
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/$*.toml --early $(BUILD_DIR)/$*/placed.def

# FLOORPLAN AND SCAN CHECK
check-floorplan:
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --build $(BUILD_DIR) --variant $(FLOW_VARIANT)

# The same check on a partition with a turned bank, misplaced pins and no chains must fail, and so must
# the placed partition against a configuration whose die is 10.08 um wider than the frozen outline.
check-floorplan-fails: hacc_partition-place
	! python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --level hacc_partition \
		--def $(PROJECT_ROOT)/tests/cases/floorplan_bad/hacc_partition.def \
		--report $(PROJECT_ROOT)/tests/cases/floorplan_bad/3_5_place_dp.log \
		--config $(PROJECT_ROOT)/flow/hacc_partition/config.mk
	mkdir -p $(BUILD_DIR)/floorplan_bad
	sed 's/^export DIE_AREA = 0 0 983.04 /export DIE_AREA = 0 0 993.12 /' $(PROJECT_ROOT)/flow/hacc_partition/config.mk \
		> $(BUILD_DIR)/floorplan_bad/config.mk
	! grep -q '983.04 1477.98' $(BUILD_DIR)/floorplan_bad/config.mk
	! python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --level hacc_partition \
		--def $(BUILD_DIR)/hacc_partition/placed.def \
		--report $(BUILD_DIR)/hacc_partition/flow/logs/ihp-sg13g2/hacc_partition/$(FLOW_VARIANT)/3_5_place_dp.log \
		--config $(BUILD_DIR)/floorplan_bad/config.mk > $(BUILD_DIR)/floorplan_bad/check.log
	grep 'die area .* is outside the frozen outline' $(BUILD_DIR)/floorplan_bad/check.log

# The stage check on constraints with an unmatched port and missing output delays must fail.
check-stage-fails: hacc_partition-gp
	! $(call flow_run,hacc_partition,$(PROJECT_ROOT)/flow/scripts/check_stage.tcl) \
		HACC_STAGE_DB=3_3_place_gp.odb \
		HACC_MODE_SDC_FILES=$(PROJECT_ROOT)/tests/cases/stage_check_bad/hacc_partition.func.sdc

flow-clean:
	rm -rf $(addprefix $(BUILD_DIR)/,$(addsuffix /flow,$(FLOW_LEVELS)))

# NETLIST OF THE PLACED LEVEL
# The last netlist of the flow, with scan flops and chains, for the equivalence proof.
$(addsuffix -netlist,$(FLOW_LEVELS)): %-netlist: %-place
	$(call flow_run,$*,$(PROJECT_ROOT)/flow/scripts/write_netlist.tcl) HACC_STAGE_DB=3_place.odb \
		HACC_NETLIST=$(BUILD_DIR)/$*/placed.v

# The floorplan and scan check of one level
$(addprefix check-floorplan-,$(FLOW_LEVELS)): check-floorplan-%:
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --level $* --def $(BUILD_DIR)/$*/placed.def \
		--report $(BUILD_DIR)/$*/flow/logs/ihp-sg13g2/$*/$(FLOW_VARIANT)/3_5_place_dp.log \
		--config $(PROJECT_ROOT)/flow/$*/config.mk

.PHONY: $(addsuffix -netlist,$(FLOW_LEVELS)) $(addprefix check-floorplan-,$(FLOW_LEVELS)) tools-present

# The tools that the flow and the checks call
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# TIMING OF A SAVED STAGE
# make hacc-timing STAGE=3_place CORNER=slow: figures and worst paths at one corner into
# build/LEVEL/timing/VARIANT/STAGE_CORNER.log; EXTRACT=1 reads extracted parasitics on a routed stage.
STAGE ?= 3_place
CORNER ?= slow
timing_log = $(BUILD_DIR)/$(1)/timing/$(FLOW_VARIANT)/$(STAGE)_$(CORNER).log
$(addsuffix -timing,$(FLOW_LEVELS)): %-timing:
	mkdir -p $(BUILD_DIR)/$*/timing/$(FLOW_VARIANT)
	$(call flow_run,$*,$(PROJECT_ROOT)/flow/scripts/report_stage.tcl) HACC_STAGE_DB=$(STAGE).odb \
		HACC_CORNER=$(CORNER) $(if $(EXTRACT),HACC_EXTRACT=1) > $(call timing_log,$*) 2>&1
	grep '^STAGE' $(call timing_log,$*)

.PHONY: $(addsuffix -timing,$(FLOW_LEVELS))

# PICTURE OF A ROUTED LEVEL
# OpenROAD draws it from the final DEF, since the router writes no picture (um per pixel below).
PICTURE_RESOLUTION_hacc_partition = 3.0
PICTURE_RESOLUTION_hacc = 8.0
OPENROAD_GUI ?= openroad
$(addsuffix -picture,$(FLOW_LEVELS)): %-picture:
	rm -f $(PROJECT_ROOT)/runs/$*_routed.png
	QT_QPA_PLATFORM=offscreen $(call flow_make,$*) OPENROAD_EXE=$$(command -v $(OPENROAD_GUI)) \
		RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/save_picture.tcl RUN_LOG_NAME_STEM=save_picture run \
		HACC_PICTURE_DEF=$(call level_out,$*)/final.def HACC_PICTURE=$(PROJECT_ROOT)/runs/$*_routed.png \
		HACC_PICTURE_RESOLUTION=$(PICTURE_RESOLUTION_$*)
	test -s $(PROJECT_ROOT)/runs/$*_routed.png

.PHONY: $(addsuffix -picture,$(FLOW_LEVELS))
