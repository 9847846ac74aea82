# ============================================================================
# Makefile
# Calamine-RSIC cases, lint, synthesis, layout and CI
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 8
RTL_DIR   ?= rtl
BUILD     ?= build
PYTHON    ?= python3

PARTITION := rsic_antenna
TOP       := calamine_rsic
LEVELS    := $(PARTITION) $(TOP)
CORNERS   := slow typical fast

# The own checks write their scratch folders under the build folder.
SCRATCH ?= $(abspath $(BUILD))/scratch

export FLOW_HOME THREADS RTL_DIR SCRATCH

RTL      := $(sort $(wildcard $(RTL_DIR)/*.sv))
KIT      := $(FLOW_HOME)/platforms/asap7
# Library files that every OpenROAD stage reads; the stages after placement
# add their own.
FLOW_LIB := $(addprefix flow/lib/,common.tcl fanout.tcl kit.tcl pins.tcl scan.tcl stage.tcl)
CLOCK_LIB := flow/lib/clocking.tcl
ROUTE_LIB := flow/lib/route.tcl
TIME     := /usr/bin/time -f "%e s, %M kB"

.PHONY: all cases lint ci ci-flow clean FORCE
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) pdn-$(level) place-$(level) clock-$(level) grt-$(level) route-$(level) final-$(level) gds-$(level) check-$(level))
.PHONY: abstract-$(PARTITION) views-$(TOP) $(foreach level,$(LEVELS),eco-$(level))

all: place-$(PARTITION) abstract-$(PARTITION) place-$(TOP)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's .inputs file holds the sha256 of everything the stage reads and is
# rewritten only when that changes, so a stage reruns on a change of content
# and never on a date alone.
define stamp
	@mkdir -p $(@D)/logs
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Each level's stages run at a thread count of their own, so that a run
# repeats exactly. The partition's detailed route takes 31 GB at 8 threads;
# the top runs beside the partition's sign-off at 10.
THREADS_$(PARTITION) ?= $(THREADS)
THREADS_$(TOP)       ?= 10

# $(call openroad_stage,level,stage,number)
define openroad_stage
	@echo "$(1): $(2)"
	@LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS_$(1)) $(TIME) -o $(BUILD)/$(1)/logs/$(3)_$(2).time \
		openroad -no_init -no_splash -exit flow/lib/stage.tcl > $(BUILD)/$(1)/logs/$(3)_$(2).log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/logs/$(3)_$(2).log; exit 1; }
	@cat $(BUILD)/$(1)/logs/$(3)_$(2).time
endef

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------
# $(call level_rules,level,extra floorplan inputs,extra GDS inputs,extra timing inputs)
define level_rules
$(BUILD)/$(1)/1_synth.inputs: $(RTL) flow/lib/synth.tcl flow/lib/kit.tcl flow/lib/scan_map.v flow/$(1)/setup.tcl FORCE
	$$(stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.inputs
	@echo "$(1): synthesis"
	@LEVEL=$(1) OUT_DIR=$(BUILD)/$(1) TMPDIR=/tmp $(TIME) -o $(BUILD)/$(1)/logs/1_synth.time \
		yosys -c flow/lib/synth.tcl > $(BUILD)/$(1)/logs/1_synth.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }
	@cat $(BUILD)/$(1)/logs/1_synth.time

$(BUILD)/$(1)/2_floorplan.inputs: $(BUILD)/$(1)/1_synth.v $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/sdc/$(1).func.sdc $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/2_floorplan.inputs
	$$(call openroad_stage,$(1),floorplan,2)

$(BUILD)/$(1)/3_pdn.inputs: $(BUILD)/$(1)/2_floorplan.odb $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/pdn.tcl FORCE
	$$(stamp)

$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/3_pdn.inputs
	$$(call openroad_stage,$(1),pdn,3)

$(BUILD)/$(1)/4_place.inputs: $(BUILD)/$(1)/3_pdn.odb $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/place.tcl flow/sdc/$(1).func.sdc $(4) FORCE
	$$(stamp)

$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.inputs
	$$(call openroad_stage,$(1),place,4)

$(BUILD)/$(1)/5_clock.inputs: $(BUILD)/$(1)/4_place.odb $(FLOW_LIB) $(CLOCK_LIB) flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/sdc/$(1).func.sdc $(4) FORCE
	$$(stamp)

$(BUILD)/$(1)/5_clock.odb: $(BUILD)/$(1)/5_clock.inputs
	$$(call openroad_stage,$(1),clock,5)

$(BUILD)/$(1)/6_grt.inputs: $(BUILD)/$(1)/5_clock.odb $(FLOW_LIB) $(ROUTE_LIB) flow/$(1)/setup.tcl flow/$(1)/grt.tcl flow/sdc/$(1).func.sdc $(4) FORCE
	$$(stamp)

$(BUILD)/$(1)/6_grt.odb: $(BUILD)/$(1)/6_grt.inputs
	$$(call openroad_stage,$(1),grt,6)

$(BUILD)/$(1)/7_route.inputs: $(BUILD)/$(1)/6_grt.odb $(FLOW_LIB) $(ROUTE_LIB) flow/lib/detail.tcl flow/$(1)/setup.tcl flow/$(1)/route.tcl flow/sdc/$(1).func.sdc $(4) FORCE
	$$(stamp)

$(BUILD)/$(1)/7_route.odb: $(BUILD)/$(1)/7_route.inputs
	$$(call openroad_stage,$(1),route,7)

# Extraction, routed timing and views of the last routed stage, then the GDS
# streamed by KLayout
$(BUILD)/$(1)/final.inputs: $(BUILD)/$(1)/$(ROUTED_$(1)).odb $(FLOW_LIB) $(ROUTE_LIB) flow/lib/final.tcl flow/$(1)/setup.tcl flow/sdc/$(1).func.sdc $(4) FORCE
	$$(stamp)

# One session writes the database, the netlist, the DEF, the SDC and the SPEF.
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef &: $(BUILD)/$(1)/final.inputs
	@echo "$(1): final"
	@LEVEL=$(1) ROUTED=$(ROUTED_$(1)) BUILD_DIR=$(BUILD)/$(1) $(TIME) -o $(BUILD)/$(1)/logs/9_final.time \
		openroad -no_init -no_splash -exit flow/lib/final.tcl > $(BUILD)/$(1)/logs/9_final.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/logs/9_final.log; exit 1; }
	@cat $(BUILD)/$(1)/logs/9_final.time

# The GDS is streamed again when the database, the script or a block's GDS
# changes in content, not on a date alone.
$(BUILD)/$(1)/gds.inputs: $(BUILD)/$(1)/final.odb scripts/stream_gds.sh $(3) FORCE
	$$(stamp)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.inputs
	@echo "$(1): gds"
	@scripts/stream_gds.sh $(1) $(BUILD)/$(1) $(3) > $(BUILD)/$(1)/logs/9_gds.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/logs/9_gds.log; exit 1; }

synth-$(1): $(BUILD)/$(1)/1_synth.v
clock-$(1): $(BUILD)/$(1)/5_clock.odb
grt-$(1): $(BUILD)/$(1)/6_grt.odb
route-$(1): $(BUILD)/$(1)/7_route.odb
final-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb
place-$(1): $(BUILD)/$(1)/4_place.odb

check-$(1): $(BUILD)/$(1)/4_place.odb
	@LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
		> $(BUILD)/$(1)/logs/check_floorplan.log 2>&1 || { cat $(BUILD)/$(1)/logs/check_floorplan.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(BUILD)/$(1)/logs/check_floorplan.log
endef

# The last routed stage of each level. Each level's ECO repairs what the
# extracted timing of its routed database missed.
ROUTED_$(PARTITION) := 8_eco
ROUTED_$(TOP)       := 8_eco
ECO_LIB := flow/lib/eco.tcl

ABSTRACT     := $(BUILD)/$(PARTITION)/abstract
ABSTRACT_LEF  := $(ABSTRACT)/$(PARTITION).lef
ABSTRACT_LIBS := $(foreach corner,$(CORNERS),$(ABSTRACT)/$(PARTITION)_$(corner).lib)
ABSTRACT_EARLY := $(foreach corner,$(CORNERS),$(ABSTRACT)/$(PARTITION)_$(corner)_early.lib)
ABSTRACT_OUT  := $(ABSTRACT_LEF) $(ABSTRACT_LIBS) $(ABSTRACT_EARLY)

$(eval $(call level_rules,$(PARTITION),))
$(eval $(call level_rules,$(TOP),$(ABSTRACT_LEF),$(BUILD)/$(PARTITION)/final.gds,$(ABSTRACT_LIBS)))

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# The routed database is extracted, then repaired and routed again where it
# changed.
# $(call eco_rules,level,extra timing inputs)
define eco_rules
$(BUILD)/$(1)/7_route.spef.inputs: $(BUILD)/$(1)/7_route.odb $(FLOW_LIB) $(ROUTE_LIB) flow/lib/extract.tcl flow/$(1)/setup.tcl flow/sdc/$(1).func.sdc $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/7_route.spef: $(BUILD)/$(1)/7_route.spef.inputs
	@echo "$(1): extraction of 7_route"
	@LEVEL=$(1) ROUTED=7_route BUILD_DIR=$(BUILD)/$(1) $(TIME) -o $(BUILD)/$(1)/logs/7_extract.time \
		openroad -no_init -no_splash -exit flow/lib/extract.tcl > $(BUILD)/$(1)/logs/7_extract.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/logs/7_extract.log; exit 1; }

$(BUILD)/$(1)/8_eco.inputs: $(BUILD)/$(1)/7_route.odb $(BUILD)/$(1)/7_route.spef $(FLOW_LIB) $(ROUTE_LIB) flow/lib/detail.tcl $(ECO_LIB) flow/$(1)/setup.tcl flow/$(1)/eco.tcl flow/sdc/$(1).func.sdc $(2) FORCE
	$$(stamp)

$(BUILD)/$(1)/8_eco.odb: $(BUILD)/$(1)/8_eco.inputs
	$$(call openroad_stage,$(1),eco,8)

eco-$(1): $(BUILD)/$(1)/8_eco.odb
endef

$(eval $(call eco_rules,$(PARTITION),))
$(eval $(call eco_rules,$(TOP),$(ABSTRACT_LIBS)))

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------
# Each corner's late and early Liberty views are written in a session that
# holds that corner alone.
$(ABSTRACT)/abstract.inputs: $(BUILD)/$(PARTITION)/final.odb $(FLOW_LIB) flow/lib/abstract.tcl flow/lib/liberty_views.tcl flow/$(PARTITION)/setup.tcl flow/sdc/$(PARTITION).func.sdc FORCE
	$(stamp)

$(ABSTRACT_OUT) &: $(ABSTRACT)/abstract.inputs
	@for corner in $(CORNERS); do \
		echo "$(PARTITION): abstract $$corner"; \
		LEVEL=$(PARTITION) CORNER=$$corner BUILD_DIR=$(BUILD)/$(PARTITION) \
			openroad -no_init -no_splash -exit flow/lib/abstract.tcl \
			> $(ABSTRACT)/logs/abstract_$$corner.log 2>&1 \
			|| { tail -20 $(ABSTRACT)/logs/abstract_$$corner.log; exit 1; }; \
	done

abstract-$(PARTITION): $(ABSTRACT_OUT)

# ----------------------------------------------------------------------------
# Top hand-off views
# ----------------------------------------------------------------------------
# The top's LEF abstract and a late and an early Liberty view for each corner,
# each corner in a session of its own; the GDS, netlist, SPEF and SDC are
# final.* of the top.
TOP_VIEWS     := $(BUILD)/$(TOP)/views
TOP_VIEWS_OUT := $(TOP_VIEWS)/$(TOP).lef $(foreach corner,$(CORNERS),$(TOP_VIEWS)/$(TOP)_$(corner).lib $(TOP_VIEWS)/$(TOP)_$(corner)_early.lib)

$(TOP_VIEWS)/views.inputs: $(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/final.spef $(ABSTRACT_OUT) $(FLOW_LIB) flow/$(TOP)/views.tcl flow/lib/liberty_views.tcl flow/$(TOP)/setup.tcl flow/sdc/$(TOP).func.sdc FORCE
	$(stamp)

$(TOP_VIEWS_OUT) &: $(TOP_VIEWS)/views.inputs
	@for corner in $(CORNERS); do \
		echo "$(TOP): views $$corner"; \
		LEVEL=$(TOP) STAGE=views CORNER=$$corner BUILD_DIR=$(BUILD)/$(TOP) \
			openroad -no_init -no_splash -exit flow/lib/stage.tcl \
			> $(TOP_VIEWS)/logs/views_$$corner.log 2>&1 \
			|| { tail -20 $(TOP_VIEWS)/logs/views_$$corner.log; exit 1; }; \
	done

views-$(TOP): $(TOP_VIEWS_OUT)

# ----------------------------------------------------------------------------
# Cases and lint
# ----------------------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py

LINT_MODELS := $(KIT)/verilog/fakeram_256x128.v $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $(TOP) flow/lint.vlt \
		$(RTL) -v $(word 1,$(LINT_MODELS)) -v $(word 2,$(LINT_MODELS))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks of both levels and the flow through placement run side
# by side on the 15 cores.
.PHONY: ci-function-top ci-function-partition ci-rules ci-flow-partition ci-flow-top
ci:
	$(MAKE) -j 5 ci-function-top ci-function-partition ci-flow-partition ci-flow-top ci-rules THREADS=6

ci-rules:
	SCRATCH=$(abspath $(BUILD))/ci_scratch scripts/rules_check

ci-function-top:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 6 --out $(BUILD)/signoff/ci_top

ci-function-partition:
	signoff run signoff/$(PARTITION).toml --only lock,design,bench,mutants -j 3 --out $(BUILD)/signoff/ci_partition

# The partition's placement is the longest part, so the top's early run
# goes beside it as soon as the top is synthesised.
ci-flow: ci-flow-partition ci-flow-top

ci-flow-partition: place-$(PARTITION)
	signoff run signoff/$(PARTITION).toml --early $(BUILD)/$(PARTITION)/4_place.odb
	$(MAKE) check-$(PARTITION)

ci-flow-top: synth-$(TOP)
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/1_synth.v


# ----------------------------------------------------------------------------
# Own checks and pictures
# ----------------------------------------------------------------------------
# The checks that signoff does not make. The routed views (final.v, final.odb
# and the SPEF) come from the routing stages; until they exist these targets
# fail, as a check that cannot run must.
.PHONY: reset-xcheck reset-xcheck-netlist scan-flush scan-flush-$(PARTITION) scan-flush-$(TOP) rules-check gate-depth clock-report flat-timing sram-hold view-correlation check-targets checks pictures

reset-xcheck:
	scripts/reset_xcheck

reset-xcheck-netlist:
	scripts/reset_xcheck netlist $(BUILD)/$(TOP)/final.v $(BUILD)/$(PARTITION)/final.v

# The partition clock-gating and engine-valid rules, on the RTL with the top's
# bench; needs no layout.
rules-check:
	scripts/rules_check

scan-flush: scan-flush-$(PARTITION) scan-flush-$(TOP)

scan-flush-$(PARTITION):
	scripts/scan_flush $(PARTITION) $(BUILD)/$(PARTITION)/final.v

scan-flush-$(TOP):
	scripts/scan_flush $(TOP) $(BUILD)/$(TOP)/final.v $(BUILD)/$(PARTITION)/final.v

# At most two clock gates above any flop and one above each SRAM clock pin,
# read from the routed partition netlist.
gate-depth:
	scripts/gate_depth $(BUILD)/$(PARTITION)/final.v

clock-report:
	@$(MAKE) --no-print-directory $(CLOCK_REPORT)
	@verdict=$$(tail -n 1 $(CLOCK_REPORT)); echo "$$verdict"; [[ $$verdict == PASS* ]]

flat-timing:
	scripts/flat_timing TOP_NETLIST=$(BUILD)/$(TOP)/final.v PARTITION_NETLIST=$(BUILD)/$(PARTITION)/final.v \
		TOP_SPEF=$(BUILD)/$(TOP)/final.spef PARTITION_SPEF=$(BUILD)/$(PARTITION)/final.spef

# Hold at the SRAM inputs at FF, the partition alone and flat
sram-hold:
	scripts/sram_hold TOP_NETLIST=$(BUILD)/$(TOP)/final.v PARTITION_NETLIST=$(BUILD)/$(PARTITION)/final.v \
		TOP_SPEF=$(BUILD)/$(TOP)/final.spef PARTITION_SPEF=$(BUILD)/$(PARTITION)/final.spef

# The Liberty views of both levels at every corner against their routed
# netlists. It reads the views without building them, so a missing view
# fails it.
view-correlation:
	scripts/view_correlation BUILD=$(BUILD)

check-targets:
	PARTITION_DB=$(BUILD)/$(PARTITION)/final.odb TOP_DB=$(BUILD)/$(TOP)/final.odb \
		PARTITION_SPEF=$(BUILD)/$(PARTITION)/final.spef \
		openroad -threads 2 -no_init -no_splash -exit scripts/check_targets.tcl

# The committed feed points must be those that the top's grid gives.
bumps-check: $(BUILD)/$(TOP)/3_pdn.odb
	TOP_DB=$(BUILD)/$(TOP)/3_pdn.odb OUT=$(BUILD)/$(TOP)/bumps.toml \
		openroad -threads 1 -no_init -no_splash -exit scripts/bump_sources.tcl
	cmp $(BUILD)/$(TOP)/bumps.toml signoff/$(TOP).bumps.toml

bumps: $(BUILD)/$(TOP)/3_pdn.odb
	TOP_DB=$(BUILD)/$(TOP)/3_pdn.odb OUT=signoff/$(TOP).bumps.toml \
		openroad -threads 1 -no_init -no_splash -exit scripts/bump_sources.tcl

checks: reset-xcheck reset-xcheck-netlist scan-flush rules-check gate-depth clock-report flat-timing sram-hold view-correlation check-targets bumps-check

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels from the checkout to GDS, signoff's whole run of each level and
# the project's own checks, then the hand-off. The partition's sign-off runs
# beside the top's flow, and the own checks beside the top's sign-off, which
# comes after the partition's because its levels check reads that verdict.
# Each part leaves its exit status, so that one miss stops none of the
# others, and the times of the phases go to signoff/times.txt.
.PHONY: signoff signoff-partition signoff-top signoff-checks signoff-flow signoff-verdicts bumps bumps-check
SIGNOFF_LOG := $(BUILD)/signoff

signoff:
	@mkdir -p $(SIGNOFF_LOG); rm -f $(SIGNOFF_LOG)/*.status
	@date -u +"%F %T start" > $(SIGNOFF_LOG)/times.txt
	$(MAKE) -j 2 signoff-partition signoff-flow
	@date -u +"%F %T partition signed, top flow done" >> $(SIGNOFF_LOG)/times.txt
	$(MAKE) -j 2 signoff-top signoff-checks
	@date -u +"%F %T top signed, own checks done" >> $(SIGNOFF_LOG)/times.txt
	$(MAKE) handoff || echo 1 > $(SIGNOFF_LOG)/handoff.status
	@date -u +"%F %T hand-off done" >> $(SIGNOFF_LOG)/times.txt
	@status=0; $(MAKE) --no-print-directory signoff-verdicts || status=$$?; echo $$status > $(SIGNOFF_LOG)/verdicts.status
	@grep -H . $(SIGNOFF_LOG)/*.status
	@! grep -qv '^0$$' $(SIGNOFF_LOG)/*.status

signoff-partition: gds-$(PARTITION) abstract-$(PARTITION)
	status=0; signoff run signoff/$(PARTITION).toml -j 5 || status=$$?; echo $$status > $(SIGNOFF_LOG)/partition.status

signoff-flow: gds-$(TOP) views-$(TOP)

signoff-top:
	status=0; signoff run signoff/$(TOP).toml -j 10 || status=$$?; echo $$status > $(SIGNOFF_LOG)/top.status

# signoff's exit status is 0 for SIGNOFF OPEN as well as for PASS, so make
# signoff reads each level's verdict from its report and succeeds only when
# both read PASS. A missing or unreadable report fails.
signoff-verdicts:
	@status=0; for level in $(LEVELS); do \
		verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
			$(SIGNOFF_LOG)/$$level/report.json) || { echo "$$level: no readable sign-off report"; exit 1; }; \
		echo "$$level: SIGNOFF $$verdict"; [ "$$verdict" = PASS ] || status=1; \
	done; exit $$status

# The simulations (reset, scan flush, rules) run beside the flat analyses
# (clock report, flat timing, view correlation, targets, feed points). Every
# simulation has a scratch folder of its own, so they run two at a time, the
# top's scan flush first as the longest; the netlist simulations take up to
# 4.5 GB each. The analyses run in order.
signoff-checks:
	status=0; $(MAKE) -k -j 2 checks-simulation checks-analysis || status=$$?; echo $$status > $(SIGNOFF_LOG)/checks.status

.PHONY: checks-simulation checks-analysis
checks-simulation:
	$(MAKE) -j 2 -k scan-flush-$(TOP) reset-xcheck-netlist scan-flush-$(PARTITION) rules-check reset-xcheck

checks-analysis:
	$(MAKE) -j 1 -k gate-depth clock-report flat-timing sram-hold view-correlation check-targets bumps-check

# Floorplan pictures of the placed levels, for the run records
PICTURE_LEFS := $(foreach flavour,L R SL,--lef $(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	--lef $(KIT)/lef/fakeram_256x128.lef --lef $(ABSTRACT)/$(PARTITION).lef

pictures: place-$(PARTITION) place-$(TOP)
	@for level in $(LEVELS); do \
		LEVEL=$$level BUILD_DIR=$(BUILD)/$$level openroad -no_init -no_splash -exit flow/lib/write_def.tcl \
			> $(BUILD)/$$level/logs/write_def.log 2>&1 || { tail -5 $(BUILD)/$$level/logs/write_def.log; exit 1; }; \
		$(PYTHON) scripts/layout_picture.py $(BUILD)/$$level/4_place.def $(BUILD)/$$level/4_place.png $(PICTURE_LEFS); \
	done

# Routed top with the partitions' placed contents, for the README, from the
# DEFs that the final stage writes beside each database. It has no layout
# prerequisite, so a missing DEF fails it instead of starting a layout run.
# KLayout crashes in the Qt painter under -zz, which has no GUI application,
# so it runs with -z on Qt's offscreen platform.
.PHONY: top-picture
top-picture:
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/top_picture.py \
		-rd top_def=$(BUILD)/$(TOP)/final.def -rd partition_def=$(BUILD)/$(PARTITION)/final.def \
		-rd lefs="$(filter-out --lef,$(PICTURE_LEFS))" -rd png=$(BUILD)/$(TOP)/top_contents.png

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/signoff/ci_top $(BUILD)/signoff/ci_partition

FORCE:

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The views of both levels for chip integration, copied or written into
# build/handoff with a manifest, and the flat clock report beside them. The
# stamps hash the final databases and views without naming them as
# prerequisites, so that a hand-off never starts a layout stage, and they
# fail where a view is missing or empty.
.PHONY: handoff

HANDOFF       := $(BUILD)/handoff
CLOCK_REPORT  := $(HANDOFF)/clock_report/clock_report.txt
HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/final.,odb gds v spef)) \
	$(ABSTRACT_OUT) $(ABSTRACT)/abstract.inputs $(TOP_VIEWS_OUT) $(TOP_VIEWS)/views.inputs \
	$(BUILD)/$(TOP)/final.inputs
CLOCK_VIEWS   := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/final.spef)

# $(call view_stamp,views)
define view_stamp
	@mkdir -p $(@D)
	@for file in $(1); do [ -s $$file ] || { echo "$$file is missing or empty"; exit 1; }; done
	@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(HANDOFF)/handoff.inputs: scripts/handoff scripts/checks.tcl flow/lib/handoff.tcl flow/lib/common.tcl flow/lib/kit.tcl \
		$(foreach level,$(LEVELS),flow/$(level)/setup.tcl flow/sdc/$(level).func.sdc flow/sdc/$(level).shift.sdc) FORCE
	$(call view_stamp,$(HANDOFF_VIEWS))

$(HANDOFF)/clock_report/clock.inputs: scripts/clock_report scripts/clock_report.tcl scripts/flat_design.tcl \
		scripts/checks.tcl flow/lib/kit.tcl flow/sdc/$(TOP).func.sdc flow/sdc/$(TOP).shift.sdc FORCE
	$(call view_stamp,$(CLOCK_VIEWS))

# A missed limit leaves the report in place for the hand-off, and the target
# clock-report fails on its verdict. A report that could not be written fails
# here.
$(CLOCK_REPORT): $(HANDOFF)/clock_report/clock.inputs
	@status=0; SCRATCH=$(HANDOFF) scripts/clock_report \
		TOP_NETLIST=$(BUILD)/$(TOP)/final.v PARTITION_NETLIST=$(BUILD)/$(PARTITION)/final.v \
		TOP_SPEF=$(BUILD)/$(TOP)/final.spef PARTITION_SPEF=$(BUILD)/$(PARTITION)/final.spef \
		|| status=$$?; [ $$status -le 1 ]

$(HANDOFF)/manifest.txt: $(HANDOFF)/handoff.inputs $(CLOCK_REPORT)
	scripts/handoff BUILD=$(BUILD) OUT=$(HANDOFF)

handoff: $(HANDOFF)/manifest.txt

# ----------------------------------------------------------------------------
# Partition port budgets
# ----------------------------------------------------------------------------
# The port-budget and handoff tables of the integration notes, timed flat on
# the routed pair. PAIR names the pair in the tables.
.PHONY: port-budgets

PAIR ?= the routed pair in $(BUILD)

port-budgets:
	scripts/port_budgets "PAIR=$(PAIR)" TOP_NETLIST=$(BUILD)/$(TOP)/final.v PARTITION_NETLIST=$(BUILD)/$(PARTITION)/final.v \
		TOP_SPEF=$(BUILD)/$(TOP)/final.spef PARTITION_SPEF=$(BUILD)/$(PARTITION)/final.spef

# ----------------------------------------------------------------------------
# Partition area and power
# ----------------------------------------------------------------------------
# Area and power of the final partition by unit and cell class, on the
# workload's activity at TT, into $(BUILD)/$(PARTITION)/area_power. The
# clock form reads 5_clock.odb with placement-estimated parasitics, and the
# floorplan form 2_floorplan.odb for area alone, each into a folder of its
# own. COMPARE=release-1.1, or the area_power.csv of an earlier run, adds a
# table against it. None of them starts a layout stage.
.PHONY: area-power area-power-clock area-power-floorplan

AREA_POWER = scripts/area_power BUILD=$(BUILD) $(if $(COMPARE),COMPARE=$(COMPARE))

area-power:
	$(AREA_POWER)

area-power-clock:
	$(AREA_POWER) STAGE=clock

area-power-floorplan:
	$(AREA_POWER) STAGE=floorplan
