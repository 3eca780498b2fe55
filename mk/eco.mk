#==============================================================================
# eco.mk  Functional ECO on the routed layout of release 1.0
#==============================================================================

# The change is a patch that is applied to a copy of the checkout. The copy
# is synthesized as the reference netlist and signed off from its own root,
# and the ECO script edits the release's final routed database.

ECO_NAME      ?= fault_mask
ECO_SOURCE    := eco/$(ECO_NAME)
ECO_PATCH     := $(ECO_SOURCE)/$(ECO_NAME).patch
ECO_SCRIPT    := $(ECO_SOURCE)/eco.tcl
ECO_DIR       := build/eco/$(ECO_NAME)
ECO_TREE      := $(ECO_DIR)/tree
ECO_PNR       := $(ECO_TREE)/build/pnr
ECO_GDS_DIR   := $(ECO_TREE)/build/gds
ECO_NETLIST   := $(ECO_TREE)/build/synth/mallee_dsf.synth.v
ECO_LEVEL     := mallee_dsf_$(ECO_NAME)
ECO_CONFIG    := signoff/$(ECO_LEVEL).toml
ECO_SIGNOFF   := $(CURDIR)/build/signoff/$(ECO_LEVEL)
ECO_START     := $(PNR_DIR)/final.odb
ECO_START_DEF := $(PNR_DIR)/final.def

# Make in the copy keeps the ECO's database as it is
ECO_MAKE      := $(MAKE) -C $(ECO_TREE) -o build/pnr/final.odb -o build/pnr/final.def ECO_COPY=1

#------------------------------------------------------------------------------
# Patched copy and its synthesis
#------------------------------------------------------------------------------

# The copy is made again on every call, from the files that git tracks or
# would track. The stamps below it look at content, so nothing is redone
# unless the copy has changed.
# Argument: the copy's folder. Its own build folder is kept.
define patched_copy
	@mkdir -p $(1)
	@find $(1) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	@git ls-files -co --exclude-standard -z | tar --null -T - -cf - | tar -xf - -C $(1)
	patch -s -p1 -d $(1) < $(ECO_PATCH)
endef

eco-tree:
	$(call patched_copy,$(ECO_TREE))

eco-synth: eco-tree
	$(MAKE) -C $(ECO_TREE) synth

#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------

ECO_LAYOUT_INPUTS := $(ECO_START_DEF) $(ECO_NETLIST) $(ECO_SCRIPT) $(PNR_SDC_FILES) $(PNR_SCAN_SDC) \
              $(PNR_SETTINGS) $(PNR_DIR)/scan_chains.txt

$(ECO_PNR)/eco.sha256: pnr-stamp-always $(ECO_START) eco-synth
	$(call pnr_stamp,$(ECO_LAYOUT_INPUTS))

$(ECO_PNR)/final.odb: $(ECO_PNR)/eco.sha256
	@rm -f $@
	$(PNR_ENV) PNR_DIR=$(ECO_PNR) ECO_START_DIR=$(PNR_DIR) ECO_REFERENCE=$(ECO_NETLIST) \
	    $(PNR) $(ECO_SCRIPT) > $(ECO_PNR)/eco.log 2>&1 \
	    || { tail -n 40 $(ECO_PNR)/eco.log; exit 1; }
	@cat $(ECO_PNR)/reports/eco_summary.rpt

eco-layout: $(ECO_PNR)/final.odb

eco-gds: eco-layout
	$(ECO_MAKE) gds

#------------------------------------------------------------------------------
# Sign-off of the ECO, from the copy's root
#------------------------------------------------------------------------------

# The record is kept in the checkout: the copy reads it, and the run writes
# it back there with the ECO's row renewed.
eco-signoff: eco-gds
	cp runs/signoff.csv $(ECO_TREE)/runs/signoff.csv
	status=0; \
	cd $(ECO_TREE) && $(SIGNOFF) run $(ECO_CONFIG) --out $(ECO_SIGNOFF) $(SIGNOFF_RECORD) || status=1; \
	cd $(CURDIR) && cp $(ECO_TREE)/runs/signoff.csv runs/signoff.csv; \
	exit $$status

eco-checks:
	$(ECO_MAKE) -k checks SIGNOFF_OUT=$(ECO_SIGNOFF) RUN_NAME="$(RUN_NAME)"

# The soft-reset cone check on the copy's RTL
eco-check-soft-reset: eco-tree
	$(ECO_MAKE) check-soft-reset

eco-function: eco-tree
	cd $(ECO_TREE) && $(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants \
	    --out $(CURDIR)/build/signoff_function_$(ECO_NAME)

#------------------------------------------------------------------------------
# Hand-off views of the chip after the ECO
#------------------------------------------------------------------------------

ECO_HANDOFF := build/handoff_$(ECO_NAME)

eco-handoff: eco-gds
	$(ECO_MAKE) handoff SIGNOFF_OUT=$(ECO_SIGNOFF) HANDOFF_CONFIG=$(ECO_CONFIG) RUN_NAME="$(RUN_NAME)"
	rm -rf $(ECO_HANDOFF)
	cp -r $(ECO_TREE)/build/handoff $(ECO_HANDOFF)

# The copy's own hand-off is the ECO's, so it takes no ECO of its own
ifndef ECO_COPY
handoff: eco-handoff
endif

.PHONY: eco-tree eco-synth eco-layout eco-gds eco-signoff eco-checks eco-check-soft-reset eco-function eco-handoff
