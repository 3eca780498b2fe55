#==============================================================================
# pnr.mk  Layout stages from floorplan to the final database
#==============================================================================

include tools/tools.mk

PNR_DIR       := build/pnr
PNR_REPORTS   := $(PNR_DIR)/reports
PNR_NETLIST   ?= build/synth/mallee_dsf.synth.v
PNR_SDC       ?= constraints/func.sdc
PNR_SCAN_SDC  ?= constraints/scan.sdc
PNR_SDC_FILES := $(PNR_SDC) constraints/common.sdc
PNR_HOOKS     ?=
PNR_SETTINGS  := flow/settings.tcl mk/pnr.mk tools/tools.mk $(PNR_HOOKS)
PNR_ENV       := DESIGN_NETLIST=$(PNR_NETLIST) DESIGN_SDC=$(PNR_SDC) SCAN_SDC=$(PNR_SCAN_SDC) \
                 PNR_DIR=$(PNR_DIR) PNR_HOOKS=$(PNR_HOOKS)

# Pictures and checks use open tools
PICTURE_TOOL  ?= openroad -exit
PYTHON        ?= python3

#------------------------------------------------------------------------------
# Stage inputs
#------------------------------------------------------------------------------

FLOORPLAN_INPUTS := $(PNR_NETLIST) $(PNR_SDC_FILES) $(PNR_SETTINGS) flow/floorplan.tcl
PDN_INPUTS       := $(PNR_DIR)/floorplan.odb $(PNR_SETTINGS) flow/pdn.tcl
SCAN_INPUTS      := $(PNR_DIR)/pdn.odb $(PNR_SETTINGS) flow/scan.tcl
PLACE_INPUTS     := $(PNR_DIR)/scan.odb $(PNR_SDC_FILES) $(PNR_SETTINGS) flow/place.tcl flow/stitch.tcl \
                    flow/reset_tree.tcl
CTS_INPUTS       := $(PNR_DIR)/place.odb $(PNR_SDC_FILES) $(PNR_SCAN_SDC) $(PNR_SETTINGS) flow/cts.tcl \
                    flow/track_clock.tcl flow/read_delay.tcl flow/grade_reports.tcl
ROUTE_INPUTS     := $(PNR_DIR)/cts.odb $(PNR_SDC_FILES) $(PNR_SCAN_SDC) $(PNR_SETTINGS) flow/route.tcl
ECO_INPUTS       := $(PNR_DIR)/route.odb $(PNR_SDC_FILES) $(PNR_SCAN_SDC) $(PNR_SETTINGS) flow/eco.tcl
FINISH_INPUTS    := $(PNR_DIR)/eco.odb $(PNR_SDC_FILES) $(PNR_SCAN_SDC) $(PNR_SETTINGS) flow/finish.tcl \
                    flow/grade_reports.tcl

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------

# A stage runs again when the sums of its inputs change, whatever their dates.
# The stamp is rewritten only then, so its date moves exactly with the content.
define pnr_stamp
	@mkdir -p $(@D)
	@{ $(PNR_VERSION); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

define pnr_run
	@rm -f $@
	$(PNR_ENV) $(PNR) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	    || { tail -n 40 $(PNR_DIR)/$(1).log; exit 1; }
	@grep -h '^[A-Z][a-z]*: ' $(PNR_DIR)/$(1).log || true
endef

$(PNR_DIR)/floorplan.sha256: pnr-stamp-always $(PNR_NETLIST)
	$(call pnr_stamp,$(FLOORPLAN_INPUTS))

$(PNR_DIR)/pdn.sha256: pnr-stamp-always $(PNR_DIR)/floorplan.odb
	$(call pnr_stamp,$(PDN_INPUTS))

$(PNR_DIR)/scan.sha256: pnr-stamp-always $(PNR_DIR)/pdn.odb
	$(call pnr_stamp,$(SCAN_INPUTS))

$(PNR_DIR)/place.sha256: pnr-stamp-always $(PNR_DIR)/scan.odb
	$(call pnr_stamp,$(PLACE_INPUTS))

$(PNR_DIR)/cts.sha256: pnr-stamp-always $(PNR_DIR)/place.odb
	$(call pnr_stamp,$(CTS_INPUTS))

$(PNR_DIR)/route.sha256: pnr-stamp-always $(PNR_DIR)/cts.odb
	$(call pnr_stamp,$(ROUTE_INPUTS))

$(PNR_DIR)/eco.sha256: pnr-stamp-always $(PNR_DIR)/route.odb
	$(call pnr_stamp,$(ECO_INPUTS))

$(PNR_DIR)/finish.sha256: pnr-stamp-always $(PNR_DIR)/eco.odb
	$(call pnr_stamp,$(FINISH_INPUTS))

pnr-stamp-always:

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.sha256
	$(call pnr_run,floorplan)

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/pdn.sha256
	$(call pnr_run,pdn)

$(PNR_DIR)/scan.odb: $(PNR_DIR)/scan.sha256
	$(call pnr_run,scan)

$(PNR_DIR)/place.odb: $(PNR_DIR)/place.sha256
	$(call pnr_run,place)
	@cat $(PNR_REPORTS)/place_summary.rpt $(PNR_REPORTS)/place_read_path.rpt

# Release 2.1: every read-data register behind its bank's gate after the tree
$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.sha256
	$(call pnr_run,cts)
	@cat $(PNR_REPORTS)/cts_summary.rpt
	$(if $(GATING),$(PYTHON) checks/check_read_gate.py --def $(PNR_DIR)/cts.def --lef-dir $(CHECK_LEF_DIR) \
	    || { rm -f $@; exit 1; })

$(PNR_DIR)/route.odb: $(PNR_DIR)/route.sha256
	$(call pnr_run,route)
	@cat $(PNR_REPORTS)/route_summary.rpt

$(PNR_DIR)/eco.odb: $(PNR_DIR)/eco.sha256
	$(call pnr_run,eco)
	@cat $(PNR_REPORTS)/eco_summary.rpt

$(PNR_DIR)/final.odb: $(PNR_DIR)/finish.sha256
	$(call pnr_run,finish)
	@cat $(PNR_REPORTS)/final_summary.rpt

#------------------------------------------------------------------------------
# Picture and check
#------------------------------------------------------------------------------

$(PNR_REPORTS)/place.png: $(PNR_DIR)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=place PICTURE_FILE=$@ $(PNR_ENV) \
	    $(PICTURE_TOOL) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/picture.log; exit 1; }

check-floorplan: $(PNR_DIR)/place.odb
	$(PYTHON) checks/check_floorplan.py --def $(PNR_DIR)/place.def \
	    --chains $(PNR_DIR)/scan_chains.txt --settings flow/settings.tcl

test-floorplan-check:
	$(PYTHON) -m pytest -q checks/test_check_floorplan.py

.PHONY: floorplan pdn scan place cts route eco finish pnr-picture check-floorplan test-floorplan-check \
        pnr-stamp-always
floorplan:   $(PNR_DIR)/floorplan.odb
pdn:         $(PNR_DIR)/pdn.odb
scan:        $(PNR_DIR)/scan.odb
place:       $(PNR_DIR)/place.odb
cts:         $(PNR_DIR)/cts.odb
route:       $(PNR_DIR)/route.odb
eco:         $(PNR_DIR)/eco.odb
finish:      $(PNR_DIR)/final.odb
pnr-picture: $(PNR_REPORTS)/place.png
