# =============================================================================
# Makefile : build, checks and sign-off of mallee-DSF
# =============================================================================

PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/mallee_dsf.toml

include mk/synth.mk
include mk/pnr.mk
include mk/checks.mk
include mk/gds.mk
include mk/handoff.mk
include mk/eco.mk

.DEFAULT_GOAL := help

# -----------------------------------------------------------------------------
# Model and bench
# -----------------------------------------------------------------------------

.PHONY: model-test vectors bench bench-125 unit-tests proofs
model-test:
	$(PYTHON) -m pytest -q model

vectors:
	$(PYTHON) model/gen_vectors.py

bench:
	$(PYTHON) tb/run_bench.py

bench-125:
	$(PYTHON) tb/run_bench.py --period 8

unit-tests:
	$(PYTHON) tests/run_unit_trk_enc.py
	$(PYTHON) tests/run_units.py

# Surviving mutants that change no output, each proved, and each proof seen
# to fail with its register stuck instead
proofs:
	$(PYTHON) tests/run_proofs.py
	$(PYTHON) tests/run_proofs.py --bad

# -----------------------------------------------------------------------------
# Sign-off runs
# -----------------------------------------------------------------------------

.PHONY: signoff-function signoff-early signoff-full signoff signoff-release
SIGNOFF_RECORD ?= --record

signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

signoff-early: place
	$(SIGNOFF) run $(CONFIG) --early $(PNR_DIR)/place.def --out build/signoff_early

signoff-full: gds
	$(SIGNOFF) run $(CONFIG) --out build/signoff/mallee_dsf

# Every result from a clean checkout: release 1.0 and the fault mask ECO,
# each to GDS, each with its whole sign-off run, recorded in runs/signoff.csv,
# and the project's own checks on each final layout. Every step runs even
# when one before it fails, and make fails if any did.
signoff: gds
	status=0; \
	$(SIGNOFF) run $(CONFIG) --out build/signoff/mallee_dsf $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

# The release bars, on the layout that make signoff built
signoff-release:
	$(SIGNOFF) run $(CONFIG) --release --out build/signoff_release

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

.PHONY: ci
ci: model-test unit-tests proofs test-floorplan-check test-checks signoff-function eco-function grade-function place \
    check-floorplan equiv-place signoff-early

# -----------------------------------------------------------------------------
# Help
# -----------------------------------------------------------------------------

.PHONY: help
help:
	@echo "make ci            model test, bench and mutants, flow to placement, proofs and checks"
	@echo "make bench         every bench run in both simulators at 10 ns; bench-125 at 8 ns"
	@echo "make unit-tests    unit tests of the track encoder, the crossbar and the readout sequence"
	@echo "make proofs        proofs that mutants 105 and 106 change no output"
	@echo "make synth         synthesis to build/synth"
	@echo "make place         floorplan, grid, scan and placement to build/pnr"
	@echo "make signoff       every result from a clean checkout, sign-off and own checks"
	@echo "make handoff       GDS, LEF, Liberty, netlists, SPEF, SDC, pad map and read-path table"
	@echo "make pad-map       pad map and package leads into doc/pad_map.rst"
	@echo "make eco-layout    the fault mask ECO on the release's routed database"
	@echo "make eco-signoff   the ECO to GDS and its whole sign-off run"

# -----------------------------------------------------------------------------
# Placed netlist and its proof against the RTL
# -----------------------------------------------------------------------------

$(PNR_DIR)/place.v: $(PNR_DIR)/place.odb flow/netlist.tcl
	$(PNR_ENV) NETLIST_STAGE=place $(PNR) flow/netlist.tcl > $(PNR_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/netlist.log; exit 1; }

.PHONY: equiv-place
equiv-place: $(PNR_DIR)/place.v
	$(EQUIV) $(PNR_DIR)/place.v $(RTL_FILES)
