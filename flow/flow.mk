ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk
FLOW_WORK = build/flow
CI_WORK = build/ci
ORFS_RESULTS = results/ihp-sg13g2/yeovil_tsu/base

FLOW_RESULTS = $(FLOW_WORK)/$(ORFS_RESULTS)
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/yeovil_tsu/eco
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/yeovil_tsu/final

.PHONY: synth floorplan place cts route finish eco views check-floorplan ci-flow check-floorplan-case

synth:
	$(ORFS) WORK_HOME=$(FLOW_WORK) synth

floorplan:
	$(ORFS) WORK_HOME=$(FLOW_WORK) floorplan

place:
	$(ORFS) WORK_HOME=$(FLOW_WORK) place

# the flow's tree step with the memory clock chains, then timing repair and
# hold repair with the shift constraints, each in a session of its own; the
# last database is the one that routing reads
cts:
	$(ORFS) WORK_HOME=$(FLOW_WORK) 4_1_cts
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_2_cts_repair.odb: $(FLOW_RESULTS)/4_1_cts.odb flow/cts_repair.tcl flow/parasitics.tcl
	$(ORFS) WORK_HOME=$(FLOW_WORK) run RUN_SCRIPT=flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/4_2_cts_repair.odb flow/shift_hold.tcl constraints/shift.sdc
	$(ORFS) WORK_HOME=$(FLOW_WORK) run RUN_SCRIPT=flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_3_cts_shift_hold
	cp $(FLOW_RESULTS)/4_3_cts_shift_hold.odb $@

# detailed routing is the longest stage and runs on 12 threads
ROUTE_CORES = 12

route: cts
	$(ORFS) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(ROUTE_CORES) route

# sign-off times the final database, so the flow's own timing report after
# extraction is left out
finish: route
	$(ORFS) WORK_HOME=$(FLOW_WORK) SKIP_REPORT_METRICS=1 finish

check-floorplan: place
	$(ORFS) WORK_HOME=$(FLOW_WORK) 3_place.odb.def
	python3 scripts/check_floorplan.py --config flow/config.mk --def $(FLOW_WORK)/$(ORFS_RESULTS)/3_place.odb.def

# every mode's constraints, the macros and the supplies after global
# placement; the floorplan targets after legalization, since the global
# placer lets cells into the macro keep-outs
# none of these checks reads timing, so CI places without the timing-driven
# global placement, the timing reports and the setup repair after
# legalization that the real placement runs
# the modes and the DEF run side by side, and a mode is judged by its log
# alone, since the run target returns the status of tee
ci-flow:
	$(ORFS) WORK_HOME=$(CI_WORK) GPL_TIMING_DRIVEN=0 SKIP_REPORT_METRICS=1 POST_DETAIL_PLACE_TCL= place
	rm -f $(CI_WORK)/logs/ihp-sg13g2/yeovil_tsu/base/ci_checks_*.log $(CI_WORK)/$(ORFS_RESULTS)/3_place.odb.def
	for mode in func shift mbist; do \
	  CI_MODE=$$mode $(ORFS) WORK_HOME=$(CI_WORK) run RUN_SCRIPT=flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode > /dev/null & \
	done; \
	status=0; \
	$(ORFS) WORK_HOME=$(CI_WORK) 3_place.odb.def || status=1; \
	wait; \
	exit $$status
	for mode in func shift mbist; do \
	  log=$(CI_WORK)/logs/ihp-sg13g2/yeovil_tsu/base/ci_checks_$$mode.log; \
	  grep -E '^(FAIL|ci checks|func|shift|mbist|macros|supplies)' $$log || exit 1; \
	  grep -q '^ci checks: passed' $$log || exit 1; \
	done
	python3 scripts/check_floorplan.py --config flow/config.mk --def $(CI_WORK)/$(ORFS_RESULTS)/3_place.odb.def

# the committed bad floorplan must be refused
check-floorplan-case:
	! python3 scripts/check_floorplan.py --config flow/config.mk --def tests/cases/floorplan_bad/placed.def

# timing ECO on the routed database, in a flow variant of its own: load,
# slew, setup and hold repair on sign-off's extraction of the routed base
# database, then the changed nets routed again; legalization, the
# incremental route, the diodes and detailed routing change nets after the
# flow's last repair, and sign-off's extraction shows them (eco-01)
ECO_INPUT = build/signoff/eco_input
ECO_SETUP_ITERATIONS = 2000

# the stages are file targets, so that a saved result is kept while its
# inputs are unchanged; finish is a phony target and is made first
ECO_GDS = $(ECO_RESULTS)/6_final.gds
FINAL_GDS = $(FINAL_RESULTS)/6_final.gds

eco: finish
	$(MAKE) --no-print-directory $(FINAL_GDS)

$(ECO_GDS): $(FLOW_RESULTS)/6_final.odb flow/eco.tcl flow/parasitics.tcl flow/hooks/detail_route_antennas.tcl constraints/func.sdc
	signoff run $(SIGNOFF_CONFIG) -j 2 -D variant=base --only parasitics --out $(ECO_INPUT)
	mkdir -p $(ECO_RESULTS)
	$(ORFS) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco ECO_SOURCE=$(FLOW_RESULTS) \
	  ECO_PARASITICS=$(ECO_INPUT)/parasitics ECO_SETUP_ITERATIONS=$(ECO_SETUP_ITERATIONS) \
	  run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco SKIP_REPORT_METRICS=1 do-6_report do-gds

# router markers that the ECO's routing left are routed again in the markers
# variant
VARIANT_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/yeovil_tsu
MARKERS_RESULTS = $(VARIANT_RESULTS)/markers
MARKERS_ODB = $(MARKERS_RESULTS)/6_final.odb

$(MARKERS_ODB): $(ECO_GDS) flow/route_markers.tcl flow/hooks/detail_route_antennas.tcl
	mkdir -p $(MARKERS_RESULTS)
	$(ORFS) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=markers MARKER_SOURCE=$(ECO_RESULTS) \
	  run RUN_SCRIPT=flow/route_markers.tcl RUN_LOG_NAME_STEM=6_0_markers
	cp $(MARKERS_RESULTS)/6_1_fill.odb $@

# closing rounds on the routed layout (flow/eco_closing.tcl): each round
# reads sign-off's extraction of the last layout, ends the rounds when that
# layout is closed, or repairs it, routes the changes and the router's
# markers again (variants closing_N and closing_N_markers); the fourth
# round only judges; the final variant, which the views, sign-off and the
# own checks read, is the layout that the rounds end with; any error in a
# round stops the flow
CLOSING_ROUNDS = 4
CLOSING_INPUT = build/signoff/closing_input

$(FINAL_GDS): $(MARKERS_ODB) flow/eco_closing.tcl flow/eco_nets.tcl flow/route_markers.tcl \
	  flow/hooks/detail_route_antennas.tcl flow/parasitics.tcl constraints/func.sdc
	rm -rf $(VARIANT_RESULTS)/closing_* $(FINAL_RESULTS) $(CLOSING_INPUT)_*
	source=markers; \
	for round in $$(seq 1 $(CLOSING_ROUNDS)); do \
	  signoff run $(SIGNOFF_CONFIG) -j 2 -D variant=$$source --only parasitics \
	    --out $(CLOSING_INPUT)_$$round || exit 1; \
	  mkdir -p $(VARIANT_RESULTS)/closing_$$round || exit 1; \
	  status=$(abspath $(VARIANT_RESULTS))/closing_$$round/status; \
	  $(ORFS) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=closing_$$round \
	    CLOSING_SOURCE=$(VARIANT_RESULTS)/$$source CLOSING_PARASITICS=$(CLOSING_INPUT)_$$round/parasitics \
	    CLOSING_ROUND=$$round CLOSING_ROUNDS=$(CLOSING_ROUNDS) CLOSING_STATUS=$$status \
	    ECO_SETUP_ITERATIONS=$(ECO_SETUP_ITERATIONS) \
	    run RUN_SCRIPT=flow/eco_closing.tcl RUN_LOG_NAME_STEM=6_0_closing || exit 1; \
	  if test -s $$status; then cat $$status; break; fi; \
	  test -s $(VARIANT_RESULTS)/closing_$$round/6_1_fill.odb || exit 1; \
	  cp $(VARIANT_RESULTS)/closing_$$round/6_1_fill.odb $(VARIANT_RESULTS)/closing_$$round/6_final.odb || exit 1; \
	  mkdir -p $(VARIANT_RESULTS)/closing_$${round}_markers || exit 1; \
	  $(ORFS) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=closing_$${round}_markers \
	    MARKER_SOURCE=$(VARIANT_RESULTS)/closing_$$round \
	    run RUN_SCRIPT=flow/route_markers.tcl RUN_LOG_NAME_STEM=6_0_markers || exit 1; \
	  cp $(VARIANT_RESULTS)/closing_$${round}_markers/6_1_fill.odb \
	    $(VARIANT_RESULTS)/closing_$${round}_markers/6_final.odb || exit 1; \
	  source=closing_$${round}_markers; \
	done; \
	test -s "$$status" || { echo "closing rounds: no status written"; exit 1; }; \
	mkdir -p $(FINAL_RESULTS) && \
	cp $(VARIANT_RESULTS)/$$source/6_final.odb $(FINAL_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_final.sdc $(FINAL_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(FINAL_RESULTS)/6_final.sdc
	$(ORFS) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=final SKIP_REPORT_METRICS=1 do-6_report do-gds

# hand-off views in build/views: GDS, netlist, LEF, and SPEF and Liberty at
# each corner, from the final stage; SDC of each mode
VIEWS = build/views
VIEW_CORNERS = slow fast
VIEW_MODES = func shift mbist
VIEW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/yeovil_tsu

views: eco
	$(MAKE) --no-print-directory $(VIEWS)/yeovil_tsu.lef

# the flow extracts once at typical capacitance; sign-off scales every
# capacitance of that extraction by corner (the C_UNIT of its files), as
# flow/parasitics.tcl does for the estimates, and each corner's SPEF view
# takes the same scale from there
corner_scale = sed -n "s/^foreach {corner scale} {.*$(1) \([0-9.]*\).*/\1/p" flow/parasitics.tcl

# each mode's constraints are written in a session of their own on the final
# database, with both corners' SPEF read first, so that the port budgets count
# from the registers' mean arrival on the routed layout
#
# each corner's Liberty view comes from the flow's abstract step, in a flow
# variant and a session of its own (views_slow, views_fast) whose folder
# links the final database and that corner's SPEF: with both corners loaded,
# the fast view takes the slow corner's clock-to-output; the session loads
# the platform's layer values, since flow/parasitics.tcl sets both corners
# and stops a session of one (STA-0107 in route-08)
#
# the abstract reads the func constraints without their driving cells: the
# driver at the clock pins moves every arc of the model (0.26 ns at the slow
# corner in views-01), and the chip drives the pins with its own cells
VIEWS_RC = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

$(VIEWS)/yeovil_tsu.lef: $(FINAL_GDS) flow/views_sdc.tcl flow/parasitics.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  scale=$$($(call corner_scale,$$corner)); \
	  test -n "$$scale" || { echo "views: no $$corner capacitance scale in flow/parasitics.tcl"; exit 1; }; \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(FINAL_RESULTS)/6_final.spef > $(VIEWS)/yeovil_tsu_$$corner.spef; \
	  test "$$(grep -c '^\*C_UNIT' $(VIEWS)/yeovil_tsu_$$corner.spef)" = 1 || exit 1; \
	  grep -q "^\*C_UNIT $$scale PF$$" $(VIEWS)/yeovil_tsu_$$corner.spef || { echo "views: $$corner SPEF not scaled"; exit 1; }; \
	done
	for mode in $(VIEW_MODES); do \
	  $(ORFS) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=final VIEW_DIR=$(VIEWS) VIEW_MODE=$$mode \
	    run RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode || exit 1; \
	  test -s $(VIEWS)/yeovil_tsu_$$mode.sdc || exit 1; \
	done
	for corner in $(VIEW_CORNERS); do \
	  folder=$(VIEW_RESULTS)/views_$$corner; \
	  rm -rf $$folder && mkdir -p $$folder || exit 1; \
	  ln -s $(abspath $(FINAL_RESULTS))/6_final.odb $$folder/6_final.odb; \
	  ln -s $(abspath $(VIEWS))/yeovil_tsu_$$corner.spef $$folder/6_final.spef; \
	  grep -v '^set_driving_cell ' $(VIEWS)/yeovil_tsu_func.sdc > $$folder/6_final.sdc; \
	  ! grep -q set_driving_cell $$folder/6_final.sdc || exit 1; \
	  $(ORFS) WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=views_$$corner CORNERS=$$corner \
	    LAYER_PARASITICS_FILE=$(VIEWS_RC) do-generate_abstract || exit 1; \
	  cp $$folder/yeovil_tsu_$$corner.lib $(VIEWS)/ || exit 1; \
	done
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/yeovil_tsu.gds
	cp $(FINAL_RESULTS)/6_final.v $(VIEWS)/yeovil_tsu.v
	cp $(VIEW_RESULTS)/views_slow/yeovil_tsu.lef $@
