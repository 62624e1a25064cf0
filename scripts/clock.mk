# CLOCK INSERTION
# The clock arrival at each level's registers, split into the segments of its path, at every corner of sign-off
# and on sign-off's parasitics, with the top's partition pins, the clock cells, their wire by layer and their
# power. One session for each grade, level and corner, then for each grade the tables of both levels against
# that grade's sign-off figures and targets, in a folder beside CLOCK_DIR named with the grade (clock_1250).
CLOCK_DIR          ?= $(BUILD)/checks/clock
CLOCK_GRADES       ?= $(GRADES)
CLOCK_LEVELS       ?= $(LEVELS)
CLOCK_CORNERS       = SS TT FF
CLOCK_THREADS      ?= 4
CLOCK_TOLERANCE_PS ?= 1.0
# Mean clock insertion of each level's registers at SS, at most, by grade (Clock trees)
CLOCK_TARGET_trie_partition_1125 ?= 130
CLOCK_TARGET_trie_partition_1250 ?= 130
CLOCK_TARGET_mashhad_pcl_1125    ?= 255
CLOCK_TARGET_mashhad_pcl_1250    ?= 255
CLOCK_DB_trie_partition ?= $(call results,trie_partition)/6_final.odb
CLOCK_DB_mashhad_pcl    ?= $(call results,mashhad_pcl)/6_final.odb
CLOCK_FALLBACK_SPEF_trie_partition ?= $(call results,trie_partition)/6_final.spef
CLOCK_FALLBACK_SPEF_mashhad_pcl    ?= $(call results,mashhad_pcl)/6_final.spef
CLOCK_LIBS_SS       = $(SLOW_LIBS)
CLOCK_LIBS_TT       = $(TYPICAL_LIBS)
CLOCK_LIBS_FF       = $(FAST_LIBS)
# The partition's view of each corner, as the top's sign-off of the grade reads it
CLOCK_VIEW_SS       = slow
CLOCK_VIEW_TT       = typical
CLOCK_VIEW_FF       = fast
CLOCK_RUNS          = $(foreach grade,$(CLOCK_GRADES),$(call clock_grade_runs,$(grade)))
CLOCK_ALL_RUNS      = $(foreach grade,$(GRADES),$(call clock_grade_runs,$(grade)))
clock_grade_runs    = $(foreach level,$(CLOCK_LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(1)-$(level)-$(corner)))
clock_dir           = $(CLOCK_DIR)_$(1)
clock_word          = $(word $(2),$(subst -, ,$(1)))
# A run's log and result, without their suffix
clock_file          = $(call clock_dir,$(call clock_word,$(1),1))/$(call clock_word,$(1),2)-$(call clock_word,$(1),3)
# Arguments: grade, level and corner
clock_libs = $(CLOCK_LIBS_$(3)) $(call memory_libs,$(2)) \
	$(foreach box,$(SYNTH_BOXES_$(2)),$(SIGNOFF_VIEW_DIR_$(1))/$(box)_$(CLOCK_VIEW_$(3)).lib)

# Each grade's tables give its verdict, and the target passes when every grade's does.
.PHONY: clock-insertion $(addprefix clock-insertion-,$(GRADES) $(CLOCK_ALL_RUNS))
clock-insertion: $(addprefix clock-insertion-,$(CLOCK_RUNS))
	@missed=""; \
	$(foreach grade,$(CLOCK_GRADES),{ $(call clock_tables,$(grade)); } || missed="$$missed $(grade)";) \
	if [ -z "$$missed" ]; then echo "CLOCK INSERTION PASS at grades $(CLOCK_GRADES)"; \
	else echo "CLOCK INSERTION FAIL at grades$$missed"; false; fi

$(foreach grade,$(GRADES),$(eval clock-insertion-$(grade): $(addprefix clock-insertion-,$(call clock_grade_runs,$(grade)))))
$(addprefix clock-insertion-,$(GRADES)):
	@$(call clock_tables,$(@:clock-insertion-%=%))

define clock_tables
CLOCK_STEP=tables CLOCK_GRADE=$(1) CLOCK_LEVELS="$(CLOCK_LEVELS)" CLOCK_CORNERS="$(CLOCK_CORNERS)" \
CLOCK_PARTITION=trie_partition CLOCK_TOLERANCE_PS=$(CLOCK_TOLERANCE_PS) CLOCK_DIR=$(call clock_dir,$(1)) \
$(foreach level,$(CLOCK_LEVELS),CLOCK_SIGNOFF_$(level)=$(call signoff_dir,$(level),$(1)) \
  CLOCK_TARGET_$(level)=$(CLOCK_TARGET_$(level)_$(1))) \
tclsh scripts/clock_insertion.tcl > $(call clock_dir,$(1))/tables.log 2>&1; echo "exit status $$?" >> $(call clock_dir,$(1))/tables.log; \
grep -v '^exit status' $(call clock_dir,$(1))/tables.log; \
grep -q '^CLOCK INSERTION $(1)' $(call clock_dir,$(1))/tables.log || \
  echo "CLOCK INSERTION $(1) FAIL: no verdict (log in $(call clock_dir,$(1))/tables.log)"; \
grep -q '^CLOCK INSERTION $(1) PASS' $(call clock_dir,$(1))/tables.log && grep -q '^exit status 0$$' $(call clock_dir,$(1))/tables.log
endef

$(addprefix clock-insertion-,$(CLOCK_ALL_RUNS)): clock-insertion-%:
	@mkdir -p $(call clock_dir,$(call clock_word,$*,1))
	@rm -f $(call clock_file,$*).dict
	@PCL_GRADE=$(call clock_word,$*,1) CLOCK_LEVEL=$(call clock_word,$*,2) CLOCK_CORNER=$(call clock_word,$*,3) \
	CLOCK_DB=$(CLOCK_DB_$(call clock_word,$*,2)) CLOCK_SDC=constraints/$(call clock_word,$*,2).func.sdc \
	CLOCK_LIBS="$(call clock_libs,$(call clock_word,$*,1),$(call clock_word,$*,2),$(call clock_word,$*,3))" \
	CLOCK_SPEF=$(call signoff_dir,$(call clock_word,$*,2),$(call clock_word,$*,1))/parasitics/$(call clock_word,$*,3).spef \
	CLOCK_FALLBACK_SPEF=$(CLOCK_FALLBACK_SPEF_$(call clock_word,$*,2)) \
	CLOCK_PARTITION_MASTER="$(SYNTH_BOXES_$(call clock_word,$*,2))" CLOCK_RESULT=$(call clock_file,$*).dict \
	$(FLOW_EXE) -exit -no_init -threads $(CLOCK_THREADS) scripts/clock_insertion.tcl \
	  > $(call clock_file,$*).log 2>&1; echo "exit status $$?" >> $(call clock_file,$*).log
	@grep -hE '^clock insertion' $(call clock_file,$*).log || echo "clock insertion $*: no output (log in $(call clock_file,$*).log)"
