# layout pictures of the documents, drawn by OpenROAD's viewer without a screen
SPARE_PATTERN ?= spare_*
DOC_IMAGES := doc/images
# the derivative's pictures take its prefix (derivative.mk)
DOC_IMAGE_PREFIX ?=

.PHONY: pictures doc-pictures

pictures: $(addprefix $(FLOW_DIR)/,route.png place_units.png spares.png congestion.png)

# routed block, the supply straps laid over the signal wiring in light grey
$(FLOW_DIR)/picture_routed.sums: flow/picture_routed.tcl flow/settings.tcl $(FLOW_DIR)/final.def FORCE
	$(input_sums)

$(FLOW_DIR)/route.png: $(FLOW_DIR)/picture_routed.sums
	$(call draw_layout,flow/picture_routed.tcl,$(FLOW_DIR)/picture_routed.log)
	@test -s $(FLOW_DIR)/route_signal.png -a -s $(FLOW_DIR)/route_grid.png || { echo "no picture was written"; exit 1; }
	convert $(FLOW_DIR)/route_signal.png -modulate 80 \
	    \( $(FLOW_DIR)/route_grid.png -transparent black -fill white -colorize 100% -channel A -evaluate multiply 0.55 +channel \) \
	    -composite $@

# placed cells coloured by unit
$(FLOW_DIR)/picture_units.sums: flow/picture_units.tcl flow/settings.tcl $(FLOW_DIR)/9_detail_place.def FORCE
	$(input_sums)

$(FLOW_DIR)/place_units.png: $(FLOW_DIR)/picture_units.sums
	$(call draw_layout,flow/picture_units.tcl,$(FLOW_DIR)/picture_units.log)
	@test -s $@ || { echo "no picture was written"; exit 1; }

# routing congestion of the placed design, as the viewer's global router finds it
$(FLOW_DIR)/picture_congestion.sums: flow/picture_congestion.tcl flow/settings.tcl $(FLOW_DIR)/11_global_route.def FORCE
	$(input_sums)

$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/picture_congestion.sums
	$(call draw_layout,flow/picture_congestion.tcl,$(FLOW_DIR)/picture_congestion.log)
	@test -s $@ || { echo "no picture was written"; exit 1; }

# spare cells over dimmed cells; the pattern is kept in a file, so that a new one redraws the picture
$(FLOW_DIR)/spare_pattern.txt: FORCE
	@mkdir -p $(@D)
	@echo '$(SPARE_PATTERN)' | cmp -s - $@ || echo '$(SPARE_PATTERN)' > $@

$(FLOW_DIR)/picture_spares.sums: flow/picture_spares.tcl flow/settings.tcl $(FLOW_DIR)/final.def $(FLOW_DIR)/spare_pattern.txt FORCE
	$(input_sums)

$(FLOW_DIR)/spares.png: $(FLOW_DIR)/picture_spares.sums
	SPARE_PATTERN='$(SPARE_PATTERN)' $(call draw_layout,flow/picture_spares.tcl,$(FLOW_DIR)/picture_spares.log)
	@test -s $(FLOW_DIR)/spares_cells.png -a -s $(FLOW_DIR)/spares_marks.png || { echo "no picture was written"; exit 1; }
	@grep '^highlighted' $(FLOW_DIR)/picture_spares.log
	convert $(FLOW_DIR)/spares_cells.png -modulate 40 \
	    \( $(FLOW_DIR)/spares_marks.png -level 0,40% -morphology Dilate Square:1 -transparent black \) \
	    -composite $@

# copies for the documents, reduced to a small palette
doc-pictures: pictures
	convert $(FLOW_DIR)/route.png -strip -colors 128 $(DOC_IMAGES)/$(DOC_IMAGE_PREFIX)route.png
	convert $(FLOW_DIR)/place_units.png -strip -colors 64 $(DOC_IMAGES)/$(DOC_IMAGE_PREFIX)place_units.png
	convert $(FLOW_DIR)/spares.png -strip -colors 32 $(DOC_IMAGES)/$(DOC_IMAGE_PREFIX)spares.png
	convert $(FLOW_DIR)/congestion.png -strip -resize 50% -colors 64 $(DOC_IMAGES)/$(DOC_IMAGE_PREFIX)congestion.png
