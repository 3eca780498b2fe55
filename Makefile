# =============================================================================
# Makefile : build, checks and sign-off of mallee-DSF
# =============================================================================

PYTHON  ?= python3
SIGNOFF ?= signoff

# The grade variable: empty for releases 1.0 and 1.1, 125 for the 125 MHz
# grade, which is built only in its own patched copy (make grade-TARGET)
GRADE   ?=
ifneq ($(GRADE),)
ifndef GRADE_COPY
$(error the grade builds in its own copy: run make grade-TARGET, for example make grade-place)
endif
export GRADE
CONFIG  := signoff/mallee_dsf_$(GRADE)$(if $(BIST),_bist,$(if $(GATING),_lp)).toml
else
CONFIG  := signoff/mallee_dsf.toml
endif

include mk/synth.mk
include mk/pnr.mk
include mk/checks.mk
include mk/gds.mk
include mk/handoff.mk
include mk/eco.mk
include mk/grade.mk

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
# to fail at an output on a copy changed another way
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

# Every result from a clean checkout: release 1.0, the fault mask ECO
# (release 1.1) on release 1.0's routed database, the 125 MHz grade (release
# 2.0), the grade with register clock gates (release 2.1) and its bank
# self-test (release 2.2). The layouts are built side by side at their pinned
# 8 threads each. The sign-off runs then overlap, each followed by the
# project's own checks on its layout.

# A run holds about 21 GB while its DRC decks run side by side, and about 12
# GB through its last, single-threaded deck. So the next level's run starts
# only once the one before has passed LVS, when its decks are past their peak,
# and SIGNOFF_FREE_GB are available, which keeps a fifth of the machine free.
# On a smaller machine the runs simply wait for each other.

# Each level records into a copy of runs/signoff.csv as it stood at the start.
# The copy is kept aside right after its run, and the rows are merged back at
# the end. Every step runs even when one before it fails, and make fails if
# any did.
SIGNOFF_JOBS    ?= 3
SIGNOFF_FREE_GB ?= 28
SIGNOFF_AFTER   := --after lvs
RECORD_START    := build/signoff/record_start.csv
SIGNOFF_LEVELS  := 1.0 1.1 2.0 2.1 2.2
LP_LEVEL        := mallee_dsf_125_lp
LP_SIGNOFF      := $(CURDIR)/build/signoff/$(LP_LEVEL)
BIST_LEVEL      := mallee_dsf_125_bist
BIST_SIGNOFF    := $(CURDIR)/build/signoff/$(BIST_LEVEL)
LEVEL_LOG        = build/signoff/level_$(1).log

signoff:
	@mkdir -p build/signoff
	rm -f build/signoff/record_*.csv build/signoff/level_*.log build/signoff/run_*.log build/signoff/memory.log
	cp runs/signoff.csv $(RECORD_START)
	@start=$$(date +%s); status=0; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) --output-sync=target gds eco-gds grade-gds lp-gds bist-gds || status=1; \
	echo "make signoff: layouts after $$(( $$(date +%s) - start )) s"; \
	$(PYTHON) mk/memory_log.py sample build/signoff/memory.log --command $(SIGNOFF) & memory=$$!; \
	$(MAKE) -k signoff-level-1.0 > $(call LEVEL_LOG,1.0) 2>&1 & first=$$!; \
	$(PYTHON) mk/start_gate.py --log build/signoff/run_mallee_dsf.log $(SIGNOFF_AFTER) --pid $$first \
	    --free-gb $(SIGNOFF_FREE_GB) > $(call LEVEL_LOG,1.1) 2>&1; \
	$(MAKE) -k signoff-level-1.1 >> $(call LEVEL_LOG,1.1) 2>&1 & second=$$!; \
	$(PYTHON) mk/start_gate.py --log build/signoff/run_$(ECO_LEVEL).log $(SIGNOFF_AFTER) --pid $$second \
	    --free-gb $(SIGNOFF_FREE_GB) > $(call LEVEL_LOG,2.0) 2>&1; \
	$(MAKE) -k signoff-level-2.0 >> $(call LEVEL_LOG,2.0) 2>&1 & third=$$!; \
	$(PYTHON) mk/start_gate.py --log build/signoff/run_$(GRADE_LEVEL).log $(SIGNOFF_AFTER) --pid $$third \
	    --free-gb $(SIGNOFF_FREE_GB) > $(call LEVEL_LOG,2.1) 2>&1; \
	$(MAKE) -k signoff-level-2.1 >> $(call LEVEL_LOG,2.1) 2>&1 & fourth=$$!; \
	$(PYTHON) mk/start_gate.py --log build/signoff/run_$(LP_LEVEL).log $(SIGNOFF_AFTER) --pid $$fourth \
	    --free-gb $(SIGNOFF_FREE_GB) > $(call LEVEL_LOG,2.2) 2>&1; \
	$(MAKE) -k signoff-level-2.2 >> $(call LEVEL_LOG,2.2) 2>&1 & fifth=$$!; \
	wait $$first || status=1; wait $$second || status=1; wait $$third || status=1; wait $$fourth || status=1; \
	wait $$fifth || status=1; \
	kill $$memory; \
	for level in $(SIGNOFF_LEVELS); do cat build/signoff/level_$$level.log; done; \
	$(PYTHON) mk/merge_record.py --into runs/signoff.csv --start $(RECORD_START) \
	    --level mallee_dsf=build/signoff/record_mallee_dsf.csv=build/signoff/mallee_dsf/report.json \
	    --level $(ECO_LEVEL)=build/signoff/record_$(ECO_LEVEL).csv=$(ECO_SIGNOFF)/report.json \
	    --level $(GRADE_LEVEL)=build/signoff/record_$(GRADE_LEVEL).csv=$(GRADE_SIGNOFF)/report.json \
	    --level $(LP_LEVEL)=build/signoff/record_$(LP_LEVEL).csv=$(LP_SIGNOFF)/report.json \
	    --level $(BIST_LEVEL)=build/signoff/record_$(BIST_LEVEL).csv=$(BIST_SIGNOFF)/report.json || status=1; \
	$(PYTHON) mk/memory_log.py summary build/signoff/memory.log || status=1; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, status $$status"; \
	exit $$status

# Release 1.0, from the checkout. Its run records into runs/signoff.csv, which
# is then kept aside and given back its start for the merge.
signoff-level-1.0: gds
	status=0; start=$$(date +%s); \
	$(SIGNOFF) run $(CONFIG) --out build/signoff/mallee_dsf $(SIGNOFF_RECORD) > build/signoff/run_mallee_dsf.log 2>&1 || status=1; \
	cat build/signoff/run_mallee_dsf.log; \
	echo "sign-off of mallee_dsf: $$(( $$(date +%s) - start )) s"; \
	cp runs/signoff.csv build/signoff/record_mallee_dsf.csv; \
	cp $(RECORD_START) runs/signoff.csv; \
	$(MAKE) -k checks || status=1; \
	exit $$status

signoff-level-1.1: eco-gds
	cp $(RECORD_START) $(ECO_TREE)/runs/signoff.csv
	status=0; start=$$(date +%s); \
	cd $(ECO_TREE) && $(SIGNOFF) run $(ECO_CONFIG) --out $(ECO_SIGNOFF) $(SIGNOFF_RECORD) \
	    > $(CURDIR)/build/signoff/run_$(ECO_LEVEL).log 2>&1 || status=1; \
	cd $(CURDIR) && cat build/signoff/run_$(ECO_LEVEL).log; \
	echo "sign-off of $(ECO_LEVEL): $$(( $$(date +%s) - start )) s"; \
	cp $(ECO_TREE)/runs/signoff.csv build/signoff/record_$(ECO_LEVEL).csv; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

# The grade's frozen table reads release 1.0's final DEF
signoff-level-2.0: grade-gds $(PNR_DIR)/final.odb
	cp $(RECORD_START) $(GRADE_TREE)/runs/signoff.csv
	status=0; start=$$(date +%s); \
	cd $(GRADE_TREE) && $(SIGNOFF) run $(GRADE_CONFIG) --out $(GRADE_SIGNOFF) $(SIGNOFF_RECORD) \
	    > $(CURDIR)/build/signoff/run_$(GRADE_LEVEL).log 2>&1 || status=1; \
	cd $(CURDIR) && cat build/signoff/run_$(GRADE_LEVEL).log; \
	echo "sign-off of $(GRADE_LEVEL): $$(( $$(date +%s) - start )) s"; \
	cp $(GRADE_TREE)/runs/signoff.csv build/signoff/record_$(GRADE_LEVEL).csv; \
	$(MAKE) -k grade-checks || status=1; \
	exit $$status

# Release 2.1 runs as the grade does, from its own copy
signoff-level-2.1: $(PNR_DIR)/final.odb
	$(MAKE) lp-gds
	cp $(RECORD_START) build/grade_125_lp/tree/runs/signoff.csv
	status=0; start=$$(date +%s); \
	cd build/grade_125_lp/tree && $(SIGNOFF) run signoff/$(LP_LEVEL).toml --out $(LP_SIGNOFF) $(SIGNOFF_RECORD) \
	    > $(CURDIR)/build/signoff/run_$(LP_LEVEL).log 2>&1 || status=1; \
	cd $(CURDIR) && cat build/signoff/run_$(LP_LEVEL).log; \
	echo "sign-off of $(LP_LEVEL): $$(( $$(date +%s) - start )) s"; \
	cp build/grade_125_lp/tree/runs/signoff.csv build/signoff/record_$(LP_LEVEL).csv; \
	$(MAKE) -k lp-checks || status=1; \
	exit $$status

# Release 2.2 runs as release 2.1 does, from its own copy
signoff-level-2.2: $(PNR_DIR)/final.odb
	$(MAKE) bist-gds
	cp $(RECORD_START) build/grade_125_bist/tree/runs/signoff.csv
	status=0; start=$$(date +%s); \
	cd build/grade_125_bist/tree && $(SIGNOFF) run signoff/$(BIST_LEVEL).toml --out $(BIST_SIGNOFF) $(SIGNOFF_RECORD) \
	    > $(CURDIR)/build/signoff/run_$(BIST_LEVEL).log 2>&1 || status=1; \
	cd $(CURDIR) && cat build/signoff/run_$(BIST_LEVEL).log; \
	echo "sign-off of $(BIST_LEVEL): $$(( $$(date +%s) - start )) s"; \
	cp build/grade_125_bist/tree/runs/signoff.csv build/signoff/record_$(BIST_LEVEL).csv; \
	$(MAKE) -k bist-checks || status=1; \
	exit $$status

.PHONY: signoff-level-1.0 signoff-level-1.1 signoff-level-2.0 signoff-level-2.1 signoff-level-2.2

# The release bars, on the layout that make signoff built
signoff-release:
	$(SIGNOFF) run $(CONFIG) --release --out build/signoff_release

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# The targets are independent but for their own prerequisites, so they run
# side by side; the layouts keep their pinned thread counts
CI_JOBS ?= 4
CI_TARGETS := model-test unit-tests proofs test-floorplan-check test-checks doc-check signoff-function eco-function \
              eco-check-soft-reset grade-function grade-check-soft-reset place check-floorplan equiv-place signoff-early \
              grade-check-floorplan grade-equiv-place grade-early \
              lp-ci bist-ci

.PHONY: ci ci-targets
ci:
	@start=$$(date +%s); status=0; \
	$(MAKE) -j$(CI_JOBS) --output-sync=target ci-targets || status=1; \
	echo "make ci: $$(( $$(date +%s) - start )) s, status $$status"; \
	exit $$status

ci-targets: $(CI_TARGETS)

# -----------------------------------------------------------------------------
# Help
# -----------------------------------------------------------------------------

.PHONY: help
help:
	@echo "make ci            model test, bench and mutants, flow to placement, proofs and checks"
	@echo "make bench         every bench run in both simulators at 10 ns; bench-125 at 8 ns"
	@echo "make unit-tests    unit tests of the track encoder, the crossbar and the readout sequence"
	@echo "make bist-unit-tests unit tests of the bank self-test and the gated crossbar, on release 2.2's copy"
	@echo "make bist-proofs   proofs that release 2.2's mutants 16, 23, 27 and 104 change no output, on its copy"
	@echo "make proofs        proofs that mutants 20, 22, 30, 100, 105 and 106 change no output"
	@echo "make synth         synthesis to build/synth"
	@echo "make place         floorplan, grid, scan and placement to build/pnr"
	@echo "make signoff       every result from a clean checkout, sign-off and own checks"
	@echo "make handoff       GDS, LEF, Liberty, netlists, SPEF, SDC, pad map and read-path table"
	@echo "make pad-map       pad map and package leads into doc/pad_map.rst"
	@echo "make eco-layout    the fault mask ECO on the release's routed database"
	@echo "make eco-signoff   the ECO to GDS and its whole sign-off run"
	@echo "make grade-TARGET  TARGET of the 125 MHz grade (release 2.0) in its own copy"
	@echo "make lp-TARGET     TARGET of the grade with register clock gates (release 2.1) in its own copy"
	@echo "make bist-TARGET   TARGET of release 2.1 with the bank self-test (release 2.2) in its own copy"

# -----------------------------------------------------------------------------
# Placed netlist and its proof against the RTL
# -----------------------------------------------------------------------------

$(PNR_DIR)/place.v: $(PNR_DIR)/place.odb flow/netlist.tcl
	$(PNR_ENV) NETLIST_STAGE=place $(PNR) flow/netlist.tcl > $(PNR_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $(PNR_DIR)/netlist.log; exit 1; }

.PHONY: equiv-place
equiv-place: $(PNR_DIR)/place.v
	$(EQUIV) $(PNR_DIR)/place.v $(RTL_FILES)
