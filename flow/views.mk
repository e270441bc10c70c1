# Hand-off views of both levels, included by the top Makefile after flow/flow.mk

VIEWS_FOLDER = build/views
SLICE_HANDOFF = $(VIEWS_FOLDER)/ibuf_slice
TOP_HANDOFF = $(VIEWS_FOLDER)/ibuf_top
VIEWS_CHECK_FOLDER = $(VIEWS_FOLDER)/check
VIEWS_SCRIPTS = flow/views/write.tcl flow/views/check_abstract.tcl flow/views/check_netlist.tcl flow/views/check_gds.py

# Cells that the platform ships without layout, as the GDS merge allows them
SLICE_GDS_ALLOW_EMPTY := $(shell sed -n 's/^export GDS_ALLOW_EMPTY = //p' flow/ibuf_slice.mk)
TOP_GDS_ALLOW_EMPTY := $(shell sed -n 's/^export GDS_ALLOW_EMPTY = //p' flow/ibuf_top.mk)

# Write sessions on a level's final database, one a corner and then one a mode
# (level's ORFS call, log name, folder)
views_write = $(1) run RUN_SCRIPT=$(IBUF_ROOT)/flow/views/write.tcl RUN_LOG_NAME_STEM=views_$(2) \
              VIEW_FOLDER=$(IBUF_ROOT)/$(3) VIEW_INPUT=6_final.odb VIEW_PARASITICS=extract
slice_views_write = $(call views_write,$(SLICE_ORFS),$(1),$(SLICE_HANDOFF))
top_views_write = $(call views_write,$(TOP_ORFS),$(1),$(TOP_HANDOFF)) SLICE_VIEW_DIR=$(IBUF_ROOT)/$(SLICE_HANDOFF)

# Read-back sessions, for the abstract and timing view at one corner and for the netlist with one
# corner's parasitics and one mode's constraints
# (level's ORFS call, folder, corner, mode, clocks of the mode, parasitics 1 or 0)
views_check_abstract = $(1) run RUN_SCRIPT=$(IBUF_ROOT)/flow/views/check_abstract.tcl RUN_LOG_NAME_STEM=views_check_$(notdir $(2))_abstract_$(3) \
                       VIEW_FOLDER=$(IBUF_ROOT)/$(2) VIEW_CORNER=$(3) VIEW_CHECK_FOLDER=$(IBUF_ROOT)/$(VIEWS_CHECK_FOLDER)
views_check_netlist = $(1) run RUN_SCRIPT=$(IBUF_ROOT)/flow/views/check_netlist.tcl RUN_LOG_NAME_STEM=views_check_$(notdir $(2))_netlist_$(3)_$(4) \
                      VIEW_FOLDER=$(IBUF_ROOT)/$(2) VIEW_CORNER=$(3) VIEW_MODE=$(4) VIEW_CLOCKS="$(5)" VIEW_SPEF=$(6)

# Slice layout and netlist, and the final stage's abstract and timing views, each corner written alone
SLICE_HANDOFF_FILES = $(addprefix $(SLICE_HANDOFF)/ibuf_slice,.gds .v .lef _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)
$(SLICE_HANDOFF)/ibuf_slice.gds: $(SLICE_RESULTS)/6_final.gds
	mkdir -p $(@D) && cp $< $@
$(SLICE_HANDOFF)/ibuf_slice.v: $(SLICE_RESULTS)/6_final.v
	mkdir -p $(@D) && cp $< $@
$(SLICE_HANDOFF)/ibuf_slice.lef: $(SLICE_FINAL_VIEW_FOLDER)/ibuf_slice.lef
	mkdir -p $(@D) && cp $< $@
$(SLICE_HANDOFF)/ibuf_slice_%.lib: $(SLICE_FINAL_VIEW_FOLDER)/ibuf_slice_%.lib
	mkdir -p $(@D) && cp $< $@

# Slice parasitics, extracted at each corner, and constraints of each mode
$(SLICE_HANDOFF)/ibuf_slice_%.spef: $(SLICE_RESULTS)/6_final.odb flow/views/write.tcl $(SLICE_SETTINGS)
	$(call slice_views_write,$*) VIEW_STEP=corner VIEW_CORNER=$* VIEW_TIMING=0
$(SLICE_HANDOFF)/ibuf_slice_%.sdc: $(SLICE_HANDOFF)/ibuf_slice_slow.spef $(SLICE_HANDOFF)/ibuf_slice_fast.spef flow/views/write.tcl $(SLICE_SETTINGS)
	$(call slice_views_write,$*) VIEW_STEP=sdc IBUF_MODE=$*

# Top layout, with the eight slices merged in by its GDS stage, and netlist
TOP_HANDOFF_FILES = $(addprefix $(TOP_HANDOFF)/ibuf_top,.gds .v .lef _slow.lib _fast.lib _slow.spef _fast.spef _func.sdc _shift.sdc)
$(TOP_HANDOFF)/ibuf_top.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D) && cp $< $@
$(TOP_HANDOFF)/ibuf_top.v: $(TOP_RESULTS)/6_final.v
	mkdir -p $(@D) && cp $< $@

# Top abstract, and its parasitics and timing view at each corner in a session of its own, over the
# slice's hand-off timing views
TOP_VIEWS_INPUTS = $(TOP_RESULTS)/6_final.odb flow/views/write.tcl $(TOP_SETTINGS)
$(TOP_HANDOFF)/ibuf_top.lef $(TOP_HANDOFF)/ibuf_top_slow.lib $(TOP_HANDOFF)/ibuf_top_slow.spef &: $(TOP_VIEWS_INPUTS) $(SLICE_HANDOFF)/ibuf_slice_slow.lib
	$(call top_views_write,slow) VIEW_STEP=corner VIEW_CORNER=slow VIEW_TIMING=1 IBUF_MODE=func
$(TOP_HANDOFF)/ibuf_top_fast.lib $(TOP_HANDOFF)/ibuf_top_fast.spef &: $(TOP_VIEWS_INPUTS) $(SLICE_HANDOFF)/ibuf_slice_fast.lib
	$(call top_views_write,fast) VIEW_STEP=corner VIEW_CORNER=fast VIEW_TIMING=1 IBUF_MODE=func
$(TOP_HANDOFF)/ibuf_top_%.sdc: $(TOP_HANDOFF)/ibuf_top_slow.spef $(TOP_HANDOFF)/ibuf_top_fast.spef $(SLICE_HANDOFF)/ibuf_slice_slow.lib \
                               $(SLICE_HANDOFF)/ibuf_slice_fast.lib $(TOP_VIEWS_INPUTS)
	$(call top_views_write,$*) VIEW_STEP=sdc IBUF_MODE=$*

# Read back every view once: the abstract and timing views at both corners, the netlist with the slow
# parasitics and functional constraints and with the fast parasitics and shift constraints, and the layout
TOP_VIEWS_CHECK_ORFS = $(TOP_ORFS) SLICE_VIEW_DIR=$(IBUF_ROOT)/$(SLICE_HANDOFF)
.PHONY: views views-slice views-top
views: views-slice views-top
	@ls -l $(SLICE_HANDOFF) $(TOP_HANDOFF)
views-slice: $(SLICE_HANDOFF_FILES) $(VIEWS_SCRIPTS)
	$(call views_check_abstract,$(SLICE_ORFS),$(SLICE_HANDOFF),slow)
	$(call views_check_abstract,$(SLICE_ORFS),$(SLICE_HANDOFF),fast)
	$(call views_check_netlist,$(SLICE_ORFS),$(SLICE_HANDOFF),slow,func,core_clk,1)
	$(call views_check_netlist,$(SLICE_ORFS),$(SLICE_HANDOFF),fast,shift,core_clk,1)
	$(PYTHON_EXE) flow/views/check_gds.py --gds $(SLICE_HANDOFF)/ibuf_slice.gds --top ibuf_slice --allow-empty '$(SLICE_GDS_ALLOW_EMPTY)'
	@echo "Every ibuf_slice view in $(SLICE_HANDOFF) read back"
views-top: $(TOP_HANDOFF_FILES) $(SLICE_HANDOFF)/ibuf_slice.lef $(SLICE_HANDOFF)/ibuf_slice_slow.lib $(SLICE_HANDOFF)/ibuf_slice_fast.lib $(VIEWS_SCRIPTS)
	$(call views_check_abstract,$(TOP_VIEWS_CHECK_ORFS),$(TOP_HANDOFF),slow)
	$(call views_check_abstract,$(TOP_VIEWS_CHECK_ORFS),$(TOP_HANDOFF),fast)
	$(call views_check_netlist,$(TOP_VIEWS_CHECK_ORFS),$(TOP_HANDOFF),slow,func,core_clk axi_clk,1)
	$(call views_check_netlist,$(TOP_VIEWS_CHECK_ORFS),$(TOP_HANDOFF),fast,shift,core_clk,1)
	$(PYTHON_EXE) flow/views/check_gds.py --gds $(TOP_HANDOFF)/ibuf_top.gds --top ibuf_top --block ibuf_slice:8 --allow-empty '$(TOP_GDS_ALLOW_EMPTY)'
	@echo "Every ibuf_top view in $(TOP_HANDOFF) read back"

# Top views from the clock tree database with placement parasitics, for the chip before the top is
# routed: abstract, timing views, netlist and constraints, read back as above, with no parasitics or layout
TOP_TREE_VIEWS = $(VIEWS_FOLDER)/ibuf_top_tree
TOP_TREE_SLICE_VIEWS ?= $(IBUF_ROOT)/$(SLICE_FINAL_VIEW_FOLDER)
TOP_TREE_ORFS = $(TOP_ORFS) SLICE_VIEW_DIR=$(TOP_TREE_SLICE_VIEWS)
top_tree_write = $(TOP_TREE_ORFS) run RUN_SCRIPT=$(IBUF_ROOT)/flow/views/write.tcl RUN_LOG_NAME_STEM=views_tree_$(1) \
                 VIEW_FOLDER=$(IBUF_ROOT)/$(TOP_TREE_VIEWS) VIEW_INPUT=10_tree.odb VIEW_PARASITICS=placement
.PHONY: views-top-tree
views-top-tree: $(TOP_RESULTS)/10_tree.odb $(VIEWS_SCRIPTS)
	$(call top_tree_write,netlist) VIEW_STEP=netlist
	$(call top_tree_write,slow) VIEW_STEP=corner VIEW_CORNER=slow VIEW_TIMING=1 IBUF_MODE=func
	$(call top_tree_write,fast) VIEW_STEP=corner VIEW_CORNER=fast VIEW_TIMING=1 IBUF_MODE=func
	$(call top_tree_write,func) VIEW_STEP=sdc IBUF_MODE=func
	$(call top_tree_write,shift) VIEW_STEP=sdc IBUF_MODE=shift
	$(call views_check_abstract,$(TOP_TREE_ORFS),$(TOP_TREE_VIEWS),slow)
	$(call views_check_abstract,$(TOP_TREE_ORFS),$(TOP_TREE_VIEWS),fast)
	$(call views_check_netlist,$(TOP_TREE_ORFS),$(TOP_TREE_VIEWS),slow,func,core_clk axi_clk,0)
	$(call views_check_netlist,$(TOP_TREE_ORFS),$(TOP_TREE_VIEWS),fast,shift,core_clk,0)
	@echo "The ibuf_top views from its clock tree in $(TOP_TREE_VIEWS) read back"

# Read back a bad copy of each slice view, each of which must fail: an abstract cut in half, parasitics
# cut off after 20,000 nets, constraints without their clock, a layout cut in half, and a stand-in top
# whose slices are empty, as after a missed merge (after the same stand-in with the slices in place)
VIEWS_FAULTS = $(VIEWS_FOLDER)/faults
views_expect_failure = if $(1) > $(VIEWS_FAULTS)/$(2).log 2>&1; then echo "$(2): the read-back passed a bad input"; exit 1; fi; \
                       grep -E "$(3)" $(VIEWS_FAULTS)/$(2).log && echo "$(2): failed as it should"
views_stand_in = $(PYTHON_EXE) flow/views/stand_in_top.py --block-gds $(SLICE_HANDOFF)/ibuf_slice.gds --top ibuf_top --count 8
views_check_stand_in = $(PYTHON_EXE) flow/views/check_gds.py --top ibuf_top --block ibuf_slice:8 --allow-empty '$(TOP_GDS_ALLOW_EMPTY)'
.PHONY: views-fails
views-fails: $(SLICE_HANDOFF_FILES) $(VIEWS_SCRIPTS) flow/views/stand_in_top.py
	rm -rf $(VIEWS_FAULTS) && mkdir -p $(VIEWS_FAULTS)/lef $(VIEWS_FAULTS)/spef $(VIEWS_FAULTS)/sdc
	head -c $$(($$(stat -c %s $(SLICE_HANDOFF)/ibuf_slice.lef) / 2)) $(SLICE_HANDOFF)/ibuf_slice.lef > $(VIEWS_FAULTS)/lef/ibuf_slice.lef
	cp $(SLICE_HANDOFF)/ibuf_slice_slow.lib $(VIEWS_FAULTS)/lef/
	$(call views_expect_failure,$(call views_check_abstract,$(SLICE_ORFS),$(VIEWS_FAULTS)/lef,slow),lef,ODB-0292.*discarded due to errors)
	awk '/^\*D_NET/ && ++count > 20000 {exit} {print}' $(SLICE_HANDOFF)/ibuf_slice_slow.spef > $(VIEWS_FAULTS)/spef/ibuf_slice_slow.spef
	cp $(SLICE_HANDOFF)/ibuf_slice.v $(SLICE_HANDOFF)/ibuf_slice_func.sdc $(VIEWS_FAULTS)/spef/
	$(call views_expect_failure,$(call views_check_netlist,$(SLICE_ORFS),$(VIEWS_FAULTS)/spef,slow,func,core_clk,1),spef,check spef_nets +FAIL)
	grep -v "^create_clock" $(SLICE_HANDOFF)/ibuf_slice_func.sdc > $(VIEWS_FAULTS)/sdc/ibuf_slice_func.sdc
	cp $(SLICE_HANDOFF)/ibuf_slice.v $(VIEWS_FAULTS)/sdc/
	$(call views_expect_failure,$(call views_check_netlist,$(SLICE_ORFS),$(VIEWS_FAULTS)/sdc,slow,func,core_clk,0),sdc,check sdc_clocks +FAIL.*1 missing: core_clk)
	head -c $$(($$(stat -c %s $(SLICE_HANDOFF)/ibuf_slice.gds) / 2)) $(SLICE_HANDOFF)/ibuf_slice.gds > $(VIEWS_FAULTS)/ibuf_slice.gds
	$(call views_expect_failure,$(PYTHON_EXE) flow/views/check_gds.py --gds $(VIEWS_FAULTS)/ibuf_slice.gds --top ibuf_slice,gds,check read +FAIL.*end-of-file)
	$(views_stand_in) --out $(VIEWS_FAULTS)/stand_in.gds
	$(views_check_stand_in) --gds $(VIEWS_FAULTS)/stand_in.gds
	$(views_stand_in) --empty-block --out $(VIEWS_FAULTS)/stand_in_empty.gds
	$(call views_expect_failure,$(views_check_stand_in) --gds $(VIEWS_FAULTS)/stand_in_empty.gds,merge,check block_ibuf_slice +FAIL)
	@echo "Each read-back failed on its bad view, as it should"
