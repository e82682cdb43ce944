# PHYSICAL FLOW
FLOW_HOME ?= /opt/orfs/flow
# Another build folder (KPD_BUILD) lets a trial run beside the production one.
FLOW_BUILD ?= build/flow
export KPD_BUILD := $(FLOW_BUILD)
FLOW_DB := $(FLOW_BUILD)/db
FLOW_LOG := $(FLOW_BUILD)/log
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/kpd/base
FLOW_NETLIST := $(FLOW_RESULTS)/1_synth.v
FLOW_SCRIPTS := flow/scripts
FLOW_THREADS ?= 8
FLOW_SETUP := $(FLOW_SCRIPTS)/settings.tcl $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/rc.tcl flow/constraints/kpd.sdc

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_BUILD))

OPENROAD_STAGE = mkdir -p $(FLOW_DB) $(FLOW_LOG) $(FLOW_BUILD)/report && \
	/usr/bin/time -f '$(notdir $@): %e s, %M kB' openroad -no_init -exit -threads $(FLOW_THREADS) $(1) 2>&1 | tee $(FLOW_LOG)/$(basename $(notdir $@)).log; \
	test $${PIPESTATUS[0]} -eq 0 && test -s $@

SHELL := /bin/bash

# CONTENT STAMPS
# A stage depends on a digest of its committed inputs, rewritten only when their content changes, so a
# checkout laid anew over a kept build folder reruns only the stages whose inputs changed.
STAMPS := $(FLOW_BUILD)/stamps
stamp = $(STAMPS)/$(1).sha1
define stamp_rule
$(STAMPS)/$(1).sha1: FORCE
	@mkdir -p $(STAMPS)
	@sha1sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
.PHONY: FORCE

.PHONY: synth floorplan pdn place cts route final flow-report flow-check flow-ci

synth: $(FLOW_NETLIST)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

$(eval $(call stamp_rule,synth,flow/config.mk design.json $(RTL_FILES)))
$(FLOW_NETLIST): $(call stamp,synth)
	$(ORFS) RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(FLOW_DONT_USE)" synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

floorplan: $(FLOW_DB)/2_floorplan.odb
pdn: $(FLOW_DB)/3_pdn.odb
place: $(FLOW_DB)/4_4_place.odb

$(eval $(call stamp_rule,floorplan,$(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SETUP)))
$(FLOW_DB)/2_floorplan.odb: $(FLOW_NETLIST) $(call stamp,floorplan)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/floorplan.tcl)

$(eval $(call stamp_rule,pdn,$(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SETUP)))
$(FLOW_DB)/3_pdn.odb: $(FLOW_DB)/2_floorplan.odb $(call stamp,pdn)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/pdn.tcl)

$(eval $(call stamp_rule,scan,$(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SETUP)))
$(FLOW_DB)/4_1_scan.odb: $(FLOW_DB)/3_pdn.odb $(call stamp,scan)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/scan_swap.tcl)

$(eval $(call stamp_rule,global_place,$(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/pins.tcl $(FLOW_SETUP)))
$(FLOW_DB)/4_2_global_place.odb: $(FLOW_DB)/4_1_scan.odb $(call stamp,global_place)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/global_place.tcl)

$(eval $(call stamp_rule,repair,$(FLOW_SCRIPTS)/repair.tcl $(FLOW_SETUP)))
$(FLOW_DB)/4_3_repair.odb: $(FLOW_DB)/4_2_global_place.odb $(call stamp,repair)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/repair.tcl)

$(eval $(call stamp_rule,detail_place,$(FLOW_SCRIPTS)/detail_place.tcl $(FLOW_SETUP)))
$(FLOW_DB)/4_4_place.odb: $(FLOW_DB)/4_3_repair.odb $(call stamp,detail_place)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/detail_place.tcl)

flow-report: $(FLOW_BUILD)/report/place_summary.txt

$(eval $(call stamp_rule,report,$(FLOW_SCRIPTS)/report.tcl $(FLOW_SETUP)))
$(FLOW_BUILD)/report/place_summary.txt: $(FLOW_DB)/4_4_place.odb $(call stamp,report)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/report.tcl)

flow-check: $(FLOW_DB)/4_4_place.odb
	CHECK_DB=$< openroad -no_init -exit scripts/check_floorplan.tcl

flow-ci: flow-check flow-report

FLOW_FINAL := $(FLOW_BUILD)/final
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7

cts: $(FLOW_DB)/5_1_cts.odb
route: $(FLOW_DB)/5_3_route.odb
final: $(FLOW_FINAL)/kpd.gds

$(eval $(call stamp_rule,cts,$(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clock_report.tcl $(FLOW_SETUP)))
$(FLOW_DB)/5_1_cts.odb: $(FLOW_DB)/4_4_place.odb $(call stamp,cts)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/cts.tcl)

$(eval $(call stamp_rule,global_route,$(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/clock_report.tcl $(FLOW_SETUP)))
$(FLOW_DB)/5_2_grt.odb: $(FLOW_DB)/5_1_cts.odb $(call stamp,global_route)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/global_route.tcl)

$(eval $(call stamp_rule,detail_route,$(FLOW_SCRIPTS)/detail_route.tcl $(FLOW_SETUP)))
$(FLOW_DB)/5_3_route.odb: $(FLOW_DB)/5_2_grt.odb $(call stamp,detail_route)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/detail_route.tcl)

$(eval $(call stamp_rule,final,$(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/clock_report.tcl $(FLOW_SETUP)))
$(FLOW_FINAL)/kpd.odb: $(FLOW_DB)/5_3_route.odb $(call stamp,final)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/final.tcl)

# KLayout reads the LEF paths in its technology file from the DEF's folder, so a run-time copy of the
# platform's file is written there. The fakeram has no layout in the kit and stays an empty cell.
$(FLOW_FINAL)/kpd.gds: $(FLOW_FINAL)/kpd.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	  --output $(FLOW_FINAL)/klayout.lyt \
	  --lef-files $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(FLOW_PLATFORM)/lef/fakeram7_256x256.lef \
	  --reference-dir $(FLOW_FINAL)
	GDS_ALLOW_EMPTY=fakeram7_256x256 /usr/bin/time -f '$(notdir $@): %e s, %M kB' klayout -zz \
	  -rd design_name=kpd \
	  -rd in_def=$(FLOW_FINAL)/kpd.def \
	  -rd in_files="$(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(FLOW_FINAL)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOG)/kpd_gds.log; \
	test $${PIPESTATUS[0]} -eq 0 && test -s $@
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

$(eval $(call stamp_rule,legalize,$(FLOW_SCRIPTS)/legalize.tcl $(FLOW_SETUP)))
$(FLOW_DB)/4_2_legal.odb: $(FLOW_DB)/4_2_global_place.odb $(call stamp,legalize)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/legalize.tcl)

constraints-check: $(FLOW_DB)/4_2_legal.odb
	CHECK_DB=$< openroad -no_init -exit -threads $(FLOW_THREADS) scripts/check_constraints.tcl

floorplan-check-placed: $(FLOW_DB)/4_2_legal.odb
	CHECK_DB=$< openroad -no_init -exit -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# CI places without timing, so its databases are not the production ones.
ci-flow: export KPD_FAST_PLACE = 1
ci-flow:
	$(MAKE) constraints-check floorplan-check-placed early

ci: cases-check model-test function ci-flow
