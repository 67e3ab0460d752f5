# Layout and global-route congestion pictures of the routed block.

PICTURE := build/picture
PICTURE_DEF ?= $(FLOW)/final.def
CONGESTION_DB ?= $(FLOW)/6_1_global_route.odb
PICTURE_WIDTH ?= 1400
PICTURE_LIMIT_KB ?= 300

.PHONY: picture congestion-picture

picture: $(PICTURE)/layout.png $(PICTURE)/congestion.png

congestion-picture: $(PICTURE)/congestion.png

# A picture over the size limit is deleted, so that it cannot be committed by mistake.
#   $(call picture_size,PNG)
picture_size = test $$(stat -c %s $(1)) -le $$(( $(PICTURE_LIMIT_KB) * 1024 )) || \
  { echo "$(1) is over $(PICTURE_LIMIT_KB) kB"; rm -f $(1); exit 1; }

# LAYOUT
$(PICTURE)/layout.png: scripts/layout_picture.py scripts/picture.py $(PICTURE_DEF)
	@mkdir -p $(PICTURE)
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURE_DEF) $@ $(PICTURE_WIDTH)
	@$(call picture_size,$@)

# CONGESTION
# The global router leaves its capacity and usage per gcell in the database's
# gcell grid. The failed database of an overflowing route can be drawn as well
# (CONGESTION_DB=build/flow/6_1_global_route_failed.odb).
$(PICTURE)/congestion.txt: scripts/congestion_dump.tcl flow/settings.tcl $(CONGESTION_DB)
	@mkdir -p $(PICTURE)
	CONGESTION_DB=$(CONGESTION_DB) CONGESTION_DUMP=$@ $(OPENROAD) scripts/congestion_dump.tcl > $(PICTURE)/congestion_dump.log 2>&1 || \
	  { tail -n 5 $(PICTURE)/congestion_dump.log; rm -f $@; exit 1; }

$(PICTURE)/congestion.png: scripts/congestion_picture.py scripts/picture.py $(PICTURE)/congestion.txt
	$(PYTHON_EXE) scripts/congestion_picture.py $(PICTURE)/congestion.txt $@ $(PICTURE_WIDTH)
	@$(call picture_size,$@)
