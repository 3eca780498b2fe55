#==============================================================================
# gds.mk  Stream, seal ring, fill, slits and picture of the final layout
#==============================================================================

# Standalone, or after mk/pnr.mk in a top Makefile
ifeq ($(origin PNR_DIR),undefined)
include mk/pnr.mk
endif

GDS_DIR       := build/gds
GDS_TOP       := mallee_dsf
KLAYOUT       ?= klayout
PLATFORM_DIR  ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
KIT_KLAYOUT   ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.tech/klayout
SEAL_SCRIPT   := $(KIT_KLAYOUT)/tech/scripts/sealring.py
SRAM_CELL     := RM_IHPSG13_1P_1024x64_c2_bm_bist

GDS_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                 $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                 $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                 $(PLATFORM_DIR)/lef/$(SRAM_CELL).lef
GDS_CELLS     := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                 $(PLATFORM_DIR)/gds/sg13g2_io.gds \
                 $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
                 $(PLATFORM_DIR)/gds/$(SRAM_CELL).gds
GDS_MAP       := $(PLATFORM_DIR)/sg13g2.map

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------

define gds_stamp
	@mkdir -p $(@D)
	@{ $(KLAYOUT) -v; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(GDS_DIR)/sealring.sha256: pnr-stamp-always $(PNR_DIR)/final.odb
	$(call gds_stamp,$(PNR_DIR)/final.def mk/gds.mk)

$(GDS_DIR)/merge.sha256: pnr-stamp-always $(GDS_DIR)/sealring.gds
	$(call gds_stamp,$(PNR_DIR)/final.def $(GDS_DIR)/sealring.gds $(GDS_LEFS) $(GDS_CELLS) flow/gds.py mk/gds.mk)

$(GDS_DIR)/fill.sha256: pnr-stamp-always $(GDS_DIR)/$(GDS_TOP).merged.gds
	$(call gds_stamp,$(GDS_DIR)/$(GDS_TOP).merged.gds flow/fill.py mk/gds.mk)

$(GDS_DIR)/slits.sha256: pnr-stamp-always $(GDS_DIR)/$(GDS_TOP).filled.gds
	$(call gds_stamp,$(GDS_DIR)/$(GDS_TOP).filled.gds flow/slits.py mk/gds.mk)

#------------------------------------------------------------------------------
# Stream
#------------------------------------------------------------------------------

# The seal ring cell takes its width along y, so the sides of the die are
# handed over swapped
$(GDS_DIR)/sealring.gds: $(GDS_DIR)/sealring.sha256
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(SEAL_SCRIPT) \
	    -rd width=$$(awk '/^DIEAREA/ {print $$8 / 1000; exit}' $(PNR_DIR)/final.def) \
	    -rd height=$$(awk '/^DIEAREA/ {print $$7 / 1000; exit}' $(PNR_DIR)/final.def) \
	    -rd output=$@ > $(GDS_DIR)/sealring.log 2>&1 \
	    || { tail -n 20 $(GDS_DIR)/sealring.log; exit 1; }

$(GDS_DIR)/$(GDS_TOP).merged.gds: $(GDS_DIR)/merge.sha256
	$(KLAYOUT) -zz -r flow/gds.py \
	    -rd def_file=$(PNR_DIR)/final.def \
	    -rd lefs="$(GDS_LEFS)" \
	    -rd gds_files="$(GDS_CELLS)" \
	    -rd layer_map=$(GDS_MAP) \
	    -rd seal=$(GDS_DIR)/sealring.gds \
	    -rd top=$(GDS_TOP) \
	    -rd output=$@ > $(GDS_DIR)/merge.log 2>&1 \
	    || { tail -n 20 $(GDS_DIR)/merge.log; exit 1; }
	@grep -h '^Gds: ' $(GDS_DIR)/merge.log

$(GDS_DIR)/$(GDS_TOP).filled.gds: $(GDS_DIR)/fill.sha256
	$(KLAYOUT) -zz -r flow/fill.py \
	    -rd input_file=$(GDS_DIR)/$(GDS_TOP).merged.gds \
	    -rd output_file=$@ \
	    -rd report=$(GDS_DIR)/fill.rpt > $(GDS_DIR)/fill.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(GDS_DIR)/fill.log; exit 1; }
	@cat $(GDS_DIR)/fill.rpt

# Slits in the wide supply feeds, the last shapes of the GDS. Their figures
# in slits.rpt give the grid current check the width of the metal as drawn.
$(GDS_DIR)/$(GDS_TOP).gds: $(GDS_DIR)/slits.sha256
	$(KLAYOUT) -zz -r flow/slits.py \
	    -rd input_file=$(GDS_DIR)/$(GDS_TOP).filled.gds \
	    -rd output_file=$@ \
	    -rd report=$(GDS_DIR)/slits.rpt > $(GDS_DIR)/slits.log 2>&1 \
	    || { rm -f $@ $(GDS_DIR)/slits.rpt; tail -n 20 $(GDS_DIR)/slits.log; exit 1; }
	@grep -h 'slits, wrote' $(GDS_DIR)/slits.log
	@cat $(GDS_DIR)/slits.rpt

#------------------------------------------------------------------------------
# Picture
#------------------------------------------------------------------------------

$(PNR_REPORTS)/final.png: $(PNR_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final PICTURE_FILE=$@ $(PNR_ENV) \
	    $(PICTURE_TOOL) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

# The README's picture, committed with this rule as its generator
doc-picture: $(PNR_DIR)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final PICTURE_FILE=doc/layout.png PICTURE_WIDTH=640 \
	    $(PNR_ENV) $(PICTURE_TOOL) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

.PHONY: gds final-picture doc-picture
gds:           $(GDS_DIR)/$(GDS_TOP).gds
final-picture: $(PNR_REPORTS)/final.png
