# HAND-OFF VIEWS
# Each level's set is built from its final routed database and sign-off's extraction, in build/handoff/LEVEL.
# The layouts are named by their full path, which no rule of the flow names, so that the hand-off takes them as
# they stand and never restarts the flow.
HANDOFF_DIR     ?= $(BUILD)/handoff
HANDOFF_LEVELS  ?= $(LEVELS)
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift
HANDOFF_THREADS ?= 4
HANDOFF_BLOCKS_mashhad_pcl = trie_partition

.PHONY: handoff handoff-check
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/MANIFEST.txt)

# A level's layout and sign-off folders; HANDOFF_WORK_LEVEL and HANDOFF_SIGNOFF_LEVEL point a set at another
# layout of the level, such as an engineering change's.
handoff_work    = $(or $(HANDOFF_WORK_$(1)),$(BUILD)/$(1))
handoff_signoff = $(or $(HANDOFF_SIGNOFF_$(1)),$(BUILD)/signoff/$(1))
handoff_db     = $(CURDIR)/$(call handoff_work,$(1))/results/asap7/$(1)/base/6_final.odb
handoff_spef   = $(CURDIR)/$(call handoff_signoff,$(1))/parasitics/$(2).spef
handoff_report = $(CURDIR)/$(call handoff_signoff,$(1))/report.json
corner_libs_SS = $(SLOW_LIBS)
corner_libs_TT = $(TYPICAL_LIBS)
corner_libs_FF = $(FAST_LIBS)
# Kit cells, memories and the hand-off Liberty of each hardened block inside the level, at one corner
handoff_libs   = $(corner_libs_$(2)) $(call memory_libs,$(1)) \
                 $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_DIR)/$(block)/$(block)_$(2).lib)
handoff_files  = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v .scan.json \
                   $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef \
                     $(foreach mode,$(HANDOFF_MODES),.$(mode).$(corner).sdc)))

# LIBERTY OF ONE LEVEL AT ONE CORNER, WITH THE ABSTRACT AND NETLIST AT SS
define handoff_view_rule
$(HANDOFF_DIR)/$(1)/$(1)_$(2).lib $(if $(filter SS,$(2)),$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v) &: \
    $(call handoff_db,$(1)) $(call handoff_spef,$(1),$(2)) constraints/$(1).flow.sdc flow/scripts/handoff_views.tcl \
    $(filter $(HANDOFF_DIR)/%,$(call handoff_libs,$(1),$(2))) | signed-$(1)
	mkdir -p $$(@D) $(HANDOFF_DIR)/logs/$(1)
	HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(call handoff_libs,$(1),$(2))" HANDOFF_DB=$(call handoff_db,$(1)) \
	HANDOFF_SDC=constraints/$(1).flow.sdc HANDOFF_SPEF=$(call handoff_spef,$(1),$(2)) HANDOFF_DIR=$$(@D) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(FLOW_EXE) -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/handoff_views.tcl \
	  > $(HANDOFF_DIR)/logs/$(1)/views_$(2).log 2>&1 || (tail -20 $(HANDOFF_DIR)/logs/$(1)/views_$(2).log; false)
	test -s $(HANDOFF_DIR)/$(1)/$(1)_$(2).lib
endef

# The kit's clock gates carry their CLK to GCLK arc under the condition (ENA) + (!ENA * SE). With scan_enable held
# at 1 the timer passes no rising edge through a gate, and the registers behind it go untimed in shift mode. The
# constraints' resolution and the read-back take a run-time copy of the kit's sequential cells without that
# condition, as sign-off's timing does.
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

# The timer's libraries of a level at one corner: the kit's cells with the sequential cells' copies, the memories
# and the hand-off Liberty of each hardened block in the set given.
timer_libs = $(foreach lib,$(corner_libs_$(2)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_KIT)/$(notdir $(lib)),$(lib))) \
             $(call memory_libs,$(1)) $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(3)/$(block)/$(block)_$(2).lib)

# ONE MODE'S CONSTRAINTS AT ONE CORNER
# Each mode's constraints are resolved in OpenROAD from the final DEF, with the libraries of sign-off's timing
# (the sequential cells' copies above), so that the mean-arrival reference register is the one that sign-off's
# timer picks. The layout program took the class memory's clock pin in the partition at SS, with either library
# set, and the partition's read-back then stood 2.3 ps of setup from sign-off's (run h5). Resolved with the kit's own
# sequential cells, the registers behind clock gates drop out of the shift mode's mean.
handoff_lefs = $(KIT_LEFS) $(call memory_lefs,$(1)) $(filter %.lef,$(VIEWS_$(1)))
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc: $(CURDIR)/$(call handoff_work,$(1))/final.def $(call handoff_spef,$(1),$(3)) \
    constraints/$(1).$(2).sdc constraints/$(1).flow.sdc flow/scripts/handoff_sdc.tcl \
    $(filter $(HANDOFF_DIR)/%,$(call timer_libs,$(1),$(3),$(HANDOFF_DIR))) | signed-$(1)
	mkdir -p $$(@D) $(HANDOFF_DIR)/logs/$(1)
	HANDOFF_LIBS="$(call timer_libs,$(1),$(3),$(HANDOFF_DIR))" HANDOFF_SPEF=$(call handoff_spef,$(1),$(3)) \
	HANDOFF_DEF=$(CURDIR)/$(call handoff_work,$(1))/final.def HANDOFF_LEFS="$(call handoff_lefs,$(1))" \
	HANDOFF_MODE_SDC=constraints/$(1).$(2).sdc HANDOFF_OUT=$$@ \
	openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/handoff_sdc.tcl \
	  > $(HANDOFF_DIR)/logs/$(1)/sdc_$(2)_$(3).log 2>&1 || (tail -20 $(HANDOFF_DIR)/logs/$(1)/sdc_$(2)_$(3).log; false)
	test -s $$@
endef

# A set, and sign-off's views of the partition, are built only from the layout that sign-off read, since their
# wires come from sign-off's extraction.
define handoff_signed_rule
.PHONY: signed-$(1)
signed-$(1):
	test ! $(call handoff_db,$(1)) -nt $(call handoff_work,$(1))/final.def || \
	  { echo "$(1): the routed database is newer than its DEF; write the DEF and run sign-off first"; false; }
	test "$$$$(sha256sum $(call handoff_work,$(1))/final.def | cut -d' ' -f1)" = \
	  "$$$$(jq -r '.inputs["$(call handoff_work,$(1))/final.def"]' $(call handoff_report,$(1)))" || \
	  { echo "$(1): the layout differs from the one sign-off read; run sign-off again first"; false; }
endef

define handoff_rules
$(eval $(call handoff_signed_rule,$(1)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_rule,$(1),$(corner))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(1),$(mode),$(corner)))))

# GDS AND WIRES OF $(1)
# The level's final GDS, whose stream dates are cleared
$(HANDOFF_DIR)/$(1)/$(1).gds: $(CURDIR)/$(call handoff_work,$(1))/final.gds | signed-$(1)
	mkdir -p $$(@D)
	cp $$< $$@
$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(call handoff_spef,$(1),%) | signed-$(1)
	mkdir -p $$(@D)
	cp $$< $$@

# SCAN CHAINS OF $(1)
# A hardened block's chains count through its instance, with the lengths of the block's own trace.
$(HANDOFF_DIR)/$(1)/$(1).scan.json: $(HANDOFF_DIR)/$(1)/$(1).v scripts/scan_chains.py \
    $(foreach block,$(HANDOFF_BLOCKS_$(1)),$(HANDOFF_DIR)/$(block)/$(block).scan.json)
	python3 scripts/scan_chains.py $$< $$@ $(foreach block,$(HANDOFF_BLOCKS_$(1)),--block $(HANDOFF_DIR)/$(block)/$(block).scan.json)

# MANIFEST OF $(1)
# Every file with its hash, the commit and any uncommitted change in the tree, and the sign-off report that the
# set answers to.
$(HANDOFF_DIR)/$(1)/MANIFEST.txt: $(call handoff_files,$(1)) | signed-$(1)
	{ echo "# design $(1)"; \
	  echo "# commit $$$$(git rev-parse HEAD)"; \
	  changes=$$$$(git status --porcelain | wc -l); \
	  if [ $$$$changes -eq 0 ]; then echo "# tree clean"; else echo "# tree dirty, $$$$changes changed or new paths:"; \
	    git status --porcelain | sed 's/^/#   /'; fi; \
	  echo "# sign-off report $$$$(sha256sum $(call handoff_report,$(1)) | cut -d' ' -f1) $(call handoff_signoff,$(1))/report.json"; \
	  cd $$(@D) && sha256sum $$(notdir $$^); } > $$@.new
	mv $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# READ-BACK CHECK
# Reads a set back and judges it against itself and sign-off's figures. HANDOFF_SET points it at another set,
# such as a damaged copy.
HANDOFF_SET       ?= $(HANDOFF_DIR)
# Worst slacks may differ from sign-off's by 0.1 ps. The read-back times the same netlist, wires, libraries and
# resolved constraints as sign-off's timing, and the reports give six digits in ns; run h6 read all 24 figures
# equal. In run h5 another reference register moved the partition's by 2.3 ps, and the top's sign-off on the
# layout's partition views moved the top's by up to 3.0 ps.
HANDOFF_TOLERANCE ?= 0.0001
handoff_check_dir  = $(HANDOFF_SET)/check/$(1)
handoff_check_libs = $(call timer_libs,$(1),$(2),$(HANDOFF_SET))

define handoff_check_rules
.PHONY: handoff-check-$(1) $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-read-$(1)-$(mode)-$(corner)))
handoff-check-$(1): $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-read-$(1)-$(mode)-$(corner)))
	@mkdir -p $(call handoff_check_dir,$(1))
	@CHECK_TOP=$(1) CHECK_VIEWS="$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SET)/$(1)/$(1)_$(corner).lib)" \
	sta -no_init -no_splash -exit scripts/handoff_pins.tcl > $(call handoff_check_dir,$(1))/liberty_pins.log 2>&1 || true
	@CHECK_TOP=$(1) CHECK_LEFS="$(firstword $(KIT_LEFS)) $(HANDOFF_SET)/$(1)/$(1).lef" \
	$(FLOW_EXE) -exit -no_init scripts/handoff_lef.tcl > $(call handoff_check_dir,$(1))/lef.log 2>&1 || true
	@CHECK_TOP=$(1) CHECK_GDS=$(HANDOFF_SET)/$(1)/$(1).gds \
	$(PYTHON_EXE) scripts/handoff_gds.py > $(call handoff_check_dir,$(1))/gds.log 2>&1 || true
	@python3 scripts/handoff_check.py --level $(1) --set $(HANDOFF_SET)/$(1) --logs $(call handoff_check_dir,$(1)) \
	  --report $(call handoff_report,$(1)) --tolerance $(HANDOFF_TOLERANCE) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  $(foreach block,$(HANDOFF_BLOCKS_$(1)),--block $(HANDOFF_SET)/$(block)/$(block).scan.json)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-read-$(1)-$(mode)-$(corner))): handoff-read-$(1)-%: \
    $(HANDOFF_KIT_LIBS)
	@mkdir -p $(call handoff_check_dir,$(1))
	@mode=$$(word 1,$$(subst -, ,$$*)); corner=$$(word 2,$$(subst -, ,$$*)); \
	CHECK_TOP=$(1) CHECK_LIBS="$$(call handoff_check_libs,$(1),$$(word 2,$$(subst -, ,$$*)))" \
	CHECK_NETLIST=$(HANDOFF_SET)/$(1)/$(1).v CHECK_SPEF=$(HANDOFF_SET)/$(1)/$(1)_$$$$corner.spef \
	CHECK_SDC=$(HANDOFF_SET)/$(1)/$(1).$$$$mode.$$$$corner.sdc \
	sta -no_init -no_splash -threads 1 -exit scripts/handoff_readback.tcl \
	  > $(call handoff_check_dir,$(1))/readback_$$*.log 2>&1 || true
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_check_rules,$(level))))

handoff-check: $(foreach level,$(HANDOFF_LEVELS),handoff-check-$(level))
