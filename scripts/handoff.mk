# HAND-OFF VIEWS
# One layout of each level serves both speed grades, and each grade gets its own set in build/handoff/GRADE/LEVEL,
# built from the level's final routed database and the extraction of the grade's sign-off run. The layouts are
# named by their full path, which no rule of the flow names, so that the hand-off takes them as they stand and
# never restarts the flow.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_GRADES  ?= $(GRADES)
HANDOFF_LEVELS  ?= $(LEVELS)
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift
HANDOFF_THREADS ?= 4
HANDOFF_BLOCKS_mashhad_pcl = trie_partition

.PHONY: handoff handoff-check $(addprefix handoff-,$(GRADES)) $(addprefix handoff-check-,$(GRADES))
handoff: $(addprefix handoff-,$(HANDOFF_GRADES))
$(foreach grade,$(GRADES),$(eval handoff-$(grade): \
  $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(grade)/$(level)/MANIFEST.txt)))

# LAYOUT, SIGN-OFF RUN AND SET OF A LEVEL AT ONE GRADE
# The 1.125 GHz grade's sign-off runs keep the level's bare name, and the others add the grade.
handoff_run     = $(1)$(if $(filter-out 1125,$(2)),_$(2))
handoff_work    = $(BUILD)/$(1)
handoff_signoff = $(BUILD)/signoff/$(call handoff_run,$(1),$(2))
handoff_db      = $(CURDIR)/$(call handoff_work,$(1))/results/asap7/$(1)/base/6_final.odb
handoff_spef    = $(CURDIR)/$(call handoff_signoff,$(1),$(2))/parasitics/$(3).spef
handoff_report  = $(CURDIR)/$(call handoff_signoff,$(1),$(2))/report.json
handoff_set     = $(HANDOFF_DIR)/$(2)/$(1)
handoff_logs    = $(HANDOFF_DIR)/logs/$(2)/$(1)
corner_libs_SS  = $(SLOW_LIBS)
corner_libs_TT  = $(TYPICAL_LIBS)
corner_libs_FF  = $(FAST_LIBS)
# Kit cells, memories and the same grade's hand-off Liberty of each hardened block inside the level, at one corner
handoff_libs    = $(corner_libs_$(3)) $(call memory_libs,$(1)) \
                  $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(call handoff_set,$(block),$(2))/$(block)_$(3).lib)
handoff_files   = $(addprefix $(call handoff_set,$(1),$(2))/$(1),.gds .lef .v .scan.json \
                    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef \
                      $(foreach mode,$(HANDOFF_MODES),.$(mode).$(corner).sdc)))

# LIBERTY OF ONE LEVEL AT ONE GRADE AND CORNER, WITH THE ABSTRACT AND NETLIST AT SS
# The flow's constraints fall back to the layout's grade when PCL_GRADE is unset, so every session sets it.
define handoff_view_rule
$(call handoff_set,$(1),$(2))/$(1)_$(3).lib $(if $(filter SS,$(3)),$(call handoff_set,$(1),$(2))/$(1).lef $(call handoff_set,$(1),$(2))/$(1).v) &: \
    $(call handoff_db,$(1)) $(call handoff_spef,$(1),$(2),$(3)) constraints/$(1).flow.sdc flow/scripts/handoff_views.tcl \
    $(filter $(HANDOFF_DIR)/%,$(call handoff_libs,$(1),$(2),$(3))) | signed-$(call handoff_run,$(1),$(2))
	mkdir -p $$(@D) $(call handoff_logs,$(1),$(2))
	PCL_GRADE=$(2) HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(3) HANDOFF_LIBS="$(call handoff_libs,$(1),$(2),$(3))" \
	HANDOFF_DB=$(call handoff_db,$(1)) HANDOFF_SDC=constraints/$(1).flow.sdc HANDOFF_SPEF=$(call handoff_spef,$(1),$(2),$(3)) \
	HANDOFF_DIR=$$(@D) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(FLOW_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/handoff_views.tcl \
	  > $(call handoff_logs,$(1),$(2))/views_$(3).log 2>&1 || (tail -20 $(call handoff_logs,$(1),$(2))/views_$(3).log; false)
	test -s $(call handoff_set,$(1),$(2))/$(1)_$(3).lib
endef

# The kit's clock gates carry their CLK to GCLK arc under the condition (ENA) + (!ENA * SE). With scan_enable held
# at 1 the timer passes no rising edge through a gate, and the registers behind it go untimed in shift mode. The
# constraints' resolution and the read-back take a run-time copy of the kit's sequential cells without that
# condition, as sign-off's timing does. Both grades share the copy.
HANDOFF_KIT = $(HANDOFF_DIR)/kit
HANDOFF_GATE_CONDITION = when : "(ENA) + (!ENA \* SE)";
$(HANDOFF_KIT)/%.lib: $(KIT_LIBS)/%.lib
	mkdir -p $(@D)
	sed '/$(HANDOFF_GATE_CONDITION)/d' $< > $@.new
	test $$(grep -c '$(HANDOFF_GATE_CONDITION)' $<) -gt 0
	test $$(grep -c '$(HANDOFF_GATE_CONDITION)' $@.new) -eq 0
	mv $@.new $@
HANDOFF_KIT_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(foreach lib,$(corner_libs_$(corner)),\
                     $(if $(findstring _SEQ_,$(lib)),$(HANDOFF_KIT)/$(notdir $(lib)))))

# The timer's libraries of a level at one grade and corner: the kit's cells with the sequential cells' copies, the
# memories and the grade's hand-off Liberty of each hardened block in the sets under the folder given.
timer_libs = $(foreach lib,$(corner_libs_$(3)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_KIT)/$(notdir $(lib)),$(lib))) \
             $(call memory_libs,$(1)) $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(4)/$(2)/$(block)/$(block)_$(3).lib)

# ONE MODE'S CONSTRAINTS AT ONE GRADE AND CORNER
# Each mode's constraints are resolved in OpenROAD from the final DEF, with the libraries of sign-off's timing
# (the sequential cells' copies above), so that the mean-arrival reference register is the one that sign-off's
# timer picks. The layout program took the class memory's clock pin in the partition at SS, with either library
# set, and the partition's read-back then stood 2.3 ps of setup from sign-off's (run h5). Resolved with the kit's own
# sequential cells, the registers behind clock gates drop out of the shift mode's mean.
handoff_lefs = $(KIT_LEFS) $(call memory_lefs,$(1)) $(filter %.lef,$(VIEWS_$(1)))
define handoff_sdc_rule
$(call handoff_set,$(1),$(2))/$(1).$(3).$(4).sdc: $(CURDIR)/$(call handoff_work,$(1))/final.def $(call handoff_spef,$(1),$(2),$(4)) \
    constraints/$(1).$(3).sdc constraints/$(1).flow.sdc flow/scripts/handoff_sdc.tcl \
    $(filter $(HANDOFF_DIR)/%,$(call timer_libs,$(1),$(2),$(4),$(HANDOFF_DIR))) | signed-$(call handoff_run,$(1),$(2))
	mkdir -p $$(@D) $(call handoff_logs,$(1),$(2))
	PCL_GRADE=$(2) HANDOFF_LIBS="$(call timer_libs,$(1),$(2),$(4),$(HANDOFF_DIR))" HANDOFF_SPEF=$(call handoff_spef,$(1),$(2),$(4)) \
	HANDOFF_DEF=$(CURDIR)/$(call handoff_work,$(1))/final.def HANDOFF_LEFS="$(call handoff_lefs,$(1))" \
	HANDOFF_MODE_SDC=constraints/$(1).$(3).sdc HANDOFF_OUT=$$@ \
	openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/handoff_sdc.tcl \
	  > $(call handoff_logs,$(1),$(2))/sdc_$(3)_$(4).log 2>&1 || (tail -20 $(call handoff_logs,$(1),$(2))/sdc_$(3)_$(4).log; false)
	test -s $$@
endef

# SIGN-OFF GUARD
# A set, and sign-off's views of the partition, are built only from the layout that the grade's sign-off run
# read, since their wires come from that run's extraction. One rule stands for each run, signed-RUN.
define handoff_signed_rule
.PHONY: signed-$(call handoff_run,$(1),$(2))
signed-$(call handoff_run,$(1),$(2)):
	test -s $(call handoff_report,$(1),$(2)) || \
	  { echo "$(call handoff_run,$(1),$(2)): no sign-off report in $(call handoff_signoff,$(1),$(2)); run sign-off first"; false; }
	test ! $(call handoff_db,$(1)) -nt $(call handoff_work,$(1))/final.def || \
	  { echo "$(1): the routed database is newer than its DEF; write the DEF and run sign-off first"; false; }
	test "$$$$(sha256sum $(call handoff_work,$(1))/final.def | cut -d' ' -f1)" = \
	  "$$$$(jq -r '.inputs["$(call handoff_work,$(1))/final.def"]' $(call handoff_report,$(1),$(2)))" || \
	  { echo "$(call handoff_run,$(1),$(2)): the layout differs from the one sign-off read; run sign-off again first"; false; }
endef

define handoff_rules
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_rule,$(1),$(2),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(1),$(2),$(mode),$(corner)))))

# GDS AND WIRES OF $(1) AT $(2)
# The level's final GDS, whose stream dates are cleared
$(call handoff_set,$(1),$(2))/$(1).gds: $(CURDIR)/$(call handoff_work,$(1))/final.gds | signed-$(call handoff_run,$(1),$(2))
	mkdir -p $$(@D)
	cp $$< $$@
$(call handoff_set,$(1),$(2))/$(1)_%.spef: $(call handoff_spef,$(1),$(2),%) | signed-$(call handoff_run,$(1),$(2))
	mkdir -p $$(@D)
	cp $$< $$@

# SCAN CHAINS OF $(1) AT $(2)
# A hardened block's chains count through its instance, with the lengths of the block's own trace.
$(call handoff_set,$(1),$(2))/$(1).scan.json: $(call handoff_set,$(1),$(2))/$(1).v scripts/scan_chains.py \
    $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(call handoff_set,$(block),$(2))/$(block).scan.json)
	python3 scripts/scan_chains.py $$< $$@ $(foreach block,$(HANDOFF_BLOCKS_$(1)),--block $(call handoff_set,$(block),$(2))/$(block).scan.json)

# MANIFEST OF $(1) AT $(2)
# Every file with its hash, the grade, the commit and any uncommitted change in the tree, and the sign-off report
# that the set answers to.
$(call handoff_set,$(1),$(2))/MANIFEST.txt: $(call handoff_files,$(1),$(2)) $(call handoff_report,$(1),$(2)) \
    | signed-$(call handoff_run,$(1),$(2))
	{ echo "# design $(1)"; \
	  echo "# grade $(2)"; \
	  echo "# commit $$$$(git rev-parse HEAD)"; \
	  changes=$$$$(git status --porcelain | wc -l); \
	  if [ $$$$changes -eq 0 ]; then echo "# tree clean"; else echo "# tree dirty, $$$$changes changed or new paths:"; \
	    git status --porcelain | sed 's/^/#   /'; fi; \
	  echo "# sign-off report $$$$(sha256sum $(call handoff_report,$(1),$(2)) | cut -d' ' -f1) $(call handoff_signoff,$(1),$(2))/report.json"; \
	  cd $$(@D) && sha256sum $$(notdir $(call handoff_files,$(1),$(2))); } > $$@.new
	mv $$@.new $$@
endef
$(foreach grade,$(GRADES),$(foreach level,$(LEVELS),$(eval $(call handoff_signed_rule,$(level),$(grade)))))
$(foreach grade,$(GRADES),$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level),$(grade)))))

# READ-BACK CHECK
# Reads each grade's set back and judges it against itself and the figures of the grade's sign-off run.
# HANDOFF_SET points it at another folder of sets, such as a damaged copy, laid out as HANDOFF_DIR is.
HANDOFF_SET       ?= $(HANDOFF_DIR)
# Worst slacks may differ from sign-off's by 0.1 ps. The read-back times the same netlist, wires, libraries and
# resolved constraints as sign-off's timing, and the reports give six digits in ns; run h6 read all 24 figures
# equal. In run h5 another reference register moved the partition's by 2.3 ps, and the top's sign-off on the
# layout's partition views moved the top's by up to 3.0 ps.
HANDOFF_TOLERANCE ?= 0.0001
handoff_check_dir  = $(HANDOFF_SET)/check/$(2)/$(1)
handoff_reads      = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-read-$(2)-$(1)-$(mode)-$(corner)))

define handoff_check_rules
.PHONY: handoff-check-$(2)-$(1) $(call handoff_reads,$(1),$(2))
handoff-check-$(2)-$(1): $(call handoff_reads,$(1),$(2))
	@mkdir -p $(call handoff_check_dir,$(1),$(2))
	@CHECK_TOP=$(1) CHECK_VIEWS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SET)/$(2)/$(1)/$(1)_$(corner).lib)" \
	sta -no_init -no_splash -exit scripts/handoff_pins.tcl > $(call handoff_check_dir,$(1),$(2))/liberty_pins.log 2>&1 || true
	@CHECK_TOP=$(1) CHECK_LEFS="$(firstword $(KIT_LEFS)) $(HANDOFF_SET)/$(2)/$(1)/$(1).lef" \
	$(FLOW_EXE) -exit -no_init scripts/handoff_lef.tcl > $(call handoff_check_dir,$(1),$(2))/lef.log 2>&1 || true
	@CHECK_TOP=$(1) CHECK_GDS=$(HANDOFF_SET)/$(2)/$(1)/$(1).gds \
	$(PYTHON_EXE) scripts/handoff_gds.py > $(call handoff_check_dir,$(1),$(2))/gds.log 2>&1 || true
	@python3 scripts/handoff_check.py --level $(1) --grade $(2) --set $(HANDOFF_SET)/$(2)/$(1) \
	  --logs $(call handoff_check_dir,$(1),$(2)) --report $(call handoff_report,$(1),$(2)) --tolerance $(HANDOFF_TOLERANCE) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  $(foreach block,$(HANDOFF_BLOCKS_$(1)),--block $(HANDOFF_SET)/$(2)/$(block)/$(block).scan.json)

$(call handoff_reads,$(1),$(2)): handoff-read-$(2)-$(1)-%: $(HANDOFF_KIT_LIBS)
	@mkdir -p $(call handoff_check_dir,$(1),$(2))
	@mode=$$(word 1,$$(subst -, ,$$*)); corner=$$(word 2,$$(subst -, ,$$*)); \
	CHECK_TOP=$(1) CHECK_LIBS="$$(call timer_libs,$(1),$(2),$$(word 2,$$(subst -, ,$$*)),$(HANDOFF_SET))" \
	CHECK_NETLIST=$(HANDOFF_SET)/$(2)/$(1)/$(1).v CHECK_SPEF=$(HANDOFF_SET)/$(2)/$(1)/$(1)_$$$$corner.spef \
	CHECK_SDC=$(HANDOFF_SET)/$(2)/$(1)/$(1).$$$$mode.$$$$corner.sdc \
	sta -no_init -no_splash -threads 1 -exit scripts/handoff_readback.tcl \
	  > $(call handoff_check_dir,$(1),$(2))/readback_$$*.log 2>&1 || true
endef
$(foreach grade,$(GRADES),$(foreach level,$(LEVELS),$(eval $(call handoff_check_rules,$(level),$(grade)))))

# Both grades must pass. The closing line is reached only when every judge passed.
$(foreach grade,$(GRADES),$(eval handoff-check-$(grade): \
  $(foreach level,$(HANDOFF_LEVELS),handoff-check-$(grade)-$(level))))
handoff-check: $(addprefix handoff-check-,$(HANDOFF_GRADES))
	@echo "HANDOFF CHECK PASS, grades $(HANDOFF_GRADES), levels $(HANDOFF_LEVELS)"
