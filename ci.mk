# CONTINUOUS INTEGRATION
# Sign-off's function checks at both levels, the join chain's bench, the partition's flow through global
# placement with its own checks and the equivalence proof, the floorplan check of the placed partition,
# sign-off's early check of each level at both grades, and the padding run of the bench. The top is
# synthesized for its early check with the partition as a black box, since its views come only from the routed
# partition.
CI_DIR       = $(BUILD)/ci
CI_TOP_NETLIST = $(CI_DIR)/mashhad_pcl/mashhad_pcl.v

.PHONY: ci ci-function ci-layout ci-early
ci: ci-function ci-layout ci-early padding
	@echo "CI PASS"

ci-function: join-chain-bench
	signoff run signoff/trie_partition.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/trie_partition
	signoff run signoff/mashhad_pcl.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/mashhad_pcl

ci-layout: ci-flow
	$(MAKE) --no-print-directory place-trie_partition
	$(MAKE) --no-print-directory floorplan-check LEVELS=trie_partition

$(CI_TOP_NETLIST): $(SYNTH_SCRIPT) constraints/mashhad_pcl.flow.sdc $(DESIGN_DIR)/mashhad_pcl.json $(call rtl_files,mashhad_pcl)
	mkdir -p $(@D)
	SYNTH_TOP=mashhad_pcl SYNTH_FILES="$(call rtl_files,mashhad_pcl)" \
	SYNTH_LIBS="$(call kit_libs,LVT,SS) $(call kit_libs,RVT,SS) $(call memory_libs,mashhad_pcl)" \
	SYNTH_LEFS="$(KIT_LEFS) $(call memory_lefs,mashhad_pcl)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES=trie_partition SYNTH_SDC=constraints/mashhad_pcl.flow.sdc SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(@D) SYNTH_TIE_HIGH="TIEHIx1_ASAP7_75t_L H" SYNTH_TIE_LOW="TIELOx1_ASAP7_75t_L L" \
	SYNTH_THREADS=$(THREADS) $(call synth_cmd,$(@D)/run.json) > $(@D)/synth.log 2>&1 || (tail -40 $(@D)/synth.log; false)

# Both grades' configurations, on the same placed partition and synthesized top
ci-early: $(CI_TOP_NETLIST)
	for run in trie_partition trie_partition_1250; do \
	  signoff run signoff/$$run.toml --early $(BUILD)/trie_partition/placed.def --out $(CI_DIR)/early_$$run || exit 1; \
	done
	for run in mashhad_pcl mashhad_pcl_1250; do \
	  signoff run signoff/$$run.toml --early $(CI_TOP_NETLIST) --out $(CI_DIR)/early_$$run || exit 1; \
	done

# SIGN-OFF
# Every level from RTL to GDS, then the sign-off command on each level at both grades, the partition first and
# the top on the partition's views from the partition's run of the same grade, the floorplan check of both final
# layouts, the project's own checks and the clock insertion tables at both grades, and both grades' hand-off sets
# with their read-back. All of them run, the own checks past a failing one too; the target fails if any did. A
# top run that started while the partition's rewrote its folder would read no power for the partitions, so
# every run holds a lock on the sign-off folder and no two run side by side.
# SIGNOFF_ARGS=--record renews the recorded figures after a change that moves them.
SIGNOFF_LOCK = $(BUILD)/signoff/.lock
SIGNOFF_ARGS ?=
signoff_run  = mkdir -p $(BUILD)/signoff && flock $(SIGNOFF_LOCK) signoff run signoff/$(1).toml $(SIGNOFF_ARGS)
PARTITION_RUNS = trie_partition trie_partition_1250
TOP_RUNS       = mashhad_pcl mashhad_pcl_1250

.PHONY: signoff $(addprefix signoff-,$(PARTITION_RUNS) $(TOP_RUNS))
signoff: layout
	status=0; \
	for run in $(PARTITION_RUNS); do $(call signoff_run,$$run) || status=1; done; \
	$(MAKE) --no-print-directory signoff-views || status=1; \
	for run in $(TOP_RUNS); do $(call signoff_run,$$run) || status=1; done; \
	$(MAKE) --no-print-directory floorplan-check FLOORPLAN_STAGE=final || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory clock-insertion || status=1; \
	$(MAKE) --no-print-directory handoff handoff-check || status=1; \
	exit $$status
$(addprefix signoff-,$(PARTITION_RUNS)): signoff-%: gds-trie_partition
	$(call signoff_run,$*)
signoff-mashhad_pcl: layout signoff-trie_partition
	$(MAKE) --no-print-directory signoff-views-1125
	$(call signoff_run,mashhad_pcl)
signoff-mashhad_pcl_1250: layout signoff-trie_partition_1250
	$(MAKE) --no-print-directory signoff-views-1250
	$(call signoff_run,mashhad_pcl_1250)
