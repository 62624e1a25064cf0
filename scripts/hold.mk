# HOLD CELLS BY ENDPOINT CLASS
# Each level's hold buffers, counted by the class of endpoint that they serve, at the fast corner. The final
# layout is timed on its extracted wires, an earlier stage (HOLD_STAGE=4_cts, say) on placement estimates.
# Inputs are variables, so that another layout can take the place of a stage's own.
HOLD_DIR     = $(BUILD)/checks/hold
HOLD_STAGE  ?= 6_final
HOLD_LEVELS ?= $(LEVELS)
HOLD_THREADS ?= 4
HOLD_DB_trie_partition   ?= $(call results,trie_partition)/$(HOLD_STAGE).odb
HOLD_DB_mashhad_pcl      ?= $(call results,mashhad_pcl)/$(HOLD_STAGE).odb
HOLD_SPEF_trie_partition ?= $(if $(filter 6_final,$(HOLD_STAGE)),$(call results,trie_partition)/6_final.spef)
HOLD_SPEF_mashhad_pcl    ?= $(if $(filter 6_final,$(HOLD_STAGE)),$(call results,mashhad_pcl)/6_final.spef)
HOLD_LIBS_trie_partition  = $(FAST_LIBS) $(call memory_libs,trie_partition)
HOLD_LIBS_mashhad_pcl     = $(FAST_LIBS) $(call memory_libs,mashhad_pcl) $(PARTITION_VIEW_FAST)
hold_name = $(HOLD_DIR)/$(1)$(if $(filter-out 6_final,$(HOLD_STAGE)),_$(HOLD_STAGE))

.PHONY: hold-breakdown $(addprefix hold-breakdown-,$(LEVELS))
hold-breakdown: $(addprefix hold-breakdown-,$(HOLD_LEVELS))
	@$(call check_verdict,HOLD BREAKDOWN,$(foreach level,$(HOLD_LEVELS),$(call hold_name,$(level)).log),HOLD BREAKDOWN PASS)

$(addprefix hold-breakdown-,$(LEVELS)): hold-breakdown-%:
	@mkdir -p $(HOLD_DIR)
	@rm -f $(call hold_name,$*).txt
	@HOLD_DB=$(HOLD_DB_$*) HOLD_SPEF="$(HOLD_SPEF_$*)" HOLD_SDC=constraints/$*.flow.sdc HOLD_LIBS="$(HOLD_LIBS_$*)" \
	HOLD_REPORT=$(call hold_name,$*).txt PLATFORM_DIR=$(PLATFORM_DIR) \
	$(FLOW_EXE) -exit -no_init -threads $(HOLD_THREADS) scripts/hold_breakdown.tcl \
	  > $(call hold_name,$*).log 2>&1; echo "exit status $$?" >> $(call hold_name,$*).log
	@grep -hE '^HOLD BREAKDOWN' $(call hold_name,$*).log | sed 's/^/$*: /' \
	  || echo "$*: HOLD BREAKDOWN FAIL: no verdict (log in $(call hold_name,$*).log)"
	@grep -vE '^HOLD BREAKDOWN' $(call hold_name,$*).txt 2>/dev/null || true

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
margin_spef_signoff = $(BUILD)/signoff/$(1)/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
margin_sdc_grt      = constraints/$(1).flow.sdc
margin_sdc_final    = constraints/$(1).flow.sdc
margin_sdc_signoff  = constraints/$(1).func.sdc
MARGIN_LIBS_slow    = $(SLOW_LIBS)
MARGIN_LIBS_fast    = $(FAST_LIBS)
MARGIN_VIEW_mashhad_pcl_slow = $(PARTITION_VIEW_SLOW)
MARGIN_VIEW_mashhad_pcl_fast = $(PARTITION_VIEW_FAST)
margin_libs = $(MARGIN_LIBS_$(2)) $(call memory_libs,$(1)) $(MARGIN_VIEW_$(1)_$(2))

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
	@MARGIN_CASE=$(call margin_word,$*,2) MARGIN_CORNER=$(call margin_word,$*,3) \
	MARGIN_DB=$(call margin_db_$(call margin_word,$*,2),$(call margin_word,$*,1)) \
	MARGIN_SPEF="$(call margin_spef_$(call margin_word,$*,2),$(call margin_word,$*,1),$(call margin_word,$*,3))" \
	MARGIN_SDC=$(call margin_sdc_$(call margin_word,$*,2),$(call margin_word,$*,1)) \
	MARGIN_LIBS="$(call margin_libs,$(call margin_word,$*,1),$(call margin_word,$*,3))" \
	MARGIN_TABLE=$(MARGIN_DIR)/$*.tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	$(FLOW_EXE) -exit -no_init -threads $(MARGIN_THREADS) scripts/hold_margins.tcl \
	  > $(MARGIN_DIR)/$*.log 2>&1; echo "exit status $$?" >> $(MARGIN_DIR)/$*.log
	@grep -hE '^(hold margins|HOLD MARGINS)' $(MARGIN_DIR)/$*.log | sed 's/^/$*: /' \
	  || echo "$*: HOLD MARGINS FAIL: no verdict (log in $(MARGIN_DIR)/$*.log)"
