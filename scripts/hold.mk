# SPEED GRADE
# Both comparisons time the one layout at the grade that it was laid out at, unless HOLD_GRADE names the other,
# with that grade's constraints, sign-off run and partition views.
HOLD_GRADE ?= $(LAYOUT_GRADE)

# HOLD CELLS BY ENDPOINT CLASS
# Each level's hold buffers and hold endpoints by the class of endpoint, in one session for each corner. The
# final layout is timed on sign-off's extraction of that corner (HOLD_EXTRACTION=flow takes the flow's own),
# an earlier stage (HOLD_STAGE=4_cts, say) on placement estimates. The hold cells' power comes from sign-off's
# table, which describes the final layout only. The combined table takes cells, area and power from
# HOLD_CELL_CORNER and endpoint slack from every corner.
HOLD_DIR          = $(BUILD)/checks/hold
HOLD_STAGE       ?= 6_final
HOLD_LEVELS      ?= $(LEVELS)
HOLD_CORNERS     ?= slow fast
HOLD_CELL_CORNER ?= fast
HOLD_EXTRACTION  ?= signoff
HOLD_THREADS     ?= 4
HOLD_LIBS_slow    = $(SLOW_LIBS)
HOLD_LIBS_fast    = $(FAST_LIBS)
hold_code         = $(if $(filter slow,$(1)),SS,FF)
hold_word         = $(word $(2),$(subst -, ,$(1)))
hold_final        = $(filter 6_final,$(HOLD_STAGE))
hold_margin       = $(or $(HOLD_MARGIN),$(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/$(1)/config.mk))

# The layouts can be rebuilt while a comparison is under way. make hold-inputs copies a level's inputs into
# $(HOLD_DIR)/inputs, and HOLD_INPUTS=$(HOLD_DIR)/inputs reads them there.
HOLD_INPUTS      ?=
hold_source_db    = $(call results,$(1))/$(HOLD_STAGE).odb
hold_source_spef  = $(if $(hold_final),$(if $(filter flow,$(HOLD_EXTRACTION)),$(call results,$(1))/6_final.spef,$(call signoff_dir,$(1),$(HOLD_GRADE))/parasitics/$(call hold_code,$(2)).spef))
hold_source_power = $(if $(hold_final),$(call signoff_dir,$(1),$(HOLD_GRADE))/power/instances.tsv)
# On sign-off's extraction the top reads the partition's views as its sign-off does, else the layout's.
hold_source_view  = $(if $(filter mashhad_pcl,$(1)),$(if $(and $(hold_final),$(filter signoff,$(HOLD_EXTRACTION))),$(SIGNOFF_VIEW_DIR_$(HOLD_GRADE)),$(PARTITION_VIEW_DIR))/trie_partition_$(2).lib)
hold_input        = $(if $(1),$(if $(HOLD_INPUTS),$(HOLD_INPUTS)/$(2)/$(notdir $(1)),$(1)))
hold_db           = $(call hold_input,$(hold_source_db),$(1))
hold_sdc          = $(call hold_input,constraints/$(1).flow.sdc,$(1))
hold_spef         = $(call hold_input,$(hold_source_spef),$(1))
hold_power        = $(or $(call hold_input,$(hold_source_power),$(1)),none)
hold_libs         = $(HOLD_LIBS_$(2)) $(call memory_libs,$(1)) $(call hold_input,$(hold_source_view),views)

hold_name         = $(HOLD_DIR)/$(1)$(if $(hold_final),,_$(HOLD_STAGE))
HOLD_RUNS         = $(foreach level,$(HOLD_LEVELS),$(foreach corner,$(HOLD_CORNERS),$(level)-$(corner)))
HOLD_ALL_RUNS     = $(foreach level,$(LEVELS),$(level)-slow $(level)-fast)
hold_run_name     = $(call hold_name,$(call hold_word,$(1),1)_$(call hold_word,$(1),2))

.PHONY: hold-breakdown hold-inputs $(addprefix hold-breakdown-,$(HOLD_ALL_RUNS))
hold-breakdown: $(addprefix hold-breakdown-,$(HOLD_RUNS))
	@rm -f $(addprefix $(call hold_name,hold_breakdown),.rst .tsv .rst.part .tsv.part)
	@HOLD_TABLES="$(foreach run,$(HOLD_RUNS),$(call hold_run_name,$(run)).tsv)" HOLD_CELL_CORNER=$(HOLD_CELL_CORNER) \
	HOLD_RST=$(call hold_name,hold_breakdown).rst HOLD_COMBINED=$(call hold_name,hold_breakdown).tsv \
	tclsh scripts/hold_table.tcl > $(call hold_name,hold_breakdown).log 2>&1; \
	echo "exit status $$?" >> $(call hold_name,hold_breakdown).log
	@grep -v '^exit status' $(call hold_name,hold_breakdown).log | sed 's/^HOLD BREAKDOWN/combined table: &/'
	@$(call check_verdict,HOLD BREAKDOWN,$(foreach run,$(HOLD_RUNS),$(call hold_run_name,$(run)).log) \
	  $(call hold_name,hold_breakdown).log,HOLD BREAKDOWN PASS)

$(addprefix hold-breakdown-,$(HOLD_ALL_RUNS)): hold-breakdown-%:
	@mkdir -p $(HOLD_DIR)
	@rm -f $(call hold_run_name,$*).txt $(call hold_run_name,$*).tsv
	@PCL_GRADE=$(HOLD_GRADE) HOLD_DB=$(call hold_db,$(call hold_word,$*,1)) \
	HOLD_SPEF="$(call hold_spef,$(call hold_word,$*,1),$(call hold_word,$*,2))" \
	HOLD_SDC=$(call hold_sdc,$(call hold_word,$*,1)) \
	HOLD_LIBS="$(call hold_libs,$(call hold_word,$*,1),$(call hold_word,$*,2))" \
	HOLD_CORNER=$(call hold_word,$*,2) HOLD_MARGIN=$(call hold_margin,$(call hold_word,$*,1)) \
	HOLD_POWER=$(call hold_power,$(call hold_word,$*,1)) \
	HOLD_REPORT=$(call hold_run_name,$*).txt HOLD_TABLE=$(call hold_run_name,$*).tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	$(FLOW_EXE) -exit -no_init -threads $(HOLD_THREADS) scripts/hold_breakdown.tcl \
	  > $(call hold_run_name,$*).log 2>&1; echo "exit status $$?" >> $(call hold_run_name,$*).log
	@grep -hE '^HOLD BREAKDOWN' $(call hold_run_name,$*).log | sed 's/^/$*: /' \
	  || echo "$*: HOLD BREAKDOWN FAIL: no verdict (log in $(call hold_run_name,$*).log)"

# Every input of both corners and both extractions is copied, the constraints too, with their checksums.
hold-inputs:
	@$(foreach level,$(HOLD_LEVELS),mkdir -p $(HOLD_DIR)/inputs/$(level) && \
	  cp -p $(sort $(call hold_source_db,$(level)) constraints/$(level).flow.sdc \
	    $(if $(hold_final),$(call results,$(level))/6_final.spef \
	    $(foreach corner,slow fast,$(call signoff_dir,$(level),$(HOLD_GRADE))/parasitics/$(call hold_code,$(corner)).spef)) \
	    $(call hold_source_power,$(level))) $(HOLD_DIR)/inputs/$(level) && \
	  $(if $(call hold_source_view,$(level),slow),mkdir -p $(HOLD_DIR)/inputs/views && \
	    cp -p $(foreach corner,slow fast,$(call hold_source_view,$(level),$(corner))) $(HOLD_DIR)/inputs/views &&) true;)
	@cd $(HOLD_DIR)/inputs && sha1sum $$(find . -type f ! -name '*.sha1' | sort) > inputs.sha1
	@echo "inputs copied to $(HOLD_DIR)/inputs:"; cat $(HOLD_DIR)/inputs/inputs.sha1

# HOLD SLACK BY STAGE
# Hold slack of every endpoint after global routing on the router's estimate, on the final layout with the
# flow's extraction and on the final layout with sign-off's, in one session for each case and corner. The
# comparison then takes the differences endpoint by endpoint.
MARGIN_DIR      = $(BUILD)/checks/hold_margins
MARGIN_LEVELS  ?= $(LEVELS)
MARGIN_THREADS ?= 4
MARGIN_CASES    = grt final signoff
MARGIN_CORNERS  = fast slow
MARGIN_RUNS     = $(foreach level,$(MARGIN_LEVELS),$(foreach case,$(MARGIN_CASES),$(foreach corner,$(MARGIN_CORNERS),$(level)-$(case)-$(corner))))
margin_word     = $(word $(2),$(subst -, ,$(1)))
margin_db_grt       = $(call results,$(1))/5_1_grt.odb
margin_db_final     = $(call results,$(1))/6_final.odb
margin_db_signoff   = $(call results,$(1))/6_final.odb
margin_spef_final   = $(call results,$(1))/6_final.spef
# Sign-off names its parasitics after the kit's corners.
margin_spef_signoff = $(call signoff_dir,$(1),$(HOLD_GRADE))/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
margin_sdc_grt      = constraints/$(1).flow.sdc
margin_sdc_final    = constraints/$(1).flow.sdc
margin_sdc_signoff  = constraints/$(1).func.sdc
MARGIN_LIBS_slow    = $(SLOW_LIBS)
MARGIN_LIBS_fast    = $(FAST_LIBS)
# The top reads the layout's partition views, and in the sign-off case those of the top's sign-off.
MARGIN_VIEW_mashhad_pcl_slow = $(PARTITION_VIEW_SLOW)
MARGIN_VIEW_mashhad_pcl_fast = $(PARTITION_VIEW_FAST)
MARGIN_VIEW_mashhad_pcl_signoff_slow = $(SIGNOFF_VIEW_DIR_$(HOLD_GRADE))/trie_partition_slow.lib
MARGIN_VIEW_mashhad_pcl_signoff_fast = $(SIGNOFF_VIEW_DIR_$(HOLD_GRADE))/trie_partition_fast.lib
margin_libs = $(MARGIN_LIBS_$(2)) $(call memory_libs,$(1)) $(or $(MARGIN_VIEW_$(1)_$(3)_$(2)),$(MARGIN_VIEW_$(1)_$(2)))

.PHONY: hold-margins $(addprefix hold-margins-,$(MARGIN_RUNS))
hold-margins: $(addprefix hold-margins-,$(MARGIN_RUNS))
	@for level in $(MARGIN_LEVELS); do \
	  MARGIN_STEP=compare MARGIN_LEVEL=$$level MARGIN_DIR=$(MARGIN_DIR) tclsh scripts/hold_margins.tcl \
	    > $(MARGIN_DIR)/$$level.log 2>&1; echo "exit status $$?" >> $(MARGIN_DIR)/$$level.log; \
	  grep -v '^exit status' $(MARGIN_DIR)/$$level.log; \
	done
	@$(call check_verdict,HOLD MARGINS,$(foreach run,$(MARGIN_RUNS) $(MARGIN_LEVELS),$(MARGIN_DIR)/$(run).log),HOLD MARGINS PASS)

$(addprefix hold-margins-,$(MARGIN_RUNS)): hold-margins-%:
	@mkdir -p $(MARGIN_DIR)
	@rm -f $(MARGIN_DIR)/$*.tsv
	@PCL_GRADE=$(HOLD_GRADE) MARGIN_CASE=$(call margin_word,$*,2) MARGIN_CORNER=$(call margin_word,$*,3) \
	MARGIN_DB=$(call margin_db_$(call margin_word,$*,2),$(call margin_word,$*,1)) \
	MARGIN_SPEF="$(call margin_spef_$(call margin_word,$*,2),$(call margin_word,$*,1),$(call margin_word,$*,3))" \
	MARGIN_SDC=$(call margin_sdc_$(call margin_word,$*,2),$(call margin_word,$*,1)) \
	MARGIN_LIBS="$(call margin_libs,$(call margin_word,$*,1),$(call margin_word,$*,3),$(call margin_word,$*,2))" \
	MARGIN_TABLE=$(MARGIN_DIR)/$*.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	$(FLOW_EXE) -exit -no_init -threads $(MARGIN_THREADS) scripts/hold_margins.tcl \
	  > $(MARGIN_DIR)/$*.log 2>&1; echo "exit status $$?" >> $(MARGIN_DIR)/$*.log
	@grep -hE '^(hold margins|HOLD MARGINS)' $(MARGIN_DIR)/$*.log | sed 's/^/$*: /' \
	  || echo "$*: HOLD MARGINS FAIL: no verdict (log in $(MARGIN_DIR)/$*.log)"
