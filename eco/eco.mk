# RELEASE 1.4 ENGINEERING CHANGE
# The RTL and bench stay as release 1.3 holds them. The change's patches apply to a copy of both, from which the
# change is synthesized, simulated and signed off.
ECO_DIR        = $(BUILD)/eco
ECO_SOURCE     = $(ECO_DIR)/source
ECO_PATCHES    = eco/rtl.patch eco/tb.patch
ECO_DESIGN_DIR = designs/eco

$(eval $(call content_rule,eco-source,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv)))

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/applied
$(ECO_SOURCE)/applied: $(call content,eco-source)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
	touch $@

# SYNTHESIS OF THE CHANGED TOP
# The released script, libraries and constraints on the patched copy, for sign-off's equivalence of the changed
# layout. The layout takes none of its cells.
ECO_SYNTH = $(ECO_DIR)/synth/mashhad_pcl.v
eco_rtl_files = $(shell jq -r '.files[]' $(ECO_DESIGN_DIR)/mashhad_pcl.json)

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)
$(eval $(call content_rule,eco-rtl,eco/rtl.patch $(wildcard rtl/*.sv)))
$(ECO_SYNTH): $(call content,eco-rtl) $(call content,synth-mashhad_pcl) $(filter-out %_fast.lib %.latency,$(VIEWS_mashhad_pcl)) \
    | $(ECO_SOURCE)/applied
	mkdir -p $(@D)
	SYNTH_TOP=mashhad_pcl SYNTH_FILES="$(eco_rtl_files)" SYNTH_LIBS="$(SYNTH_LIBS_mashhad_pcl)" \
	SYNTH_LEFS="$(SYNTH_LEFS_mashhad_pcl)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(SYNTH_BOXES_mashhad_pcl)" \
	SYNTH_SDC=constraints/mashhad_pcl.flow.sdc SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_NETLIST=$@ SYNTH_STAGES=$(@D)/stages \
	SYNTH_REPORTS=$(@D) SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_THREADS=$(THREADS) $(call synth_cmd,$(@D)/run.json) > $(@D)/synth.log 2>&1 || (tail -40 $(@D)/synth.log; false)
	grep -E "$(SYNTH_SUMMARY)" $(@D)/synth.log | tail -3

# LAYOUT OF THE CHANGE
# The change works on a copy of release 1.3's routed top in a folder of its own, with the released top's settings
# and views. Its session connects spare cells and routes the nets that it touched; the flow's final report and
# stream then run on the result.
ECO_WORK      = $(BUILD)/mashhad_pcl_eco
ECO_RESULTS   = $(ECO_WORK)/results/asap7/mashhad_pcl/base
ECO_START     = $(call results,mashhad_pcl)/6_final
ECO_STEPS_TCL = $(TOOLS_DIR)eco_steps.tcl
# Highest layer that the change routes on
ECO_TOP_LAYER ?= M4

eco_flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/mashhad_pcl/config.mk \
	WORK_HOME=$(ECO_WORK) OPENROAD_EXE=$(FLOW_EXE) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST=$(BUILD)/mashhad_pcl/synth/mashhad_pcl.v DONT_USE_CELLS="$(KIT_DONT_USE)" \
	PARTITION_LEF=$(PARTITION_VIEW_LEF) PARTITION_SLOW=$(PARTITION_BUDGET_VIEW) PARTITION_FAST=$(PARTITION_VIEW_FAST) \
	PARTITION_LATENCY=$(PARTITION_LATENCY) PARTITION_GDS=$(PARTITION_GDS) \
	ECO_START_DB=6_0_start.odb ECO_START_SDC=6_0_start.sdc ECO_STEPS_TCL=$(ECO_STEPS_TCL) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	-o $(ECO_RESULTS)/1_2_yosys.v -o $(ECO_RESULTS)/1_2_yosys.sdc

$(eval $(call content_rule,eco-layout,eco/eco_layout.tcl $(ECO_STEPS_TCL)))

$(ECO_RESULTS)/6_0_start.odb: $(ECO_START).odb
	mkdir -p $(@D)
	cp $(ECO_START).odb $@
	cp $(ECO_START).sdc $(ECO_RESULTS)/6_0_start.sdc

.PHONY: eco-layout eco-final eco
eco-layout: $(ECO_RESULTS)/6_1_fill.odb
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_start.odb $(call content,eco-layout) $(VIEWS_mashhad_pcl)
	rm -f $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_1_merged.gds
	mkdir -p $(ECO_DIR)
	$(eco_flow_make) run RUN_SCRIPT=eco/eco_layout.tcl RUN_LOG_NAME_STEM=6_0_change > $(ECO_DIR)/layout.log 2>&1 \
	  || (grep -E "^(Error|FAULT)" $(ECO_DIR)/layout.log; tail -30 $(ECO_DIR)/layout.log; false)
	grep -E "^(start|scan|change|timing)" $(ECO_DIR)/layout.log

# Final report, stream and views, as for the released levels
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(PARTITION_GDS)
	$(eco_flow_make) do-6_report do-gds > $(ECO_DIR)/final.log 2>&1 || (tail -30 $(ECO_DIR)/final.log; false)
$(ECO_WORK)/final.def: $(ECO_RESULTS)/6_final.odb
	FLOW_DB=$< FLOW_DEF=$@ FLOW_NETLIST=$(ECO_WORK)/final.v \
	$(FLOW_EXE) -exit -no_init flow/scripts/write_views.tcl > $(ECO_WORK)/write_final.log 2>&1
$(ECO_WORK)/final.gds: $(ECO_RESULTS)/6_final.odb
	cp $(ECO_RESULTS)/6_final.gds $@
	python3 scripts/gds_timestamps.py $@

eco-final: $(ECO_WORK)/final.def $(ECO_WORK)/final.gds
eco: eco-final

# SIGN-OFF OF THE CHANGE
# The sign-off command on the changed top, on the partition's sign-off views, and the project's own checks on
# it: four-state on the changed RTL and netlist, scan shift, flat timing on its extraction, SLVT share and the
# floorplan check of its final layout.
ECO_CHECKS_DIR = $(BUILD)/checks_eco
ECO_CHECK_VARS = CHECKS_DIR=$(ECO_CHECKS_DIR) four_state_files_rtl="$(eco_rtl_files)" \
	four_state_files_trie_partition="$(filter-out %/trie_partition.sv,$(eco_rtl_files)) $(BUILD)/trie_partition/synth/trie_partition.v" \
	FOUR_STATE_NETLIST_mashhad_pcl=$(ECO_SYNTH) SCAN_NETLIST_mashhad_pcl=$(ECO_WORK)/final.v \
	FLAT_NETLIST_mashhad_pcl=$(ECO_WORK)/final.v FLAT_SPEF_DIR_mashhad_pcl=$(BUILD)/signoff/mashhad_pcl_eco/parasitics \
	VT_LAYOUT_mashhad_pcl=$(ECO_WORK)/final.def

.PHONY: signoff-mashhad_pcl_eco eco-checks eco-floorplan-check eco-signoff
signoff-mashhad_pcl_eco: eco-final $(ECO_SYNTH)
	$(MAKE) --no-print-directory signoff-views
	$(call signoff_run,mashhad_pcl_eco)

eco-checks: eco-source $(ECO_SYNTH)
	$(MAKE) --no-print-directory -k checks $(ECO_CHECK_VARS)

eco-floorplan-check: $(ECO_WORK)/final.def $(ECO_SYNTH)
	CHECK_LEVEL=mashhad_pcl CHECK_DEF=$(ECO_WORK)/final.def CHECK_CONFIG=flow/mashhad_pcl/config.mk \
	CHECK_SYNTH_AREA=$(ECO_DIR)/synth/synth_cells.txt \
	CHECK_LEFS="$(KIT_LEFS) $(call memory_lefs,mashhad_pcl) $(wildcard $(PARTITION_VIEW_LEF))" \
	$(FLOORPLAN_CHECK_CMD) scripts/floorplan_check.tcl > $(ECO_WORK)/floorplan_check.log 2>&1; \
	grep -E "^(FAULT|FLOORPLAN|layout read|scan chain|utilization|spare cells)" $(ECO_WORK)/floorplan_check.log; \
	grep -q "^FLOORPLAN CHECK PASS" $(ECO_WORK)/floorplan_check.log

# The change's layout, its sign-off and its own checks; all run, and the target fails if any did
eco-signoff: eco-final
	status=0; \
	$(MAKE) --no-print-directory signoff-mashhad_pcl_eco || status=1; \
	$(MAKE) --no-print-directory eco-floorplan-check || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# SPARE CELLS OF THE CHANGED TOP
SPARE_TABLE_ECO = doc/spares/spare_groups_eco.rst
.PHONY: spare-table-eco
spare-table-eco: $(ECO_WORK)/final.def
	python3 scripts/spare_table.py --level mashhad_pcl $(ECO_WORK)/final.def flow/mashhad_pcl/config.mk \
	  $(foreach lef,$(KIT_LEFS),--lef $(lef)) --target spare-table-eco $(SPARE_TABLE_ECO)

# HAND-OFF OF THE CHANGED TOP
# Both levels' sets in a folder of their own, the top's from the change's layout and sign-off run
ECO_HANDOFF_VARS = HANDOFF_DIR=$(BUILD)/handoff_eco HANDOFF_WORK_mashhad_pcl=$(ECO_WORK) \
	HANDOFF_SIGNOFF_mashhad_pcl=$(BUILD)/signoff/mashhad_pcl_eco

.PHONY: eco-handoff eco-handoff-check
eco-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)
eco-handoff-check:
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF_VARS)

# CLOCK INSERTION OF THE CHANGED TOP
# The changed top's own registers, spare registers in use included, on its sign-off extraction
.PHONY: eco-clock-insertion
eco-clock-insertion: $(ECO_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory clock-insertion CLOCK_LEVELS=mashhad_pcl CLOCK_DIR=$(ECO_CHECKS_DIR)/clock \
	  CLOCK_DB_mashhad_pcl=$(ECO_RESULTS)/6_final.odb CLOCK_FALLBACK_SPEF_mashhad_pcl=$(ECO_RESULTS)/6_final.spef \
	  CLOCK_SIGNOFF_mashhad_pcl=$(BUILD)/signoff/mashhad_pcl_eco
