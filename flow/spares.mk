# Spare cell pictures

# Pictures of each level's spare cells (red) among its registers (blue)
# and macros (grey)
.PHONY: spares-pictures
spares-pictures: $(iso_tile_DIR)/spares.png $(iso_top_DIR)/spares.png

$(iso_tile_DIR)/spares.png: $(iso_tile_DIR)/final.odb scripts/spares_picture.py
	$(PYTHON) scripts/spares_picture.py $(iso_tile_DIR)/final.def --lef $(CELL_LEFS) --prefix $(SPARE_PREFIX) --output $@

$(iso_top_DIR)/spares.png: $(iso_top_DIR)/final.odb scripts/spares_picture.py
	$(PYTHON) scripts/spares_picture.py $(iso_top_DIR)/final.def --lef $(iso_top_CELL_LEFS) \
	  --prefix $(SPARE_PREFIX) --output $@
