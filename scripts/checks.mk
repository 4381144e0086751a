SCAN_DB ?= build/flow/6_final.odb
SCAN_NETLIST ?= build/flow/6_final.v
SCAN_REPORT ?= build/scan/chains.rpt
SCAN_SIMULATOR ?= icarus
SLVT_LIMIT ?= 0.28

# hold and port repair put buffers on chain nets after stitching; drop this for the stitch stage's own database
SCAN_CHAINS_FLAGS ?= --repeaters

.PHONY: scan-chains scan-chains-self-test scan-shift scan-shift-self-test check-slvt check-slvt-self-test
.PHONY: xcheck xcheck-self-test lanes lanes-self-test scan-small scan-small-checks

scan-chains: $(SCAN_DB)
	python3 scripts/scan_chains.py $(SCAN_DB) $(SCAN_CHAINS_FLAGS) --report $(SCAN_REPORT)

scan-chains-self-test: $(SCAN_DB)
	python3 scripts/scan_chains.py --self-test $(SCAN_DB) $(SCAN_CHAINS_FLAGS)

# the shift needs the chain table even when scan-chains reports misses, so only a missing table stops it here
$(SCAN_REPORT): $(SCAN_DB) scripts/scan_chains.py
	rm -f $@
	python3 scripts/scan_chains.py $(SCAN_DB) $(SCAN_CHAINS_FLAGS) --report $@ >/dev/null || test -s $@

scan-shift: $(SCAN_NETLIST) $(SCAN_REPORT) build/kit/asap7/.made
	python3 scripts/scan_shift.py $(SCAN_NETLIST) $(SCAN_REPORT) --simulator $(SCAN_SIMULATOR)

scan-shift-self-test: $(SCAN_NETLIST) $(SCAN_REPORT) build/kit/asap7/.made
	python3 scripts/scan_shift.py --self-test $(SCAN_NETLIST) $(SCAN_REPORT) --simulator $(SCAN_SIMULATOR)

check-slvt: $(SCAN_DB)
	python3 scripts/check_slvt.py $(SCAN_DB) --limit $(SLVT_LIMIT)

check-slvt-self-test: $(SCAN_DB)
	python3 scripts/check_slvt.py --self-test $(SCAN_DB) --limit $(SLVT_LIMIT)

xcheck:
	python3 scripts/xcheck.py

xcheck-self-test:
	python3 scripts/xcheck.py --self-test

# the formats run with random values in the combiner's lanes above cb_count, which the
# buffer must ignore; the bench may not reach inside the design, so this runs outside it
lanes:
	python3 scripts/lanes.py

lanes-self-test:
	python3 scripts/lanes.py --self-test

# small hand-written case for the scan scripts, usable before any stitched database exists
scan-small: build/scan/scan_small.odb

build/scan/scan_small.odb: build/kit/asap7/.made tests/cases/scan_small.v scripts/scan_small.tcl
	openroad -exit -no_init -threads 1 scripts/scan_small.tcl

scan-small-checks: build/scan/scan_small.odb
	$(MAKE) $(addprefix -f ,$(MAKEFILE_LIST)) scan-chains scan-chains-self-test scan-shift scan-shift-self-test check-slvt check-slvt-self-test \
	    SCAN_DB=build/scan/scan_small.odb SCAN_NETLIST=tests/cases/scan_small.v \
	    SCAN_REPORT=build/scan/scan_small.rpt SCAN_CHAINS_FLAGS=

# clock insertion and skew at the port registers of each interface and at the macros
CLOCK_DB ?= build/flow/6_final.odb
CLOCK_REPORT ?= build/flow/reports/clock_report.txt

.PHONY: clock-report
clock-report: $(CLOCK_DB)
	mkdir -p $(dir $(CLOCK_REPORT))
	CLOCK_DB=$(CLOCK_DB) CLOCK_REPORT=$(CLOCK_REPORT) openroad -exit -no_init -threads 4 scripts/clock_report.tcl

# every macro clock pin stays on the tree of the net that fed it at placement
MACRO_CLOCK_PLACED ?= build/flow/3_place.odb
MACRO_CLOCK_DB ?= build/flow/4_1_cts.odb

.PHONY: check-macro-clocks check-macro-clocks-self-test
check-macro-clocks: $(MACRO_CLOCK_PLACED) $(MACRO_CLOCK_DB)
	openroad -python -exit scripts/check_macro_clocks.py $(MACRO_CLOCK_PLACED) $(MACRO_CLOCK_DB)

check-macro-clocks-self-test: $(MACRO_CLOCK_PLACED)
	openroad -python -exit scripts/check_macro_clocks.py --self-test $(MACRO_CLOCK_PLACED)
