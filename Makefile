include tools/tools.mk

LEVELS  := trie_partition mashhad_pcl
BUILD   := build
# Both levels are laid out once, at the 1.25 GHz grade's period, and signed off at both grades (plan, Speed
# grades). A grade is named by its clock in MHz, 1125 or 1250.
GRADES          := 1125 1250
LAYOUT_GRADE    := 1250
CLOCK_PERIOD_PS := 800
THREADS ?= 8

.PHONY: all synth floorplan place route gds layout views ci-flow equivalence floorplan-check early clean-flow pictures
all: layout

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIBS      = $(PLATFORM_DIR)/lib/NLDM
KIT_LEFS      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
CELL_GROUPS   = AO INVBUF OA SEQ SIMPLE
kit_libs      = $(foreach group,$(CELL_GROUPS),$(firstword $(sort $(wildcard $(KIT_LIBS)/asap7sc7p5t_$(group)_$(1)_$(2)_nldm_2*.lib*))))
memory_libs   = $(foreach memory,$(MEMORIES_$(1)),$(KIT_LIBS)/$(memory).lib)
memory_lefs   = $(foreach memory,$(MEMORIES_$(1)),$(PLATFORM_DIR)/lef/$(memory).lef)
MEMORIES_trie_partition = fakeram_256x128 fakeram7_128x64 fakeram7_256x32
MEMORIES_mashhad_pcl    = fakeram7_2048x39 $(MEMORIES_trie_partition)
SLOW_LIBS     = $(call kit_libs,LVT,SS) $(call kit_libs,SLVT,SS) $(call kit_libs,RVT,SS)
FAST_LIBS     = $(call kit_libs,LVT,FF) $(call kit_libs,SLVT,FF) $(call kit_libs,RVT,FF)
TYPICAL_LIBS  = $(call kit_libs,LVT,TT) $(call kit_libs,SLVT,TT) $(call kit_libs,RVT,TT)
TOP_LAYER_trie_partition = M6
TOP_LAYER_mashhad_pcl    = M7

# Cells that neither synthesis nor repair may pick. Scan flops come only from the swap after the floorplan.
KIT_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R
SYNTH_DONT_USE = $(KIT_DONT_USE) SDF* *_ASAP7_75t_SL

# DESIGNS
# Each level's RTL list is the "files" list of its design description.
DESIGN_DIR ?= designs
rtl_files   = $(shell jq -r '.files[]' $(DESIGN_DIR)/$(1).json)

# PARTITION VIEWS FOR THE TOP
results             = $(BUILD)/$(1)/results/asap7/$(1)/base
PARTITION_RESULTS   = $(call results,trie_partition)
PARTITION_VIEW_DIR  = $(BUILD)/trie_partition/views
PARTITION_VIEW_LEF  = $(PARTITION_VIEW_DIR)/trie_partition.lef
PARTITION_VIEW_SLOW = $(PARTITION_VIEW_DIR)/trie_partition_slow.lib
PARTITION_VIEW_FAST = $(PARTITION_VIEW_DIR)/trie_partition_fast.lib
PARTITION_VIEW_TYPICAL = $(PARTITION_VIEW_DIR)/trie_partition_typical.lib
PARTITION_LATENCY   = $(PARTITION_VIEW_DIR)/trie_partition_slow.latency
PARTITION_BUDGET_VIEW = $(PARTITION_VIEW_DIR)/trie_partition_budget.lib
PARTITION_GDS       = $(BUILD)/trie_partition/final.gds

# SETTINGS BY LEVEL
SYNTH_LIBS_trie_partition  = $(call kit_libs,LVT,SS) $(call kit_libs,RVT,SS) $(call memory_libs,trie_partition)
SYNTH_LEFS_trie_partition  = $(KIT_LEFS) $(call memory_lefs,trie_partition)
SYNTH_LIBS_mashhad_pcl     = $(call kit_libs,LVT,SS) $(call kit_libs,RVT,SS) $(call memory_libs,mashhad_pcl) $(PARTITION_VIEW_SLOW)
SYNTH_LEFS_mashhad_pcl     = $(KIT_LEFS) $(call memory_lefs,mashhad_pcl) $(PARTITION_VIEW_LEF)
SYNTH_BOXES_mashhad_pcl    = trie_partition
VIEWS_mashhad_pcl          = $(PARTITION_VIEW_LEF) $(PARTITION_VIEW_SLOW) $(PARTITION_VIEW_FAST) $(PARTITION_LATENCY) \
                             $(PARTITION_BUDGET_VIEW)
FINAL_INPUTS_mashhad_pcl   = $(PARTITION_GDS)
FLOORPLAN_SCRIPTS_trie_partition = $(addprefix flow/scripts/,dont_use.tcl partition_pins.tcl partition_macros.tcl scan_swap.tcl partition_pdn.tcl)
FLOORPLAN_SCRIPTS_mashhad_pcl    = $(addprefix flow/scripts/,dont_use.tcl top_floorplan.tcl scan_swap.tcl top_pdn.tcl)
PLACE_SCRIPTS = $(addprefix flow/scripts/,scan_stitch.tcl spare_cells.tcl place_repair.tcl top_ports.tcl)
CTS_SCRIPTS   = $(FLOW_SETTINGS) $(addprefix flow/scripts/,pre_cts.tcl post_cts.tcl scan_order.tcl hold_repair.tcl memory_clocks.tcl \
                spare_hold.tcl)
ROUTE_SCRIPTS = $(ROUTED_REPAIR_TCL) $(addprefix flow/scripts/,global_route_repair.tcl hold_repair.tcl)
FINISH_SCRIPTS_mashhad_pcl = flow/scripts/top_final.tcl
# The top's own edits of the legal placement, at the end of the placement stage, as its settings name them
PLACE_EDITS_mashhad_pcl = $(subst $$(FLOW_SCRIPTS),flow/scripts,$(shell sed -n 's/^export PLACE_EDITS_TCL *= *//p' flow/mashhad_pcl/config.mk))
$(if $(wildcard $(PLACE_EDITS_mashhad_pcl)),,$(error the top's placement edits script '$(PLACE_EDITS_mashhad_pcl)' is not in the repository))
# The partitions' clock feed is built at the top alone; the partition's flow reads the file but builds nothing.
FEED_SCRIPTS_mashhad_pcl = flow/scripts/partition_clocks.tcl $(FEED_ROUTING_TCL)

# CONTENT STAMPS
# A stage restarts when the content of its inputs in the repository changes, not their dates, since a
# checkout is laid anew with new dates while the build folder is kept. Each stamp holds the inputs' hashes
# and is rewritten only when they differ, so that the stages behind it see the date of the last change.
content = $(BUILD)/content/$(1).sha
define content_rule
$(call content,$(1)): FORCE
	@mkdir -p $$(@D)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
.PHONY: FORCE
FORCE:

# The layout flow of a level runs in build/LEVEL from the netlist of synthesis, which it takes as it is.
# Its own rules follow the dates of the hooks and settings, which the content stamps stand in for.
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
	WORK_HOME=$(BUILD)/$(1) OPENROAD_EXE=$(FLOW_EXE) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST=$(BUILD)/$(1)/synth/$(1).v DONT_USE_CELLS="$(KIT_DONT_USE)" \
	PARTITION_LEF=$(PARTITION_VIEW_LEF) PARTITION_SLOW=$(PARTITION_BUDGET_VIEW) PARTITION_FAST=$(PARTITION_VIEW_FAST) \
	PARTITION_LATENCY=$(PARTITION_LATENCY) CTS_ARGS="$(FLOW_CTS_ARGS_$(1))" FEED_ROUTING_TCL=$(FEED_ROUTING_TCL) \
	PARTITION_GDS=$(PARTITION_GDS) POST_DETAIL_ROUTE_TCL=$(ROUTED_REPAIR_TCL) \
	-o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc \
	$(foreach file,$(wildcard flow/scripts/*.tcl),-o $(file))

define level_rules
$(call content_rule,synth-$(1),$(SYNTH_SCRIPT) constraints/$(1).flow.sdc $(DESIGN_DIR)/$(1).json $(call rtl_files,$(1)))
$(call content_rule,floorplan-$(1),flow/$(1)/config.mk $(FLOORPLAN_SCRIPTS_$(1)))
$(call content_rule,place-$(1),$(PLACE_SCRIPTS) $(PLACE_EDITS_$(1)))
$(call content_rule,cts-$(1),$(CTS_SCRIPTS) $(FEED_SCRIPTS_$(1)))
$(call content_rule,route-$(1),$(ROUTE_SCRIPTS) $(FEED_SCRIPTS_$(1)) $(FINISH_SCRIPTS_$(1)))

# SYNTHESIS OF $(1)
$(BUILD)/$(1)/synth/$(1).v: $(call content,synth-$(1)) $(filter-out %_fast.lib %.latency,$(VIEWS_$(1)))
	mkdir -p $$(@D)
	SYNTH_TOP=$(1) SYNTH_FILES="$(call rtl_files,$(1))" SYNTH_LIBS="$(SYNTH_LIBS_$(1))" SYNTH_LEFS="$(SYNTH_LEFS_$(1))" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$(SYNTH_BOXES_$(1))" SYNTH_SDC=constraints/$(1).flow.sdc \
	SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_NETLIST=$$@ SYNTH_STAGES=$$(@D)/stages SYNTH_REPORTS=$$(@D) \
	SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" SYNTH_THREADS=$(THREADS) \
	$(call synth_cmd,$$(@D)/run.json) > $$(@D)/synth.log 2>&1 || (tail -40 $$(@D)/synth.log; false)
	grep -E "$(SYNTH_SUMMARY)" $$(@D)/synth.log | tail -3

# The flow's first stage takes the netlist and the constraints. A new one restarts the flow there.
$(BUILD)/$(1)/stamps/synth: $(BUILD)/$(1)/synth/$(1).v $(call content,synth-$(1))
	mkdir -p $$(@D) $(call results,$(1))
	cp -p $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp -p constraints/$(1).flow.sdc $(call results,$(1))/1_2_yosys.sdc
	rm -f $(call results,$(1))/1_synth.odb
	touch $$@

# A changed setting or hook restarts the flow at its stage.
$(BUILD)/$(1)/stamps/floorplan: $(call content,floorplan-$(1)) $(VIEWS_$(1))
	mkdir -p $$(@D)
	rm -f $(call results,$(1))/2_*.odb
	touch $$@
$(BUILD)/$(1)/stamps/place: $(call content,place-$(1))
	mkdir -p $$(@D)
	rm -f $(call results,$(1))/3_*.odb
	touch $$@
$(BUILD)/$(1)/stamps/cts: $(call content,cts-$(1))
	mkdir -p $$(@D)
	rm -f $(call results,$(1))/4_*.odb
	touch $$@
$(BUILD)/$(1)/stamps/route: $(call content,route-$(1))
	mkdir -p $$(@D)
	rm -f $(call results,$(1))/5_*.odb $(call results,$(1))/6_*.odb
	touch $$@

FLOW_INPUTS_$(1) = $(addprefix $(BUILD)/$(1)/stamps/,synth floorplan place cts route)

.PHONY: synth-$(1) floorplan-$(1) global-place-$(1) place-$(1) cts-$(1) global-route-$(1) route-$(1) gds-$(1) report-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $$(FLOW_INPUTS_$(1))
	$(call flow_make,$(1)) floorplan
global-place-$(1): $$(FLOW_INPUTS_$(1))
	$(call flow_make,$(1)) 3_3_place_gp
	$(MAKE) --no-print-directory $(BUILD)/$(1)/global_placed.def
place-$(1): $$(FLOW_INPUTS_$(1))
	$(call flow_make,$(1)) place
	$(MAKE) --no-print-directory $(BUILD)/$(1)/placed.def $(BUILD)/$(1)/placed.png
cts-$(1): place-$(1)
	$(call flow_make,$(1)) cts
global-route-$(1): $$(FLOW_INPUTS_$(1))
	$(call flow_make,$(1)) grt
route-$(1): $$(FLOW_INPUTS_$(1))
	$(call flow_make,$(1)) route

# Routed, filled and streamed, with the final DEF, netlist and picture
gds-$(1): $(call results,$(1))/6_final.odb
	$(MAKE) --no-print-directory $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.png
$(call results,$(1))/6_final.odb: $$(FLOW_INPUTS_$(1)) $(FINAL_INPUTS_$(1))
	$(call flow_make,$(1)) finish
$(BUILD)/$(1)/final.def: $(call results,$(1))/6_final.odb
	FLOW_DB=$$< FLOW_DEF=$$@ FLOW_NETLIST=$(BUILD)/$(1)/final.v \
	$(FLOW_EXE) -exit -no_init flow/scripts/write_views.tcl > $(BUILD)/$(1)/write_final.log 2>&1
# The stream writer dates the library and each structure; the copy has no dates, so that a rebuild repeats it.
$(BUILD)/$(1)/final.gds: $(call results,$(1))/6_final.odb
	cp $(call results,$(1))/6_final.gds $$@
	python3 scripts/gds_timestamps.py $$@
# The picture is drawn large, since the viewer leaves out cells of a few pixels, and scaled down for the README.
$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final.def
	PICTURE_DEF=$$< PICTURE=$(BUILD)/$(1)/final_large.png PICTURE_WIDTH=2400 PICTURE_WIRES=$(TOP_LAYER_$(1)) \
	PICTURE_LEFS="$(KIT_LEFS) $(call memory_lefs,$(1)) $(filter %.lef,$(VIEWS_$(1)))" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1
	PICTURE_SOURCE=$(BUILD)/$(1)/final_large.png PICTURE=$$@ PICTURE_WIDTH=800 \
	klayout -zz -r flow/scripts/scale_picture.py >> $(BUILD)/$(1)/picture.log 2>&1

# Timing, size and crowding at placement
report-$(1): $(call results,$(1))/3_place.odb
	FLOW_DB=$$< FLOW_SDC=$(call results,$(1))/3_place.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_SLOW_LIBS="$(SLOW_LIBS) $(call memory_libs,$(1)) $(filter %_slow.lib,$(VIEWS_$(1)))" \
	FLOW_FAST_LIBS="$(FAST_LIBS) $(call memory_libs,$(1)) $(filter %_fast.lib,$(VIEWS_$(1)))" \
	FLOW_CONGESTION=$(BUILD)/$(1)/congestion.rpt MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=$(TOP_LAYER_$(1)) \
	$(FLOW_EXE) -exit -no_init -threads $(THREADS) flow/scripts/stage_report.tcl > $(BUILD)/$(1)/placed_report.txt 2>&1
	grep -E "^size|^wns|^tns|^worst|overflow|Total" $(BUILD)/$(1)/placed_report.txt | head -20

# Layout as DEF and netlist, for sign-off's early check, the floorplan check and equivalence
$(BUILD)/$(1)/placed.def: $(call results,$(1))/3_place.odb
	FLOW_DB=$$< FLOW_DEF=$$@ FLOW_NETLIST=$(BUILD)/$(1)/placed.v \
	$(FLOW_EXE) -exit -no_init flow/scripts/write_views.tcl > $(BUILD)/$(1)/write_views.log 2>&1
# A placement older than a change of its stages' inputs is placed again, so that its views are never stale.
$(call results,$(1))/3_place.odb: $(addprefix $(BUILD)/$(1)/stamps/,synth floorplan place)
	$(call flow_make,$(1)) place
$(BUILD)/$(1)/global_placed.def: $(call results,$(1))/3_3_place_gp.odb
	FLOW_DB=$$< FLOW_DEF=$$@ FLOW_NETLIST=$(BUILD)/$(1)/global_placed.v \
	$(FLOW_EXE) -exit -no_init flow/scripts/write_views.tcl > $(BUILD)/$(1)/write_views.log 2>&1

# Layout picture
$(BUILD)/$(1)/placed.png: $(BUILD)/$(1)/placed.def
	PICTURE_DEF=$$< PICTURE=$$@ PICTURE_WIDTH=2000 PICTURE_WIRES=none \
	PICTURE_LEFS="$(KIT_LEFS) $(call memory_lefs,$(1)) $(filter %.lef,$(VIEWS_$(1)))" \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/scripts/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
gds: $(addprefix gds-,$(LEVELS))
# Both levels to GDS, with every view of the partition that sign-off reads
layout: gds-trie_partition views gds-mashhad_pcl

# PARTITION VIEWS
$(eval $(call content_rule,views,constraints/trie_partition.flow.sdc flow/scripts/partition_views.tcl))
$(eval $(call content_rule,budget-view,signoff/trie_partition_1250.toml scripts/budget_view.py))
# From the routed partition with its extracted wires, one session for each corner, so that each view keeps its
# own clock-to-output. Arguments: targets, corner, libraries, folder, extracted wires, further prerequisites and
# the speed grade, by default the layout's.
# The slow session also writes the abstract and the mean insertion delay.
define view_rule
$(1): $(PARTITION_RESULTS)/6_final.odb $(call content,views) $(6)
	mkdir -p $(4)
	VIEW_CORNER=$(2) VIEW_LIBS="$(3) $(call memory_libs,trie_partition)" VIEW_DB=$$< VIEW_SDC=constraints/trie_partition.flow.sdc \
	VIEW_SPEF=$(5) PCL_GRADE=$(or $(7),$(LAYOUT_GRADE)) \
	VIEW_DIR=$(4) PLATFORM_DIR=$(PLATFORM_DIR) $(FLOW_EXE) -exit -no_init flow/scripts/partition_views.tcl \
	  > $(4)/$(2).log 2>&1 || (tail -20 $(4)/$(2).log; false)
endef
# The layout's views, from the flow's extraction, which the top's layout reads
$(eval $(call view_rule,$(PARTITION_VIEW_SLOW) $(PARTITION_VIEW_LEF) $(PARTITION_LATENCY) &,slow,$(SLOW_LIBS),$(PARTITION_VIEW_DIR),$(PARTITION_RESULTS)/6_final.spef))
$(eval $(call view_rule,$(PARTITION_VIEW_FAST),fast,$(FAST_LIBS),$(PARTITION_VIEW_DIR),$(PARTITION_RESULTS)/6_final.spef))
$(eval $(call view_rule,$(PARTITION_VIEW_TYPICAL),typical,$(TYPICAL_LIBS),$(PARTITION_VIEW_DIR),$(PARTITION_RESULTS)/6_final.spef))
# Sign-off's views of each grade, from the extraction of the partition's sign-off run of that grade, which the
# top's sign-off of the grade reads, so that the top is signed off on the wires that the partition was signed
# off on. They exist only after that run, and only for the layout that it read. On the flow's extraction the
# top's worst setup at a partition input read up to 2.9 ps from what these views give (run h6).
SIGNOFF_VIEW_DIR_1125 = $(BUILD)/trie_partition/signoff_views
SIGNOFF_VIEW_DIR_1250 = $(BUILD)/trie_partition/signoff_views_1250
SIGNOFF_RUN_1125      = trie_partition
SIGNOFF_RUN_1250      = trie_partition_1250
define signoff_view_rules
$$(eval $$(call view_rule,$(SIGNOFF_VIEW_DIR_$(1))/trie_partition_slow.lib $(SIGNOFF_VIEW_DIR_$(1))/trie_partition.lef $(SIGNOFF_VIEW_DIR_$(1))/trie_partition_slow.latency &,slow,$$(SLOW_LIBS),$(SIGNOFF_VIEW_DIR_$(1)),$(BUILD)/signoff/$(SIGNOFF_RUN_$(1))/parasitics/SS.spef,$(BUILD)/signoff/$(SIGNOFF_RUN_$(1))/parasitics/SS.spef | signed-$(SIGNOFF_RUN_$(1)),$(1)))
$$(eval $$(call view_rule,$(SIGNOFF_VIEW_DIR_$(1))/trie_partition_typical.lib,typical,$$(TYPICAL_LIBS),$(SIGNOFF_VIEW_DIR_$(1)),$(BUILD)/signoff/$(SIGNOFF_RUN_$(1))/parasitics/TT.spef,$(BUILD)/signoff/$(SIGNOFF_RUN_$(1))/parasitics/TT.spef | signed-$(SIGNOFF_RUN_$(1)),$(1)))
$$(eval $$(call view_rule,$(SIGNOFF_VIEW_DIR_$(1))/trie_partition_fast.lib,fast,$$(FAST_LIBS),$(SIGNOFF_VIEW_DIR_$(1)),$(BUILD)/signoff/$(SIGNOFF_RUN_$(1))/parasitics/FF.spef,$(BUILD)/signoff/$(SIGNOFF_RUN_$(1))/parasitics/FF.spef | signed-$(SIGNOFF_RUN_$(1)),$(1)))
.PHONY: signoff-views-$(1)
signoff-views-$(1): $(addprefix $(SIGNOFF_VIEW_DIR_$(1))/trie_partition_,slow.lib typical.lib fast.lib)
endef
$(foreach grade,$(GRADES),$(eval $(call signoff_view_rules,$(grade))))
.PHONY: signoff-views
signoff-views: $(addprefix signoff-views-,$(GRADES))
views: $(PARTITION_VIEW_LEF) $(PARTITION_VIEW_SLOW) $(PARTITION_LATENCY) $(PARTITION_VIEW_TYPICAL) $(PARTITION_VIEW_FAST) \
	$(PARTITION_BUDGET_VIEW)

# The top's layout flow reads the slow view with each input's setup time raised to what its budget leaves, so
# that its repair keeps every partition input within budget, not only within the partition's own paths.
# A view equal to the last keeps its date, so that a change elsewhere in the configuration doesn't lay the top
# out again.
$(PARTITION_BUDGET_VIEW): $(PARTITION_VIEW_SLOW) $(PARTITION_LATENCY) $(call content,budget-view)
	python3 scripts/budget_view.py $(PARTITION_VIEW_SLOW) signoff/trie_partition_1250.toml $(PARTITION_LATENCY) \
	  $(CLOCK_PERIOD_PS) $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# CONTINUOUS INTEGRATION
# The partition through global placement, with the flow's own checks, then equivalence of that netlist to the RTL.
ci-flow: global-place-trie_partition
	FLOW_DB=$(PARTITION_RESULTS)/3_3_place_gp.odb FLOW_SDC=constraints/trie_partition.flow.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_SLOW_LIBS="$(SLOW_LIBS) $(call memory_libs,trie_partition)" \
	$(FLOW_EXE) -exit -no_init flow/scripts/flow_checks.tcl > $(BUILD)/trie_partition/flow_checks.log 2>&1 || true
	grep -E "^(FAULT|FLOW CHECKS)" $(BUILD)/trie_partition/flow_checks.log
	grep -q "^FLOW CHECKS PASS" $(BUILD)/trie_partition/flow_checks.log
	$(MAKE) --no-print-directory equivalence

EQ_LEVEL ?= trie_partition
equivalence: $(BUILD)/$(EQ_LEVEL)/global_placed.def
	EQ_TOP=$(EQ_LEVEL) EQ_FILES="$(call rtl_files,$(EQ_LEVEL))" EQ_NETLIST=$(BUILD)/$(EQ_LEVEL)/global_placed.v \
	EQ_LIBS="$(SLOW_LIBS) $(call memory_libs,$(EQ_LEVEL))" EQ_STAGES=$(BUILD)/$(EQ_LEVEL)/synth/stages \
	EQ_DIR=$(BUILD)/$(EQ_LEVEL)/equivalence EQ_REMOVE_PORTS="scan_out" EQ_CONSTANTS="scan_enable: 0" EQ_CLOCKS="clk" \
	EQ_THREADS=$(THREADS) $(EQUIV_CMD)

# FLOORPLAN AND SCAN TARGETS
# The check judges one stage's DEF at every level, the placed one unless FLOORPLAN_STAGE=final, and the top's
# check counts the partition's chains in the partition's DEF of the same stage.
FLOORPLAN_STAGE ?= placed
$(if $(filter placed final,$(FLOORPLAN_STAGE)),,$(error FLOORPLAN_STAGE is '$(FLOORPLAN_STAGE)', not placed or final))
FLOORPLAN_LEVELS = $(sort $(LEVELS) $(if $(filter mashhad_pcl,$(LEVELS)),trie_partition))
floorplan-check: $(foreach level,$(FLOORPLAN_LEVELS),$(BUILD)/$(level)/$(FLOORPLAN_STAGE).def)
	for level in $(LEVELS); do \
	  log=$(BUILD)/$$level/floorplan_check_$(FLOORPLAN_STAGE).log; \
	  CHECK_LEVEL=$$level CHECK_DEF=$(BUILD)/$$level/$(FLOORPLAN_STAGE).def CHECK_CONFIG=flow/$$level/config.mk \
	  CHECK_SYNTH_AREA=$(BUILD)/$$level/synth/synth_cells.txt \
	  CHECK_LEFS="$(KIT_LEFS) $(call memory_lefs,mashhad_pcl) $(wildcard $(PARTITION_VIEW_LEF))" \
	  $(FLOORPLAN_CHECK_CMD) scripts/floorplan_check.tcl > $$log 2>&1; \
	  grep -E "^(FAULT|FLOORPLAN|layout read|scan chain|utilization|spare cells)" $$log; \
	  grep -q "^FLOORPLAN CHECK PASS" $$log || exit 1; \
	done

# SPARE CELLS
# The table of spare groups in the integration notes, from the final DEFs of both levels
SPARE_TABLE = doc/spares/spare_groups.rst
.PHONY: spare-table
spare-table: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.def)
	mkdir -p $(dir $(SPARE_TABLE))
	python3 scripts/spare_table.py $(foreach level,$(LEVELS),--level $(level) $(BUILD)/$(level)/final.def flow/$(level)/config.mk) \
	  $(foreach lef,$(KIT_LEFS),--lef $(lef)) $(SPARE_TABLE)

# SIGN-OFF'S EARLY CHECK
# The top's sign-off reads the partition at the typical corner too.
early: $(foreach level,$(LEVELS),$(BUILD)/$(level)/placed.def) $(PARTITION_VIEW_TYPICAL)
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/placed.def || exit 1; \
	done

clean-flow:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))

# PROJECT CHECKS
include scripts/checks.mk
include tb/bench.mk
include scripts/units.mk
include ci.mk
include scripts/handoff.mk
include scripts/hold.mk
include scripts/clock.mk
include scripts/pictures.mk
include scripts/mutants.mk
