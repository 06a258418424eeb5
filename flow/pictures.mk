# Layout pictures

# Floorplan by unit and the clk_core tree, drawn from the final DEF with
# KLayout's Python module
LAYOUT_IMAGE ?= doc/layout.png
CLOCK_TREE_IMAGE ?= doc/clock_tree.png
IMAGE_LEFS = $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef))

.PHONY: layout-image
layout-image: $(RESULTS)/6_final.def
	python3 flow/floorplan_image.py --def $< $(IMAGE_LEFS) $(LAYOUT_IMAGE)
	python3 flow/clock_tree_image.py --def $< $(IMAGE_LEFS) $(CLOCK_TREE_IMAGE)
