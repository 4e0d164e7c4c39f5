# Carberry-SCD: synthesis, layout, equivalence and sign-off of scd_top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

DESIGN  := scd_top
THREADS := 8

# Configuration: scd_top_sc8 is the base layout at eight subcarriers, from
# which the released block, its ECO below, is made; scd_top is the smaller
# block at the RTL's default size of seven. Each has its own design file,
# sign-off configuration and build folder.
CONFIG := scd_top_sc8
DESIGN_FILE := $(if $(filter $(DESIGN),$(CONFIG)),design.json,designs/$(CONFIG).json)
CONFIG_SUFFIX := $(patsubst $(DESIGN)%,%,$(CONFIG))
ifeq ($(wildcard signoff/$(CONFIG).toml),)
$(error no configuration signoff/$(CONFIG).toml)
endif

# The functional ECO status_summary is a third configuration: the base at 8
# with the change's patches, laid out from the base's final layout.
ECO        := status_summary
ECO_BASE_CONFIG := scd_top_sc8
ECO_BASE   := build/$(ECO_BASE_CONFIG)
ECO_CONFIG := $(ECO_BASE_CONFIG)_$(ECO)

RESULTS := build/$(CONFIG)
LOGS    := $(RESULTS)/logs
HASHES  := $(RESULTS)/hashes

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NETLIST      := $(RESULTS)/1_synth.v
SDC_FUNC     := constraints/func.sdc
SDC_SHIFT    := constraints/shift.sdc
HOOKS        := tools/hooks
design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("$(1)") or []))')
RTL_FILES    := $(call design_key,files)
RTL_INCLUDES := $(call design_key,inc)
RTL_DEFINES  := $(call design_key,defines)
RTL_HEADERS  := $(foreach dir,$(RTL_INCLUDES),$(wildcard $(dir)/*.svh))

# Slow corner, three threshold flavours, then the SRAM macro
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIBERTY_SLOW := $(foreach vt,L R SL,\
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
	$(LIB_DIR)/fakeram_256x64.lib

export DESIGN DESIGN_FILE THREADS RTL_INCLUDES RTL_DEFINES RESULTS PLATFORM_DIR NETLIST SDC_FUNC SDC_SHIFT HOOKS RTL_FILES LIBERTY_SLOW

include tools/make.mk

.PHONY: all synth floorplan place cts route eco leakage finish views picture ci early equiv signoff clean FORCE \
	check_floorplan scan_sim reset_sim bench_size test_checks gates bus_plan check_bus_plan hold_correlation hold_classes sram_clock slvt_slack \
	eco_source
FORCE:

all: finish

# A stage's hash file is rewritten only when the content of its inputs or
# settings changes, so a new date alone never redoes a stage.
refresh_hash = mkdir -p $(dir $(1)); \
	{ echo '$(strip $(2))'; sha256sum $(3); } | sha256sum > $(1).new; \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# Synthesis
synth: $(NETLIST)

$(HASHES)/synth: FORCE
	@$(call refresh_hash,$@,$(TOOL_VERSIONS) $(RTL_DEFINES) $(RTL_FILES) $(LIBERTY_SLOW),$(RTL_FILES) $(RTL_HEADERS) $(SYNTHESIS_INPUTS) $(SDC_FUNC))

$(NETLIST): $(HASHES)/synth
	@mkdir -p $(LOGS)
	$(run_synthesis)

# Layout stages
# Every script under flow/ counts as an input of every stage, as do the
# constraints and the hooks. The views scripts are read by make views alone,
# and the ECO's scripts by the ECO configuration alone, so a change to them
# leaves the layout as it is. Each stage reads the
# previous checkpoint and writes its own .odb, .def and .v.
LAYOUT_INPUTS = $(filter-out flow/views%.tcl flow/eco_%,$(wildcard flow/*.tcl)) $(filter-out flow/eco_%,$(wildcard flow/*.py)) \
	$(filter-out $(HOOKS)/eco_%,$(wildcard $(HOOKS)/*)) $(SDC_FUNC) $(SDC_SHIFT)

define layout_stage
$(1): $(RESULTS)/$(2).odb

$(HASHES)/$(1): $(3) FORCE
	@$$(call refresh_hash,$$@,$$(TOOL_VERSIONS),$$(LAYOUT_INPUTS) $(3))

$(RESULTS)/$(2).odb: $(HASHES)/$(1)
	@mkdir -p $(LOGS)
	$$(call run_layout,flow/$(1).tcl,$(2))
endef

ifneq ($(CONFIG),$(ECO_CONFIG))
$(eval $(call layout_stage,floorplan,2_floorplan,$(NETLIST)))
$(eval $(call layout_stage,place,3_place,$(RESULTS)/2_floorplan.odb))
$(eval $(call layout_stage,cts,4_cts,$(RESULTS)/3_place.odb))
$(eval $(call layout_stage,route,5_route,$(RESULTS)/4_cts.odb))
$(eval $(call layout_stage,eco,5_eco,$(RESULTS)/5_route.odb))
$(eval $(call layout_stage,leakage,5_leakage,$(RESULTS)/5_eco.odb))
$(eval $(call layout_stage,finish,6_final,$(RESULTS)/5_leakage.odb))
else

# The ECO's layout: the base's final layout with the hand patch
# eco/NAME/layout.tcl on named spares. Only the changed nets are routed,
# with every other net held, and their wiring is spliced into the patched
# layout, which the finish stage then fills and streams as before. The
# result must differ from the base in the changed nets alone, with no
# router or antenna violation.
ECO_PATCH := eco/$(ECO)/layout.tcl
ECO_LAYOUT_INPUTS := $(wildcard flow/eco_*) flow/finish.tcl flow/common.tcl flow/stage_reports.tcl \
	flow/gds_merge.py $(wildcard $(HOOKS)/eco_*) $(ECO_PATCH)
export ECO_BASE ECO_PATCH

finish: $(RESULTS)/6_final.odb

$(ECO_BASE)/6_final.odb: FORCE
	$(MAKE) finish CONFIG=$(ECO_BASE_CONFIG)

$(HASHES)/finish: $(ECO_BASE)/6_final.odb FORCE
	@$(call refresh_hash,$@,$(TOOL_VERSIONS),$(ECO_LAYOUT_INPUTS) $(ECO_BASE)/6_final.def)

$(RESULTS)/6_final.odb: $(HASHES)/finish
	@mkdir -p $(LOGS)
	$(call run_layout,flow/eco_patch.tcl,6_eco_patch)
	$(call run_layout,flow/eco_route.tcl,6_eco_route)
	python3 flow/eco_splice.py splice $(RESULTS)/6_eco_patched.def $(RESULTS)/6_eco_routed.def \
		$(RESULTS)/6_eco_changed_nets.txt $(RESULTS)/6_eco_spliced.def
	$(call run_layout,flow/eco_merge.tcl,6_eco_merge)
	FINISH_FROM=6_eco_merged $(call run_layout,flow/finish.tcl,6_final)
	$(STAGE_GATE) $(RESULTS)/reports/6_eco_route_summary.txt --require router_violations antenna_violations
	$(STAGE_GATE) $(RESULTS)/reports/6_eco_merge_summary.txt --require antenna_violations
	$(STAGE_GATE) $(RESULTS)/reports/6_final_summary.txt --require router_violations
	python3 flow/eco_splice.py compare $(ECO_BASE)/6_final.def $(RESULTS)/6_final.def $(RESULTS)/6_eco_changed_nets.txt

# The comparison must fail on a copy in which a held net has moved
.PHONY: test_eco
test_eco: finish
	mkdir -p $(RESULTS)/checks
	sed -f tests/cases/eco_held_net_moved.sed $(RESULTS)/6_final.def > $(RESULTS)/checks/eco_held_net_moved.def
	! python3 flow/eco_splice.py compare $(ECO_BASE)/6_final.def $(RESULTS)/checks/eco_held_net_moved.def \
		$(RESULTS)/6_eco_changed_nets.txt > $(RESULTS)/checks/eco_held_net_moved.txt
	grep -q 'differs from the base but is not a changed net' $(RESULTS)/checks/eco_held_net_moved.txt
endif

# How far the flow goes: the last stage that has a script
CHECKPOINTS := floorplan:2_floorplan place:3_place cts:4_cts route:5_route eco:5_eco leakage:5_leakage finish:6_final
REACHED := $(foreach pair,$(CHECKPOINTS),$(if $(wildcard flow/$(firstword $(subst :, ,$(pair))).tcl),$(pair)))
LAST_STAGE := $(or $(firstword $(subst :, ,$(lastword $(REACHED)))),synth)
# The floorplan's netlist has open scan inputs until the chains are stitched
# in placement, so equivalence takes the synthesized netlist up to then.
PROVABLE := $(filter-out floorplan:%,$(REACHED))
EQUIV_STAGE ?= $(or $(firstword $(subst :, ,$(lastword $(PROVABLE)))),synth)
EQUIV_NETLIST := $(or $(addprefix $(RESULTS)/,$(addsuffix .v,$(word 2,$(subst :, ,$(filter $(EQUIV_STAGE):%,$(PROVABLE)))))),$(NETLIST))
EARLY_STAGE := $(if $(filter place:%,$(REACHED)),place,$(if $(REACHED),floorplan,synth))
EARLY_INPUT := $(if $(filter place:%,$(REACHED)),$(RESULTS)/3_place.def,$(if $(REACHED),$(RESULTS)/2_floorplan.def,$(NETLIST)))

# Hand-off views of the finished block. The SPEF is extracted from the
# final DEF by OpenROAD with sign-off's settings, because the layout tool's
# extractor loads the routed nets more than sign-off's does and so makes
# hold at the inputs look better than it is. Each corner's session reads
# that SPEF and writes its timing model and each mode's SDC, and the slow
# session also writes the LEF abstract, the pin order and copies of the GDS
# and netlist. The committed views of each configuration are kept in a
# folder of its own.
VIEW_CORNERS := slow typical fast
VIEWS := $(RESULTS)/views
COMMITTED_VIEWS := views/$(CONFIG)

views: $(VIEWS)/scd_top.lef

$(VIEWS)/scd_top.spef: $(RESULTS)/6_final.odb flow/views_parasitics.tcl
	@mkdir -p $(LOGS)
	openroad -exit -no_init -no_splash -threads $(THREADS) -log $(LOGS)/views_parasitics.log flow/views_parasitics.tcl > /dev/null \
		|| { tail -n 30 $(LOGS)/views_parasitics.log; exit 1; }

$(VIEWS)/scd_top.lef: $(VIEWS)/scd_top.spef flow/views.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(LOGS)
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) $(call run_layout,flow/views.tcl,views_$(corner));)

# Read-back of the views in a top of one instance: pins against the pin plan,
# the SS model against the port budgets of the functional constraints, the
# TT and FF models against the SS model and the budgets at their corners, and
# each mode's SDC at each corner against its source
.PHONY: check_views test_views
check_views: views
	$(call run_layout,scripts/check_views.tcl,check_views)
	$(call run_layout,scripts/check_view_timing.tcl,check_view_timing)
	@grep -h '^views:' $(LOGS)/check_views.log $(LOGS)/check_view_timing.log

# The views as a chip reads them: flat timing of the netlist, SPEF and each
# mode's SDC under a chip top of one instance, one corner and mode a
# session, and the GDS placed in a chip top against the abstract
FLAT_CORNERS := SS TT FF
FLAT_MODES := func shift
PYTHON_EXE ?= python3

.PHONY: check_flat
check_flat: views
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),FLAT_MODE=$(mode) FLAT_CORNER=$(corner) \
		$(call run_layout,scripts/check_flat.tcl,check_flat_$(mode)_$(corner));))
	@grep -h '^flat:' $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(LOGS)/check_flat_$(mode)_$(corner).log))
	$(PYTHON_EXE) scripts/check_flat_gds.py $(VIEWS) --work $(RESULTS)/checks/flat

# Picture of the finished layout for the README (runs/layout.png), with the
# regions of the floorplan in colour over the dimmed standard cells
picture: finish
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads 2 -exit scripts/picture.tcl > $(LOGS)/picture.log
	convert $(RESULTS)/reports/6_final_cells.png -evaluate multiply 0.45 $(RESULTS)/reports/6_final_regions.png \
		-compose lighten -composite -resize 800x -colors 64 runs/layout$(CONFIG_SUFFIX).png

# Checks
# Both sizes get the bench, coverage and mutants. The tests of the
# project's checks and the bench at other sizes run once, in the
# configuration at 7. Both sizes share the RTL and the bench.
CI_CONFIGS := scd_top scd_top_sc8
CI_CHECKS := lock,design,bench,coverage,mutants

# CI runs the flow through detailed routing, its ECO and the swap of SLVT
# cells to LVT; the GDS is left to make finish.
CI_STAGE := $(or $(firstword $(foreach stage,leakage eco route,$(if $(filter $(stage):%,$(REACHED)),$(stage)))),$(LAST_STAGE))

.PHONY: ci_config
ci:
	$(foreach config,$(CI_CONFIGS),$(MAKE) ci_config CONFIG=$(config) &&) true
	$(MAKE) ci_eco CONFIG=$(ECO_CONFIG)

# The ECO at 8: the patched bench on the patched RTL, the ECO's layout from
# the base's final layout, the comparison's failure test, the scan shift on
# its netlist, and the proof of its netlist against the patched RTL
.PHONY: ci_eco
ci_eco: eco_source
	signoff run signoff/$(CONFIG).toml --only lock,design,bench --out build/signoff/ci_$(ECO)
	$(MAKE) finish test_eco scan_sim
	$(MAKE) equiv EQUIV_STAGE=finish

ci_config:
	signoff run signoff/$(CONFIG).toml --only $(CI_CHECKS) --out build/signoff/ci$(CONFIG_SUFFIX)
	$(MAKE) $(CI_STAGE)
	$(MAKE) gates
	$(MAKE) early
	$(MAKE) equiv EQUIV_STAGE=$(CI_STAGE)
	$(MAKE) check_floorplan scan_sim reset_sim $(if $(CONFIG_SUFFIX),,test_checks)
	$(call own_check,check_bus_plan$(CONFIG_SUFFIX),$(MAKE) check_bus_plan)
	$(if $(CONFIG_SUFFIX),,$(MAKE) bench_size)

# A project check that fails passes CI only while signoff/pending lists its key.
own_check = $(2) || { grep -qw '^$(1)' signoff/pending 2>/dev/null \
	&& echo "OPEN $(1): failing, listed in signoff/pending"; }

# Negative slack, router violations and antennas that signoff/pending does not list
STAGE_GATE := python3 scripts/check_stage.py --key-suffix '$(CONFIG_SUFFIX)'

gates: $(CI_STAGE)
	$(STAGE_GATE) $(RESULTS)/reports/3_place_summary.txt --require wns_ps
	$(if $(filter cts:%,$(REACHED)),$(STAGE_GATE) $(RESULTS)/reports/4_cts_summary.txt)
	$(if $(filter route:%,$(REACHED)),$(STAGE_GATE) $(RESULTS)/reports/5_route_summary.txt \
		--require wns_ps hold_wns_ps router_violations antenna_violations \
		--clock-report $(RESULTS)/reports/5_route_clocks.txt)
	$(if $(filter eco:%,$(REACHED)),$(STAGE_GATE) $(RESULTS)/reports/5_eco_summary.txt \
		--require wns_ps hold_wns_ps router_violations antenna_violations)
	$(if $(filter leakage:%,$(REACHED)),$(STAGE_GATE) $(RESULTS)/reports/5_leakage_summary.txt --require wns_ps hold_wns_ps)

early: $(EARLY_STAGE)
	signoff run signoff/$(CONFIG).toml --early $(EARLY_INPUT)

equiv: $(EQUIV_STAGE) $(NETLIST)
	$(call run_equivalence,$(EQUIV_NETLIST),$(RESULTS)/equiv)

# The whole sign-off: the project's own checks first, then the sign-off
# command, which records the figures of each size in runs/signoff.csv.
# RELEASE=1 makes it the release run instead, which applies the release
# bars and compares the figures with that record.
SIGNOFF_JOBS := 4
SIGNOFF_RECORD := $(if $(RELEASE),--release,--record)

# A failing project check does not stop the sign-off command, so that a
# layout that is not yet closed still gets its whole run.
# The ECO keeps the base's floorplan and bus plan, which the base's own run
# checks, shifts the chains on its own netlist, and adds the comparison with
# the base.
SIGNOFF_CHECKS := $(if $(filter $(ECO_CONFIG),$(CONFIG)),test_eco,check_floorplan) scan_sim \
	reset_sim check_views test_views check_flat

# make signoff of the base at 8 goes on to the ECO, the released block, whose
# layout starts from the base's final layout; each is a whole run of its own.
.PHONY: signoff_config
signoff:
	status=0; \
	$(MAKE) signoff_config || status=1; \
	$(if $(filter $(ECO_BASE_CONFIG),$(CONFIG)),$(MAKE) signoff_config CONFIG=$(ECO_CONFIG) || status=1;) \
	exit $$status

# The synthesis netlist is built here too: the ECO's layout does not need it,
# but its sign-off compares the layout with it.
signoff_config: finish views $(NETLIST)
	status=0; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	$(if $(filter $(ECO_CONFIG),$(CONFIG)),,$(call own_check,check_bus_plan$(CONFIG_SUFFIX),$(MAKE) check_bus_plan) || status=1;) \
	signoff run signoff/$(CONFIG).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) || status=1; \
	exit $$status

# Hold at FF on the flow's own extraction beside sign-off's, on the finished
# layout and a sign-off run of it (SIGNOFF_RUN)
SIGNOFF_RUN ?= build/signoff/$(CONFIG)

hold_correlation: finish
	HOLD_SIGNOFF_SPEF=$(SIGNOFF_RUN)/parasitics/FF.spef $(call run_layout,scripts/hold_correlation.tcl,hold_correlation)
	python3 scripts/hold_correlation.py $(RESULTS)/reports/hold_correlation $(SIGNOFF_RUN)/timing/func/FF/sta.tsv

# Hold ends and hold buffers by class on the routed design after its ECO
hold_classes: eco
	HOLD_CLASSES_DB=$(RESULTS)/5_eco.odb HOLD_CLASSES_SPEF=$(RESULTS)/5_eco.spef \
	HOLD_CLASSES_OUT=$(RESULTS)/reports/5_eco_hold_classes.txt $(call run_layout,scripts/hold_classes.tcl,hold_classes)

# SLVT cells by the setup slack through them, with trial swaps to LVT
slvt_slack: eco
	SLVT_SLACK_DB=$(RESULTS)/5_eco.odb SLVT_SLACK_SPEF=$(RESULTS)/5_eco.spef \
	SLVT_SLACK_OUT=$(RESULTS)/reports/5_eco_slvt_slack.txt $(call run_layout,scripts/slvt_slack.tcl,slvt_slack)

# Offset of each macro's clock against its channel registers, with the slacks
# of its inputs and read registers, one corner a session
SRAM_CLOCK_CORNERS := slow typical fast

sram_clock: eco
	$(foreach corner,$(SRAM_CLOCK_CORNERS),SRAM_CLOCK_CORNER=$(corner) $(call run_layout,scripts/sram_clock.tcl,sram_clock_$(corner));)
	@grep -h '^sram clock:' $(foreach corner,$(SRAM_CLOCK_CORNERS),$(LOGS)/sram_clock_$(corner).log)

# Project checks on the placed design
CHAIN_REPORT := $(RESULTS)/reports/3_place_scan_chains.txt

check_floorplan: place
	python3 scripts/check_floorplan.py $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def $(CHAIN_REPORT)

# The chains are put in order of clock arrival in the clock tree stage, so
# the shift is simulated on that stage's netlist. The ECO has no tree stage
# of its own: its shift is simulated on its final netlist.
SCAN_SIM_STAGE := $(if $(filter $(ECO_CONFIG),$(CONFIG)),finish 6_final,cts 4_cts)

scan_sim: $(firstword $(SCAN_SIM_STAGE))
	python3 scripts/scan_shift_sim.py $(RESULTS)/$(lastword $(SCAN_SIM_STAGE)).v $(RESULTS)/$(lastword $(SCAN_SIM_STAGE)).def \
		--work $(RESULTS)/checks/scan_shift

reset_sim:
	python3 scripts/reset_sim.py --design $(DESIGN_FILE) --work $(RESULTS)/checks/reset_x

# Every bench run at another number of subcarriers, with the throughput
# figures that the specification gives at that size
BENCH_SIZE := 4

bench_size:
	python3 scripts/bench_size.py --size $(BENCH_SIZE) --design $(DESIGN_FILE) --work $(RESULTS)/checks/bench_size_$(BENCH_SIZE)

# Bus plan measured on the routed design after its ECO and the swap to LVT,
# which the finish stage only fills
BUS_PLAN := $(RESULTS)/reports/bus_plan.json
BUS_PLAN_RECORD := runs/bus_plan$(CONFIG_SUFFIX).rst
BUS_PLAN_INPUTS := BUS_PLAN_LAYOUT=$(RESULTS)/5_leakage.def BUS_PLAN_PARASITICS=$(RESULTS)/5_leakage.spef

$(BUS_PLAN): $(RESULTS)/5_leakage.odb scripts/bus_plan.tcl $(SDC_FUNC)
	$(BUS_PLAN_INPUTS) $(call run_layout,scripts/bus_plan.tcl,bus_plan)

# Rewrites the committed bus plan from the present routed design
bus_plan: leakage
	$(BUS_PLAN_INPUTS) BUS_PLAN_RECORD=$(BUS_PLAN_RECORD) $(call run_layout,scripts/bus_plan.tcl,bus_plan)

# The committed bus plan must match the routed design and the plan's rules
check_bus_plan: $(BUS_PLAN)
	python3 scripts/check_bus_plan.py $(BUS_PLAN_RECORD) $(BUS_PLAN) doc/plan.rst

# A damaged copy of a view must fail the timing read-back with the given
# message. Arguments: case, view, variable that names the copy, modes whose
# SDC is read, folder of the other views, message. The SDCs are read at SS.
view_timing_case = sed -f tests/cases/$(1).sed $(2) > $(RESULTS)/checks/$(1)$(suffix $(2)) \
	&& ! VIEW_LIBERTY=$(5)/scd_top_SS.lib VIEW_LIBERTY_TT=$(5)/scd_top_TT.lib VIEW_LIBERTY_FF=$(5)/scd_top_FF.lib \
	VIEW_CLOCKS_DIR=$(5) VIEW_MODES='$(4)' VIEW_SDC_CORNERS=SS $(3)=$(RESULTS)/checks/$(1)$(suffix $(2)) \
	$(call run_layout,scripts/check_view_timing.tcl,$(1)) \
	&& grep -qF '$(6)' $(LOGS)/$(1).log

# A damaged copy of the pending list must fail the bench at 4 with the given
# message. Arguments: case, message.
bench_size_case = sed -f tests/cases/$(1).sed signoff/pending > $(RESULTS)/checks/$(1).txt \
	&& ! python3 scripts/bench_size.py --size 4 --design $(DESIGN_FILE) --run +test=densest --run +test=peak \
	--pending $(RESULTS)/checks/$(1).txt --work $(RESULTS)/checks/$(1) > $(RESULTS)/checks/$(1).out \
	&& grep -qF "$(2)" $(RESULTS)/checks/$(1).out

# Each project check must fail on a damaged copy
test_checks: place
	mkdir -p $(RESULTS)/checks && ! python3 scripts/bench_size.py --size 7 --run +test=nosuch \
		--work $(RESULTS)/checks/bench_size_failing > $(RESULTS)/checks/bench_size_failing.txt
	grep -q '^FAIL bench at 7 subcarriers: run nosuch, in_bits_per_cycle missing, out_peak_bits_per_cycle missing' \
		$(RESULTS)/checks/bench_size_failing.txt
	! python3 scripts/bench_size.py --size 4 --design $(DESIGN_FILE) --run +test=nosuch --run +test=densest --run +test=peak \
		--work $(RESULTS)/checks/bench_size_listed_failing > $(RESULTS)/checks/bench_size_listed_failing.txt
	grep -q '^FAIL bench at 4 subcarriers: run nosuch (' $(RESULTS)/checks/bench_size_listed_failing.txt
	$(call bench_size_case,pending_bench_size_raised,below 512 and below the 500 that signoff/pending lists)
	$(call bench_size_case,pending_bench_size_met,yet signoff/pending lists it as bench_size)
	$(call bench_size_case,pending_bench_size_unparsed,does not read 'bench_size  FIGURE VALUE at SUBCARRIERS = SIZE')
	! $(STAGE_GATE) tests/cases/stage_summary_failing.txt > /dev/null
	! $(STAGE_GATE) $(RESULTS)/reports/3_place_summary.txt --require wns_ps \
		--clock-report tests/cases/clock_offsets_failing.txt > /dev/null
	$(if $(filter route:%,$(REACHED)),$(MAKE) $(BUS_PLAN) && python3 scripts/test_check_bus_plan.py $(BUS_PLAN_RECORD) $(BUS_PLAN) doc/plan.rst)
	python3 scripts/test_check_floorplan.py $(RESULTS)/2_floorplan.def $(RESULTS)/3_place.def $(CHAIN_REPORT)
	python3 scripts/test_simulations.py $(RESULTS)/3_place.v $(RESULTS)/3_place.def $(CHAIN_REPORT)
	mkdir -p $(RESULTS)/checks && sed -f tests/cases/views_pin_swapped.sed $(COMMITTED_VIEWS)/scd_top.lef > $(RESULTS)/checks/views_pin_swapped.lef \
		&& ! VIEW_LEF=$(RESULTS)/checks/views_pin_swapped.lef VIEW_LIBERTY=$(COMMITTED_VIEWS)/scd_top_SS.lib \
		VIEW_PINS=$(COMMITTED_VIEWS)/scd_top_pins.txt VIEW_CLOCKS_DIR=$(COMMITTED_VIEWS) \
		$(call run_layout,scripts/check_views.tcl,check_views_damaged) \
		&& grep -q 'fr_data\[0\]: on the east edge' $(LOGS)/check_views_damaged.log
	$(call view_timing_case,views_ff_hold_failing,$(COMMITTED_VIEWS)/scd_top_FF.lib,VIEW_LIBERTY_FF,,$(COMMITTED_VIEWS),FAIL fr_valid: hold slack)
	$(call view_timing_case,views_ff_min_arc_missing,$(COMMITTED_VIEWS)/scd_top_FF.lib,VIEW_LIBERTY_FF,,$(COMMITTED_VIEWS),FAIL sc_data[5]: arcs from clk)
	$(call view_timing_case,views_ff_from_ss,$(COMMITTED_VIEWS)/scd_top_SS.lib,VIEW_LIBERTY_FF,,$(COMMITTED_VIEWS),FAIL FF and SS models alike)
	$(call view_timing_case,views_tt_from_ss,$(COMMITTED_VIEWS)/scd_top_SS.lib,VIEW_LIBERTY_TT,,$(COMMITTED_VIEWS),FAIL TT and SS models alike)

# The mode SDCs are built, not committed, so their damaged copies are read
# where the views are built
test_views: views
	mkdir -p $(RESULTS)/checks
	$(call view_timing_case,views_func_min_dropped,$(VIEWS)/scd_top_func_SS.sdc,VIEW_SDC_FUNC_SS,func,$(VIEWS),FAIL func SS: fr_valid: min delay is none)
	$(call view_timing_case,views_func_reference_unknown,$(VIEWS)/scd_top_func_SS.sdc,VIEW_SDC_FUNC_SS,func,$(VIEWS),FAIL func SS: frame_strobe: port delay counts from pin u_missing.flop)
	$(call view_timing_case,views_func_mean_left_out,$(VIEWS)/scd_top_func_SS.sdc,VIEW_SDC_FUNC_SS,func,$(VIEWS),FAIL func SS: rx_in_data[7]: max delay 407.000)
	$(call view_timing_case,views_shift_port_renamed,$(VIEWS)/scd_top_shift_SS.sdc,VIEW_SDC_SHIFT_SS,shift,$(VIEWS),sc_request[0])
	$(call view_timing_case,views_shift_case_flipped,$(VIEWS)/scd_top_shift_SS.sdc,VIEW_SDC_SHIFT_SS,shift,$(VIEWS),FAIL shift SS: case scan_en is 0)
	sed -f tests/cases/flat_spef_net_renamed.sed $(VIEWS)/scd_top.spef > $(RESULTS)/checks/flat_spef_net_renamed.spef \
		&& ! FLAT_SPEF=$(RESULTS)/checks/flat_spef_net_renamed.spef FLAT_MODE=func FLAT_CORNER=SS \
		$(call run_layout,scripts/check_flat.tcl,flat_spef_net_renamed) \
		&& grep -q 'FAIL flat func SS: 1 drivers lack parasitics' $(LOGS)/flat_spef_net_renamed.log
	sed -f tests/cases/views_pin_swapped.sed $(VIEWS)/scd_top.lef > $(RESULTS)/checks/flat_pin_swapped.lef \
		&& ! $(PYTHON_EXE) scripts/check_flat_gds.py $(VIEWS) --lef $(RESULTS)/checks/flat_pin_swapped.lef \
		--work $(RESULTS)/checks/flat_pin_swapped > $(RESULTS)/checks/flat_pin_swapped.txt \
		&& grep -qF 'FAIL gds: fr_data[0]: no label fr_data[0]' $(RESULTS)/checks/flat_pin_swapped.txt

# Functional ECO on the block at 8: a copy of the sources with the change's
# patches applied in a fixed order, for its design file. The RTL and model
# patches must exist, the testbench patch may not. The copy is built beside
# the folder and moved into place only when every patch applied cleanly.
ECO_RESULTS := build/$(ECO_CONFIG)
ECO_SOURCE := $(ECO_RESULTS)/source
ECO_PARTS := rtl model tb
ECO_COPIED := rtl model tb sim
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_INPUTS := $(sort $(wildcard $(addsuffix /*,$(ECO_COPIED)))) $(ECO_PATCHES)

eco_source: $(ECO_SOURCE)/applied

$(ECO_RESULTS)/hashes/source: FORCE
	@$(call refresh_hash,$@,$(ECO_PARTS) $(ECO_COPIED) $(ECO_PATCHES),$(ECO_INPUTS))

# Fuzz is 0 because a hunk that lands a few lines off in a register decode
# still applies without it and gives the wrong logic.
$(ECO_SOURCE)/applied: $(ECO_RESULTS)/hashes/source
	for patch_file in $(filter-out $(foreach part,$(ECO_PARTS),eco/$(ECO)/$(part).patch),$(ECO_PATCHES)); do \
		echo "$$patch_file: not one of the parts $(ECO_PARTS)" >&2; exit 1; done
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	cp -r $(ECO_COPIED) $(ECO_SOURCE).new/
	for part in $(ECO_PARTS); do \
		patch_file=eco/$(ECO)/$$part.patch; \
		if [ ! -f $$patch_file ]; then \
			[ $$part = tb ] && continue; \
			echo "$$patch_file: missing" >&2; exit 1; \
		fi; \
		patch -p1 --forward --force --fuzz=0 --no-backup-if-mismatch --reject-file=- \
			-d $(ECO_SOURCE).new -i $(CURDIR)/$$patch_file || { echo "$$patch_file: does not apply" >&2; exit 1; }; \
		echo $$patch_file >> $(ECO_SOURCE).new/applied; \
	done
	mv $(ECO_SOURCE).new $(ECO_SOURCE)

# The change's own configuration synthesizes the patched copy, which its
# equivalence proof and sign-off compare against.
ifeq ($(CONFIG),$(ECO_CONFIG))
$(HASHES)/synth: $(ECO_SOURCE)/applied
endif

clean:
	rm -rf $(RESULTS) build/signoff/$(CONFIG) build/signoff/$(CONFIG).early
