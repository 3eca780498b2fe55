#==============================================================================
# checks.mk  Scan, reset, soft-reset, grid, floorplan, read-path and document checks
#==============================================================================

include tools/tools.mk

PYTHON        ?= python3
VERILATOR     ?= verilator
CHECKS_DIR    := build/checks
CHECK_THREADS ?= 4

# Layout views, newest first
CHECK_NETLIST ?= $(firstword $(wildcard build/pnr/final.v) $(wildcard build/pnr/route.v) build/pnr/place.v)
CHECK_CHAINS  ?= build/pnr/scan_chains.txt
CHECK_DEF     ?= build/pnr/final.def
CHECK_DB      ?= build/pnr/final.odb
CHECK_PAD_MAP ?= doc/pad_map.rst
CHECK_SLITS   ?= build/gds/slits.rpt

# Sign-off outputs; CHECK_SPEF=extract times with the router's own extraction.
# RUN_NAME names the layout run in the read-path table.
SIGNOFF_OUT   ?= build/signoff/mallee_dsf
CHECK_SPEF    ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
CHECK_LEF_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

check-scan:
	$(PYTHON) checks/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    --build $(CHECKS_DIR)/scan --verilator "$(VERILATOR)" --threads $(CHECK_THREADS)

check-reset:
	SIM_COMMAND="$(SIM_RUN)" $(PYTHON) checks/reset_x.py --build $(CHECKS_DIR)/reset_x

check-grid:
	$(PYTHON) checks/grid_current.py --ir $(SIGNOFF_OUT)/ir --def $(CHECK_DEF) --slits $(CHECK_SLITS) \
	    --lef $(CHECK_LEF_DIR)/sg13g2_tech.lef \
	    --macro-lef $(CHECK_LEF_DIR)/sg13g2_io.lef $(CHECK_LEF_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef

# The whole floorplan check again on the routed layout, for its wires and vias
check-floorplan-final:
	$(PYTHON) checks/check_floorplan.py --def $(CHECK_DEF) --chains $(CHECK_CHAINS) \
	    --settings flow/settings.tcl --pad-map $(CHECK_PAD_MAP)

read-path-table:
	PNR_COMMAND="$(PNR)" $(PYTHON) checks/read_path_table.py --db $(CHECK_DB) --spef $(CHECK_SPEF) \
	    --build $(CHECKS_DIR)/read_path --output build/reports/read_path.rst --threads $(CHECK_THREADS) \
	    --run "$(RUN_NAME)"

# Power and enable duty of the clock gating candidates (specification 20.3)
power-groups:
	@mkdir -p build/reports
	$(PYTHON) checks/power_groups.py --signoff $(SIGNOFF_OUT) --netlist $(CHECK_NETLIST) \
	    --output build/reports/power_groups.txt

# SRAM access energy against sign-off's macro power (specification 21.7), on
# the sign-off runs of every level that has one
MACRO_POWER_LEVELS := mallee_dsf mallee_dsf_fault_mask mallee_dsf_125 mallee_dsf_125_lp mallee_dsf_125_bist
MACRO_POWER_RUNS   ?= $(wildcard $(addprefix build/signoff/,$(MACRO_POWER_LEVELS)))
MACRO_POWER_CYCLES ?= 20493 20500

macro-power:
	@test -n "$(strip $(MACRO_POWER_RUNS))" || { echo "macro-power: no sign-off run of $(MACRO_POWER_LEVELS)"; exit 1; }
	@mkdir -p build/reports
	$(PYTHON) checks/macro_power.py $(addprefix --run ,$(MACRO_POWER_RUNS)) --test-cycles $(MACRO_POWER_CYCLES) \
	    --output build/reports/macro_power.txt

# No register that rst_n alone resets takes a partly cleared state of the
# soft reset's domain, on the tree's RTL
check-soft-reset:
	$(PYTHON) checks/soft_reset_cone.py --root . --keep $(CHECKS_DIR)/soft_reset

# Release 2.1: the read-data gates, on the final layout
check-read-gate:
	$(PYTHON) checks/check_read_gate.py --def $(CHECK_DEF) --lef-dir $(CHECK_LEF_DIR)

checks: check-scan check-reset check-soft-reset check-grid check-floorplan-final read-path-table \
        $(if $(GATING),check-read-gate)

doc-check:
	$(PYTHON) checks/check_docs.py

#------------------------------------------------------------------------------
# Each check on bad inputs
#------------------------------------------------------------------------------

test-checks:
	@mkdir -p $(CHECKS_DIR)
	SIM_COMMAND="$(SIM_RUN)" VERILATOR="$(VERILATOR)" $(PYTHON) -m pytest -q --basetemp=$(CHECKS_DIR)/pytest \
	    checks/test_scan_shift.py checks/test_reset_x.py checks/test_grid_current.py checks/test_read_path_table.py \
	    checks/test_slits.py checks/test_check_docs.py checks/test_check_read_gate.py checks/test_macro_power.py \
	    checks/test_soft_reset_cone.py

.PHONY: check-scan check-reset check-soft-reset check-grid check-floorplan-final read-path-table check-read-gate checks test-checks \
        doc-check power-groups macro-power
