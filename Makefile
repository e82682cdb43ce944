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

.PHONY: synth floorplan pdn place cts route eco hold-eco final flow-report flow-check flow-ci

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
eco: $(FLOW_DB)/5_4_eco.odb
hold-eco: $(FLOW_DB)/5_5_hold.odb
final: $(FLOW_FINAL)/kpd.gds

$(eval $(call stamp_rule,cts,$(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clock_balance.tcl $(FLOW_SCRIPTS)/scan_restitch.tcl $(FLOW_SCRIPTS)/clock_report.tcl $(FLOW_SETUP)))
$(FLOW_DB)/5_1_cts.odb: $(FLOW_DB)/4_4_place.odb $(call stamp,cts)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/cts.tcl)

$(eval $(call stamp_rule,global_route,$(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/clock_report.tcl $(FLOW_SETUP)))
$(FLOW_DB)/5_2_grt.odb: $(FLOW_DB)/5_1_cts.odb $(call stamp,global_route)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/global_route.tcl)

$(eval $(call stamp_rule,detail_route,$(FLOW_SCRIPTS)/detail_route.tcl $(FLOW_SETUP)))
$(FLOW_DB)/5_3_route.odb: $(FLOW_DB)/5_2_grt.odb $(call stamp,detail_route)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/detail_route.tcl)

# The ECO finds its swaps in one session, whose extraction drops the router's patches, and applies them
# to the routed database in a second.
$(eval $(call stamp_rule,eco,$(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_apply.tcl $(FLOW_SCRIPTS)/clock_report.tcl $(FLOW_SETUP)))
$(FLOW_DB)/5_4_eco.odb: $(FLOW_DB)/5_3_route.odb $(call stamp,eco)
	mkdir -p $(FLOW_LOG) $(FLOW_BUILD)/report
	rm -f $(FLOW_BUILD)/report/eco_swaps.txt
	openroad -no_init -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/eco.tcl 2>&1 | tee $(FLOW_LOG)/5_4_eco_swaps.log; \
	test $${PIPESTATUS[0]} -eq 0 && test -e $(FLOW_BUILD)/report/eco_swaps.txt
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/eco_apply.tcl)

# Hold ECO on the routed database: threshold swaps, then buffers with only the nets they touch routed
# again. With buffers, eco_hold.tcl writes 5_5_hold_placed.odb, eco_route.py routes the listed nets with
# every other net held and writes 5_5_hold_routed.odb, and eco_hold_finish.tcl fills the rows. With none,
# eco_hold.tcl writes 5_5_hold.odb itself.
$(eval $(call stamp_rule,hold_eco,$(FLOW_SCRIPTS)/eco_hold.tcl $(FLOW_SCRIPTS)/eco_route.py $(FLOW_SCRIPTS)/eco_hold_finish.tcl $(FLOW_SCRIPTS)/clock_report.tcl $(FLOW_SETUP)))
$(FLOW_DB)/5_5_hold.odb: $(FLOW_DB)/5_4_eco.odb $(call stamp,hold_eco)
	rm -f $@ $(FLOW_DB)/5_5_hold_placed.odb $(FLOW_DB)/5_5_hold_routed.odb
	mkdir -p $(FLOW_DB) $(FLOW_LOG) $(FLOW_BUILD)/report
	/usr/bin/time -f 'eco_hold.tcl: %e s, %M kB' openroad -no_init -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/eco_hold.tcl 2>&1 | tee $(FLOW_LOG)/5_5_hold.log; \
	test $${PIPESTATUS[0]} -eq 0
	if test -e $(FLOW_DB)/5_5_hold_placed.odb; then \
	  /usr/bin/time -f 'eco_route.py: %e s, %M kB' openroad -python -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/eco_route.py 2>&1 | tee $(FLOW_LOG)/5_5_hold_route.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	  /usr/bin/time -f 'eco_hold_finish.tcl: %e s, %M kB' openroad -no_init -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/eco_hold_finish.tcl 2>&1 | tee $(FLOW_LOG)/5_5_hold_finish.log; \
	  test $${PIPESTATUS[0]} -eq 0 || exit 1; \
	fi
	test -s $@

# The route session's comparison of the held nets, seen to fail: it is given a copy of the stage's input
# in which one held net has lost its wire.
.PHONY: hold-eco-bad
HOLD_ECO_BAD := $(FLOW_BUILD)/hold_eco_bad
hold-eco-bad: $(FLOW_DB)/5_5_hold.odb
	test -s $(FLOW_DB)/5_5_hold_placed.odb
	rm -rf $(HOLD_ECO_BAD) && mkdir -p $(HOLD_ECO_BAD)/db $(HOLD_ECO_BAD)/report
	cp $(FLOW_DB)/5_5_hold_placed.odb $(HOLD_ECO_BAD)/db/
	cp $(FLOW_BUILD)/report/hold_eco_nets.txt $(FLOW_BUILD)/report/hold_eco.guide $(FLOW_BUILD)/report/hold_eco_placed.def $(HOLD_ECO_BAD)/report/
	KPD_BAD_SOURCE=$(FLOW_DB)/5_4_eco.odb KPD_BAD_TARGET=$(HOLD_ECO_BAD)/db/5_4_eco.odb KPD_BAD_NETS=$(FLOW_BUILD)/report/hold_eco_nets.txt \
	  openroad -python -exit $(FLOW_SCRIPTS)/eco_hold_bad.py
	if KPD_BUILD=$(HOLD_ECO_BAD) openroad -python -exit -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/eco_route.py > $(HOLD_ECO_BAD)/route.log 2>&1; then \
	  echo "hold-eco-bad: the route session passed a changed held net"; exit 1; fi
	grep "held nets differ from the stage's input" $(HOLD_ECO_BAD)/route.log
	@echo "hold-eco-bad: the route session failed on the changed held net, as it should"

$(eval $(call stamp_rule,final,$(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/clock_report.tcl $(FLOW_SETUP)))
$(FLOW_FINAL)/kpd.odb: $(FLOW_DB)/5_5_hold.odb $(call stamp,final)
	$(call OPENROAD_STAGE,$(FLOW_SCRIPTS)/final.tcl)

# The outline at 53% from the final cell area, which fixes the floorplan from RTL freeze on
.PHONY: outline
outline: $(FLOW_FINAL)/kpd.odb
	openroad -no_init -exit $(FLOW_SCRIPTS)/outline.tcl 2>&1 | grep '^outline:'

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
	signoff run signoff/kpd.toml --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(SIGNOFF_JOBS)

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

# The whole sign-off from a clean checkout: the flow to GDS, the command in full, then the project's own
# checks on the final views. It runs outside CI.
.PHONY: signoff
signoff: final views
	status=0; \
	signoff run signoff/kpd.toml --out build/signoff/full -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# OWN CHECKS
# The checks read the final views unless OWN_NETLIST, OWN_DB and OWN_SPEF name others. With OWN_SPEF
# empty, power estimates parasitics from the placement in OWN_DB.
OWN_NETLIST ?= $(FLOW_FINAL)/kpd.v
OWN_DB ?= $(FLOW_FINAL)/kpd.odb
OWN_SPEF ?= $(FLOW_FINAL)/kpd.spef
OWN_BUILD ?= build/own
OWN_JOBS ?= 6
OWN_STDCELL := $(FLOW_PLATFORM)/verilog/stdcell
OWN_CELL_MODELS := $(wildcard $(OWN_STDCELL)/asap7sc7p5t_*.v)
OWN_SRAM_MODEL := tb/models/fakeram7_256x256.v
OWN_SIM_NETLIST := $(OWN_BUILD)/kpd_sim.v
OWN_NETLIST_ARGS := --models $(OWN_CELL_MODELS) $(OWN_SRAM_MODEL)

.PHONY: own-checks scan-check xcheck power-check gating-check slvt-check clock-check FORCE

own-checks: scan-check xcheck gating-check slvt-check clock-check power-check floorplan-check-final \
  latency-check latency-check-netlist

# The path is kept in a file so that a netlist named by OWN_NETLIST rebuilds the simulations even when
# it is older than the one before.
$(OWN_BUILD)/netlist.path: FORCE
	@mkdir -p $(OWN_BUILD)
	@echo '$(abspath $(OWN_NETLIST))' | cmp -s - $@ || echo '$(abspath $(OWN_NETLIST))' > $@

# The kit models only its RVT cells, whose LVT and SLVT twins have the same function and pins.
$(OWN_SIM_NETLIST): $(OWN_NETLIST) $(OWN_BUILD)/netlist.path
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(OWN_NETLIST) > $@

# Scan shift, in Icarus with the kit's four-state cell models
OWN_SCAN := $(OWN_BUILD)/scan

scan-check: $(OWN_SIM_NETLIST)
	@mkdir -p $(OWN_SCAN)
	python3 -B scripts/scan_chains.py $(OWN_NETLIST) $(OWN_NETLIST_ARGS) \
	  --list $(OWN_SCAN)/chains.txt --plusargs $(OWN_SCAN)/chains.args
	rm -f $(OWN_SCAN)/kpd_scan_tb.vvp
	iverilog -g2012 -s kpd_scan_tb -o $(OWN_SCAN)/kpd_scan_tb.vvp tb/kpd_scan_tb.sv $(OWN_SIM_NETLIST) \
	  $(OWN_SRAM_MODEL) $(OWN_CELL_MODELS) 2>&1 | grep -v 'sorry: ifnone'; test $${PIPESTATUS[0]} -eq 0
	vvp -n $(OWN_SCAN)/kpd_scan_tb.vvp $$(cat $(OWN_SCAN)/chains.args) | tee $(OWN_SCAN)/scan.log
	grep -q '^SCAN PASS' $(OWN_SCAN)/scan.log

# Unknown control outputs after reset, in Icarus with the kit's four-state cell models
OWN_XCHECK := $(OWN_BUILD)/xcheck

xcheck: $(OWN_SIM_NETLIST)
	@mkdir -p $(OWN_XCHECK)
	rm -f $(OWN_XCHECK)/kpd_xcheck_tb.vvp
	iverilog -g2012 -s kpd_xcheck_tb -o $(OWN_XCHECK)/kpd_xcheck_tb.vvp tb/kpd_xcheck_tb.sv $(OWN_SIM_NETLIST) \
	  $(OWN_SRAM_MODEL) $(OWN_CELL_MODELS) 2>&1 | grep -v 'sorry: ifnone'; test $${PIPESTATUS[0]} -eq 0
	vvp -n $(OWN_XCHECK)/kpd_xcheck_tb.vvp | tee $(OWN_XCHECK)/xcheck.log
	grep -q '^XCHECK PASS' $(OWN_XCHECK)/xcheck.log

# Power at TT from bench activity on the netlist
# Verilator runs the kit's sequential models (tables) at about 140 cycles a second on this netlist, so
# flops and clock gates take behavioural models and the kit's models serve the rest.
OWN_POWER := $(OWN_BUILD)/power
OWN_FAST_MODELS := $(filter-out %_SEQ_RVT_TT_220101.v,$(OWN_CELL_MODELS)) $(OWN_STDCELL)/dff.v \
  tb/models/ICGx1_ASAP7_75t_R.v tb/models/SDFH_ASAP7_75t_R.v $(OWN_SRAM_MODEL)
OWN_POWER_BENCH := $(OWN_POWER)/obj/Vkpd_power_tb

# Windows in ns, each one row of cells in steady state: row 2 of the first frame at full load with the
# records of band 0, and row 1 at half load with the records of both bands, so that half load is not
# favoured. Idle is the gap before the last frame.
OWN_WINDOW_full := workload 83000 124280
OWN_WINDOW_half := halfload 88000 170560
OWN_WINDOW_idle := idle 10000 50000

$(OWN_POWER_BENCH): $(OWN_SIM_NETLIST) tb/kpd_tb.sv tb/kpd_power_tb.sv $(OWN_FAST_MODELS)
	@mkdir -p $(OWN_POWER)
	verilator --binary --timing --trace-saif --trace-underscore --trace-depth 3 -j $(OWN_JOBS) -O3 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module kpd_power_tb \
	  -Mdir $(OWN_POWER)/obj -o Vkpd_power_tb rtl/kpd_pkg.sv tb/kpd_tb.sv tb/kpd_power_tb.sv \
	  $(OWN_SIM_NETLIST) $(OWN_FAST_MODELS) > $(OWN_POWER)/verilator.log 2>&1 || (tail -20 $(OWN_POWER)/verilator.log; false)

# A bench error in the window means that the netlist misbehaves, and its activity is not used.
$(OWN_POWER)/%.saif: $(OWN_POWER_BENCH) FORCE
	rm -f $@
	set -- $(OWN_WINDOW_$*); \
	$(OWN_POWER_BENCH) +test=$$1 +period_ns=1.0 +window_from_ns=$$2 +window_to_ns=$$3 \
	  +saif=$(OWN_POWER)/$*_sim.saif > $(OWN_POWER)/$*_sim.log 2>&1; \
	grep -E 'POWER WINDOW|^ERROR' $(OWN_POWER)/$*_sim.log; \
	grep -q 'POWER WINDOW to' $(OWN_POWER)/$*_sim.log && ! grep -q '^ERROR' $(OWN_POWER)/$*_sim.log && \
	python3 -B scripts/saif_pins.py $(OWN_NETLIST) $(OWN_POWER)/$*_sim.saif $(OWN_NETLIST_ARGS) \
	  --scope kpd_power_tb.bench.dut --window-ps $$((($$3 - $$2) * 1000)) --period-ps 1000 \
	  --output $@ --commands $(OWN_POWER)/$*.tcl

power-check: $(OWN_POWER)/full.saif $(OWN_POWER)/half.saif $(OWN_POWER)/idle.saif
	CHECK_DB=$(OWN_DB) POWER_SPEF=$(OWN_SPEF) POWER_ACTIVITY=$(OWN_POWER) \
	  openroad -no_init -exit -threads 4 scripts/power_patterns.tcl 2>&1 | grep -v 'STA-1212' | tee $(OWN_POWER)/power.log; \
	test $${PIPESTATUS[0]} -eq 0 && grep -q '^POWER PASS' $(OWN_POWER)/power.log

# Flops behind clock gates, traced in the netlist
gating-check:
	python3 -B scripts/gated_flops.py $(OWN_NETLIST) $(OWN_NETLIST_ARGS)

# SLVT share of the cells in the database
slvt-check:
	CHECK_DB=$(OWN_DB) openroad -no_init -exit scripts/slvt_share.tcl

# Clock skew and insertion delay, registers and SRAMs apart, with the SRAM offset at FF
clock-check:
	@mkdir -p $(OWN_BUILD)/clock
	CHECK_DB=$(OWN_DB) CHECK_SPEF=$(OWN_SPEF) CHECK_REPORT_DIR=$(OWN_BUILD)/clock \
	  openroad -no_init -exit -threads 4 scripts/clock_check.tcl 2>&1 | tee $(OWN_BUILD)/clock/clock.log; \
	test $${PIPESTATUS[0]} -eq 0 && grep -q '^CLOCK PASS' $(OWN_BUILD)/clock/clock.log

# BAND LATENCY
# The bench prints its event lines with +events, and scripts/band_latency.py times every band from them.
# Icarus cannot read the RTL (unpacked array parameters in kpd_select), so the RTL bench is built with
# Verilator as the sign-off builds it. The stall case holds the east port for over a cell row, so its
# latency is reported but not judged.
LATENCY_DIR := $(OWN_BUILD)/latency
LATENCY_JOBS ?= 2
LATENCY_RUNS := workload gaps1 gaps2 settings halfload stall
LATENCY_ARGS_workload := +test=workload
LATENCY_ARGS_gaps1 := +test=gaps +seed=1 +stall_percent=0
LATENCY_ARGS_gaps2 := +test=gaps +seed=2 +stall_percent=0
LATENCY_ARGS_settings := +test=settings
LATENCY_ARGS_halfload := +test=halfload
LATENCY_ARGS_stall := +test=stall +stall_cycles=46000 +stall_band=1
LATENCY_VERILATOR := verilator --binary --timing -j $(LATENCY_JOBS) -O3 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module kpd_tb -o Vkpd_tb

.PHONY: latency-check latency-check-netlist latency-check-bad

# One report per run, then a line each
LATENCY_REPORTS = status=0; \
	for run in $(LATENCY_RUNS); do \
	  python3 -B scripts/band_latency.py $(1)/$$run.events > $(1)/$$run.txt; result=$$?; \
	  grep '^BAND LATENCY' $(1)/$$run.txt | sed "s/^/$$run: /"; \
	  test $$result -eq 0 || status=1; \
	done; \
	exit $$status

# A bench that fails or crashes leaves an event log without its end line, which the script rejects.
define latency_runs
$(1)/%.events: $(2) FORCE
	/usr/bin/time -f '$$*: %e s' $(2) $$(LATENCY_ARGS_$$*) +events +period_ns=1.0 > $(1)/$$*.log 2>&1; \
	grep '^EVENT ' $(1)/$$*.log > $$@; true
endef

# RTL
LATENCY_RTL := $(LATENCY_DIR)/rtl
LATENCY_RTL_BENCH := $(LATENCY_RTL)/obj/Vkpd_tb

$(LATENCY_RTL_BENCH): $(RTL_FILES) $(OWN_SRAM_MODEL) tb/models/ICGx1_ASAP7_75t_R.v tb/kpd_tb.sv
	@mkdir -p $(LATENCY_RTL)
	$(LATENCY_VERILATOR) -Mdir $(@D) $^ > $(LATENCY_RTL)/verilator.log 2>&1 || (tail -20 $(LATENCY_RTL)/verilator.log; false)

$(eval $(call latency_runs,$(LATENCY_RTL),$(LATENCY_RTL_BENCH)))

latency-check: $(LATENCY_RUNS:%=$(LATENCY_RTL)/%.events)
	@$(call LATENCY_REPORTS,$(LATENCY_RTL))

# NETLIST
# Flops and clock gates take the fast behavioural models of the power check. The netlist copy is
# rewritten only when its content changes, so that the bench is not built again for nothing.
LATENCY_GATES := $(LATENCY_DIR)/netlist
LATENCY_GATE_NETLIST := $(LATENCY_GATES)/kpd_sim.v
LATENCY_GATE_BENCH := $(LATENCY_GATES)/obj/Vkpd_tb

$(LATENCY_GATE_NETLIST): $(OWN_NETLIST) FORCE
	@mkdir -p $(LATENCY_GATES)
	sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' $(OWN_NETLIST) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	echo '$(abspath $(OWN_NETLIST))' > $(LATENCY_GATES)/netlist.path

$(LATENCY_GATE_BENCH): rtl/kpd_pkg.sv tb/kpd_tb.sv $(LATENCY_GATE_NETLIST) $(OWN_FAST_MODELS)
	$(LATENCY_VERILATOR) -Mdir $(@D) $^ > $(LATENCY_GATES)/verilator.log 2>&1 || (tail -20 $(LATENCY_GATES)/verilator.log; false)

$(eval $(call latency_runs,$(LATENCY_GATES),$(LATENCY_GATE_BENCH)))

latency-check-netlist: $(LATENCY_RUNS:%=$(LATENCY_GATES)/%.events)
	@echo "netlist: $$(cat $(LATENCY_GATES)/netlist.path)"
	@$(call LATENCY_REPORTS,$(LATENCY_GATES))

# BAD INPUTS
# The committed logs and a few spoilt copies of the good one must each fail the check.
LATENCY_BAD := $(LATENCY_DIR)/bad

latency-check-bad:
	@mkdir -p $(LATENCY_BAD)
	rm -f $(LATENCY_BAD)/absent.events
	python3 -B scripts/band_latency.py tests/cases/latency/good.events > $(LATENCY_BAD)/good.txt || (cat $(LATENCY_BAD)/good.txt; false)
	@tail -1 $(LATENCY_BAD)/good.txt
	head -n -1 tests/cases/latency/good.events > $(LATENCY_BAD)/truncated.events
	: > $(LATENCY_BAD)/empty.events
	sed '100s/.*/EVENT west 1x2 0 0 0 beat/' tests/cases/latency/good.events > $(LATENCY_BAD)/unparsed.events
	@status=0; \
	for log in tests/cases/latency/late.events tests/cases/latency/missing.events $(LATENCY_BAD)/truncated.events \
	    $(LATENCY_BAD)/empty.events $(LATENCY_BAD)/unparsed.events $(LATENCY_BAD)/absent.events; do \
	  echo "$$log:"; \
	  if python3 -B scripts/band_latency.py $$log | grep '^BAND LATENCY'; test $${PIPESTATUS[0]} -eq 0; then \
	    echo "  passed, but must fail"; status=1; \
	  fi; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# The views come from the final database and its extraction unless VIEWS_DB and VIEWS_SPEF name others.
# With VIEWS_SPEF empty, as for a placed database, the timing views estimate the wires from the
# placement and no SPEF is handed off. With VIEWS_GDS empty the GDS is left out.
VIEWS_DB ?= $(FLOW_FINAL)/kpd.odb
VIEWS_SPEF ?= $(FLOW_FINAL)/kpd.spef
VIEWS_GDS ?= $(FLOW_FINAL)/kpd.gds
VIEWS_BUILD ?= build/views
VIEWS_WORK := $(VIEWS_BUILD)/work
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_MODEL_SDC := $(VIEWS_WORK)/kpd_model.sdc
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/kpd_$(corner).lib)
VIEWS_FILES := $(VIEWS_BUILD)/kpd.lef $(VIEWS_BUILD)/kpd.v $(VIEWS_BUILD)/kpd.v.gz $(VIEWS_BUILD)/kpd_physical.v \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_BUILD)/kpd_$(mode).sdc) $(VIEWS_LIBERTY) \
  $(if $(VIEWS_SPEF),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/kpd_$(corner).spef)) \
  $(if $(VIEWS_GDS),$(VIEWS_BUILD)/kpd.gds)

# $(1) script, $(2) log name, $(3) further environment
VIEWS_SESSION = mkdir -p $(VIEWS_WORK) && \
	$(3) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) VIEWS_DIR=$(VIEWS_BUILD) \
	openroad -no_init -exit -threads $(FLOW_THREADS) $(1) 2>&1 | tee $(VIEWS_WORK)/$(2).log; \
	test $${PIPESTATUS[0]} -eq 0

.PHONY: views liberty-check

views: $(VIEWS_FILES)

# final.tcl writes the extraction beside the database.
$(FLOW_FINAL)/kpd.spef: $(FLOW_FINAL)/kpd.odb

$(VIEWS_BUILD)/kpd.lef $(VIEWS_BUILD)/kpd.v $(VIEWS_BUILD)/kpd_physical.v &: $(VIEWS_DB) $(FLOW_SCRIPTS)/views_abstract.tcl $(FLOW_SCRIPTS)/settings.tcl
	$(call VIEWS_SESSION,$(FLOW_SCRIPTS)/views_abstract.tcl,abstract)

$(VIEWS_BUILD)/kpd_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) $(FLOW_SCRIPTS)/views_sdc.tcl $(FLOW_SETUP)
	$(call VIEWS_SESSION,$(FLOW_SCRIPTS)/views_sdc.tcl,sdc_$*,VIEWS_MODE=$*)

# write_timing_model counts a port's driving cell into every arc through it and a port's load into the
# output arcs, on top of their load tables, so the models read the constraints without either.
$(VIEWS_MODEL_SDC): flow/constraints/kpd.sdc
	mkdir -p $(@D)
	sed -E '/^\s*set_(driving_cell|load)\s/d' flow/constraints/kpd.sdc > $@
	! grep -nE 'set_(driving_cell|load)\b' $@

$(VIEWS_BUILD)/kpd_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_MODEL_SDC) $(FLOW_SCRIPTS)/views_liberty.tcl $(FLOW_SETUP)
	$(call VIEWS_SESSION,$(FLOW_SCRIPTS)/views_liberty.tcl,liberty_$*,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_SDC))

# The netlist is committed compressed, without a name or date in the header.
$(VIEWS_BUILD)/kpd.v.gz: $(VIEWS_BUILD)/kpd.v
	gzip -n -9 -c $< > $@

# The kit has one set of extraction rules, so every corner gets the same parasitics.
$(VIEWS_BUILD)/kpd_%.spef: $(VIEWS_SPEF)
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_BUILD)/kpd.gds: $(VIEWS_GDS)
	mkdir -p $(@D)
	cp $< $@

# Each corner's model against the block's flat timing in VIEWS_DB, after 'make views'. It builds no
# view, so it judges the models as they stand. LIBERTY_DIR names other models to check.
LIBERTY_DIR ?= $(VIEWS_BUILD)

liberty-check: $(VIEWS_MODEL_SDC)
	status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  log=$(VIEWS_WORK)/liberty_check_$$corner.log; \
	  CHECK_CORNER=$$corner CHECK_DB=$(VIEWS_DB) CHECK_SPEF=$(VIEWS_SPEF) CHECK_SDC=$(VIEWS_MODEL_SDC) \
	  CHECK_LIB=$(LIBERTY_DIR)/kpd_$$corner.lib \
	  openroad -no_init -exit -threads $(FLOW_THREADS) scripts/liberty_check.tcl > $$log 2>&1; \
	  code=$$?; \
	  grep '^LIBERTY' $$log; \
	  test $$code -eq 0 && grep -q '^LIBERTY PASS' $$log || { echo "LIBERTY FAIL $$corner: see $$log"; status=1; }; \
	done; \
	exit $$status

# POWER VIEWS
# The reports and the activity that they were read with are committed under views/power, and the check
# rebuilds both and compares them with the committed ones.
POWER_VIEWS := views/power
POWER_LOADS := full half idle
POWER_THREADS ?= 2
POWER_COMMAND := make power-views OWN_NETLIST=$(OWN_NETLIST) OWN_DB=$(OWN_DB) OWN_SPEF=$(OWN_SPEF)

.PHONY: power-reports power-views power-views-check power-views-bad

# gated_flops.py exits 1 on a share below its limit, which the reports carry as a failure, so only a
# run that gives no verdict stops here.
$(OWN_POWER)/gating.txt: $(OWN_NETLIST) FORCE
	@mkdir -p $(OWN_POWER)
	python3 -B scripts/gated_flops.py $(OWN_NETLIST) $(OWN_NETLIST_ARGS) > $@ || grep -q '^GATED FLOPS FAIL' $@

# $(1) activity folder, $(2) log
POWER_REPORT = CHECK_DB=$(OWN_DB) POWER_SPEF=$(OWN_SPEF) POWER_ACTIVITY=$(1) POWER_NETLIST=$(OWN_NETLIST) \
	  POWER_GATING=$(OWN_POWER)/gating.txt \
	  openroad -no_init -exit -threads $(POWER_THREADS) scripts/power_patterns.tcl 2>&1 | grep -v 'STA-1212' | tee $(2); \
	test $${PIPESTATUS[0]} -eq 0 && grep -q '^POWER PASS' $(2)

power-reports: $(foreach load,$(POWER_LOADS),$(OWN_POWER)/$(load).saif) $(OWN_POWER)/gating.txt
	rm -f $(foreach load,$(POWER_LOADS),$(OWN_POWER)/report_$(load).txt)
	$(call POWER_REPORT,$(OWN_POWER),$(OWN_POWER)/power.log)

# $(1) views folder
POWER_WRITE_VIEWS = mkdir -p $(1)/activity; \
	for load in $(POWER_LOADS); do \
	  cp $(OWN_POWER)/report_$$load.txt $(1)/report_$$load.txt && \
	  gzip -n -9 -c $(OWN_POWER)/$$load.saif > $(1)/activity/$$load.saif.gz && \
	  gzip -n -9 -c $(OWN_POWER)/$$load.tcl > $(1)/activity/$$load.tcl.gz || exit 1; \
	done; \
	echo 'Generated by: $(POWER_COMMAND)' > $(1)/activity/COMMAND

# Reports built from equal inputs match byte for byte, so the input lines that differ name the cause.
# Another Verilator shows as changed activity and another OpenROAD as a changed tool line.
# $(1) views folder
POWER_COMPARE = status=0; \
	echo 'Generated by: $(POWER_COMMAND)' | cmp -s - $(1)/activity/COMMAND || \
	  { echo "power views: made by another command, $$(cat $(1)/activity/COMMAND 2>&1)"; status=1; }; \
	for load in $(POWER_LOADS); do \
	  for kind in saif tcl; do \
	    gzip -dc $(1)/activity/$$load.$$kind.gz 2>&1 | cmp -s - $(OWN_POWER)/$$load.$$kind || \
	      { echo "power views: activity $$load.$$kind differs from the committed one"; status=1; }; \
	  done; \
	  if ! diff -u $(1)/report_$$load.txt $(OWN_POWER)/report_$$load.txt > $(OWN_POWER)/views_$$load.diff; then \
	    status=1; \
	    inputs=$$(grep -E '^[-+]  (database|parasitics|netlist|activity|tool) ' $(OWN_POWER)/views_$$load.diff | cut -c4- | cut -d' ' -f1 | sort -u | paste -sd' ' -); \
	    echo "power views: report_$$load.txt differs$${inputs:+, inputs changed: $$inputs}"; \
	    head -40 $(OWN_POWER)/views_$$load.diff; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "POWER VIEWS FAIL $(1) differs from $(OWN_POWER)"; exit 1; fi; \
	echo "POWER VIEWS PASS reports and activity match $(1)"

power-views: power-reports
	$(call POWER_WRITE_VIEWS,$(POWER_VIEWS))

power-views-check: power-reports
	@$(call POWER_COMPARE,$(POWER_VIEWS))

# On the reports and activity of the last power-reports run, the idle activity with every clock gate
# open must fail the idle limit, and views written from that run must fail the comparison once a
# report figure or an activity file is spoilt.
POWER_BAD := $(OWN_POWER)/bad

power-views-bad:
	@test -s $(OWN_POWER)/report_idle.txt || { echo "power views bad: no power-reports run in $(OWN_POWER)"; false; }
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/forced
	cp $(OWN_POWER)/full.saif $(OWN_POWER)/full.tcl $(OWN_POWER)/half.saif $(OWN_POWER)/half.tcl $(POWER_BAD)/forced/
	python3 -B tests/cases/power/force_gates.py $(OWN_NETLIST) $(OWN_POWER)/idle.saif $(OWN_POWER)/idle.tcl \
	  $(OWN_NETLIST_ARGS) --output $(POWER_BAD)/forced
	@if ($(call POWER_REPORT,$(POWER_BAD)/forced,$(POWER_BAD)/forced/power.log)) > /dev/null; then \
	  echo "forced gates: passed, but must fail"; false; fi
	grep '^POWER FAIL.*idle/full' $(POWER_BAD)/forced/power.log
	@$(call POWER_WRITE_VIEWS,$(POWER_BAD)/good)
	@$(call POWER_COMPARE,$(POWER_BAD)/good)
	cp -r $(POWER_BAD)/good $(POWER_BAD)/figure
	perl -0pi -e 's/^(  total .* )(\d+\.\d{4})$$/$$1 . sprintf("%.4f", $$2 + 0.1)/me' $(POWER_BAD)/figure/report_idle.txt
	cp -r $(POWER_BAD)/good $(POWER_BAD)/activity
	gzip -n -9 -c $(POWER_BAD)/forced/idle.saif > $(POWER_BAD)/activity/activity/idle.saif.gz
	@status=0; \
	for views in figure activity; do \
	  echo "$$views:"; \
	  if ($(call POWER_COMPARE,$(POWER_BAD)/$$views)); then echo "  passed, but must fail"; status=1; fi; \
	done; \
	exit $$status

# Utilization and the rest of the floorplan on the final database. The database is no prerequisite, so
# that a missing one fails the check instead of starting the flow.
.PHONY: floorplan-check-final
floorplan-check-final:
	CHECK_DB=$(OWN_DB) openroad -no_init -exit scripts/check_floorplan.tcl
