#==============================================================================
# grade.mk  The 125 MHz grade: release 1.1's RTL laid out at 8.0 ns
#==============================================================================

# The grade is built in a patched copy of its own, made as release 1.1's is,
# with the grade variable set. Its synthesis, layout, GDS and sign-off sit in
# the copy's build folder, so release 1.0's and release 1.1's databases are
# never touched. Inside the copy, GRADE=125 selects the grade's constraints
# (constraints/func.sdc) and layout settings (flow/settings.tcl).

# The gating variable: empty for release 2.0, registers for release 2.1, whose
# register clock gates are a second patch on the grade's copy. Release 2.1
# builds in a copy of its own, so both grades stand side by side.
GATING        ?=
GATING_PATCH  := gating/clock_gating.patch
ifneq ($(GATING),)
export GATING
GRADE_NAME    := 125_lp
else
GRADE_NAME    := 125
endif

# The self-test variable: empty but for release 2.2, whose bank self-test is
# a third patch, on release 2.1's gated copy, with its bench changes beside
# it. Release 2.2 builds in a copy of its own.
BIST          ?=
BIST_PATCH    := bist/mbist.patch
BIST_BENCH    := bist/bench.patch
ifneq ($(BIST),)
ifeq ($(GATING),)
$(error release 2.2 builds on the gated grade: set GATING=registers with BIST, or run make bist-TARGET)
endif
export BIST
GRADE_NAME    := 125_bist
endif

GRADE_DIR     := build/grade_$(GRADE_NAME)
GRADE_TREE    := $(GRADE_DIR)/tree
GRADE_LEVEL   := mallee_dsf_$(GRADE_NAME)
GRADE_CONFIG  := signoff/$(GRADE_LEVEL).toml
GRADE_SIGNOFF := $(CURDIR)/build/signoff/$(GRADE_LEVEL)
GRADE_MAKE    := $(MAKE) -C $(GRADE_TREE) GRADE=125 GATING=$(GATING) BIST=$(BIST) GRADE_COPY=1 ECO_COPY=1

grade-tree:
	$(call patched_copy,$(GRADE_TREE))
	$(if $(GATING),patch -s -p1 -d $(GRADE_TREE) < $(GATING_PATCH))
	$(if $(BIST),patch -s -p1 -d $(GRADE_TREE) < $(BIST_PATCH))
	$(if $(BIST),patch -s -p1 -d $(GRADE_TREE) < $(BIST_BENCH))

# Stages of the grade, each made in the copy
GRADE_STAGES := synth equiv floorplan pdn scan place cts route eco finish gds pnr-picture
$(addprefix grade-,$(GRADE_STAGES)): grade-%: grade-tree
	$(GRADE_MAKE) $*

# The floorplan check and the proof of the placed netlist against the
# patched RTL, each after the placement, which they only read. They run in
# turn, since each make call in the copy rewrites its synthesis stamp.
grade-check-floorplan grade-equiv-place: grade-%: grade-place
	$(GRADE_MAKE) $*

grade-equiv-place: | grade-check-floorplan

# Path classes of specification section 19.11, on the copy's build/pnr/cts.odb
# unless PATH_TABLE_DB names another of its layouts. PATH_TABLE_EXTRACT=1 reads
# the router's extraction of a routed layout, and PATH_TABLE_IDEAL=1 keeps the
# clocks ideal.
GRADE_PATH_TABLE := build/pnr/reports/path_table.txt

grade-path-table: grade-cts
	cd $(GRADE_TREE) && GRADE=125 PATH_TABLE_FILE=$(GRADE_PATH_TABLE) \
	    $(PNR) flow/path_table.tcl > build/pnr/path_table.log 2>&1 \
	    || { tail -n 40 build/pnr/path_table.log; exit 1; }
	@cat $(GRADE_TREE)/$(GRADE_PATH_TABLE)

# The grade's design file and bench at 8.0 ns; release 2.1's RTL differs from
# release 1.1's, so its coverage and mutants run as well
comma          := ,
GRADE_FUNCTION := design,bench$(if $(GATING),$(comma)coverage$(comma)mutants)

grade-function: grade-tree
	cd $(GRADE_TREE) && $(SIGNOFF) run $(GRADE_CONFIG) --only $(GRADE_FUNCTION) --out $(CURDIR)/build/signoff_function_$(GRADE_NAME)

# Unit tests of release 2.2 on the copy's RTL (make bist-unit-tests): the
# bank self-test against faulty arrays and the gated crossbar, each with its
# broken copies
ifneq ($(BIST),)
grade-unit-tests: grade-tree
	$(PYTHON) tests/run_unit_mbist.py --root $(GRADE_TREE)
	$(PYTHON) tests/run_units.py --root $(GRADE_TREE)
else
grade-unit-tests:
	@echo "the self-test unit test runs on release 2.2's copy: make bist-unit-tests"; exit 1
endif

# Proofs that release 2.2's surviving mutants change no output, on the copy's
# RTL (make bist-proofs), and each proof again on a copy changed to alter the
# behaviour, where it must fail
ifneq ($(BIST),)
grade-proofs: grade-tree
	$(PYTHON) tests/run_proofs.py --root $(GRADE_TREE)
	$(PYTHON) tests/run_proofs.py --root $(GRADE_TREE) --bad
else
grade-proofs:
	@echo "the proofs of release 2.2's survivors run on its copy: make bist-proofs"; exit 1
endif

# Power and static drop of release 2.2 during its self-test (specification
# 21.7): the bench run that holds the passing test, over the test's window,
# with the macros' access energy that sign-off's power leaves out added to
# each macro
ifneq ($(BIST),)
grade-test-power: grade-gds
	cd $(GRADE_TREE) && $(SIGNOFF) run signoff/mallee_dsf_125_bist_test.toml --only power,ir \
	    --out $(CURDIR)/build/signoff_test_power
else
grade-test-power:
	@echo "the self-test's power runs on release 2.2's copy: make bist-test-power"; exit 1
endif

.PHONY: grade-unit-tests grade-proofs grade-test-power

# Early sign-off of the grade's placed layout
grade-early: grade-place
	cd $(GRADE_TREE) && $(SIGNOFF) run $(GRADE_CONFIG) --early build/pnr/place.def \
	    --out $(CURDIR)/build/signoff_early_$(GRADE_NAME)

# The grade's whole sign-off, recorded in the checkout's runs/signoff.csv
grade-signoff: grade-gds
	cp runs/signoff.csv $(GRADE_TREE)/runs/signoff.csv
	status=0; \
	cd $(GRADE_TREE) && $(SIGNOFF) run $(GRADE_CONFIG) --out $(GRADE_SIGNOFF) $(SIGNOFF_RECORD) || status=1; \
	cd $(CURDIR) && cp $(GRADE_TREE)/runs/signoff.csv runs/signoff.csv; \
	exit $$status

# The README's picture of the grade, committed with this rule as its generator
grade-doc-picture: grade-finish
	$(GRADE_MAKE) -o build/pnr/final.odb doc-picture
	cp $(GRADE_TREE)/doc/layout.png doc/layout_$(GRADE_NAME).png

grade-checks:
	$(GRADE_MAKE) -k checks SIGNOFF_OUT=$(GRADE_SIGNOFF) RUN_NAME="$(RUN_NAME)"

# The soft-reset cone check on the copy's RTL
grade-check-soft-reset: grade-tree
	$(GRADE_MAKE) check-soft-reset

# Power of the clock gating candidates, from the grade's whole sign-off run
grade-power-groups: grade-tree
	$(GRADE_MAKE) power-groups SIGNOFF_OUT=$(GRADE_SIGNOFF)
	@cat $(GRADE_TREE)/build/reports/power_groups.txt

#------------------------------------------------------------------------------
# Hand-off views of the grade
#------------------------------------------------------------------------------

# The copy writes its pad map from the grade's final DEF; it must be equal to
# release 1.0's, which doc/pad_map.rst holds
GRADE_HANDOFF := build/handoff_$(GRADE_NAME)

grade-handoff: grade-gds
	$(GRADE_MAKE) handoff SIGNOFF_OUT=$(GRADE_SIGNOFF) HANDOFF_CONFIG=$(GRADE_CONFIG) RUN_NAME="$(RUN_NAME)"
	cmp doc/pad_map.rst $(GRADE_TREE)/doc/pad_map.rst \
	    || { echo "the grade's pad map differs from release 1.0's"; exit 1; }
	@echo "Pad map: the grade's is equal to release 1.0's"
	rm -rf $(GRADE_HANDOFF)
	cp -r $(GRADE_TREE)/build/handoff $(GRADE_HANDOFF)

# The copies' own hand-offs take no grade of their own
ifndef ECO_COPY
handoff: grade-handoff lp-handoff bist-handoff
endif

#------------------------------------------------------------------------------
# Release 2.1
#------------------------------------------------------------------------------

# Every grade target of release 2.1, as make lp-TARGET. Each call makes the
# copy again, so targets that run side by side go through one call.
lp-%:
	$(MAKE) grade-$* GATING=registers

# Release 2.1's share of CI
lp-ci:
	$(MAKE) GATING=registers grade-function grade-check-soft-reset grade-check-floorplan grade-equiv-place grade-early

#------------------------------------------------------------------------------
# Release 2.2
#------------------------------------------------------------------------------

# Every grade target of release 2.2, as make bist-TARGET
bist-%:
	$(MAKE) grade-$* GATING=registers BIST=march

# Release 2.2's share of CI
bist-ci:
	$(MAKE) GATING=registers BIST=march grade-function grade-check-soft-reset grade-unit-tests grade-proofs \
	    grade-check-floorplan grade-equiv-place \
	    grade-early

.PHONY: lp-ci bist-ci

.PHONY: grade-tree grade-function grade-early grade-signoff grade-checks grade-check-soft-reset grade-handoff grade-doc-picture grade-power-groups \
        grade-check-floorplan grade-equiv-place grade-path-table $(addprefix grade-,$(GRADE_STAGES))
