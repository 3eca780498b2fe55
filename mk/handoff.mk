#==============================================================================
# handoff.mk  Views of the final layout for chip integration
#==============================================================================

# Standalone, or after the other fragments in a top Makefile
ifeq ($(origin PNR_DIR),undefined)
include mk/pnr.mk
endif
ifeq ($(origin GDS_DIR),undefined)
include mk/gds.mk
endif
ifeq ($(origin CHECKS_DIR),undefined)
include mk/checks.mk
endif

HANDOFF_TOP       := mallee_dsf
HANDOFF_DIR       := build/handoff
HANDOFF_WORK      := build/handoff_work
HANDOFF_THREADS   ?= 4
HANDOFF_CORNERS   := slow typ fast

# Views read: by default those that make builds, else any finished layout
HANDOFF_PNR       ?= $(PNR_DIR)
HANDOFF_GDS       ?= $(GDS_DIR)/$(GDS_TOP).gds
HANDOFF_SIGNOFF   ?= $(SIGNOFF_OUT)
HANDOFF_DB        := $(HANDOFF_PNR)/final.odb
HANDOFF_DEF       := $(HANDOFF_PNR)/final.def

HANDOFF_SDC_FILES := $(wildcard constraints/*.sdc)
HANDOFF_PAD_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
HANDOFF_PAD_LIB   := $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
PAD_MAP           := doc/pad_map.rst

# Modes and their constraint files as sign-off reads them, as mode=file,file
HANDOFF_CONFIG    ?= signoff/mallee_dsf.toml
HANDOFF_MODE_LIST := $(shell $(PYTHON) -c 'import sys, tomllib; \
                         print(" ".join(mode["name"] + "=" + ",".join(mode["sdc"]) \
                                        for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' \
                         $(HANDOFF_CONFIG))
HANDOFF_MODES     := $(foreach entry,$(HANDOFF_MODE_LIST),$(firstword $(subst =, ,$(entry))))
handoff_mode_sdc   = $(subst $(handoff_comma), ,$(lastword $(subst =, ,$(filter $(1)=%,$(HANDOFF_MODE_LIST)))))
handoff_comma     := ,

# The functional model, and the mode whose constraints, with scan_en and
# test_mode freed, give those two pins their arcs
HANDOFF_FUNC_MODE := func
HANDOFF_TEST_MODE := shift
ifneq ($(filter-out $(HANDOFF_MODES),$(HANDOFF_FUNC_MODE) $(HANDOFF_TEST_MODE)),)
HANDOFF_MODE_FAULT := modes $(HANDOFF_FUNC_MODE) and $(HANDOFF_TEST_MODE) are not both in $(HANDOFF_CONFIG), which lists '$(HANDOFF_MODES)'
ifneq ($(filter handoff $(HANDOFF_DIR)/%,$(MAKECMDGOALS)),)
$(error $(HANDOFF_MODE_FAULT))
endif
endif

HANDOFF_INPUTS    := flow/handoff.tcl flow/settings.tcl mk/handoff.mk tools/tools.mk
HANDOFF_ENV       := PNR_DIR=$(HANDOFF_PNR) PNR_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) \
                     HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)

HANDOFF_VIEWS     := $(addprefix $(HANDOFF_DIR)/$(HANDOFF_TOP),.lef .v .pg.v)
HANDOFF_MODE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(mode).sdc)
HANDOFF_MODEL_SDC := $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(HANDOFF_FUNC_MODE).sdc $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(HANDOFF_TEST_MODE).sdc
HANDOFF_TIMING    := $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner),.lib .spef))
HANDOFF_STAMPS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/corner_$(corner).sha256)
HANDOFF_FILES     := $(HANDOFF_DIR)/$(HANDOFF_TOP).gds $(HANDOFF_MODE_SDCS) $(HANDOFF_VIEWS) \
                     $(HANDOFF_TIMING) $(HANDOFF_DIR)/pad_map.rst $(HANDOFF_DIR)/read_path.rst

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------

# As in the layout stages: a view is written again only when the sums of its
# inputs change. Sign-off's files count only where a run has left them.
define handoff_stamp
	@mkdir -p $(@D)
	@{ $(1); sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(HANDOFF_WORK)/gds.sha256: handoff-stamp-always $(HANDOFF_GDS)
	$(call handoff_stamp,true,$(HANDOFF_GDS))

$(HANDOFF_WORK)/sdc.sha256: handoff-stamp-always
	$(if $(HANDOFF_MODE_FAULT),$(error $(HANDOFF_MODE_FAULT)))
	$(call handoff_stamp,echo "$(HANDOFF_MODE_LIST)",$(HANDOFF_SDC_FILES) $(HANDOFF_CONFIG) mk/handoff.mk)

$(HANDOFF_WORK)/views.sha256: handoff-stamp-always $(HANDOFF_DB)
	$(call handoff_stamp,$(PNR_VERSION),$(HANDOFF_DB) $(HANDOFF_INPUTS))

$(HANDOFF_STAMPS): $(HANDOFF_WORK)/corner_%.sha256: handoff-stamp-always $(HANDOFF_DB) $(HANDOFF_MODEL_SDC)
	$(call handoff_stamp,$(PNR_VERSION),$(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_MODEL_SDC) \
	    $(HANDOFF_INPUTS) $(wildcard $(HANDOFF_SIGNOFF)/layout/final.def $(HANDOFF_SIGNOFF)/parasitics/$*_*.spef))

$(HANDOFF_WORK)/pad_map.sha256: handoff-stamp-always $(HANDOFF_DB)
	$(call handoff_stamp,$(PYTHON) --version,$(HANDOFF_DEF) $(HANDOFF_PAD_LEFS) $(HANDOFF_PAD_LIB) flow/padmap.py)

$(HANDOFF_WORK)/read_path.sha256: handoff-stamp-always $(HANDOFF_DB)
	$(call handoff_stamp,$(PNR_VERSION); echo "$(CHECK_SPEF) $(RUN_NAME)",$(HANDOFF_DB) $(HANDOFF_SDC_FILES) \
	    flow/read_path.tcl flow/settings.tcl \
	    checks/read_path_table.py mk/checks.mk \
	    $(wildcard $(HANDOFF_SIGNOFF)/layout/final.def $(HANDOFF_SIGNOFF)/parasitics/slow_*.spef))

handoff-stamp-always:

#------------------------------------------------------------------------------
# GDS and constraints
#------------------------------------------------------------------------------

$(HANDOFF_DIR)/$(HANDOFF_TOP).gds: $(HANDOFF_WORK)/gds.sha256
	@mkdir -p $(@D)
	cp $(HANDOFF_GDS) $@

# Each source line gives way to the file that it names, at any depth
SDC_RESOLVE = function emit(file,  line, word, status) { \
                  while ((status = (getline line < file)) > 0) { \
                      if (line ~ /^[ \t]*source[ \t]+/) { split(line, word); emit(word[2]) } else { print line }; \
                  }; \
                  if (status < 0) { print "no such constraint file: " file > "/dev/stderr"; exit 1 }; \
                  close(file); \
              } \
              BEGIN { emit(ARGV[1]) }

# One file a mode, each file of the mode's list in turn with every source
# line replaced by the file that it names. Sign-off reads the files from the
# top of the repository, with clock_tree_built set.
$(HANDOFF_MODE_SDCS): $(HANDOFF_DIR)/$(HANDOFF_TOP)_%.sdc: $(HANDOFF_WORK)/sdc.sha256
	@mkdir -p $(@D)
	{ echo "# $(notdir $@)  Mode $*, generated by mk/handoff.mk from $(call handoff_mode_sdc,$*)"; \
	  echo ""; \
	  echo "# The views are of the routed layout, so clocks are propagated"; \
	  echo "set clock_tree_built 1"; \
	  $(if $(GRADE),echo ""; echo "# The $(GRADE) MHz grade: the constraints below take its periods"; \
	  echo "set ::env(GRADE) $(GRADE)";) \
	  for file in $(call handoff_mode_sdc,$*); do \
	      echo ""; \
	      awk '$(SDC_RESOLVE)' $$file || exit 1; \
	  done; } > $@.new || { rm -f $@.new; exit 1; }
	@mv -f $@.new $@

#------------------------------------------------------------------------------
# Abstract, netlists and timing views
#------------------------------------------------------------------------------

$(HANDOFF_VIEWS) &: $(HANDOFF_WORK)/views.sha256
	@rm -f $(HANDOFF_VIEWS)
	$(HANDOFF_ENV) $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/views.log; exit 1; }
	@grep -h '^Supply: ' $(HANDOFF_WORK)/views.log

# Two sessions a corner: the functional one writes the SPEF and its model,
# and the test one adds its arcs for the pins that have none and checks
# every port's arcs
$(HANDOFF_DIR)/$(HANDOFF_TOP)_%.lib $(HANDOFF_DIR)/$(HANDOFF_TOP)_%.spef: $(HANDOFF_WORK)/corner_%.sha256
	@rm -f $(HANDOFF_DIR)/$(HANDOFF_TOP)_$*.lib $(HANDOFF_DIR)/$(HANDOFF_TOP)_$*.spef
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_MODEL=func HANDOFF_MODE_SDC=$(word 1,$(HANDOFF_MODEL_SDC)) \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/corner_$*_func.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_WORK)/corner_$*_func.log; exit 1; }
	$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_MODEL=test HANDOFF_MODE_SDC=$(word 2,$(HANDOFF_MODEL_SDC)) \
	    $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/corner_$*_test.log 2>&1 \
	    || { rm -f $(HANDOFF_DIR)/$(HANDOFF_TOP)_$*.spef; tail -n 20 $(HANDOFF_WORK)/corner_$*_test.log; exit 1; }
	@grep -h '^Parasitics: \|^Slack: ' $(HANDOFF_WORK)/corner_$*_func.log
	@grep -h '^Liberty: ' $(HANDOFF_WORK)/corner_$*_test.log

#------------------------------------------------------------------------------
# Pad map and read-path table
#------------------------------------------------------------------------------

# The pad map is a committed document, written again whenever the layout's
# pads or the script change
$(PAD_MAP): $(HANDOFF_WORK)/pad_map.sha256
	$(PYTHON) flow/padmap.py --def $(HANDOFF_DEF) --lef $(HANDOFF_PAD_LEFS) --liberty $(HANDOFF_PAD_LIB) \
	    --output $@

$(HANDOFF_DIR)/pad_map.rst: $(PAD_MAP)
	@mkdir -p $(@D)
	cp $< $@

# The table is sign-off's timing of this layout, so a sign-off run of another
# layout does not count; CHECK_SPEF=extract on the command line takes the
# router's own extraction instead
$(HANDOFF_DIR)/read_path.rst: $(HANDOFF_WORK)/read_path.sha256
	@mkdir -p $(@D)
	@rm -f $@ build/reports/read_path.rst
	@if [ "$(origin CHECK_SPEF)" != "command line" ] \
	    && ! cmp -s $(HANDOFF_SIGNOFF)/layout/final.def $(HANDOFF_DEF); then \
	    echo "read_path.rst is missing: $(HANDOFF_SIGNOFF) holds no sign-off run of $(HANDOFF_DEF)"; \
	    exit 1; \
	fi
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory read-path-table \
	    CHECK_DB=$(HANDOFF_DB) SIGNOFF_OUT=$(HANDOFF_SIGNOFF) CHECK_THREADS=$(HANDOFF_THREADS) \
	    > $(HANDOFF_WORK)/read_path.log 2>&1 \
	    || { tail -n 12 $(HANDOFF_WORK)/read_path.log; \
	         echo "read_path.rst is missing: make read-path-table failed, see $(HANDOFF_WORK)/read_path.log"; \
	         exit 1; }
	cp build/reports/read_path.rst $@
	@grep -h '^The farthest\|^PASS\|^FAIL' $(HANDOFF_WORK)/read_path.log || true

#------------------------------------------------------------------------------
# Target
#------------------------------------------------------------------------------

handoff: $(HANDOFF_FILES)
	@ls -l $(HANDOFF_FILES)

pad-map: $(PAD_MAP)

.PHONY: handoff handoff-stamp-always pad-map
