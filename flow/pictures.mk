# PICTURES
# KLayout's Python draws the final layout, and OpenROAD's global router gives the congestion map from
# the placement of the global route stage.
PYTHON_EXE ?= python3
PICTURE_THREADS ?= 2
PICTURE_LOGS := $(BUILD)/logs/pictures
PICTURE_COMMON := flow/pictures/layout.py
PICTURES := doc/layout_units.png doc/layout_routed.png doc/layout_small.png doc/clock_tree.png doc/congestion.png \
    doc/layout_spares.png

.PHONY: pictures

# Every call draws the pictures in doc/ again, since a checkout makes them newer than the build they
# come from.
pictures: $(PICTURES)

# $(1) log name, $(2) script and arguments
define draw
	@mkdir -p $(PICTURE_LOGS) doc
	@echo "pictures: $(PYTHON_EXE) flow/pictures/$(2), log in $(PICTURE_LOGS)/$(1).log"
	@$(PYTHON_EXE) flow/pictures/$(2) > $(PICTURE_LOGS)/$(1).log 2>&1 || { tail -20 $(PICTURE_LOGS)/$(1).log; exit 1; }
endef

doc/layout_units.png: $(BUILD)/9_final.odb flow/pictures/units.py $(PICTURE_COMMON) FORCE
	$(call draw,units,units.py $(BUILD)/9_final.def $@)

doc/layout_routed.png doc/layout_small.png &: $(BUILD)/9_final.odb flow/pictures/routed.py $(PICTURE_COMMON) FORCE
	$(call draw,routed,routed.py $(BUILD)/9_final.def doc/layout_routed.png doc/layout_small.png)

doc/clock_tree.png: $(BUILD)/9_final.odb flow/pictures/clock_tree.py flow/pictures/units.py $(PICTURE_COMMON) FORCE
	$(call draw,clock_tree,clock_tree.py $(BUILD)/9_final.def $@)

# OpenROAD cannot read the stage's database, so the map routes the stage's DEF again.
$(BUILD)/pictures/congestion.txt: $(BUILD)/7_grt.odb flow/pictures/congestion.tcl flow/route.tcl
	@mkdir -p $(@D) $(PICTURE_LOGS)
	@echo "pictures: openroad flow/pictures/congestion.tcl, log in $(PICTURE_LOGS)/congestion_route.log"
	@GRT_DEF=$(BUILD)/7_grt.def ROUTE_SCRIPT=flow/route.tcl CONGESTION_DUMP=$@ PICTURE_THREADS=$(PICTURE_THREADS) \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/pictures/congestion.tcl \
	    > $(PICTURE_LOGS)/congestion_route.log 2>&1 || { rm -f $@; tail -20 $(PICTURE_LOGS)/congestion_route.log; exit 1; }

# A global route that ends without overflow can leave no congestion report, and the stage's log then gives the
# final congestion table. Draw the pictures after the layout run, since the list is read when make starts.
GRT_REPORTS = $(wildcard $(BUILD)/reports/7_grt_congestion.rpt $(BUILD)/reports/7_grt_congestion_repaired.rpt)

doc/congestion.png: $(BUILD)/pictures/congestion.txt flow/pictures/congestion.py $(PICTURE_COMMON) $(BUILD)/7_grt.odb FORCE
	$(call draw,congestion,congestion.py $(BUILD)/7_grt.def $< $@ $(GRT_REPORTS))

# SPARE CELLS
# The clusters in spares.txt are those the spare stage laid, and the picture fails when the final DEF
# does not hold exactly their cells.
doc/layout_spares.png: $(BUILD)/9_final.odb flow/pictures/spares.py $(PICTURE_COMMON) FORCE
	$(call draw,spares,spares.py $(BUILD)/9_final.def $(BUILD)/spares.txt $@)
