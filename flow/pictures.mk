# Layout pictures

# Floorplan by unit, drawn from the final DEF with KLayout's Python module
LAYOUT_IMAGE ?= doc/layout.png
IMAGE_LEFS = $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef))

.PHONY: layout-image
layout-image: $(RESULTS)/6_final.def
	python3 flow/floorplan_image.py --def $< $(IMAGE_LEFS) $(LAYOUT_IMAGE)
