# Layout pictures of the final databases for the README and runs/pictures (committed; this
# target writes them)
PICTURE_TILE_DB ?= $(TILE_FINAL)/6_final.odb
PICTURE_TOP_DB ?= $(TOP_FINAL)/6_final.odb

.PHONY: layout-pictures
layout-pictures:
	LEVEL_DB=$(PICTURE_TILE_DB) IMAGE=runs/pictures/sdfec_tile_final.png RESOLUTION=0.3 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit -gui flow/common/layout_image.tcl > build/layout_pictures_tile.log 2>&1
	LEVEL_DB=$(PICTURE_TOP_DB) IMAGE=runs/pictures/sdfec_top_final.png RESOLUTION=0.75 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit -gui flow/common/layout_image.tcl > build/layout_pictures_top.log 2>&1
