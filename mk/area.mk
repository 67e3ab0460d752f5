# Standard-cell area by unit at the start, and what the flow adds after it.

AREA := build/area
LIBERTY_SLOW := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SCAN_TWINS := sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1,sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2,sg13g2_dfrbp_1=sg13g2_sdfrbp_1,sg13g2_dfrbp_2=sg13g2_sdfrbp_2
GROWTH_DB ?= $(FLOW)/final.odb

.PHONY: area area-growth regions

area:
	@mkdir -p $(AREA)
	AREA_OUT=$(AREA) yosys -c scripts/area_by_unit.tcl > $(AREA)/area_by_unit.log 2>&1
	python3 scripts/area_by_unit.py $(AREA)/stat.json $(LIBERTY_SLOW) --twins $(SCAN_TWINS) --out $(AREA)/area_by_unit.txt

area-growth:
	@mkdir -p $(AREA)
	GROWTH_DB=$(GROWTH_DB) GROWTH_NETLIST=$(FLOW)/synth.v GROWTH_OUT=$(AREA)/growth.txt \
	  $(OPENROAD) scripts/area_growth.tcl > $(AREA)/growth.log 2>&1
	@cat $(AREA)/growth.txt

# Placed cell density of the lane regions and the middle band.
regions: place
	REGION_DB=$(FLOW)/4_place.odb FLOORPLAN_REPORT=$(FLOW)/reports/floorplan.txt \
	  $(OPENROAD) scripts/region_density.tcl 2>&1 | grep -A3 '^region\|^FAIL'
