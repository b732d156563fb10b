# Pictures of the routed block, included from the Makefile, which sets FLOW and OPENROAD.
PICTURE_DIR := $(FLOW)/pictures
PICTURE_WIDTH := 1000
PICTURES := $(PICTURE_DIR)/8_final.units.png $(PICTURE_DIR)/8_final.power.png $(PICTURE_DIR)/6_groute.congestion.png
POWER_SOURCES := signoff/he_acq.power.toml

.PHONY: pictures pictures-doc

pictures: $(PICTURES)

# SHAPES
$(PICTURE_DIR)/%.shapes.txt: $(FLOW)/%.odb flow/picture_shapes.tcl flow/he_acq/setup.tcl
	@mkdir -p $(@D)
	STAGE_ODB=$< SHAPES_FILE=$@ $(OPENROAD) flow/picture_shapes.tcl 2>&1 | grep -E "^shapes|Error"

# The global router keeps its GCell usage in the database, so a stage saved without this report can
# still give it. The route stage writes it after the database, so this rule runs only for older builds.
$(FLOW)/reports/6_groute.gcells.txt: $(FLOW)/6_groute.odb flow/congestion_map.tcl
	STAGE_ODB=$< CONGESTION_FILE=$@ $(OPENROAD) flow/congestion_map.tcl 2>&1 | grep -E "^congestion|Error"

# PICTURES
$(PICTURE_DIR)/8_final.units.png: $(PICTURE_DIR)/8_final.shapes.txt flow/routed_picture.py
	klayout -zz -r flow/routed_picture.py -rd picture=units -rd shapes_file=$< -rd png_file=$@ -rd width=$(PICTURE_WIDTH)

$(PICTURE_DIR)/8_final.power.png: $(PICTURE_DIR)/8_final.shapes.txt $(POWER_SOURCES) flow/routed_picture.py
	klayout -zz -r flow/routed_picture.py -rd picture=power -rd shapes_file=$< -rd sources_file=$(POWER_SOURCES) \
	    -rd png_file=$@ -rd width=$(PICTURE_WIDTH)

$(PICTURE_DIR)/6_groute.congestion.png: $(PICTURE_DIR)/6_groute.shapes.txt $(FLOW)/reports/6_groute.gcells.txt \
	    flow/routed_picture.py
	klayout -zz -r flow/routed_picture.py -rd picture=congestion -rd shapes_file=$< \
	    -rd congestion_file=$(FLOW)/reports/6_groute.gcells.txt -rd png_file=$@ -rd width=$(PICTURE_WIDTH)

# The copies in doc/ are committed with their generators.
pictures-doc: $(PICTURES)
	cp $(PICTURE_DIR)/8_final.units.png doc/layout_units.png
	cp $(PICTURE_DIR)/8_final.power.png doc/layout_power.png
	cp $(PICTURE_DIR)/6_groute.congestion.png doc/layout_congestion.png
