# PROJECT CHECKS
# Each check reruns on every call, prints one PASS or FAIL line and then fails make on FAIL. A missing input
# fails it. Inputs are variables, so that the final netlists and layouts can take the place of the placed ones.
CHECKS_DIR = $(BUILD)/checks
MODEL_FILES = $(sort $(wildcard models/*.sv))

.PHONY: checks four-state scan-shift flat-timing vt-share
checks: four-state scan-shift flat-timing vt-share

# A check passes when every one of its runs printed its pass line and ended with status 0.
check_verdict = failed=""; \
	for log in $(2); do \
	  grep -q '^$(3)' $$log 2>/dev/null && grep -q '^exit status 0$$' $$log || failed="$$failed $$(basename $$log .log)"; \
	done; \
	if [ -z "$$failed" ]; then echo "$(1) PASS"; else echo "$(1) FAIL:$$failed (logs in $(dir $(firstword $(2))))"; false; fi

# CELL MODELS
# The kit models only its RVT cells, so the run-time copy repeats each model for LVT and SLVT. Flop outputs get
# 10 ps, so that a flop behind a gated or buffered clock can't take its neighbour's new value in a zero-delay run.
CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS    = $(CHECKS_DIR)/cells.v
$(CELL_MODELS): $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)
	@mkdir -p $(@D)
	@test -n "$^"
	@for flavour in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e 's/^\(\s*\)buf (Q/\1buf #(0.01) (Q/' $^ $(CELL_MODEL_DIR)/empty.v; \
	done > $@

# FOUR-STATE SIMULATION
# The RTL, then the synthesized netlist of each level: the partition's under the top's RTL, and the top's with
# the partition's netlist in all four instances.
FOUR_STATE_NETLIST_trie_partition ?= $(BUILD)/trie_partition/synth/trie_partition.v
FOUR_STATE_NETLIST_mashhad_pcl    ?= $(BUILD)/mashhad_pcl/synth/mashhad_pcl.v
FOUR_STATE_RUNS = rtl trie_partition mashhad_pcl
four_state_files_rtl            = $(call rtl_files,mashhad_pcl)
four_state_files_trie_partition = $(filter-out %/trie_partition.sv,$(call rtl_files,mashhad_pcl)) $(FOUR_STATE_NETLIST_trie_partition)
four_state_files_mashhad_pcl    = $(FOUR_STATE_NETLIST_mashhad_pcl) $(FOUR_STATE_NETLIST_trie_partition)
four_state_options_trie_partition = $(SIM_NETLIST)
four_state_options_mashhad_pcl    = $(SIM_NETLIST)

.PHONY: $(addprefix four-state-,$(FOUR_STATE_RUNS))
four-state: $(addprefix four-state-,$(FOUR_STATE_RUNS))
	@$(call check_verdict,FOUR-STATE,$(FOUR_STATE_RUNS:%=$(CHECKS_DIR)/four_state/%.log),FOUR-STATE PASS)

$(addprefix four-state-,$(FOUR_STATE_RUNS)): four-state-%: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/four_state
	@printf '%s\n' $(four_state_files_$*) $(MODEL_FILES) scripts/four_state.sv $(CELL_MODELS) > $(CHECKS_DIR)/four_state/$*.f
	@$(call sim_run,$(CHECKS_DIR)/four_state/$*.f,four_state_tb,$(four_state_options_$*)) \
	  > $(CHECKS_DIR)/four_state/$*.log 2>&1; echo "exit status $$?" >> $(CHECKS_DIR)/four_state/$*.log
	@grep -E '^(cycle|four-state:|FOUR-STATE)' $(CHECKS_DIR)/four_state/$*.log | sed 's/^/$*: /' || true

# SCAN SHIFT
# Chains are flushed on the netlist with scan inserted. The top runs with the partition's netlist in all four
# instances, so its chains 0 to 15 pass through the partitions' own chains.
SCAN_NETLIST_trie_partition ?= $(firstword $(wildcard $(BUILD)/trie_partition/final.v) $(BUILD)/trie_partition/placed.v)
SCAN_NETLIST_mashhad_pcl    ?= $(firstword $(wildcard $(BUILD)/mashhad_pcl/final.v) $(BUILD)/mashhad_pcl/placed.v)
SCAN_RUNS = trie_partition mashhad_pcl
scan_files_trie_partition = $(SCAN_NETLIST_trie_partition)
scan_files_mashhad_pcl    = $(SCAN_NETLIST_mashhad_pcl) $(SCAN_NETLIST_trie_partition)
scan_bench_trie_partition = scan_shift_partition
scan_bench_mashhad_pcl    = scan_shift_top
# A spare register is used when its D is off its group's tie. A used one counts as a chain flop, and the unused
# ones count apart. The top counts the partition's netlist once for each of its instances.
scan_counted_trie_partition = $(SCAN_NETLIST_trie_partition)
scan_counted_mashhad_pcl    = $(SCAN_NETLIST_mashhad_pcl) --block-netlist $(SCAN_NETLIST_trie_partition)
# No chain may hold more than this share above the mean of its level's chains, in percent. The floorplan check
# reads it too.
export SCAN_BALANCE_PERCENT = 5

.PHONY: $(addprefix scan-shift-,$(SCAN_RUNS))
scan-shift: $(addprefix scan-shift-,$(SCAN_RUNS))
	@$(call check_verdict,SCAN-SHIFT,$(SCAN_RUNS:%=$(CHECKS_DIR)/scan_shift/%.log),SCAN-SHIFT PASS)

$(addprefix scan-shift-,$(SCAN_RUNS)): scan-shift-%: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)/scan_shift
	@echo "$*: $(scan_files_$*)"
	@printf '%s\n' $(scan_files_$*) $(MODEL_FILES) scripts/scan_shift.sv $(CELL_MODELS) > $(CHECKS_DIR)/scan_shift/$*.f
	@{ counts=$$(python3 scripts/scan_chains.py --counts $(scan_counted_$*)) && set -- $$counts && \
	  $(call sim_run,$(CHECKS_DIR)/scan_shift/$*.f,$(scan_bench_$*),$(SIM_NETLIST) +flops=$$1 +spares=$$2 +used=$$3 \
	  +balance=$(SCAN_BALANCE_PERCENT)); } \
	  > $(CHECKS_DIR)/scan_shift/$*.log 2>&1; echo "exit status $$?" >> $(CHECKS_DIR)/scan_shift/$*.log
	@grep -E '^(chain|scan-shift:|SCAN-SHIFT|FAULT)' $(CHECKS_DIR)/scan_shift/$*.log | sed 's/^/$*: /' || true

# FLAT TIMING
# One session for each grade, corner and mode, as sign-off times them, with the grade in PCL_GRADE and a folder of
# logs for each grade. Parasitics come from the grade's sign-off extraction and are read only when both levels
# are routed; with either level placed the figures are estimates. The port budgets are those of the partition's
# sign-off configuration of the same grade.
FLAT_GRADES ?= $(GRADES)
FLAT_NETLIST_trie_partition ?= $(firstword $(wildcard $(BUILD)/trie_partition/final.v) $(BUILD)/trie_partition/placed.v)
FLAT_NETLIST_mashhad_pcl    ?= $(firstword $(wildcard $(BUILD)/mashhad_pcl/final.v) $(BUILD)/mashhad_pcl/placed.v)
FLAT_PARASITICS ?= $(if $(filter-out %/final.v,$(FLAT_NETLIST_trie_partition) $(FLAT_NETLIST_mashhad_pcl)),no,yes)
FLAT_SDC_func  ?= constraints/mashhad_pcl.func.sdc
FLAT_SDC_shift ?= constraints/mashhad_pcl.shift.sdc
FLAT_LIBS_slow  = $(SLOW_LIBS) $(call memory_libs,mashhad_pcl)
FLAT_LIBS_fast  = $(FAST_LIBS) $(call memory_libs,mashhad_pcl)
FLAT_THREADS ?= 4
FLAT_SCRIPT ?= scripts/flat_timing.tcl
FLAT_CASES = slow-func slow-shift fast-func fast-shift
FLAT_RUNS     = $(foreach grade,$(FLAT_GRADES),$(addprefix $(grade)-,$(FLAT_CASES)))
FLAT_ALL_RUNS = $(foreach grade,$(GRADES),$(addprefix $(grade)-,$(FLAT_CASES)))
FLAT_ESTIMATE = flat timing: no parasitics, so its figures are estimates and not sign-off's

# The 1.125 GHz grade's sign-off runs keep the level's bare name, and the others add the grade.
grade_run   = $(1)$(if $(filter-out 1125,$(2)),_$(2))
signoff_dir = $(BUILD)/signoff/$(call grade_run,$(1),$(2))

# FLAT_SPEF_DIR_LEVEL_GRADE and FLAT_PARTITION_CONFIG_GRADE stand in for the sign-off run's own. Sign-off names
# its parasitics after the kit's corners.
FLAT_SPEF_slow = SS
FLAT_SPEF_fast = FF
flat_dir    = $(CHECKS_DIR)/flat_timing_$(1)
flat_logs   = $(addprefix $(call flat_dir,$(1))/,$(addsuffix .log,$(FLAT_CASES)))
flat_config = $(or $(FLAT_PARTITION_CONFIG_$(1)),signoff/$(call grade_run,trie_partition,$(1)).toml)
flat_grade  = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))
flat_mode   = $(word 3,$(subst -, ,$(1)))
flat_log    = $(call flat_dir,$(call flat_grade,$(1)))/$(call flat_corner,$(1))-$(call flat_mode,$(1)).log
flat_spef_dir = $(or $(FLAT_SPEF_DIR_$(1)_$(2)),$(call signoff_dir,$(1),$(2))/parasitics)
# Arguments: level and run
flat_spef   = $(if $(filter yes,$(FLAT_PARASITICS)),$(call flat_spef_dir,$(1),$(call flat_grade,$(2)))/$(FLAT_SPEF_$(call flat_corner,$(2))).spef)

.PHONY: $(addprefix flat-timing-,$(GRADES) $(FLAT_ALL_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))
	@$(if $(filter no,$(FLAT_PARASITICS)),echo "$(FLAT_ESTIMATE)")
	@missed=""; \
	$(foreach grade,$(FLAT_GRADES),{ $(call check_verdict,FLAT TIMING $(grade),$(call flat_logs,$(grade)),FLAT TIMING PASS); } \
	  || missed="$$missed $(grade)";) \
	if [ -z "$$missed" ]; then echo "FLAT TIMING PASS at grades $(FLAT_GRADES)"; else echo "FLAT TIMING FAIL at grades$$missed"; false; fi

$(foreach grade,$(GRADES),$(eval flat-timing-$(grade): $(addprefix flat-timing-$(grade)-,$(FLAT_CASES))))
$(addprefix flat-timing-,$(GRADES)):
	@$(if $(filter no,$(FLAT_PARASITICS)),echo "$(FLAT_ESTIMATE)")
	@$(call check_verdict,FLAT TIMING $(@:flat-timing-%=%),$(call flat_logs,$(@:flat-timing-%=%)),FLAT TIMING PASS)

$(addprefix flat-timing-,$(FLAT_ALL_RUNS)): flat-timing-%:
	@mkdir -p $(call flat_dir,$(call flat_grade,$*))
	@PCL_GRADE=$(call flat_grade,$*) FLAT_CORNER=$(call flat_corner,$*) FLAT_MODE=$(call flat_mode,$*) \
	FLAT_SDC=$(FLAT_SDC_$(call flat_mode,$*)) FLAT_LIBS="$(FLAT_LIBS_$(call flat_corner,$*))" \
	FLAT_TOP_NETLIST=$(FLAT_NETLIST_mashhad_pcl) FLAT_PARTITION_NETLIST=$(FLAT_NETLIST_trie_partition) \
	FLAT_PARTITION_CONFIG=$(call flat_config,$(call flat_grade,$*)) FLAT_LIB_DIR=$(call flat_dir,$(call flat_grade,$*))/liberty \
	FLAT_BUDGET_TABLE=$(call flat_dir,$(call flat_grade,$*))/budgets.rst \
	FLAT_TOP_SPEF="$(call flat_spef,mashhad_pcl,$*)" FLAT_PARTITION_SPEF="$(call flat_spef,trie_partition,$*)" \
	$(call flat_timing_run,$(FLAT_SCRIPT),$(FLAT_THREADS)) > $(call flat_log,$*) 2>&1; echo "exit status $$?" >> $(call flat_log,$*)
	@grep -E '^(flat timing|no parasitics|parasitics|worst|boundary|clock|budget [0-9]|FLAT TIMING)' $(call flat_log,$*) || true

# SLVT SHARE
VT_LAYOUT_trie_partition ?= $(firstword $(wildcard $(BUILD)/trie_partition/final.def) $(BUILD)/trie_partition/placed.def)
VT_LAYOUT_mashhad_pcl    ?= $(firstword $(wildcard $(BUILD)/mashhad_pcl/final.def) $(BUILD)/mashhad_pcl/placed.def)

vt-share:
	@mkdir -p $(CHECKS_DIR)
	@tclsh scripts/vt_share.tcl $(VT_LAYOUT_trie_partition) $(VT_LAYOUT_mashhad_pcl) > $(CHECKS_DIR)/vt_share.log 2>&1; \
	status=$$?; cat $(CHECKS_DIR)/vt_share.log; \
	grep -q '^VT SHARE' $(CHECKS_DIR)/vt_share.log || echo "VT SHARE FAIL: no verdict (log in $(CHECKS_DIR)/vt_share.log)"; \
	[ $$status = 0 ] && grep -q '^VT SHARE PASS' $(CHECKS_DIR)/vt_share.log

# SUPPLY FEED POINTS
# The micro-bump plan gives sign-off its feed points on the top's M9 straps; rerun after a change of the grid.
.PHONY: bumps
bumps: $(BUILD)/mashhad_pcl/final.def
	python3 scripts/bump_sources.py $< signoff/mashhad_pcl.bumps.toml
	sed -i 's|from $<|from the top'"'"'s final DEF|' signoff/mashhad_pcl.bumps.toml
