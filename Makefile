SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/yeovil_tsu.toml
SIGNOFF_JOBS ?= 8
PLACED_CI := build/ci/results/ihp-sg13g2/yeovil_tsu/base/3_place.odb

export TMPDIR := /tmp

# a checkout dates its files at the moment it is laid, which would make every
# saved stage in build/ look stale; the top-level make first dates each
# committed, unedited file by the last commit that changed it, so that a
# stage runs again only when its inputs changed after its results were saved
ifeq ($(MAKELEVEL),0)
ifneq ($(wildcard .git),)
RESTORE_MTIME := $(shell python3 scripts/restore_mtime.py)
ifneq ($(.SHELLSTATUS),0)
$(error scripts/restore_mtime.py could not date the committed files)
endif
$(info $(RESTORE_MTIME))
else
$(info no git checkout: files keep the dates they were laid with, and every stage runs)
endif
endif

# a recipe that fails leaves no target behind, so that a stage stopped
# half-way runs again
.DELETE_ON_ERROR:

.PHONY: all ci test cases bench bench-ci mutants coverage early docs unit-cells signoff \
	scan-chains scan-shift xcheck scan-cases xcheck-case ci-scan picture tool-race-cases \
	clock-trunk clock-figures current-density grid-load-map own-cases density-case \
	power-report views-readback

all: place

include flow/flow.mk

# the flow's make does not know the project's hooks and settings: a saved
# stage older than one that it or an earlier stage reads is removed first
ifeq ($(MAKELEVEL),0)
ifneq ($(wildcard $(FLOW_WORK)/results),)
STALE_STAGES := $(shell python3 scripts/stale_stages.py $(FLOW_WORK))
ifneq ($(.SHELLSTATUS),0)
$(error scripts/stale_stages.py could not judge the saved stages in $(FLOW_WORK))
endif
$(info $(STALE_STAGES))
endif
endif

# generated test inputs
cases:
	python3 model/generate_cases.py

# testbench on the RTL, through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# signoff 1.6d's mutants check can fail to start a bench run with 'Text
# file busy' (it starts each run's limit script while its other threads start
# processes); when that race is the only thing that stopped the run, the
# mutants check runs once more, and its verdict is CI's
bench-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench-ci \
	  || { python3 scripts/tool_race.py build/signoff/bench-ci/report.json \
	       && signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants-again; }

# the race gate must refuse a report with a real miss beside or instead of
# the race, and take one with the race alone
tool-race-cases:
	python3 scripts/tool_race.py tests/cases/tool_race/race.json
	python3 scripts/tool_race.py tests/cases/tool_race/mutants_missed.json; test $$? -eq 1
	python3 scripts/tool_race.py tests/cases/tool_race/race_and_coverage.json; test $$? -eq 1

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out build/signoff/coverage

# constraints and taps on the globally placed database
early: ci-flow
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED_CI)

# scan chains and shift on the final netlist, and the four-state reset check
SCAN_NETLIST ?= $(FINAL_RESULTS)/6_final.v

scan-chains:
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --work build/scan/chains

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --work build/scan/shift

xcheck:
	python3 scripts/xcheck.py --work build/xcheck/rtl

# each bad case must fail the check itself (exit 1), not fail to run (exit 2)
scan-cases:
	python3 scripts/scan_chains.py tests/cases/scan_bad/swapped_link.v --work build/scan/case; test $$? -eq 1
	python3 scripts/scan_shift.py tests/cases/scan_bad/closed_gate.v --work build/scan/case; test $$? -eq 1

xcheck-case:
	python3 scripts/xcheck.py --patch tests/cases/xcheck_bad/unreset_queue_count.patch --work build/xcheck/case; test $$? -eq 1

# own layout figures on the final database: trunk width, utilization, skew
# and insertion per corner, and supply current density from sign-off's IR run
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
# the 52% target of the outline fixed at RTL freeze, and one point for the
# buffers of the timing repair after routing
UTILIZATION_MAX = 53

clock-trunk:
	ODB=$(FINAL_ODB) openroad -exit -threads 1 scripts/clock_trunk.tcl

clock-figures:
	for corner in slow fast; do \
	  ODB=$(FINAL_ODB) SDC=$(FINAL_RESULTS)/6_final.sdc SPEF=$(FINAL_RESULTS)/6_final.spef CORNER=$$corner \
	    UTILIZATION_MAX=$(UTILIZATION_MAX) openroad -exit -threads 2 scripts/clock_figures.tcl || exit 1; \
	done

SIGNOFF_OUT ?= build/signoff/yeovil_tsu
grid_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

current-density:
	openroad -python -exit scripts/current_density.py --ir $(SIGNOFF_OUT)/ir --odb $(FINAL_ODB)

# tap currents from sign-off's power run, against the grid's settings
grid-load-map:
	openroad -python -exit scripts/grid_load_map.py --power $(SIGNOFF_OUT)/power/instances.tsv --odb $(FINAL_ODB) \
	  --taps $(call grid_setting,GRID_TAP_POSITIONS) --tap-width $(call grid_setting,GRID_STRAP_WIDTH) \
	  --band-width $(call grid_setting,GRID_BAND_WIDTH)

# drop of each rail with its map, current density with the worst segments
# and vias, and each tap's current, at 1.25 times, as tables and pictures
POWER_OUT ?= build/power

power-report:
	mkdir -p $(POWER_OUT) build/power
	openroad -python -exit scripts/current_density.py --ir $(SIGNOFF_OUT)/ir --odb $(FINAL_ODB) \
	  --report $(SIGNOFF_OUT)/report.json --table $(POWER_OUT)/current.rst --layout build/power/layout.json
	$(PYTHON_EXE) scripts/drop_map.py --ir $(SIGNOFF_OUT)/ir --layout build/power/layout.json \
	  --report $(SIGNOFF_OUT)/report.json --table $(POWER_OUT)/drop.rst --pictures $(POWER_OUT)

# the solver's outputs for the current-density case, logs cut to its report
# as sign-off keeps them
density-case:
	set -o pipefail; cd tests/cases/current_density_bad && for net in VDD VSS; do \
	  NET=$$net openroad -exit -no_splash -threads 1 solve_grid.tcl | sed -n '/PSM-0040/,$$p' > ir/$$net.log || exit 1; \
	done

# the views read back as the chip reads them, one corner a session, beside
# the flat netlist with the corner's SPEF; the tolerance is views-01's worst
# difference (0.014 ns) rounded up
VIEW_TOLERANCE = 0.02
VIEW_CASE = tests/cases/views_bad

views-readback:
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  libraries=$$($(ORFS) print-$${corner^^}_LIB_FILES | sed -n "s/^[A-Z_]*: //p"); \
	  python3 scripts/views_readback.py --corner $$corner --lef $(VIEWS)/yeovil_tsu.lef \
	    --liberty $(VIEWS)/yeovil_tsu_$$corner.lib --netlist $(VIEWS)/yeovil_tsu.v --spef $(VIEWS)/yeovil_tsu_$$corner.spef \
	    --sdc $(VIEWS)/yeovil_tsu_func.sdc --libraries "$$libraries" \
	    --taps $(words $(call grid_setting,GRID_TAP_POSITIONS)) --tap-width $(call grid_setting,GRID_STRAP_WIDTH) \
	    --tolerance $(VIEW_TOLERANCE) --work $(VIEWS)/readback/$$corner || status=1; \
	done; \
	exit $$status

# each bad case must fail its check
own-cases:
	DEF=tests/cases/clock_trunk_bad/routed.def openroad -exit -threads 1 scripts/clock_trunk.tcl; test $$? -eq 1
	DEF=tests/cases/clock_figures_bad/placed.def SDC=tests/cases/clock_figures_bad/constraints.sdc CORNER=slow \
	  UTILIZATION_MAX=$(UTILIZATION_MAX) openroad -exit -threads 1 scripts/clock_figures.tcl; test $$? -eq 1
	mkdir -p build/cases/power/ir
	openroad -python -exit scripts/current_density.py --ir tests/cases/current_density_bad/ir \
	  --def tests/cases/current_density_bad/grid.def --layout build/cases/power/layout.json \
	  | grep '^current density: [1-9][0-9]* items over'
	sed '/LAYER TopMetal1 ( 18160 -26010 )/d' tests/cases/current_density_bad/grid.def > build/cases/power/one_tap_less.def
	openroad -python -exit scripts/current_density.py --ir tests/cases/current_density_bad/ir \
	  --def build/cases/power/one_tap_less.def | grep '^FAIL  VDD taps'
	printf '{"inputs": {"grid.def": "%s"}}\n' $$(sha256sum < tests/cases/current_density_bad/grid.def | cut -c1-64) \
	  > build/cases/power/report.json
	openroad -python -exit scripts/current_density.py --ir tests/cases/current_density_bad/ir \
	  --def build/cases/power/one_tap_less.def --report build/cases/power/report.json | grep '^FAIL  .* none of the files'
	cp tests/cases/current_density_bad/ir/*.log tests/cases/current_density_bad/ir/VSS.voltage.csv build/cases/power/ir
	sed '3s/,[^,]*$$//' tests/cases/current_density_bad/ir/VDD.voltage.csv > build/cases/power/ir/VDD.voltage.csv
	$(PYTHON_EXE) scripts/drop_map.py --ir build/cases/power/ir --layout build/cases/power/layout.json \
	  | grep '^FAIL  .*VDD.voltage.csv:3: unparsed line'
	openroad -python -exit scripts/grid_load_map.py --power tests/cases/grid_load_map_bad/power.tsv \
	  --def tests/cases/grid_load_map_bad/placed.def | grep '^grid load map: [1-9]'
	mkdir -p build/views/case
	python3 scripts/views_readback.py --lef $(VIEW_CASE)/block.lef --liberty $(VIEW_CASE)/block_slow.lib \
	  --netlist $(VIEW_CASE)/block.v --spef $(VIEW_CASE)/block.spef --sdc $(VIEW_CASE)/constraints.sdc \
	  --libraries $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib --corner slow \
	  --taps 1 --tap-width 2.0 --tolerance $(VIEW_TOLERANCE) --work build/views/case > build/views/case/readback.log; \
	  test $$? -eq 1
	grep '^FAIL cmp_valid setup' build/views/case/readback.log

# the layout picture for the README, from the final GDS
picture:
	$(PYTHON_EXE) scripts/render_layout.py $(FINAL_RESULTS)/6_final.gds runs/layout.png --width 1200

docs:
	for file in doc/*.rst runs/*.rst; do rst2html.py --halt=warning $$file > /dev/null || exit 1; done

unit-cells:
	python3 scripts/unit_cells.py

# the sign-off command, then the project's own checks on the same layout:
# scan chains and shift on the final netlist, the four-state reset check,
# the clock trunk, utilization and clock figures, the supply report at 1.25
# times peak current with each tap's load, and the views read back; each
# one runs whatever the others gave, and the target fails when any failed
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
OWN_SIGNOFF = scan-chains scan-shift xcheck clock-trunk clock-figures power-report grid-load-map views-readback

signoff: views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_SIGNOFF); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

test: ci

# .ci/run starts one make for each half, side by side, since a make -j here
# would reach the flow's own make and race on its targets
CI_BENCH = docs check-floorplan-case scan-cases xcheck-case own-cases tool-race-cases xcheck bench-ci
CI_PLACED = early ci-scan

ci: $(CI_BENCH) $(CI_PLACED)

# the chains on the placed CI database
ci-scan: ci-flow
	python3 scripts/scan_chains.py $(PLACED_CI) --work build/scan/ci
