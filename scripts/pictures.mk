# LAYOUT PICTURES
# Each routed level from its final DEF, with its standard cells shaded by unit and its macros outlined. The top
# reads the partition as a block from its abstract and draws the partitions' clock feed over its cells.
PYTHON_EXE   ?= python3
PICTURE_FONT ?= /usr/share/fonts/truetype/dejavu/DejaVuSans.ttf
picture_lefs  = $(KIT_LEFS) $(call memory_lefs,$(1)) $(filter %.lef,$(VIEWS_$(1)))

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),doc/images/$(level).png)

# A picture is redrawn on every call from the layout as it stands, so that it never starts the layout flow. The
# drawing stops on any missing input.
define picture_rule
doc/images/$(1).png: FORCE
	mkdir -p $$(@D)
	PICTURE_DEF=$(or $(PICTURE_LAYOUT_$(1)),$(BUILD)/$(1)/final.def) PICTURE_LEFS="$(call picture_lefs,$(1))" PICTURE_FONT=$(PICTURE_FONT) \
	PICTURE=$$@ PICTURE_WIDTH=800 $(PYTHON_EXE) scripts/layout_picture.py
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rule,$(level))))
