# Record of revision C against revision B, and its layout picture.

RECORD_REVB ?= $(FLOW_REVB)
RECORD_REVC ?= $(FLOW_REVC)
RECORD_SIGNOFF_REVB ?= $(SIGNOFF_OUT)/ssm_revb
RECORD_SIGNOFF_REVC ?= $(SIGNOFF_OUT)/ssm_revc
RECORD_SDC ?= $(REVB_FUNC_SDC)
RECORD_THREADS ?= 4
RECORD := $(OWN_REVC)/record

.PHONY: revc-record revc-record-fault picture-revc

# CELL LISTINGS
#   $(call cell_listing,DATABASE,LISTING)
cell_listing = CHECK_DB=$(1) LISTING_OUT=$(2) timeout $(OWN_TIMEOUT) $(OPENROAD) scripts/cell_listing.tcl > $(2).log 2>&1 || \
  { tail -n 5 $(2).log; rm -f $(2); exit 1; }

$(RECORD)/cells_revb.txt: scripts/cell_listing.tcl scripts/check_common.tcl $(RECORD_REVB)/final.odb
	@mkdir -p $(RECORD)
	$(call cell_listing,$(RECORD_REVB)/final.odb,$@)

$(RECORD)/cells_revc.txt: scripts/cell_listing.tcl scripts/check_common.tcl $(RECORD_REVC)/final.odb
	@mkdir -p $(RECORD)
	$(call cell_listing,$(RECORD_REVC)/final.odb,$@)

# PATHS TO THE NEW REGISTERS
# Setup at the slow corner and hold at the fast one, a session each. The SPEF
# is reached through a link in a folder of the corner's own, so that its copy
# scaled to the corner is written there and not into the database folder.
$(RECORD)/paths_%.txt: scripts/revc_paths.tcl scripts/check_common.tcl $(RECORD_REVC)/final.odb $(RECORD_REVC)/final.spef \
    $(RECORD_SDC)
	@mkdir -p $(RECORD)/spef_$*
	@ln -sfn $(abspath $(RECORD_REVC)/final.spef) $(RECORD)/spef_$*/final.spef
	CHECK_CORNER=$* CHECK_RESULTS=$(RECORD_REVC) CHECK_SPEF=$(RECORD)/spef_$*/final.spef CHECK_SDC=$(RECORD_SDC) \
	  CHECK_THREADS=$(RECORD_THREADS) PATHS_OUT=$@ timeout $(OWN_TIMEOUT) $(OPENROAD) scripts/revc_paths.tcl \
	  > $(RECORD)/paths_$*.log 2>&1 || { tail -n 5 $(RECORD)/paths_$*.log; rm -f $@; exit 1; }
	@rm -f $(RECORD)/spef_$*/final_$*.spef

# RECORD
#   $(call revc_record,REVC_LISTING,REVC_SIGNOFF,OUT_FOLDER)
revc_record = python3 scripts/revc_record.py --revb-listing $(RECORD)/cells_revb.txt --revc-listing $(1) \
  --revb-signoff $(RECORD_SIGNOFF_REVB) --revc-signoff $(2) \
  --setup-paths $(RECORD)/paths_slow.txt --hold-paths $(RECORD)/paths_fast.txt \
  --cells $(3)/cells_added.txt --out $(3)/record.rst

RECORD_INPUTS := scripts/revc_record.py $(RECORD)/cells_revb.txt $(RECORD)/cells_revc.txt \
  $(RECORD)/paths_slow.txt $(RECORD)/paths_fast.txt $(RECORD_SIGNOFF_REVB)/report.json $(RECORD_SIGNOFF_REVC)/report.json

$(RECORD)/record.rst $(RECORD)/cells_added.txt &: $(RECORD_INPUTS)
	@rm -f $(RECORD)/record.rst $(RECORD)/cells_added.txt
	$(call revc_record,$(RECORD)/cells_revc.txt,$(RECORD_SIGNOFF_REVC),$(RECORD))

revc-record: $(RECORD)/record.rst
	@cat $<

# Each plant must fail the record: an added sg13g2_mux2_1 that no kind names,
# a hold buffer of revision C taken out of the listing, so that the count falls
# short of sign-off's, and revision C's figures without the power.
revc-record-fault: $(RECORD_INPUTS)
	@rm -rf $(RECORD)/fault
	@for plant in unknown dropped figure; do \
	  case $$plant in \
	    unknown) expected='^FAIL revc-record: added cell u_lane0\.corrected_spare_mux \(sg13g2_mux2_1\) fits no kind' ;; \
	    dropped) expected='^FAIL revc-record: ([0-9]+) cells added besides diodes, where sign-off counts' ;; \
	    figure) expected='^FAIL revc-record: .*report\.json has no figure power_mw$$' ;; \
	  esac; \
	  folder=$(RECORD)/fault/$$plant; \
	  python3 tests/revc_record_planted.py $$plant $(RECORD)/cells_revc.txt $(RECORD_SIGNOFF_REVC) $$folder || exit 1; \
	  if $(call revc_record,$$folder/cells_revc.txt,$$folder/signoff,$$folder) > $$folder/record.log 2>&1; then \
	    cat $$folder/record.log; echo "$@: the record passed the $$plant plant"; exit 1; \
	  fi; \
	  grep -E "$$expected" $$folder/record.log || \
	    { cat $$folder/record.log; echo "$@: the $$plant plant failed, but not as expected"; exit 1; }; \
	done
	@echo "$@: the record failed on each plant, as it should"

# PICTURE
# Revision B's layout in grey with the cells that revision C adds marked by kind.
PICTURE_REVB_DEF ?= $(RECORD_REVB)/final.def
PICTURE_REVC_DEF ?= $(RECORD_REVC)/final.def

$(PICTURE)/revc.png: scripts/revc_picture.py scripts/picture.py $(PICTURE_REVB_DEF) $(PICTURE_REVC_DEF) $(RECORD)/cells_added.txt
	@mkdir -p $(PICTURE)
	$(PYTHON_EXE) scripts/revc_picture.py $(PICTURE_REVB_DEF) $(PICTURE_REVC_DEF) $(RECORD)/cells_added.txt $@ $(PICTURE_WIDTH)
	@$(call picture_size,$@)

picture-revc: $(PICTURE)/revc.png
