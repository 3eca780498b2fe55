#==============================================================================
# synth.mk  Synthesis and equivalence stages
#==============================================================================

include tools/tools.mk

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/mallee_dsf.synth.v
SYNTH_LOG     := $(SYNTH_DIR)/mallee_dsf.synth.log

KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_CELL     := RM_IHPSG13_1P_1024x64_c2_bm_bist

#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------

RTL_ALL   := $(sort $(wildcard rtl/*.sv))
RTL_FILES ?= $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))

KIT_TECH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_LEFS     := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
                $(KIT_REF)/sg13g2_sram/lef/$(SRAM_CELL).lef
KIT_SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 $(KIT_REF)/sg13g2_sram/lib/$(SRAM_CELL)_slow_1p08V_125C.lib

SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk mk/synth.mk \
                constraints/synth.sdc constraints/func.sdc constraints/common.sdc \
                $(KIT_TECH_LEF) $(KIT_LEFS) $(KIT_SLOW_LIBS)

EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_PASS    := $(SYNTH_DIR)/equiv.pass
EQUIV_INPUTS  := $(EQUIV_NETLIST) $(RTL_FILES) $(EQUIV_FILES) tools/tools.mk \
                 mk/synth.mk $(KIT_SLOW_LIBS)

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------

# A stage is redone when the sums of its inputs change, whatever their dates.
# The stamp beside the output is rewritten only then, so make sees a new date
# on it exactly when the content has moved. Arguments: files, version command.
define content_stamp
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

$(SYNTH_NETLIST).sha256: stamp-always
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION))

# The proof takes its hints from the synthesis run, whatever netlist it checks
$(EQUIV_PASS).sha256: stamp-always $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	$(call content_stamp,$(EQUIV_INPUTS),$(EQUIV_VERSION))

stamp-always:

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

$(SYNTH_NETLIST): $(SYNTH_NETLIST).sha256
	@rm -f $@
	$(SYNTH) $(SYNTH_SCRIPT) $(RTL_FILES) > $(SYNTH_LOG) 2>&1 \
	    || { tail -n 40 $(SYNTH_LOG); exit 1; }
	@cat $(SYNTH_DIR)/mallee_dsf.results.rpt $(SYNTH_DIR)/mallee_dsf.units.rpt

#------------------------------------------------------------------------------
# Equivalence
#------------------------------------------------------------------------------

$(EQUIV_PASS): $(EQUIV_PASS).sha256
	@rm -f $@
	$(EQUIV) $(EQUIV_NETLIST) $(RTL_FILES)
	@cp $< $@

.PHONY: synth equiv
synth: $(SYNTH_NETLIST)
equiv: $(EQUIV_PASS)
