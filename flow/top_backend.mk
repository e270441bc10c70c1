# Top back end, included by flow/flow.mk after the top's placement stages

# Scan chains
export TOP_SCAN_BUFFER = BUFx2_ASAP7_75t_L

# Clock trees: BUFx12 for the register trees and the slices' H-tree, a trunk buffer every 120 um
export TOP_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export TOP_SLICE_TRUNK_STEP = 120

# Mean clock latency of the slice's registers in ps, midway between early and late, measured on the
# routed slice's final database with its extracted parasitics. The top clocks the slice pins this
# much ahead of its own registers. Measure it again whenever the slice is rebuilt.
export TOP_SLICE_INSERTION_SLOW = 442
export TOP_SLICE_INSERTION_FAST = 258

# Lead of the slices' registers over the top's, in ps, as the mean of both corners
export TOP_SLICE_LEAD = 0

# Delay chains at the trunk's end and the AXI clock's root, with a first guess of the stage delay
# that falls short of the real one
export TOP_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export TOP_CLOCK_DELAY_GUESS = 25

# Delay of the arbiter's decision registers behind their leaves, in ps at the slow corner
# Zero, so the tree delays no register. The offers now end at the view registers and the decision
# starts at them, so each cycle of the offer and take path stands alone and none lends time to another.
export TOP_DECISION_DELAY = 0

# Setup repair, then hold repair, after the tree and after global routing
export TOP_HOLD_MARGIN = 10
export TOP_HOLD_BUFFER_PERCENT = 10
export TOP_ROUTE_HOLD_BUFFER_PERCENT = 1
export TOP_SETUP_ITERATIONS = 20

# Global routing: rip up and reroute until no edge overflows, which takes under a minute
# Without these iterations the router assigns layers to its first pattern routes, and those left
# 1,453 overflowing M6 edges in the rows that the core grid's M6 strap pairs fill (one row in ten)
# and in the rows cut by the slices' edges, while the spine's M6 was 10% used.
export TOP_CONGESTION_ITERATIONS = 20

# Detailed routing: two passes (0 and 1), so that the stage ends in bounded time and the violations
# left are listed. The slice's third pass took its violations only from 5,101 to 4,200.
export TOP_ROUTE_ITERATIONS = 1

# The ECO's detailed routing goes on from the route stage's wires for up to 15 more passes, and stops
# early once no violation is left
export TOP_ECO_ROUTE_ITERATIONS = 14

# The ECO's hold repair may add buffers up to 2% of the instances: at 1% it stopped at its limit
# (RSZ-0060) on the extracted top of top-route-18, with the MAC inputs still 83 ps short
export TOP_ECO_HOLD_BUFFER_PERCENT = 2

# Stages run with scan_en free and with the routed slice's views
TOP_BACKEND_SETTINGS = $(TOP_SETTINGS) flow/top_backend.mk
top_backend_stage = $(call top_stage,$(1)) IBUF_FLOW=1 SLICE_VIEW_DIR=$(IBUF_ROOT)/$(SLICE_FINAL_VIEW_FOLDER)

$(TOP_RESULTS)/9_stitch.odb: $(TOP_RESULTS)/8_detail.odb flow/top/stitch.tcl $(TOP_BACKEND_SETTINGS)
	$(call top_backend_stage,top/stitch)
$(TOP_RESULTS)/scan_chains.txt: $(TOP_RESULTS)/9_stitch.odb
$(TOP_RESULTS)/10_tree.odb: $(TOP_RESULTS)/9_stitch.odb $(SLICE_FINAL_VIEWS) flow/top/tree.tcl flow/top/clock_balance.tcl $(TOP_BACKEND_SETTINGS)
	$(call top_backend_stage,top/tree)
$(TOP_RESULTS)/11_global_route.odb: $(TOP_RESULTS)/10_tree.odb flow/top/global_route.tcl flow/top/clock_balance.tcl flow/scripts/trim_rails.tcl $(TOP_BACKEND_SETTINGS)
	$(call top_backend_stage,top/global_route)
$(TOP_RESULTS)/12_route.odb: $(TOP_RESULTS)/11_global_route.odb flow/top/route.tcl flow/scripts/trim_rails.tcl $(TOP_BACKEND_SETTINGS)
	$(call top_backend_stage,top/route)

# ECO on the routed top, as on the slice, with the platform's global routing adjustments
TOP_ECO_SETTINGS = TOP_ROUTE_ITERATIONS=$(TOP_ECO_ROUTE_ITERATIONS) TOP_ROUTE_HOLD_BUFFER_PERCENT=$(TOP_ECO_HOLD_BUFFER_PERCENT) ECO_LAYER_ADJUSTMENTS= ECO_HOLD_CELL=HB4xp67_ASAP7_75t_R ECO_MEND_LIMIT=100 ECO_MEND_SETUP_ROOM=100 ECO_REROUTE_LIMIT=50
$(TOP_RESULTS)/12_route.spef: $(TOP_RESULTS)/12_route.odb flow/scripts/eco.tcl $(TOP_BACKEND_SETTINGS)
	$(call top_backend_stage,scripts/eco) ECO_STEP=extract RUN_LOG_NAME_STEM=13_eco_extract
$(TOP_RESULTS)/13_eco.odb: $(TOP_RESULTS)/12_route.spef flow/scripts/eco.tcl $(TOP_BACKEND_SETTINGS)
	$(call top_backend_stage,scripts/eco) $(TOP_ECO_SETTINGS)

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/13_eco.odb flow/top/final.tcl $(TOP_BACKEND_SETTINGS)
	$(call top_backend_stage,top/final)
$(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.sdc: $(TOP_RESULTS)/6_final.odb

# Stream out with the platform's KLayout step, which reads 6_final.def and merges the slice's GDS
# The fakerams have no layout in the platform, so they stay empty cells (GDS_ALLOW_EMPTY).
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds
	$(TOP_ORFS) do-gds SLICE_VIEW_DIR=$(IBUF_ROOT)/$(SLICE_FINAL_VIEW_FOLDER) ADDITIONAL_GDS=$(IBUF_ROOT)/$(SLICE_RESULTS)/6_final.gds

.PHONY: flow-route-top flow-eco-top flow-final-top
flow-route-top: $(TOP_RESULTS)/12_route.odb
flow-eco-top: $(TOP_RESULTS)/13_eco.odb
flow-final-top: $(TOP_RESULTS)/6_final.gds

# Picture of the routed top from its GDS, M4 to M6
# The M7 straps of the grid, 1.8 um apart, cover the whole die at this scale.
.PHONY: flow-picture-routed-top
flow-picture-routed-top: $(TOP_RESULTS)/6_final.gds flow/slice/picture_routed.py
	$(PYTHON_EXE) flow/slice/picture_routed.py --gds $(TOP_RESULTS)/6_final.gds --out runs/top_routed.png \
	    --width 1400 --layers M4,M5,M6 --no-outlines

# Shift a pattern through every top chain and its slices, and show that a swapped pair of scan outputs
# and two benches that break the scan multicycles' assumptions all fail
TOP_SCAN_SHIFT_FOLDER = build/scan_shift_top
top_scan_shift = scripts/scan_shift_top.sh $(1) $(TOP_RESULTS)/scan_chains.txt \
                 $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/scan_chains.txt $(TOP_SCAN_SHIFT_FOLDER)/$(2)
.PHONY: flow-scan-shift-top flow-scan-shift-top-fails
flow-scan-shift-top: $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/scan_chains.txt $(SLICE_RESULTS)/6_final.v
	$(call top_scan_shift,$(TOP_RESULTS)/6_final.v,final)
flow-scan-shift-top-fails: $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/scan_chains.txt $(SLICE_RESULTS)/6_final.v
	mkdir -p $(TOP_SCAN_SHIFT_FOLDER)/swapped
	perl -0pe 's/(assign scan_out\[0\] = )(\S+);(.*?)(assign scan_out\[1\] = )(\S+);/$$1$$5;$$3$$4$$2;/s' \
	    $(TOP_RESULTS)/6_final.v > $(TOP_SCAN_SHIFT_FOLDER)/swapped/swapped.v
	if cmp -s $(TOP_RESULTS)/6_final.v $(TOP_SCAN_SHIFT_FOLDER)/swapped/swapped.v; then \
	    echo "the scan outputs were not swapped"; exit 1; fi
	if $(call top_scan_shift,$(TOP_SCAN_SHIFT_FOLDER)/swapped/swapped.v,swapped); then \
	    echo "scan_shift_top passed a netlist with swapped scan outputs"; exit 1; fi
	grep -E "^FAIL: 2 chains shift wrongly" $(TOP_SCAN_SHIFT_FOLDER)/swapped/simulation.log
	@echo "scan_shift_top failed on the swapped pair, as it should"
	if SCAN_SHIFT_ARGS=+half_period_ps=556 $(call top_scan_shift,$(TOP_RESULTS)/6_final.v,fast); then \
	    echo "scan_shift_top passed a shift clock at the functional period"; exit 1; fi
	grep -E "^ASSERTION scan_en_held" $(TOP_SCAN_SHIFT_FOLDER)/fast/simulation.log
	grep -E "^ASSERTION (scan_in_held|shift_period)" $(TOP_SCAN_SHIFT_FOLDER)/fast/simulation.log
	grep -E "^FAIL: [0-9]+ multicycle assertions failed" $(TOP_SCAN_SHIFT_FOLDER)/fast/simulation.log
	@echo "scan_shift_top failed on a shift clock at the functional period, as it should"
	if SCAN_SHIFT_ARGS=+late_test_mode $(call top_scan_shift,$(TOP_RESULTS)/6_final.v,late_test_mode); then \
	    echo "scan_shift_top passed scan_en raised ahead of test_mode"; exit 1; fi
	grep -E "^ASSERTION scan_en_test_mode" $(TOP_SCAN_SHIFT_FOLDER)/late_test_mode/simulation.log
	@echo "scan_shift_top failed on scan_en raised ahead of test_mode, as it should"

# Signals across each vertical cut of the placed top's spine, against 60% of its horizontal tracks
# M2 counts six of its seven tracks a row at half, and M6 loses the core grid's straps (2.2 of 15.6 tracks per um).
SPINE_CUTS = CUTS_STEP=10 CUTS_USE_LIMIT=0.6 CUTS_LAYERS="M2 0.4 M4 1.0 M6 0.86"
.PHONY: flow-spine-cuts-top flow-spine-cuts-top-fails
flow-spine-cuts-top: $(TOP_RESULTS)/8_detail.odb scripts/spine_cuts.tcl
	CUTS_ODB=$(TOP_RESULTS)/8_detail.odb $(SPINE_CUTS) openroad -exit -no_splash -no_init -threads $(NUM_CORES) scripts/spine_cuts.tcl
flow-spine-cuts-top-fails: $(TOP_RESULTS)/8_detail.odb scripts/spine_cuts.tcl
	mkdir -p $(TOP_CHECK_FOLDER)
	if CUTS_ODB=$(TOP_RESULTS)/8_detail.odb CUTS_HEIGHT=20 $(SPINE_CUTS) openroad -exit -no_splash -no_init -threads $(NUM_CORES) \
	    scripts/spine_cuts.tcl > $(TOP_CHECK_FOLDER)/spine_cuts.log 2>&1; then \
	    echo "spine_cuts passed a spine of 20 um"; exit 1; fi
	grep -E "check spine_cuts FAIL" $(TOP_CHECK_FOLDER)/spine_cuts.log
	@echo "spine_cuts failed on a spine of 20 um, as it should"

# Congestion picture of the top's first global routing pass, from its guides and the layers' tracks
# The router writes its congestion report only when some edge overflows, so an old one is removed first.
TOP_CONGESTION_FOLDER = build/congestion/top
.PHONY: flow-congestion-top
flow-congestion-top: $(TOP_RESULTS)/10_tree.odb flow/scripts/congestion_guides.tcl flow/scripts/congestion_picture.py $(TOP_BACKEND_SETTINGS)
	rm -f $(TOP_CONGESTION_FOLDER)/guides.txt $(TOP_CONGESTION_FOLDER)/resources.txt $(TOP_CONGESTION_FOLDER)/congestion.rpt
	$(call top_backend_stage,scripts/congestion_guides) CONGESTION_INPUT=10_tree.odb \
	    CONGESTION_FOLDER=$(IBUF_ROOT)/$(TOP_CONGESTION_FOLDER) CONGESTION_ITERATIONS=$(TOP_CONGESTION_ITERATIONS)
	$(PYTHON_EXE) flow/scripts/congestion_picture.py --guides $(TOP_CONGESTION_FOLDER)/guides.txt \
	    --resources $(TOP_CONGESTION_FOLDER)/resources.txt --log $(FLOW_BUILD)/logs/asap7/ibuf_top/$(FLOW_VARIANT)/$@.log \
	    $$(test -f $(TOP_CONGESTION_FOLDER)/congestion.rpt && echo --markers $(TOP_CONGESTION_FOLDER)/congestion.rpt) \
	    --title "ibuf_top after global routing, worst use over layers" --out build/congestion/top_congestion.png
