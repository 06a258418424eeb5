# Layout pictures

# Picture of the final layout
LAYOUT_IMAGE ?= doc/layout.png
.PHONY: layout-image
layout-image:
	IMAGE_LEFS="$(FLOORPLAN_LEFS)" IMAGE_DEF=$(RESULTS)/6_final.def IMAGE_FILE=$(LAYOUT_IMAGE) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/layout_image.tcl
