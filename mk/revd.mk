# Revision D: spare cells in revision C's free sites, an ECO on its final database.

FLOW_REVD := build/flow_revd

.PHONY: spare-grid

# SPARE GRID
# Pitch, rows and group places, derived from revision C's floorplan and cells.
SPARE_GRID_INPUTS := scripts/spare_grid.py scripts/cell_places.tcl scripts/check_common.tcl $(FLOW_REVC)/final.odb

spare-grid:
	$(call stage,spare_grid,$(SPARE_GRID_INPUTS),$(FLOW_REVD)/spare_grid.txt,\
	  (CHECK_DB=$(FLOW_REVC)/final.odb PLACES_OUT=$(FLOW_REVD)/places_revc.txt $(OPENROAD) scripts/cell_places.tcl && \
	  python3 scripts/spare_grid.py --places $(FLOW_REVD)/places_revc.txt --out $(FLOW_REVD)/spare_grid.txt \
	    --report $(FLOW_REVD)/reports/spare_grid.txt),$(FLOW_REVD))
	@cat $(FLOW_REVD)/reports/spare_grid.txt
