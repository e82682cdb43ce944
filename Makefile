# PHYSICAL FLOW
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := build/flow
FLOW_DB := $(FLOW_BUILD)/db
FLOW_LOG := $(FLOW_BUILD)/log
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/kpd/base
FLOW_NETLIST := $(FLOW_RESULTS)/1_synth.v
FLOW_SCRIPTS := flow/scripts
FLOW_THREADS := 8
FLOW_SETUP := $(FLOW_SCRIPTS)/settings.tcl $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/rc.tcl flow/constraints/kpd.sdc

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk

OPENROAD_STAGE = mkdir -p $(FLOW_DB) $(FLOW_LOG) $(FLOW_BUILD)/report && \
	/usr/bin/time -f '$(notdir $@): %e s, %M kB' openroad -no_init -exit -threads $(FLOW_THREADS) $(1) 2>&1 | tee $(FLOW_LOG)/$(basename $(notdir $@)).log; \
	test $${PIPESTATUS[0]} -eq 0 && test -s $@

SHELL := /bin/bash

.PHONY: synth floorplan pdn place flow-report flow-check flow-ci

synth: $(FLOW_NETLIST)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

$(FLOW_NETLIST): flow/config.mk $(RTL_FILES)
	$(ORFS) RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(FLOW_DONT_USE)" synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

floorplan: $(FLOW_DB)/2_floorplan.odb
pdn: $(FLOW_DB)/3_pdn.odb
place: $(FLOW_DB)/4_4_place.odb

$(FLOW_DB)/2_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/floorplan.tcl)

$(FLOW_DB)/3_pdn.odb: $(FLOW_DB)/2_floorplan.odb $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/pdn.tcl)

$(FLOW_DB)/4_1_scan.odb: $(FLOW_DB)/3_pdn.odb $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/scan_swap.tcl)

$(FLOW_DB)/4_2_global_place.odb: $(FLOW_DB)/4_1_scan.odb $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/global_place.tcl)

$(FLOW_DB)/4_3_repair.odb: $(FLOW_DB)/4_2_global_place.odb $(FLOW_SCRIPTS)/repair.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/repair.tcl)

$(FLOW_DB)/4_4_place.odb: $(FLOW_DB)/4_3_repair.odb $(FLOW_SCRIPTS)/detail_place.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/detail_place.tcl)

flow-report: $(FLOW_BUILD)/report/place_summary.txt

$(FLOW_BUILD)/report/place_summary.txt: $(FLOW_DB)/4_4_place.odb $(FLOW_SCRIPTS)/report.tcl $(FLOW_SETUP)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/report.tcl)

flow-check: $(FLOW_DB)/4_4_place.odb
	CHECK_DB=$< openroad -no_init -exit scripts/check_floorplan.tcl

flow-ci: flow-check flow-report
# END PHYSICAL FLOW

# MODEL AND CASES
PYTHON ?= python3

.PHONY: cases cases-check model-test

cases:
	$(PYTHON) model/gen_cases.py

# The committed cases must be what the generator writes now.
cases-check:
	$(PYTHON) model/gen_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# SIGN-OFF
SIGNOFF_JOBS ?= 8

.PHONY: function early constraints-check ci-flow ci

function:
	signoff run signoff/kpd.toml --only lock,design,bench,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

early: $(FLOW_DB)/4_2_global_place.odb
	signoff run signoff/kpd.toml --early $< --out build/signoff/early -j $(SIGNOFF_JOBS)

constraints-check: $(FLOW_DB)/4_2_global_place.odb
	CHECK_DB=$< openroad -no_init -exit -threads $(FLOW_THREADS) scripts/check_constraints.tcl

floorplan-check-placed: $(FLOW_DB)/4_2_global_place.odb
	CHECK_DB=$< openroad -no_init -exit -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# CI places without timing, so its databases are not the production ones.
ci-flow: export KPD_FAST_PLACE = 1
ci-flow:
	$(MAKE) constraints-check floorplan-check-placed early

ci: cases-check model-test function ci-flow
