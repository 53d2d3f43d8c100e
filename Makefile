# ODUXC implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

BUILD := build
PORT := oduxc_port
TOP := oduxc

# Tools and threads
# Big stages take 8 threads and small ones 4, so two small runs or one big
# run keep the 15 cores busy without oversubscription.
YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit
THREADS_BIG := 8
THREADS_SMALL := 4

# Sources by level
RTL_COMMON := rtl/oduxc_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_PORT := $(RTL_COMMON) $(sort $(wildcard rtl/port/*.sv))
RTL_TOP := $(RTL_PORT) $(sort $(wildcard rtl/top/*.sv))

# Settings by stage
# Synthesis maps RVT only; placement repair may also use LVT.
SYNTH_VTS := R
PLACE_VTS := R L
# The change stage's threshold swap may also take SLVT (flow/vt_swap.tcl),
# so it and every later stage read the SLVT views too.
ECO_VTS := R L SL
SYNTH_DELAY_PS := 750
PORT_UTILIZATION := 0.58
TOP_ASPECT := 3.5
PLACE_DENSITY_PORT := 0.66
PLACE_DENSITY_TOP := 0.62
# Detailed routing runs to convergence: the router's iterations 0 to 64,
# its own default, from which it stops once no violation is left. A capped
# route left shorts, VDD to VSS among them, at both levels in the fourth
# and fifth passes.
ROUTE_ITERATIONS_PORT := 64
ROUTE_ITERATIONS_TOP := 64
# The change stage on the routed database repairs setup by threshold swap,
# then ties, slew and hold on the extracted parasitics, puts a repeater on
# each long net near the slew limit, and routes every signal net again
# inside its guides, in detailed iterations 0 to ECO_ITERATIONS
# (flow/eco.tcl). Its detailed route needs up to 36 GB, so it runs with the
# machine to itself.
ECO_ITERATIONS := 64
# Both final stages start from the repeater stage's database (fix-port,
# flow/fix.tcl). It takes the swap stage's database, which is the change
# stage's with its last setup misses mended by SLVT (flow/swap.tcl), puts a
# repeater on each net whose long wire breaks the slew limit or comes
# within 20 ps of it, routes the block again inside its guides and ends
# with a threshold swap round (runs/tenth-pass-second-closure.rst). Where
# the change stage's own repeaters left no such net, it keeps the swap
# stage's database and routes nothing. FINAL_FROM := swap leaves it out.
FINAL_FROM := fix
THREADS_ECO := $(THREADS_BIG)

# The top's stages up to global routing take early views of the partition's
# tree stage, so that they run while the partition is routed. The views
# stage then moves the top's partition instances onto the routed
# partition's abstract (flow/oduxc/port_views.tcl), whose obstructions reach
# the partition's highest wire, and the top's detailed route, change stage,
# final stage and sign-off take the views of the partition's routed
# database.
PORT_EARLY := $(BUILD)/$(PORT)/early

# Hash of file names and contents, chained with a settings string
hash = $(firstword $(shell (sha256sum $(sort $(wildcard $(1))) /dev/null; echo '$(2)') | sha256sum))

# Stage input hashes, each chained to the stage before it
port_synth := $(call hash,$(RTL_PORT) flow/synth.tcl flow/platform.tcl,$(SYNTH_VTS) $(SYNTH_DELAY_PS))
port_scan := $(call hash,flow/scan.tcl flow/platform.tcl flow/netlist.tcl,$(port_synth))
port_floorplan := $(call hash,flow/floorplan.tcl flow/$(PORT)/floorplan.tcl,$(port_scan) $(PORT_UTILIZATION) $(TOP_ASPECT))
port_pdn := $(call hash,flow/pdn.tcl flow/$(PORT)/pdn.tcl,$(port_floorplan))
port_place := $(call hash,flow/place.tcl flow/stitch.tcl flow/scan_chains.tcl flow/netlist.tcl flow/checks.tcl constraints/$(PORT).func.sdc,$(port_pdn) $(PLACE_VTS) $(PLACE_DENSITY_PORT))
port_cts := $(call hash,flow/cts.tcl flow/split_gates.tcl flow/balance_gates.tcl flow/fanout.tcl flow/restitch.tcl flow/chain_order.py,$(port_place))
port_groute := $(call hash,flow/groute.tcl,$(port_cts))
port_route := $(call hash,flow/route.tcl scripts/check_routed.tcl,$(port_groute) $(ROUTE_ITERATIONS_PORT))
port_eco := $(call hash,flow/eco.tcl flow/eco_route.tcl flow/repeaters.tcl flow/rx_branch.tcl flow/extract.tcl flow/vt_swap.tcl scripts/check_routed.tcl,$(port_route) $(ECO_ITERATIONS) $(ECO_VTS))
port_swap := $(call hash,flow/swap.tcl flow/vt_swap.tcl,$(port_eco) $(ECO_VTS))
port_fix := $(call hash,flow/fix.tcl flow/repeaters.tcl flow/extract.tcl flow/vt_swap.tcl scripts/check_routed.tcl,$(port_swap) $(ECO_ITERATIONS) $(ECO_VTS))
port_final := $(call hash,flow/final.tcl flow/gds.sh,$(port_$(FINAL_FROM)) $(ECO_VTS))
port_early := $(call hash,flow/abstract.tcl,$(port_cts) cts)
port_abstract := $(call hash,flow/abstract.tcl,$(port_final) final $(ECO_VTS))

top_synth := $(call hash,$(RTL_TOP) flow/synth.tcl flow/platform.tcl,$(SYNTH_VTS) $(SYNTH_DELAY_PS))
top_scan := $(call hash,flow/scan.tcl flow/platform.tcl flow/netlist.tcl,$(top_synth) $(port_early))
top_floorplan := $(call hash,flow/floorplan.tcl flow/$(TOP)/floorplan.tcl,$(top_scan) $(TOP_ASPECT))
top_pdn := $(call hash,flow/pdn.tcl flow/$(TOP)/pdn.tcl flow/$(TOP)/taps.tcl flow/$(TOP)/band_placement.tcl,$(top_floorplan))
top_place := $(call hash,flow/place.tcl flow/stitch.tcl flow/scan_chains.tcl flow/netlist.tcl flow/checks.tcl constraints/$(TOP).func.sdc,$(top_pdn) $(PLACE_VTS) $(PLACE_DENSITY_TOP))
top_cts := $(call hash,flow/cts.tcl flow/fanout.tcl flow/restitch.tcl flow/chain_order.py flow/$(TOP)/cts.tcl flow/$(TOP)/taps.tcl flow/$(TOP)/pad_registers.tcl flow/$(TOP)/pad_enables.tcl,$(top_place))
top_groute := $(call hash,flow/groute.tcl,$(top_cts))
top_views := $(call hash,flow/$(TOP)/port_views.tcl,$(top_groute) $(port_abstract))
top_route := $(call hash,flow/route.tcl scripts/check_routed.tcl,$(top_views) $(ROUTE_ITERATIONS_TOP))
top_eco := $(call hash,flow/eco.tcl flow/eco_route.tcl flow/repeaters.tcl flow/rx_branch.tcl flow/extract.tcl flow/vt_swap.tcl scripts/check_routed.tcl,$(top_route) $(ECO_ITERATIONS) $(ECO_VTS))
top_swap := $(call hash,flow/swap.tcl flow/vt_swap.tcl,$(top_eco) $(ECO_VTS))
top_fix := $(call hash,flow/fix.tcl flow/repeaters.tcl flow/extract.tcl flow/vt_swap.tcl scripts/check_routed.tcl,$(top_swap) $(ECO_ITERATIONS) $(ECO_VTS))
top_final := $(call hash,flow/final.tcl flow/gds.sh,$(top_$(FINAL_FROM)) $(port_abstract))

# Environment of every stage
stage_env = FLOW_LEVEL=$(1) FLOW_OUT=$(BUILD)/$(1) FLOW_VTS='$(2)' FLOW_THREADS=$(3)

# Run a stage, log it and record its wall time and threads
# $(1) level, $(2) stage, $(3) threads, $(4) command
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports $(BUILD)/$(1)/stamps
	@rm -f $(BUILD)/$(1)/stamps/$(2).*
	@echo "== $(1) $(2) ($(3) threads)"
	@start=$$(date +%s); \
	$(4) > $(BUILD)/$(1)/logs/$(2).log 2>&1 || { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }; \
	minutes=$$(echo "scale=1; ($$(date +%s) - $$start) / 60" | bc); \
	sed -i '/^$(2) /d' $(BUILD)/$(1)/reports/runtime.txt 2>/dev/null || true; \
	echo "$(2) $$minutes min $(3) threads" >> $(BUILD)/$(1)/reports/runtime.txt; \
	echo "== $(1) $(2) done in $$minutes min"
	@touch $@
endef

openroad_stage = $(call stage_env,$(1),$(PLACE_VTS),$(3)) $(4) $(OPENROAD) -threads $(3) flow/$(2).tcl
# Stages from the change stage on
openroad_late_stage = $(call stage_env,$(1),$(ECO_VTS),$(3)) $(4) $(OPENROAD) -threads $(3) flow/$(2).tcl

.PHONY: place synth-port scan-port floorplan-port pdn-port place-port abstract-port early-port \
	cts-port groute-port route-port eco-port swap-port fix-port final-port cts-top groute-top views-top route-top eco-top swap-top fix-top final-top \
	synth-top scan-top floorplan-top pdn-top place-top ci-flow clean-port clean-top

place: place-port place-top

# Port partition
synth-port: $(BUILD)/$(PORT)/stamps/synth.$(port_synth)
scan-port: $(BUILD)/$(PORT)/stamps/scan.$(port_scan)
floorplan-port: $(BUILD)/$(PORT)/stamps/floorplan.$(port_floorplan)
pdn-port: $(BUILD)/$(PORT)/stamps/pdn.$(port_pdn)
place-port: $(BUILD)/$(PORT)/stamps/place.$(port_place)
abstract-port: $(BUILD)/$(PORT)/stamps/abstract.$(port_abstract)
early-port: $(BUILD)/$(PORT)/stamps/early.$(port_early)

$(BUILD)/$(PORT)/stamps/synth.$(port_synth):
	$(call run_stage,$(PORT),synth,1,$(call stage_env,$(PORT),$(SYNTH_VTS),1) FLOW_DELAY_PS=$(SYNTH_DELAY_PS) $(YOSYS) -c flow/synth.tcl)

$(BUILD)/$(PORT)/stamps/scan.$(port_scan): | $(BUILD)/$(PORT)/stamps/synth.$(port_synth)
	$(call run_stage,$(PORT),scan,$(THREADS_SMALL),$(call openroad_stage,$(PORT),scan,$(THREADS_SMALL)))

$(BUILD)/$(PORT)/stamps/floorplan.$(port_floorplan): | $(BUILD)/$(PORT)/stamps/scan.$(port_scan)
	$(call run_stage,$(PORT),floorplan,$(THREADS_SMALL),$(call openroad_stage,$(PORT),floorplan,$(THREADS_SMALL),FLOW_UTILIZATION=$(PORT_UTILIZATION) FLOW_ASPECT=$(TOP_ASPECT)))

$(BUILD)/$(PORT)/stamps/pdn.$(port_pdn): | $(BUILD)/$(PORT)/stamps/floorplan.$(port_floorplan)
	$(call run_stage,$(PORT),pdn,$(THREADS_SMALL),$(call openroad_stage,$(PORT),pdn,$(THREADS_SMALL)))

$(BUILD)/$(PORT)/stamps/place.$(port_place): | $(BUILD)/$(PORT)/stamps/pdn.$(port_pdn)
	$(call run_stage,$(PORT),place,$(THREADS_BIG),$(call openroad_stage,$(PORT),place,$(THREADS_BIG),FLOW_DENSITY=$(PLACE_DENSITY_PORT)))

cts-port: $(BUILD)/$(PORT)/stamps/cts.$(port_cts)
groute-port: $(BUILD)/$(PORT)/stamps/groute.$(port_groute)
route-port: $(BUILD)/$(PORT)/stamps/route.$(port_route)
eco-port: $(BUILD)/$(PORT)/stamps/eco.$(port_eco)
swap-port: $(BUILD)/$(PORT)/stamps/swap.$(port_swap)
fix-port: $(BUILD)/$(PORT)/stamps/fix.$(port_fix)
final-port: $(BUILD)/$(PORT)/stamps/final.$(port_final)

$(BUILD)/$(PORT)/stamps/cts.$(port_cts): | $(BUILD)/$(PORT)/stamps/place.$(port_place)
	$(call run_stage,$(PORT),cts,$(THREADS_BIG),$(call openroad_stage,$(PORT),cts,$(THREADS_BIG)))

$(BUILD)/$(PORT)/stamps/groute.$(port_groute): | $(BUILD)/$(PORT)/stamps/cts.$(port_cts)
	$(call run_stage,$(PORT),groute,$(THREADS_BIG),$(call openroad_stage,$(PORT),groute,$(THREADS_BIG)))

$(BUILD)/$(PORT)/stamps/route.$(port_route): | $(BUILD)/$(PORT)/stamps/groute.$(port_groute)
	$(call run_stage,$(PORT),route,$(THREADS_BIG),$(call openroad_stage,$(PORT),route,$(THREADS_BIG),FLOW_ROUTE_ITERATIONS=$(ROUTE_ITERATIONS_PORT)))

$(BUILD)/$(PORT)/stamps/eco.$(port_eco): | $(BUILD)/$(PORT)/stamps/route.$(port_route)
	$(call run_stage,$(PORT),eco,$(THREADS_ECO),$(call openroad_late_stage,$(PORT),eco,$(THREADS_ECO),FLOW_ECO_ITERATIONS=$(ECO_ITERATIONS)))

$(BUILD)/$(PORT)/stamps/swap.$(port_swap): | $(BUILD)/$(PORT)/stamps/eco.$(port_eco)
	$(call run_stage,$(PORT),swap,$(THREADS_SMALL),{ $(call openroad_late_stage,$(PORT),swap,$(THREADS_SMALL),FLOW_CORNER=tt FLOW_SWAP_PART=clock) && $(call openroad_late_stage,$(PORT),swap,$(THREADS_SMALL),FLOW_SWAP_PART=setup); })

# The repeater stage's detailed route needs up to the change stage's
# memory, so it too runs with the machine to itself.
$(BUILD)/$(PORT)/stamps/fix.$(port_fix): | $(BUILD)/$(PORT)/stamps/swap.$(port_swap)
	$(call run_stage,$(PORT),fix,$(THREADS_ECO),$(call openroad_late_stage,$(PORT),fix,$(THREADS_ECO),FLOW_ECO_ITERATIONS=$(ECO_ITERATIONS)))

$(BUILD)/$(PORT)/stamps/final.$(port_final): | $(BUILD)/$(PORT)/stamps/$(FINAL_FROM).$(port_$(FINAL_FROM))
	$(call run_stage,$(PORT),final,$(THREADS_SMALL),{ $(call openroad_late_stage,$(PORT),final,$(THREADS_SMALL),FLOW_FINAL_FROM=$(FINAL_FROM)) && flow/gds.sh $(PORT) $(BUILD)/$(PORT); })

# Timing views are written one corner a session, so that no view takes
# another corner's clock-to-output.
$(BUILD)/$(PORT)/stamps/abstract.$(port_abstract): | $(BUILD)/$(PORT)/stamps/final.$(port_final)
	$(call run_stage,$(PORT),abstract,$(THREADS_SMALL),for corner in ss tt ff; do $(call openroad_late_stage,$(PORT),abstract,$(THREADS_SMALL),FLOW_CORNER=$$corner FLOW_ABSTRACT_FROM=final) || exit 1; done)

$(BUILD)/$(PORT)/stamps/early.$(port_early): | $(BUILD)/$(PORT)/stamps/cts.$(port_cts)
	@mkdir -p $(PORT_EARLY)
	$(call run_stage,$(PORT),early,$(THREADS_SMALL),for corner in ss tt ff; do $(call openroad_stage,$(PORT),abstract,$(THREADS_SMALL),FLOW_CORNER=$$corner FLOW_ABSTRACT_FROM=cts FLOW_PORT_VIEWS=$(PORT_EARLY)) || exit 1; done)

# Top level
synth-top: $(BUILD)/$(TOP)/stamps/synth.$(top_synth)
scan-top: $(BUILD)/$(TOP)/stamps/scan.$(top_scan)
floorplan-top: $(BUILD)/$(TOP)/stamps/floorplan.$(top_floorplan)
pdn-top: $(BUILD)/$(TOP)/stamps/pdn.$(top_pdn)
place-top: $(BUILD)/$(TOP)/stamps/place.$(top_place)

$(BUILD)/$(TOP)/stamps/synth.$(top_synth):
	$(call run_stage,$(TOP),synth,1,$(call stage_env,$(TOP),$(SYNTH_VTS),1) FLOW_DELAY_PS=$(SYNTH_DELAY_PS) $(YOSYS) -c flow/synth.tcl)

$(BUILD)/$(TOP)/stamps/scan.$(top_scan): | $(BUILD)/$(TOP)/stamps/synth.$(top_synth) $(BUILD)/$(PORT)/stamps/early.$(port_early)
	$(call run_stage,$(TOP),scan,$(THREADS_SMALL),$(call openroad_stage,$(TOP),scan,$(THREADS_SMALL),FLOW_PORT_VIEWS=$(PORT_EARLY)))

$(BUILD)/$(TOP)/stamps/floorplan.$(top_floorplan): | $(BUILD)/$(TOP)/stamps/scan.$(top_scan)
	$(call run_stage,$(TOP),floorplan,$(THREADS_SMALL),$(call openroad_stage,$(TOP),floorplan,$(THREADS_SMALL),FLOW_PORT_VIEWS=$(PORT_EARLY) FLOW_ASPECT=$(TOP_ASPECT)))

$(BUILD)/$(TOP)/stamps/pdn.$(top_pdn): | $(BUILD)/$(TOP)/stamps/floorplan.$(top_floorplan)
	$(call run_stage,$(TOP),pdn,$(THREADS_SMALL),$(call openroad_stage,$(TOP),pdn,$(THREADS_SMALL),FLOW_PORT_VIEWS=$(PORT_EARLY)))

$(BUILD)/$(TOP)/stamps/place.$(top_place): | $(BUILD)/$(TOP)/stamps/pdn.$(top_pdn)
	$(call run_stage,$(TOP),place,$(THREADS_BIG),$(call openroad_stage,$(TOP),place,$(THREADS_BIG),FLOW_PORT_VIEWS=$(PORT_EARLY) FLOW_DENSITY=$(PLACE_DENSITY_TOP)))

cts-top: $(BUILD)/$(TOP)/stamps/cts.$(top_cts)
groute-top: $(BUILD)/$(TOP)/stamps/groute.$(top_groute)
views-top: $(BUILD)/$(TOP)/stamps/views.$(top_views)
route-top: $(BUILD)/$(TOP)/stamps/route.$(top_route)
eco-top: $(BUILD)/$(TOP)/stamps/eco.$(top_eco)
swap-top: $(BUILD)/$(TOP)/stamps/swap.$(top_swap)
fix-top: $(BUILD)/$(TOP)/stamps/fix.$(top_fix)
final-top: $(BUILD)/$(TOP)/stamps/final.$(top_final)

$(BUILD)/$(TOP)/stamps/cts.$(top_cts): | $(BUILD)/$(TOP)/stamps/place.$(top_place)
	$(call run_stage,$(TOP),cts,$(THREADS_BIG),$(call openroad_stage,$(TOP),cts,$(THREADS_BIG),FLOW_PORT_VIEWS=$(PORT_EARLY)))

$(BUILD)/$(TOP)/stamps/groute.$(top_groute): | $(BUILD)/$(TOP)/stamps/cts.$(top_cts)
	$(call run_stage,$(TOP),groute,$(THREADS_BIG),$(call openroad_stage,$(TOP),groute,$(THREADS_BIG),FLOW_PORT_VIEWS=$(PORT_EARLY)))

$(BUILD)/$(TOP)/stamps/views.$(top_views): | $(BUILD)/$(TOP)/stamps/groute.$(top_groute) $(BUILD)/$(PORT)/stamps/abstract.$(port_abstract)
	$(call run_stage,$(TOP),views,$(THREADS_SMALL),$(call stage_env,$(TOP),$(PLACE_VTS),$(THREADS_SMALL)) $(OPENROAD) -threads $(THREADS_SMALL) flow/$(TOP)/port_views.tcl)
	@# The stage's copy of the abstract, once read, must not stay beside the
	@# top's DEF: KLayout's DEF reader reads every LEF in that folder, and the
	@# GDS merge then meets the partition macro twice.
	rm -f $(BUILD)/$(TOP)/oduxc_port_routed_*.lef

$(BUILD)/$(TOP)/stamps/route.$(top_route): | $(BUILD)/$(TOP)/stamps/views.$(top_views)
	$(call run_stage,$(TOP),route,$(THREADS_BIG),$(call openroad_stage,$(TOP),route,$(THREADS_BIG),FLOW_ROUTE_ITERATIONS=$(ROUTE_ITERATIONS_TOP)))

$(BUILD)/$(TOP)/stamps/eco.$(top_eco): | $(BUILD)/$(TOP)/stamps/route.$(top_route)
	$(call run_stage,$(TOP),eco,$(THREADS_ECO),$(call openroad_late_stage,$(TOP),eco,$(THREADS_ECO),FLOW_ECO_ITERATIONS=$(ECO_ITERATIONS)))

$(BUILD)/$(TOP)/stamps/swap.$(top_swap): | $(BUILD)/$(TOP)/stamps/eco.$(top_eco)
	$(call run_stage,$(TOP),swap,$(THREADS_SMALL),{ $(call openroad_late_stage,$(TOP),swap,$(THREADS_SMALL),FLOW_CORNER=tt FLOW_SWAP_PART=clock) && $(call openroad_late_stage,$(TOP),swap,$(THREADS_SMALL),FLOW_SWAP_PART=setup); })

$(BUILD)/$(TOP)/stamps/fix.$(top_fix): | $(BUILD)/$(TOP)/stamps/swap.$(top_swap)
	$(call run_stage,$(TOP),fix,$(THREADS_ECO),$(call openroad_late_stage,$(TOP),fix,$(THREADS_ECO),FLOW_ECO_ITERATIONS=$(ECO_ITERATIONS)))

$(BUILD)/$(TOP)/stamps/final.$(top_final): | $(BUILD)/$(TOP)/stamps/$(FINAL_FROM).$(top_$(FINAL_FROM)) $(BUILD)/$(PORT)/stamps/abstract.$(port_abstract)
	$(call run_stage,$(TOP),final,$(THREADS_SMALL),{ $(call openroad_late_stage,$(TOP),final,$(THREADS_SMALL),FLOW_FINAL_FROM=$(FINAL_FROM)) && flow/gds.sh $(TOP) $(BUILD)/$(TOP) $(BUILD)/$(PORT)/final.gds; })

# Hand-off views of both levels, from the final databases
# Each Liberty file is written in a session of its own corner, and
# flow/views_check.py checks every view before the stage ends.
handoff_views := $(call hash,flow/views.sh flow/views.tcl flow/views_check.py flow/abstract.tcl flow/platform.tcl constraints/*.sdc,$(port_final) $(port_abstract) $(top_final) $(ECO_VTS))

.PHONY: views clean-views
views: $(BUILD)/views/stamps/views.$(handoff_views)

$(BUILD)/views/stamps/views.$(handoff_views): | $(BUILD)/$(PORT)/stamps/final.$(port_final) $(BUILD)/$(PORT)/stamps/abstract.$(port_abstract) $(BUILD)/$(TOP)/stamps/final.$(top_final)
	$(call run_stage,views,views,$(THREADS_SMALL),FLOW_VTS='$(ECO_VTS)' flow/views.sh $(BUILD) $(THREADS_SMALL))

clean-views:
	rm -rf $(BUILD)/views

# Partition through global placement, held to its constraints and supplies
ci-flow: $(BUILD)/$(PORT)/stamps/ci.$(port_place)

$(BUILD)/$(PORT)/stamps/ci.$(port_place): | $(BUILD)/$(PORT)/stamps/pdn.$(port_pdn)
	$(call run_stage,$(PORT),ci,$(THREADS_BIG),$(call openroad_stage,$(PORT),place,$(THREADS_BIG),FLOW_DENSITY=$(PLACE_DENSITY_PORT) FLOW_STOP=global))

clean-port:
	rm -rf $(BUILD)/$(PORT)

clean-top:
	rm -rf $(BUILD)/$(TOP)

# Sign-off and the project's own checks
SIGNOFF := signoff
# make signoff SIGNOFF_FLAGS=--record writes the runs' figures to
# runs/signoff.csv, which the record check compares with on later runs.
SIGNOFF_FLAGS :=
# Cores for a sign-off run; with the machine to itself, SIGNOFF_JOBS=14
SIGNOFF_JOBS := 8
CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci reset-x check-floorplan-port check-floorplan-top signoff signoff-port signoff-top \
	scan-shift-port scan-shift-top clock-reports

# Full sign-off of both levels from a clean checkout
# The partition's run comes first: the top's levels check reads its report.
# make -k runs every part even where one fails.
signoff: signoff-port signoff-top scan-shift-port scan-shift-top clock-reports

signoff-port: final-port
	$(SIGNOFF) run signoff/$(PORT).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: final-top signoff-port
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Shift a pattern through every chain, and see a broken chain fail
scan-shift-port: final-port
	scripts/scan_shift.sh --out $(BUILD)/scan_shift/$(PORT) $(PORT) $(BUILD)/$(PORT)/final.v
	scripts/scan_shift_selftest.sh --out $(BUILD)/scan_shift_selftest $(BUILD)/$(PORT)/final.v

scan-shift-top: final-top
	scripts/scan_shift.sh --out $(BUILD)/scan_shift/$(TOP) $(TOP) $(BUILD)/$(TOP)/final.v $(BUILD)/$(PORT)/final.v

# Clock reports of both levels and flat timing, each corner and mode alone
clock-reports: final-top
	CLOCK_PORT_DB=$(BUILD)/$(PORT)/final.odb CLOCK_TOP_DB=$(BUILD)/$(TOP)/final.odb \
	CLOCK_PORT_SPEF=$(BUILD)/$(PORT)/final.spef CLOCK_TOP_SPEF=$(BUILD)/$(TOP)/final.spef \
	scripts/clock_reports.sh $(BUILD)/clock_reports
	scripts/clock_report_selftest.sh $(BUILD)/clock_report_selftest

reset-x:
	scripts/reset_x.sh $(BUILD)/reset_x
	scripts/reset_x_selftest.sh $(BUILD)/reset_x_selftest

check-floorplan-port: ci-flow
	CHECK_LEVEL=$(PORT) CHECK_DB=$(BUILD)/$(PORT)/global.odb $(OPENROAD) scripts/check_floorplan.tcl
	@echo "== planting a mirrored pin to see the floorplan check fail"
	! CHECK_LEVEL=$(PORT) CHECK_DB=$(BUILD)/$(PORT)/global.odb CHECK_PLANT=pins $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/$(PORT)/logs/check_floorplan_planted.log 2>&1
	grep -q "FAIL clock_centre" $(BUILD)/$(PORT)/logs/check_floorplan_planted.log

check-floorplan-top: place-top
	CHECK_LEVEL=$(TOP) CHECK_DB=$(BUILD)/$(TOP)/place.odb $(OPENROAD) scripts/check_floorplan.tcl

ci:
	$(SIGNOFF) lock
	$(SIGNOFF) run signoff/$(TOP).toml --only $(CI_CHECKS) -j 8 --out $(BUILD)/signoff/ci_$(TOP)
	$(SIGNOFF) run signoff/$(PORT).toml --only $(CI_CHECKS) -j 8 --out $(BUILD)/signoff/ci_$(PORT)
	$(MAKE) reset-x
	$(MAKE) check-floorplan-port
	$(SIGNOFF) run signoff/$(PORT).toml --early $(BUILD)/$(PORT)/global.odb --out $(BUILD)/signoff/ci_early_$(PORT)
	$(MAKE) synth-top
	$(SIGNOFF) run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/synth.v --out $(BUILD)/signoff/ci_early_$(TOP)
