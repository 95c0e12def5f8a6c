# RELEASE 1.2: A METAL-ONLY CHANGE ON RELEASE 1.1'S ROUTED TOP
# These targets make release 1.2's change on release 1.1's routed, filled top. The base now builds the
# RTL that already holds the change, so they are rebuilt from commit 57fc16f. Nothing in all, test or
# signoff reaches them.

# GATE-LEVEL CHANGE
# The ECO script opens the routed, filled top of release 1.1, takes spare cells by name and place and
# connects them; the wiring is still the base's. Its change list (changes.tsv) names every net whose
# pins changed.
ECO_DIR := $(BUILD_DIR)/hacc_eco/eco
ECO_BASE_DB := $(BUILD_DIR)/hacc/flow/results/ihp-sg13g2/hacc/base/6_1_fill.odb
ECO_CHANGE_INPUTS := $(ECO_BASE_DB) $(PROJECT_ROOT)/flow/eco/change.tcl
ECO_CHANGE_OUTPUTS := $(addprefix $(ECO_DIR)/,patched.odb patched.def patched.v changes.tsv)

.PHONY: eco-change

eco-change: hacc-final
	mkdir -p $(ECO_DIR)
	$(if $(call content_changed,$(ECO_DIR)/change.sha256,$(ECO_CHANGE_INPUTS),$(ECO_CHANGE_OUTPUTS)),\
	  rm -f $(ECO_DIR)/change.sha256 && \
	  $(call flow_run,hacc,$(PROJECT_ROOT)/flow/eco/change.tcl) HACC_ECO_BASE=$(ECO_BASE_DB) HACC_ECO_OUT=$(ECO_DIR) && \
	  $(call content_stamp,$(ECO_DIR)/change.sha256,$(ECO_CHANGE_INPUTS)),\
	  echo "eco-change: inputs unchanged, kept")

# ROUTING BY SPLICING
# The plan picks for each changed net a whole route, a stub from its new pins to its old wiring, the
# removal of a branch to a lost pin, or the cut of scan_in[9]. A scratch session from the patched DEF,
# with every other net held as special wiring, routes only those, on Metal2 and Metal3. Their wiring is
# spliced into the patched DEF and rebuilt in the patched database, which becomes the ECO's routed,
# filled database; the check compares it with the base net by net and layer by layer.
ECO_ROUTE_DIR := $(BUILD_DIR)/hacc_eco/route
ECO_LEFS = $(call flow_setting,hacc,TECH_LEF) $(call flow_setting,hacc,SC_LEF) $(call flow_setting,hacc,ADDITIONAL_LEFS)
ECO_LEF_ENV = TECH_LEF="$(call flow_setting,hacc,TECH_LEF)" SC_LEF="$(call flow_setting,hacc,SC_LEF)" \
	ADDITIONAL_LEFS="$(call flow_setting,hacc,ADDITIONAL_LEFS)"
ECO_ROUTE_INPUTS = $(ECO_CHANGE_OUTPUTS) $(addprefix $(PROJECT_ROOT)/flow/eco/,route.tcl final.tcl eco_common.tcl) \
	$(PROJECT_ROOT)/scripts/eco_route.py $(ECO_LEFS)
ECO_ROUTE_OUTPUTS = $(addprefix $(ECO_DIR)/,6_1_fill.odb final.def check.log)

.PHONY: eco-route
eco-route: eco-change
	$(if $(call content_changed,$(ECO_DIR)/route.sha256,$(ECO_ROUTE_INPUTS),$(ECO_ROUTE_OUTPUTS)),\
	  rm -rf $(ECO_DIR)/route.sha256 $(ECO_ROUTE_DIR) $(ECO_ROUTE_OUTPUTS) && mkdir -p $(ECO_ROUTE_DIR) && \
	  python3 scripts/eco_route.py plan --patched $(ECO_DIR)/patched.def --changes $(ECO_DIR)/changes.tsv \
	    --lef $(ECO_LEFS) --out $(ECO_ROUTE_DIR)/plan.tsv --scratch-def $(ECO_ROUTE_DIR)/scratch.def \
	    > $(ECO_ROUTE_DIR)/plan.log && \
	  $(ECO_LEF_ENV) ECO_SCRATCH_DEF=$(ECO_ROUTE_DIR)/scratch.def ECO_PLAN=$(ECO_ROUTE_DIR)/plan.tsv \
	    ECO_SCRATCH=$(ECO_ROUTE_DIR) DETAILED_ROUTE_ARGS="$(ECO_DETAILED_ROUTE_ARGS)" \
	    $(FLOW_PNR) -threads $(FLOW_THREADS_hacc) -exit $(PROJECT_ROOT)/flow/eco/route.tcl > $(ECO_ROUTE_DIR)/route.log && \
	  python3 scripts/eco_route.py splice --patched $(ECO_DIR)/patched.def --routed $(ECO_ROUTE_DIR)/routed.def \
	    --plan $(ECO_ROUTE_DIR)/plan.tsv --out $(ECO_ROUTE_DIR)/spliced.def --wiring $(ECO_ROUTE_DIR)/wiring.tsv \
	    > $(ECO_ROUTE_DIR)/splice.log && \
	  $(ECO_LEF_ENV) ECO_PATCHED_DB=$(ECO_DIR)/patched.odb ECO_WIRING=$(ECO_ROUTE_DIR)/wiring.tsv \
	    ECO_PLAN=$(ECO_ROUTE_DIR)/plan.tsv ECO_DIR=$(ECO_DIR) \
	    $(FLOW_PNR) -threads $(FLOW_THREADS_hacc) -exit $(PROJECT_ROOT)/flow/eco/final.tcl > $(ECO_DIR)/final.log && \
	  python3 scripts/eco_route.py check --base $(BUILD_DIR)/hacc/final.def --patched $(ECO_DIR)/patched.def \
	    --final $(ECO_DIR)/final.def --spliced $(ECO_ROUTE_DIR)/spliced.def --changes $(ECO_DIR)/changes.tsv \
	    --plan $(ECO_ROUTE_DIR)/plan.tsv --lef $(ECO_LEFS) > $(ECO_DIR)/check.log && \
	  $(call content_stamp,$(ECO_DIR)/route.sha256,$(ECO_ROUTE_INPUTS)),\
	  echo "eco-route: inputs unchanged, kept")
	tail -n 12 $(ECO_DIR)/check.log

# FINAL REPORT AND GDS OF THE ECO
# The routed, spliced database goes into a flow variant of its own, whose final report and GDS steps
# write the netlist, DEF, SPEF and merged GDS as for the base; sign-off reads the copies in
# build/hacc_eco.
ECO_RESULTS := $(BUILD_DIR)/hacc/flow/results/ihp-sg13g2/hacc/eco
ECO_BASE_RESULTS := $(BUILD_DIR)/hacc/flow/results/ihp-sg13g2/hacc/base
eco_flow_make = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=eco,$(call flow_make,hacc))
ECO_FINAL_INPUTS = $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(PROJECT_ROOT)/flow/hacc/config.mk \
	$(BUILD_DIR)/hacc/merge/hacc_partition.gds $(BUILD_DIR)/hacc/merge/$(MOTION_SRAM).gds
ECO_FINAL_OUTPUTS = $(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.gds)

.PHONY: eco-final
eco-final: eco-route
	mkdir -p $(ECO_RESULTS) $(BUILD_DIR)/hacc_eco
	cmp -s $(ECO_DIR)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.odb || cp $(ECO_DIR)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.odb
	cmp -s $(ECO_BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc || cp $(ECO_BASE_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(MAKE) --no-print-directory eco-final-steps

.PHONY: eco-final-steps
eco-final-steps:
	$(if $(call content_changed,$(ECO_RESULTS)/6_final.sha256,$(ECO_FINAL_INPUTS),$(ECO_FINAL_OUTPUTS)),\
	  rm -f $(ECO_RESULTS)/6_final.sha256 && $(eco_flow_make) do-6_report do-gds && \
	  $(call content_stamp,$(ECO_RESULTS)/6_final.sha256,$(ECO_FINAL_INPUTS)),\
	  echo "eco-final: inputs unchanged, kept")
	cmp -s $(ECO_RESULTS)/6_final.def $(BUILD_DIR)/hacc_eco/final.def \
	  || cp $(ECO_RESULTS)/6_final.def $(BUILD_DIR)/hacc_eco/final.def
	cmp -s $(ECO_RESULTS)/6_final.gds $(BUILD_DIR)/hacc_eco/final.gds \
	  || cp $(ECO_RESULTS)/6_final.gds $(BUILD_DIR)/hacc_eco/final.gds

# The route's checks on their bad inputs, each made from the good run with one fault
.PHONY: eco-route-fails
eco-route-fails: eco-route
	ROUTER=$(FLOW_PNR) THREADS=4 LEFS="$(ECO_LEFS)" ECO_DIR=$(ECO_DIR) ROUTE_DIR=$(ECO_ROUTE_DIR) \
	  BASE_DEF=$(BUILD_DIR)/hacc/final.def BAD_DIR=$(BUILD_DIR)/hacc_eco/route_bad scripts/eco_route_fails.sh

# TIMING AGAINST RELEASE 1.1
# Worst slacks by mode and corner, rst_n recovery and removal, the paths of the change and scan_in[9]'s
# shift paths and load, from the sign-off runs of both tops. Read against 1.1's top in place of 1.2's,
# it must stop at the change's first register, which 1.1 does not time.
ECO_CHECKS := build/checks/hacc_eco
.PHONY: eco-timing eco-timing-fails
eco-timing:
	mkdir -p $(ECO_CHECKS)
	python3 scripts/eco_timing.py --base build/signoff/hacc --eco build/signoff/hacc_eco --out $(ECO_CHECKS)/eco_timing.txt

eco-timing-fails:
	mkdir -p $(ECO_CHECKS)
	! python3 scripts/eco_timing.py --base build/signoff/hacc --eco build/signoff/hacc --out $(ECO_CHECKS)/eco_timing_bad.txt \
	  > $(ECO_CHECKS)/eco_timing_bad.log 2>&1
	grep 'FAIL eco timing: no timed path to spare_98_sdfrbp_1_0/D' $(ECO_CHECKS)/eco_timing_bad.log

# PICTURE
# The changed nets' wiring (kept and new) by layer around the register file, with the cells they join
.PHONY: eco-picture
eco-picture: eco-route
	python3 scripts/eco_picture.py --wiring $(ECO_ROUTE_DIR)/wiring.tsv --def $(ECO_DIR)/final.def \
	  --changes $(ECO_DIR)/changes.tsv --window 400 1470 980 1740 --out runs/hacc_eco_change.png
