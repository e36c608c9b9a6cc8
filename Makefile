BUILD_DIR ?= build/rfc
THREADS ?= 4
BENCH_THREADS ?= 6
CONFIG := signoff/rfc.toml

STAMPS := $(BUILD_DIR)/stamps
OPENROAD = BUILD_DIR=$(BUILD_DIR) THREADS=$(THREADS) openroad -exit -no_init -threads $(THREADS)
KLAYOUT := BUILD_DIR=$(BUILD_DIR) $(PYTHON_EXE)
RTL := $(shell echo 'package require json; puts [dict get [json::json2dict [read [open design.json]]] files]' | tclsh)
STAGE_SCRIPTS := $(addprefix flow/,synth.tcl floorplan.tcl pdn.tcl gplace.tcl place.tcl cts.tcl groute.tcl route.tcl detail.tcl extract.tcl eco.tcl finish.tcl)
FLOW_SHARED := $(filter-out $(STAGE_SCRIPTS) flow/views.tcl,$(wildcard flow/*.tcl)) $(wildcard flow/constraints/*.sdc)

.PHONY: all synth floorplan pdn gplace place cts groute route eco finish gds views picture report-clock test check-placed check-floorplan early bench clean FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and the tool version, and is rewritten only when
# they change, so a stage runs again when the content of its inputs changes and not their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# STAGE THREADS
# A stage's result depends on its thread count, so each stage runs on a fixed count that no
# value on make's command line can move. THREADS sets only the checks and reports.
override STAGE_THREADS_floorplan := 8
override STAGE_THREADS_pdn := 8
override STAGE_THREADS_gplace := 8
override STAGE_THREADS_place := 8
override STAGE_THREADS_cts := 8
override STAGE_THREADS_groute := 8
override STAGE_THREADS_route := 8
override STAGE_THREADS_detail := 14
override STAGE_THREADS_extract := 8
override STAGE_THREADS_eco := 14
override STAGE_THREADS_finish := 8
override STAGE_THREADS_views := 4

# Runs one OpenROAD stage script and keeps its log beside the database.
define openroad_stage
	@echo "$(1): $(STAGE_THREADS_$(1)) threads"
	BUILD_DIR=$(BUILD_DIR) THREADS=$(STAGE_THREADS_$(1)) openroad -exit -no_init -threads $(STAGE_THREADS_$(1)) \
		flow/$(1).tcl > $(BUILD_DIR)/$(1).log 2>&1 || { tail -n 40 $(BUILD_DIR)/$(1).log; exit 1; }
endef

# SYNTHESIS
synth: $(BUILD_DIR)/synth.v

$(STAMPS)/synth: flow/synth.tcl design.json $(RTL) FORCE
	$(call stamp,yosys -V)

$(BUILD_DIR)/synth.v: $(STAMPS)/synth
	BUILD_DIR=$(BUILD_DIR) TMPDIR=/tmp yosys -c flow/synth.tcl > $(BUILD_DIR)/synth.log 2>&1 || { tail -n 40 $(BUILD_DIR)/synth.log; exit 1; }

# FLOORPLAN
floorplan: $(BUILD_DIR)/floorplan.odb

$(STAMPS)/floorplan: $(BUILD_DIR)/synth.v flow/floorplan.tcl $(FLOW_SHARED) FORCE
	$(call stamp,openroad -version)

$(BUILD_DIR)/floorplan.odb: $(STAMPS)/floorplan
	$(call openroad_stage,floorplan)

# POWER GRID
pdn: $(BUILD_DIR)/pdn.odb

$(STAMPS)/pdn: $(BUILD_DIR)/floorplan.odb flow/pdn.tcl $(FLOW_SHARED) FORCE
	$(call stamp,openroad -version)

$(BUILD_DIR)/pdn.odb: $(STAMPS)/pdn
	$(call openroad_stage,pdn)

# GLOBAL PLACEMENT AND SCAN
# Global placement and scan stitching by location (gplaced.odb), which CI checks, then
# repair and legal placement (placed.odb).
gplace: $(BUILD_DIR)/gplaced.odb

$(STAMPS)/gplace: $(BUILD_DIR)/pdn.odb flow/gplace.tcl $(FLOW_SHARED) FORCE
	$(call stamp,openroad -version)

$(BUILD_DIR)/gplaced.odb: $(STAMPS)/gplace
	$(call openroad_stage,gplace)

# PLACEMENT
place: $(BUILD_DIR)/placed.odb

$(STAMPS)/place: $(BUILD_DIR)/gplaced.odb flow/place.tcl $(FLOW_SHARED) FORCE
	$(call stamp,openroad -version)

$(BUILD_DIR)/placed.odb: $(STAMPS)/place
	$(call openroad_stage,place)

# CLOCK TREE
cts: $(BUILD_DIR)/cts.odb

$(STAMPS)/cts: $(BUILD_DIR)/placed.odb flow/cts.tcl $(FLOW_SHARED) FORCE
	$(call stamp,openroad -version)

$(BUILD_DIR)/cts.odb: $(STAMPS)/cts
	$(call openroad_stage,cts)

# GLOBAL ROUTE
groute: $(BUILD_DIR)/groute.odb

$(STAMPS)/groute: $(BUILD_DIR)/cts.odb flow/groute.tcl $(FLOW_SHARED) FORCE
	$(call stamp,openroad -version)

$(BUILD_DIR)/groute.odb: $(STAMPS)/groute
	$(call openroad_stage,groute)

# ROUTING
# Repair on global-route parasitics, antennas at global route and fill (route_global.odb),
# then detailed routing (routed.odb).
route: $(BUILD_DIR)/routed.odb

$(STAMPS)/route: $(BUILD_DIR)/groute.odb flow/route.tcl $(FLOW_SHARED) FORCE
	$(call stamp,openroad -version)

$(BUILD_DIR)/route_global.odb: $(STAMPS)/route
	$(call openroad_stage,route)

$(STAMPS)/detail: $(BUILD_DIR)/route_global.odb flow/detail.tcl $(FLOW_SHARED) FORCE
	$(call stamp,openroad -version)

$(BUILD_DIR)/routed.odb: $(STAMPS)/detail
	$(call openroad_stage,detail)

# TIMING ECO
# The routed database is extracted in a session of its own, and what it still misses is
# repaired on those parasitics and routed again (eco_1.odb). Each later pass does the same on
# the database of the one before, for what that pass's own repair, routing and diodes left
# (eco_2.odb, then eco.odb). A pass with nothing to repair passes its database through.
# Logs: extract_1, eco_1, extract_2, eco_2, extract_3, eco_3.
eco: $(BUILD_DIR)/eco.odb

$(STAMPS)/eco: $(BUILD_DIR)/routed.odb flow/extract.tcl flow/eco.tcl $(FLOW_SHARED) FORCE
	$(call stamp,openroad -version)

# One pass: number, input database, output database, router report of the input.
define eco_pass
	@echo "eco pass $(1): extract $(STAGE_THREADS_extract) threads, eco $(STAGE_THREADS_eco) threads"
	ECO_INPUT=$(2) BUILD_DIR=$(BUILD_DIR) THREADS=$(STAGE_THREADS_extract) openroad -exit -no_init \
		-threads $(STAGE_THREADS_extract) flow/extract.tcl > $(BUILD_DIR)/extract_$(1).log 2>&1 \
		|| { tail -n 40 $(BUILD_DIR)/extract_$(1).log; exit 1; }
	ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_DRC=$(4) BUILD_DIR=$(BUILD_DIR) THREADS=$(STAGE_THREADS_eco) \
		openroad -exit -no_init -threads $(STAGE_THREADS_eco) flow/eco.tcl > $(BUILD_DIR)/eco_$(1).log 2>&1 \
		|| { tail -n 40 $(BUILD_DIR)/eco_$(1).log; exit 1; }
endef

$(BUILD_DIR)/eco.odb: $(STAMPS)/eco
	$(call eco_pass,1,routed,eco_1,route_drc.rpt)
	$(call eco_pass,2,eco_1,eco_2,eco_1_drc.rpt)
	$(call eco_pass,3,eco_2,eco,eco_2_drc.rpt)

# FINISHING
finish: $(BUILD_DIR)/final.odb

$(STAMPS)/finish: $(BUILD_DIR)/eco.odb flow/finish.tcl $(FLOW_SHARED) FORCE
	$(call stamp,openroad -version)

$(BUILD_DIR)/final.odb: $(STAMPS)/finish
	$(call openroad_stage,finish)

# HAND-OFF VIEWS
# finish writes the netlist (final.v), the DEF and the parasitics of each corner (final_CORNER.spef).
# The GDS is streamed from the DEF with the kit's cell and SRAM layouts. Each Liberty view and each
# mode's SDC is written in an OpenROAD session of its own.
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEWS := $(BUILD_DIR)/rfc.lef $(VIEW_CORNERS:%=$(BUILD_DIR)/rfc_%.lib) $(VIEW_MODES:%=$(BUILD_DIR)/rfc_%.sdc)

gds: $(BUILD_DIR)/final.gds

$(STAMPS)/gds: $(BUILD_DIR)/final.odb flow/stream.py FORCE
	$(call stamp,$(PYTHON_EXE) -c 'import klayout.db; print(klayout.db.__version__)')

$(BUILD_DIR)/final.gds: $(STAMPS)/gds
	$(KLAYOUT) flow/stream.py > $(BUILD_DIR)/stream.log 2>&1 || { tail -n 40 $(BUILD_DIR)/stream.log; exit 1; }

views: $(BUILD_DIR)/final.gds $(VIEWS)

VIEWS_OPENROAD = BUILD_DIR=$(BUILD_DIR) openroad -exit -no_init -threads $(STAGE_THREADS_views)

$(STAMPS)/views: $(BUILD_DIR)/final.odb flow/views.tcl $(wildcard flow/constraints/*.sdc) FORCE
	$(call stamp,openroad -version)

$(BUILD_DIR)/rfc.lef: $(STAMPS)/views
	VIEW=lef $(VIEWS_OPENROAD) flow/views.tcl > $(BUILD_DIR)/views_lef.log 2>&1 || { tail -n 40 $(BUILD_DIR)/views_lef.log; exit 1; }

$(BUILD_DIR)/rfc_%.lib: $(STAMPS)/views
	VIEW=liberty CORNER=$* $(VIEWS_OPENROAD) flow/views.tcl > $(BUILD_DIR)/views_$*.log 2>&1 || { tail -n 40 $(BUILD_DIR)/views_$*.log; exit 1; }

$(BUILD_DIR)/rfc_%.sdc: $(STAMPS)/views
	VIEW=sdc MODE=$* $(VIEWS_OPENROAD) flow/views.tcl > $(BUILD_DIR)/views_$*.log 2>&1 || { tail -n 40 $(BUILD_DIR)/views_$*.log; exit 1; }

# LAYOUT PICTURE
picture: $(BUILD_DIR)/layout.png $(BUILD_DIR)/units.png

$(BUILD_DIR)/layout.png: $(BUILD_DIR)/final.gds flow/layout_image.py
	$(KLAYOUT) flow/layout_image.py > $(BUILD_DIR)/layout_image.log 2>&1 || { tail -n 40 $(BUILD_DIR)/layout_image.log; exit 1; }

$(BUILD_DIR)/units.png: $(BUILD_DIR)/final.odb flow/unit_image.py
	$(KLAYOUT) flow/unit_image.py $@ > $(BUILD_DIR)/unit_image.log 2>&1 || { tail -n 40 $(BUILD_DIR)/unit_image.log; exit 1; }

# CHECKS
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(BENCH_THREADS)

# The placement checks and the early run take the globally placed database by default, as
# CI does; CHECK_DB=$(BUILD_DIR)/placed.odb checks the legal placement.
CHECK_DB ?= $(BUILD_DIR)/gplaced.odb

# Both modes are checked, even when the first one fails.
check-placed: $(CHECK_DB)
	@status=0; for mode in func shift; do \
		BUILD_DIR=$(BUILD_DIR) DATABASE=$(CHECK_DB) MODE=$$mode openroad -exit -no_init -threads $(THREADS) scripts/check_placed.tcl || status=1; \
	done; exit $$status

check-floorplan: $(CHECK_DB)
	BUILD_DIR=$(BUILD_DIR) PLACED_DB=$(CHECK_DB) openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# Clock latency and skew at registers and macro clock pins, both clocks and corners.
report-clock: $(BUILD_DIR)/cts.odb
	STAGE=$(notdir $(firstword $(wildcard $(BUILD_DIR)/final.odb) $(BUILD_DIR)/cts.odb)) \
		$(OPENROAD) scripts/report_clock.tcl

early: $(CHECK_DB)
	signoff run $(CONFIG) --early $(CHECK_DB) -j $(THREADS)

test: bench check-placed check-floorplan early scan-shift mutant-trace reset-reach

clean:
	rm -rf $(BUILD_DIR)

# SIGN-OFF
# Builds the flow through GDS and the hand-off views, runs the whole sign-off run and then the
# project's own checks on the final netlist, each to the end, and fails if any of them fails.
SIGNOFF_JOBS ?= 11
SIGNOFF_OUT ?= build/signoff/rfc
OWN_CHECKS := signoff-scan-shift signoff-xcheck-rtl signoff-mutant-trace signoff-reset-reach signoff-xcheck-netlist signoff-power-ratio \
	signoff-utilization signoff-report-clock

.PHONY: signoff signoff-run $(OWN_CHECKS)

signoff: views picture
	@status=0; for target in signoff-run $(OWN_CHECKS); do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory $$target || { echo "== $$target FAILED"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "make signoff: every check passed"; else echo "make signoff: FAILED"; fi; \
	exit $$status

signoff-run:
	signoff run $(CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS)

signoff-scan-shift: $(BUILD_DIR)/final.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(BUILD_DIR)/final.v SCAN_DIR=build/scan-shift-final

signoff-xcheck-rtl:
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST= XCHECK_DIR=build/xcheck-rtl

signoff-mutant-trace:
	$(MAKE) --no-print-directory mutant-trace

signoff-reset-reach:
	$(MAKE) --no-print-directory reset-reach

signoff-xcheck-netlist: $(BUILD_DIR)/final.v
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(BUILD_DIR)/final.v XCHECK_DIR=build/xcheck-final

signoff-power-ratio: $(BUILD_DIR)/final.v
	$(MAKE) --no-print-directory power-ratio POWER_NETLIST=$(BUILD_DIR)/final.v \
		POWER_PARASITICS=$(BUILD_DIR)/final_slow.spef POWER_DIR=build/power-ratio-final

signoff-utilization: $(BUILD_DIR)/final.odb
	$(MAKE) --no-print-directory utilization UTILIZATION_DB=$(BUILD_DIR)/final.odb UTILIZATION_LIMIT=60

signoff-report-clock: $(BUILD_DIR)/final.odb
	$(MAKE) --no-print-directory report-clock

# OWN CHECKS
# Targets that the sign-off command does not measure. The power ratios simulate POWER_NETLIST with
# the bench's idle, partial and full runs, and take its wires from POWER_PARASITICS: the placed
# database (an estimate from placement) or a SPEF from extraction.
POWER_NETLIST ?= $(BUILD_DIR)/placed.v
POWER_PARASITICS ?= $(BUILD_DIR)/placed.odb
POWER_DIR ?= build/power-ratio
UTILIZATION_DB ?= $(BUILD_DIR)/placed.odb
XCHECK_DIR ?= build/xcheck
XCHECK_NETLIST ?=

SCAN_NETLIST ?= $(BUILD_DIR)/gplaced.v
SCAN_DIR ?= build/scan-shift
SCAN_SIMULATOR ?= verilator

.PHONY: power-ratio xcheck utilization scan-shift mutant-trace reset-reach

# The stand-in for the sign-off command's equivalence proofs of the surviving mutants: the
# bench's runs with and without each survivor, compared port by port in every core_clk cycle
# (scripts/mutant_trace.sh). MUTANT_PATCHES=... names other patches, such as the caught mutant
# in tests/cases/mutants/caught_00.patch, on which the check must fail.
MUTANT_PATCHES ?= $(wildcard tests/cases/mutants/survivor_*.patch)
MUTANT_TRACE_DIR ?= build/mutant-trace
mutant-trace:
	TRACE_DIR=$(MUTANT_TRACE_DIR) THREADS=$(THREADS) bash scripts/mutant_trace.sh $(MUTANT_PATCHES)

# The registers that each reset port reaches asynchronously, from the RTL. Fails when afe_rst_n
# reaches the reset of a core_clk register, or when a reset port clears a register of the other
# clock that feeds a register it does not clear. RESET_PATCH=tests/cases/reset_reach/... is a bad input.
RESET_DIR ?= build/reset-reach
RESET_PATCH ?=
reset-reach:
	RESET_DIR=$(RESET_DIR) RESET_PATCH=$(RESET_PATCH) bash scripts/reset_reach.sh

# The placement and finish stages write their netlists beside their databases.
$(BUILD_DIR)/gplaced.v: $(BUILD_DIR)/gplaced.odb ;
$(BUILD_DIR)/placed.v: $(BUILD_DIR)/placed.odb ;
$(BUILD_DIR)/cts.v: $(BUILD_DIR)/cts.odb ;
$(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb ;

# Scan shift through every chain of SCAN_NETLIST. SCAN_SIMULATOR=icarus runs it four-state.
scan-shift: $(SCAN_NETLIST)
	SCAN_DIR=$(SCAN_DIR) SCAN_SIMULATOR=$(SCAN_SIMULATOR) THREADS=$(THREADS) bash scripts/scan_shift.sh $(SCAN_NETLIST)

power-ratio: $(POWER_PARASITICS)
	POWER_DIR=$(POWER_DIR) THREADS=$(THREADS) bash scripts/power_ratio.sh $(POWER_NETLIST) $(POWER_PARASITICS)

# Four-state reset check of the RTL, or of XCHECK_NETLIST when it is set.
xcheck: $(XCHECK_NETLIST)
	XCHECK_DIR=$(XCHECK_DIR) bash scripts/xcheck.sh $(XCHECK_NETLIST)

# The limit is in percent of the L outline, for example make utilization UTILIZATION_LIMIT=60.
utilization: $(UTILIZATION_DB)
	DATABASE=$(UTILIZATION_DB) LIMIT_PCT=$(UTILIZATION_LIMIT) openroad -exit -no_init -threads $(THREADS) scripts/utilization.tcl

# PLACEMENT PICTURE
# A picture of the placed design, for placement experiments.
$(BUILD_DIR)/placed.def: $(BUILD_DIR)/placed.odb
	echo 'read_db $(BUILD_DIR)/placed.odb; write_def $(BUILD_DIR)/placed.def' | openroad -exit -no_init > $(BUILD_DIR)/placed_def.log 2>&1

picture-placed: $(BUILD_DIR)/placed.def flow/placement_image.py
	BUILD_DIR=$(BUILD_DIR) $(PYTHON_EXE) flow/placement_image.py

# HAND-OFF CHECKS
# The views are read back as the chip reads them: the abstract in OpenROAD, each corner's model
# in OpenSTA, each mode's constraints alone with the netlist, and a top that holds only the
# block, timed in each mode at each corner. VIEWS_DAMAGE=NAME first puts one fault from the list
# in scripts/check_views.sh into copies of the views, and the check must then fail.
VIEWS_CHECK_DIR ?= $(BUILD_DIR)/check-views
VIEWS_DAMAGE ?=
REPORTS_DIR ?= $(BUILD_DIR)/reports

.PHONY: check-views reports

$(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/final_fast.spef: $(BUILD_DIR)/final.odb ;

check-views: $(VIEWS) $(BUILD_DIR)/final.v $(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/final_fast.spef
	VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_DAMAGE=$(VIEWS_DAMAGE) THREADS=$(THREADS) bash scripts/check_views.sh $(BUILD_DIR)

# Setup and hold of both modes at both corners, power of the bench's idle, partial and full runs
# with the activity of each, and static IR drop per rail at full load from the taps.
reports: $(BUILD_DIR)/final.v $(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/final_fast.spef
	REPORTS_DIR=$(REPORTS_DIR) THREADS=$(THREADS) bash scripts/reports.sh $(BUILD_DIR)
