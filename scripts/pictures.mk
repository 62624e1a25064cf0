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

# CHANGED TOP
# A window of release 1.4's top around the result register and the result spare group, with the wires of every
# change net and of each net that the change rerouted, found against release 1.3's final DEF. The inset enlarges
# the band from result bits 15:12 to the spare cells.
ECO_PICTURE_DEF   = $(BUILD)/mashhad_pcl_eco/final.def
ECO_PICTURE_START = $(BUILD)/mashhad_pcl/final.def
ECO_PICTURE_MARKS = result bits 15:12=u_join\.res_data\[1[2-5]\]\$$_DFF_P_;overrun flag=u_join\.overrun\$$_SDFF_PP0_

.PHONY: picture-eco
picture-eco: doc/images/mashhad_pcl_eco.png
doc/images/mashhad_pcl_eco.png: FORCE
	@test -f $(ECO_PICTURE_DEF) || (echo "picture-eco: no $(ECO_PICTURE_DEF), run make eco-final first"; false)
	mkdir -p $(@D)
	PICTURE_DEF=$(ECO_PICTURE_DEF) PICTURE_START=$(ECO_PICTURE_START) PICTURE_LEFS="$(call picture_lefs,mashhad_pcl)" \
	PICTURE_FONT=$(PICTURE_FONT) PICTURE_WINDOW="136 1 198 41" PICTURE_INSET="145 6.5 172 10.5" \
	PICTURE_NETS='eco_.*' PICTURE_HIGHLIGHT='$(ECO_PICTURE_MARKS)' PICTURE=$@ PICTURE_WIDTH=800 \
	$(PYTHON_EXE) scripts/layout_picture.py
