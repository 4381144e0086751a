SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build/flow
LOGS := $(BUILD)/logs
KIT := build/kit/asap7
ORFS_RESULTS := $(BUILD)/orfs/results/asap7/sigx/base
ORFS_LOGS := $(BUILD)/orfs/logs/asap7/sigx/base
# each stage's log ends with its time and peak memory
OPENROAD := /usr/bin/time -f 'stage: %e s, %M kB peak' openroad -exit -no_init -threads $(NUM_CORES)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# the platform sets its own list, so the full list goes on make's command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: read-path-slack clock-eco wire-ends route-more route-steps route-cut macro-table check-withdrawn check-withdrawn-self-test kit synth floorplan pdn scan gpl stitch place cts route final gds flow views views-check views-check-self-test signoff ci-flow cell-counts check-floorplan test cases cases-check

kit: $(KIT)/.made

# the copy keeps the kit's own file times, so a stamp marks when it was made
$(KIT)/.made: flow/make_kit.py
	python3 flow/make_kit.py
	touch $@

synth: $(BUILD)/1_synth.odb

$(BUILD)/1_synth.odb: $(KIT)/.made flow/config.mk flow/synth_names.tcl constraints/sigx_func.sdc design.json $(RTL)
	rm -rf $(BUILD)/orfs
	mkdir -p $(LOGS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_CORES) \
	    DONT_USE_CELLS='$(DONT_USE)' synth 2>&1 | tee $(LOGS)/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(BUILD)/1_synth.v: $(BUILD)/1_synth.odb

floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.odb flow/floorplan.tcl
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

pdn: $(BUILD)/2_pdn.odb

$(BUILD)/2_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/2_pdn.log

scan: $(BUILD)/2_scan.odb

$(BUILD)/2_scan.odb: $(BUILD)/2_pdn.odb flow/scan_swap.tcl
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(LOGS)/2_scan.log

gpl: $(BUILD)/3_1_gpl.odb

$(BUILD)/3_1_gpl.odb: $(BUILD)/2_scan.odb flow/global_place.tcl flow/tie_inverters.tcl flow/read_libs.tcl constraints/sigx_func.sdc constraints/sigx_flow.sdc
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/3_1_gpl.log

stitch: $(BUILD)/3_2_stitch.odb

$(BUILD)/3_2_stitch.odb: $(BUILD)/3_1_gpl.odb flow/scan_stitch.tcl flow/read_libs.tcl
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOGS)/3_2_stitch.log

place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb: $(BUILD)/3_2_stitch.odb flow/place.tcl flow/vt_recover.tcl flow/read_libs.tcl constraints/sigx_func.sdc constraints/sigx_flow.sdc
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/3_place.log

cts: $(BUILD)/4_cts.odb

$(BUILD)/4_1_cts.odb: $(BUILD)/3_place.odb flow/cts.tcl flow/scan_order.tcl flow/read_libs.tcl
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_cts.log

# clock slew at TT: a buffer at each group of tree loads over 52 ps, before repair (runs/clock_slew.rst)
$(BUILD)/4_1_clock_eco.odb: $(BUILD)/4_1_cts.odb flow/clock_eco.tcl flow/read_libs.tcl
	CLOCK_ECO_FROM=$< CLOCK_ECO_TO=$@ CLOCK_ECO_TARGET=52 $(OPENROAD) flow/clock_eco.tcl 2>&1 | tee $(LOGS)/4_1_clock_eco.log

$(BUILD)/4_cts.odb: $(BUILD)/4_1_clock_eco.odb flow/cts_repair.tcl flow/hold_repair.tcl flow/vt_recover.tcl constraints/sigx_func.sdc constraints/sigx_flow.sdc
	$(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/4_2_cts_repair.log

route: $(BUILD)/5_2_route.odb

$(BUILD)/5_1_grt.odb: $(BUILD)/4_cts.odb flow/global_route.tcl flow/hold_repair.tcl
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log

# the router's resident memory grows with glibc's per-thread arenas; it runs on jemalloc where the machine has it
JEMALLOC := $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2 /lib/x86_64-linux-gnu/libjemalloc.so.2))

$(BUILD)/5_2_route.odb: $(BUILD)/5_1_grt.odb flow/detail_route.tcl
	LD_PRELOAD=$(JEMALLOC) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route.log

# slack of each edge of the soft-bit buffer's read at SS and FF (READ_PATH_DB=..., READ_PATH_SPEF=...)
read-path-slack:
	$(OPENROAD) scripts/read_path_slack.tcl 2>&1 | tee $(LOGS)/read_path_slack.log

# the clock ECO on another database (runs/clock_slew.rst): buffers on clock nets over the slew target at TT,
# from CLOCK_ECO_FROM to CLOCK_ECO_TO
clock-eco:
	$(OPENROAD) flow/clock_eco.tcl 2>&1 | tee $(LOGS)/clock_eco.log

# continues a route that DRT_ITERATIONS cut short, from the database it wrote; the cut route is kept beside it
# (DRT_FROM=build/flow/drt_iterN.odb: from the snapshot of a run that was stopped)
route-more:
	if [ -n "$(DRT_FROM)" ]; then cp $(DRT_FROM) $(BUILD)/5_2_route_cut.odb; else cp $(BUILD)/5_2_route.odb $(BUILD)/5_2_route_cut.odb; fi
	DRT_FROM=$(BUILD)/5_2_route_cut.odb LD_PRELOAD=$(JEMALLOC) $(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOGS)/5_2_route_more.log

# carries a cut route on in the router's single-step mode (runs/route_steps.rst): DRT_FROM as for route-more,
# DRT_STEPS repair steps at most, DRT_FIRST the default schedule's row to start from, DRT_MINUTES a time
# budget; the wires of nets that reach a pin away from its access points are destroyed first (flow/off_access.py)
route-steps:
	if [ -n "$(DRT_FROM)" ]; then cp $(DRT_FROM) $(BUILD)/5_2_route_cut.odb; else cp $(BUILD)/5_2_route.odb $(BUILD)/5_2_route_cut.odb; fi
	mkdir -p $(BUILD)/reports $(LOGS)
	/usr/bin/time -f 'stage: %e s, %M kB peak' openroad -python -exit flow/off_access.py $(BUILD)/5_2_route_cut.odb \
	    $(BUILD)/reports/5_2_off_access.txt $(BUILD)/5_2_route_cut.odb 2>&1 | tee $(LOGS)/5_2_off_access.log
	DRT_FROM=$(BUILD)/5_2_route_cut.odb LD_PRELOAD=$(JEMALLOC) $(OPENROAD) flow/route_steps.tcl 2>&1 | tee $(LOGS)/5_2_route_steps.log

# the route as a cut run left it, for the stages after it, when the route cannot end in the time there is
# (ROUTE_CUT_FROM=..., default build/flow/5_2_route_drt.odb); antennas are reported, not repaired
route-cut:
	$(OPENROAD) flow/route_cut.tcl 2>&1 | tee $(LOGS)/5_2_route_cut.log

final: $(BUILD)/6_final.odb

$(BUILD)/6_final.odb: $(BUILD)/5_2_route.odb flow/final.tcl flow/eco_vt.tcl flow/final_write.tcl flow/wire_ends.tcl
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(LOGS)/6_final.log
	$(OPENROAD) flow/final_write.tcl 2>&1 | tee $(LOGS)/6_final_write.log

# the wire-end step of the final stage alone, in place, on a final database written without it;
# stream it with make -o build/flow/6_final.odb gds
wire-ends:
	mkdir -p $(LOGS)
	WIRE_ENDS_DB=$(BUILD)/6_final.odb $(OPENROAD) flow/wire_ends.tcl 2>&1 | tee $(LOGS)/6_wire_ends.log

# the platform's own stream-out, on the final DEF copied where it looks
gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	mkdir -p $(ORFS_RESULTS) $(ORFS_LOGS)
	cp $(BUILD)/6_final.def $(ORFS_RESULTS)/6_final.def
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(NUM_CORES) \
	    DONT_USE_CELLS='$(DONT_USE)' GDS_ALLOW_EMPTY='fake.*' do-gds 2>&1 | tee $(LOGS)/6_gds.log
	cp $(ORFS_RESULTS)/6_final.gds $@

# every stage to the stream-out
flow: $(BUILD)/6_final.gds

# hand-off views: GDS, LEF abstract, netlist, SDC, and Liberty and SPEF at each corner, one session a corner
views: build/views/sigx_shift.sdc

build/views/sigx_slow.lib: $(BUILD)/6_final.gds flow/views.tcl flow/read_libs.tcl constraints/sigx_func.sdc constraints/sigx_shift.sdc
	VIEW_CORNER=slow $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_slow.log

build/views/sigx_fast.lib: build/views/sigx_slow.lib
	VIEW_CORNER=fast $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_fast.log

build/views/sigx_shift.sdc: build/views/sigx_fast.lib
	VIEW_CORNER=slow VIEW_MODE=shift $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_shift.log

# each view read back by the tool that uses it, as the views stand; nothing here rebuilds them
VIEWS_JOBS ?= 3
views-check:
	python3 scripts/check_views.py --views build/views --jobs $(VIEWS_JOBS)

# broken copies of the views under build/views_check/broken, each of which the check must fail
views-check-self-test:
	python3 scripts/check_views.py --self-test --views build/views --jobs $(VIEWS_JOBS)

# from a clean checkout: every stage, the views, the whole sign-off run and the project's own checks.
# each step runs even when one before it reports misses, and the target fails if any did
signoff: views
	status=0; \
	signoff run signoff/sigx.toml -j $(NUM_CORES) || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) scan-chains scan-shift || status=1; \
	$(MAKE) check-slvt || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) lanes || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) check-macro-clocks || status=1; \
	$(MAKE) check-withdrawn || status=1; \
	$(MAKE) views-check || status=1; \
	exit $$status

# flow gate: constraints in both modes, macros and supplies on the globally placed, stitched design
ci-flow: $(BUILD)/3_2_stitch.odb
	for mode in func shift; do \
	    CHECK_DB=$< CHECK_MODE=$$mode $(OPENROAD) flow/check_flow.tcl 2>&1 | tee $(LOGS)/check_flow_$$mode.log || exit 1; \
	done

# no view of the withdrawn 256x256 shape in the kit copy, and a netlist that uses it fails
check-withdrawn: $(BUILD)/1_synth.v
	python3 scripts/check_withdrawn.py $<

check-withdrawn-self-test: $(KIT)/.made
	python3 scripts/check_withdrawn.py --expect-fail tests/cases/withdrawn_shape.v

# macro places for the rebank note, from the final database unless MACRO_TABLE_DB says otherwise
MACRO_TABLE_DB ?= $(BUILD)/6_final.odb
macro-table: $(MACRO_TABLE_DB) scripts/macro_table.py
	openroad -python -exit scripts/macro_table.py $(MACRO_TABLE_DB) doc/macro_placement.rst

check-floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py $<
	python3 scripts/check_floorplan.py --self-test $<

cell-counts: runs/cell_counts.txt

runs/cell_counts.txt: $(BUILD)/1_synth.odb $(BUILD)/3_place.odb scripts/cell_counts.py scripts/units.py
	mkdir -p runs
	openroad -python -exit scripts/cell_counts.py $(BUILD)/1_synth.odb $(BUILD)/3_place.odb $@

# cases reproduce, then the bench, coverage and mutants
test: cases-check
	signoff run signoff/sigx.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/test

cases:
	python3 model/gen_cases.py

# the committed cases must be what the generator writes
cases-check:
	rm -rf build/cases
	mkdir -p build/cases
	SIGX_CASES=build/cases python3 model/gen_cases.py
	diff -r -q -x scan_small.v -x withdrawn_shape.v tests/cases build/cases

# own checks: scan chains, scan shift, SLVT share, unknown states after reset
include scripts/checks.mk
