# CLOCK INSERTION
# The clock arrival at each level's registers, split into the segments of its path, at every corner of sign-off
# and on sign-off's parasitics, with the top's partition pins, the clock cells, their wire by layer and their
# power. One session for each level and corner, then the tables of both levels against sign-off's figures.
CLOCK_DIR          ?= $(BUILD)/checks/clock
CLOCK_LEVELS       ?= $(LEVELS)
CLOCK_CORNERS       = SS TT FF
CLOCK_THREADS      ?= 4
CLOCK_TOLERANCE_PS ?= 1.0
# Mean clock insertion of each level's registers at SS, at most (Clock trees)
CLOCK_TARGET_trie_partition ?= 130
CLOCK_TARGET_mashhad_pcl    ?= 255
CLOCK_DB_trie_partition ?= $(call results,trie_partition)/6_final.odb
CLOCK_DB_mashhad_pcl    ?= $(call results,mashhad_pcl)/6_final.odb
CLOCK_FALLBACK_SPEF_trie_partition ?= $(call results,trie_partition)/6_final.spef
CLOCK_FALLBACK_SPEF_mashhad_pcl    ?= $(call results,mashhad_pcl)/6_final.spef
CLOCK_SIGNOFF_trie_partition ?= $(BUILD)/signoff/trie_partition
CLOCK_SIGNOFF_mashhad_pcl    ?= $(BUILD)/signoff/mashhad_pcl
CLOCK_VIEW_DIR     ?= $(SIGNOFF_VIEW_DIR)
CLOCK_LIBS_SS       = $(SLOW_LIBS)
CLOCK_LIBS_TT       = $(TYPICAL_LIBS)
CLOCK_LIBS_FF       = $(FAST_LIBS)
# The partition's view of each corner, as the top's sign-off reads it
CLOCK_VIEW_SS       = slow
CLOCK_VIEW_TT       = typical
CLOCK_VIEW_FF       = fast
CLOCK_RUNS          = $(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(level)-$(corner)))
clock_word          = $(word $(2),$(subst -, ,$(1)))
clock_libs = $(CLOCK_LIBS_$(2)) $(call memory_libs,$(1)) \
	$(foreach box,$(SYNTH_BOXES_$(1)),$(CLOCK_VIEW_DIR)/$(box)_$(CLOCK_VIEW_$(2)).lib)

.PHONY: clock-insertion $(addprefix clock-insertion-,$(CLOCK_RUNS))
clock-insertion: $(addprefix clock-insertion-,$(CLOCK_RUNS))
	@CLOCK_STEP=tables CLOCK_LEVELS="$(CLOCK_LEVELS)" CLOCK_CORNERS="$(CLOCK_CORNERS)" CLOCK_PARTITION=trie_partition \
	CLOCK_TOLERANCE_PS=$(CLOCK_TOLERANCE_PS) CLOCK_DIR=$(CLOCK_DIR) \
	$(foreach level,$(CLOCK_LEVELS),CLOCK_SIGNOFF_$(level)=$(CLOCK_SIGNOFF_$(level)) CLOCK_TARGET_$(level)=$(CLOCK_TARGET_$(level))) \
	tclsh scripts/clock_insertion.tcl > $(CLOCK_DIR)/tables.log 2>&1; echo "exit status $$?" >> $(CLOCK_DIR)/tables.log
	@grep -v '^exit status' $(CLOCK_DIR)/tables.log
	@grep -q '^CLOCK INSERTION' $(CLOCK_DIR)/tables.log || echo "CLOCK INSERTION FAIL: no verdict (log in $(CLOCK_DIR)/tables.log)"
	@grep -q '^CLOCK INSERTION PASS' $(CLOCK_DIR)/tables.log && grep -q '^exit status 0$$' $(CLOCK_DIR)/tables.log

$(addprefix clock-insertion-,$(CLOCK_RUNS)): clock-insertion-%:
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/$*.dict
	@CLOCK_LEVEL=$(call clock_word,$*,1) CLOCK_CORNER=$(call clock_word,$*,2) CLOCK_DB=$(CLOCK_DB_$(call clock_word,$*,1)) \
	CLOCK_SDC=constraints/$(call clock_word,$*,1).func.sdc \
	CLOCK_LIBS="$(call clock_libs,$(call clock_word,$*,1),$(call clock_word,$*,2))" \
	CLOCK_SPEF=$(CLOCK_SIGNOFF_$(call clock_word,$*,1))/parasitics/$(call clock_word,$*,2).spef \
	CLOCK_FALLBACK_SPEF=$(CLOCK_FALLBACK_SPEF_$(call clock_word,$*,1)) \
	CLOCK_PARTITION_MASTER="$(SYNTH_BOXES_$(call clock_word,$*,1))" CLOCK_RESULT=$(CLOCK_DIR)/$*.dict \
	$(FLOW_EXE) -exit -no_init -threads $(CLOCK_THREADS) scripts/clock_insertion.tcl \
	  > $(CLOCK_DIR)/$*.log 2>&1; echo "exit status $$?" >> $(CLOCK_DIR)/$*.log
	@grep -hE '^clock insertion' $(CLOCK_DIR)/$*.log || echo "clock insertion $*: no output (log in $(CLOCK_DIR)/$*.log)"
