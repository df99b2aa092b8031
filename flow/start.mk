# ----------------------------------------------------------------------------
# start.mk : start-count revision, an ECO on the routed extender top
# ----------------------------------------------------------------------------

# Needs the variables of flow/flow.mk, scripts/checks.mk, eco/eco.mk and
# flow/eco.mk (TOP, LG, LGE, TOP_RTL, ECO_INPUTS, ECO_PATCH, CHECKS), so
# it is included after them.

START_PATCH      := eco/start_count.patch
START_ECO_PATCH  := eco/start_count_eco.patch
START_SRC        := $(FLOW_BUILD)/start/src
ECO_START_SRC    := $(FLOW_BUILD)/eco_start/src
START_INPUTS     := $(ECO_INPUTS) $(shell find tests/cases -type f)
TOPS             := $(FLOW_BUILD)/d2d_extender_start
TOPES            := $(FLOW_BUILD)/d2d_extender_eco_start
TOPS_RTL         := $(addprefix $(START_SRC)/,$(TOP_RTL))
TOPS_VIEWS       := $(TOPS)/views
TOPES_VIEWS      := $(TOPES)/views
TOPS_VIEW_FILES  := $(TOPS_VIEWS)/d2d_extender.lef \
                    $(foreach corner,slow typical fast,$(TOPS_VIEWS)/d2d_extender_$(corner).lib)
TOPES_VIEW_FILES := $(TOPES_VIEWS)/d2d_extender.lef \
                    $(foreach corner,slow typical fast,$(TOPES_VIEWS)/d2d_extender_$(corner).lib)
TOP_CLOCKS       := core_clk $(foreach group,0 1 2 3 4 5 6 7,phy_rx_clk_$(group))

# Registers whose next state the change alters get the patched synthesis's
# fan-in cones. The latency and the levels' last values keep their own.
START_REGISTERS  := 'u_lock_ctrl.gen_group*.u_lock_fsm.*'
START_KEEP       := '*.latency_value*' '*_last*'
START_NEW        := '*lock_announced*' '*closing*' '*limit_count*'

.PHONY: start-src eco-start-src start-lint start-bench start-bench-four-state eco-start-bench \
        eco-start-bench-four-state synth-d2d_extender_start route-d2d_extender_start gds-d2d_extender_start \
        gds-d2d_extender_eco_start views-d2d_extender_start views-d2d_extender_eco_start start-layout \
        equivalence-d2d_extender_start

start-src:      $(START_SRC)/applied
eco-start-src:  $(ECO_START_SRC)/applied
synth-d2d_extender_start:     $(TOPS)/synth.v
route-d2d_extender_start:     $(TOPS)/6_final.odb
gds-d2d_extender_start:       $(TOPS)/d2d_extender.gds
gds-d2d_extender_eco_start:   $(TOPES)/d2d_extender.gds
views-d2d_extender_start:     $(TOPS_VIEW_FILES)
views-d2d_extender_eco_start: $(TOPES_VIEW_FILES)
start-layout:   gds-d2d_extender_start gds-d2d_extender_eco_start views-d2d_extender_start views-d2d_extender_eco_start

# ============================================================================
# Patched copies of the sources
# ============================================================================

# patch_sources DIR PATCH..: a fresh copy of the sources with each patch
define patch_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb tests designs design.json $(1)/
	for patch in $(2); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(abspath .)/$$patch >> $(1)/../patch.log 2>&1 \
	        || { cat $(1)/../patch.log; rm -rf $(1); exit 1; }; \
	done
	touch $(1)/applied
endef

$(START_SRC)/applied: $(START_INPUTS) $(START_PATCH)
	@rm -f $(START_SRC)/../patch.log
	$(call patch_sources,$(START_SRC),$(START_PATCH))

# The extender with the ECO partition takes both changes. The start-count
# patch is rebased on the ECO revision, whose bench patch touches the same
# test, and both copies must hold the same top and unit bench.
$(ECO_START_SRC)/applied: $(START_INPUTS) $(ECO_PATCH) $(START_ECO_PATCH) $(START_SRC)/applied
	@rm -f $(ECO_START_SRC)/../patch.log
	$(call patch_sources,$(ECO_START_SRC),$(ECO_PATCH) $(START_ECO_PATCH))
	diff -r $(START_SRC)/rtl/top $(ECO_START_SRC)/rtl/top > /dev/null \
	    && diff -r $(START_SRC)/tests/cases/lock_ctrl $(ECO_START_SRC)/tests/cases/lock_ctrl > /dev/null \
	    || { echo "start-count revision: the two patches give different tops"; rm -f $@; exit 1; }

# ============================================================================
# Lint and testbench on the patched sources
# ============================================================================

START_DESIGN_FILES     = $(addprefix $(START_SRC)/,$(DESIGN_FILES))
START_BENCH_FILES      = $(addprefix $(START_SRC)/,$(BENCH_FILES))
ECO_START_DESIGN_FILES = $(addprefix $(ECO_START_SRC)/,$(DESIGN_FILES))
ECO_START_BENCH_FILES  = $(addprefix $(ECO_START_SRC)/,$(BENCH_FILES))

start-lint: $(START_SRC)/applied
	$(VERILATOR) --lint-only -Wall tests/lint/waivers.vlt --top-module d2d_extender $(START_DESIGN_FILES) \
	    $(START_SRC)/tb/models/fakeregfile_64x64.sv $(KIT_SEQ_MODEL)

# bench_build DIR FILES: the two-state bench of one source copy
define bench_build
	mkdir -p $(1)
	$(VERILATOR) --binary -Wno-fatal --top-module d2d_extender_tb $(2) $(KIT_SEQ_MODEL) \
	    --Mdir $(1) -o sim > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
endef

# bench_runs DIR NAME: every run of a built bench, judged on its verdict line
define bench_runs
	@set -e; for run in $(BENCH_RUNS); do \
	    $(1)/sim +test=$$run > $(1)/$$run.log 2>&1 || true; \
	    grep -v "^- " $(1)/$$run.log | tail -1 | grep -q "^BENCH PASS" \
	        || { echo "$(2) bench $$run: FAIL"; tail -5 $(1)/$$run.log; exit 1; }; \
	    echo "$(2) bench $$run: pass"; \
	done
endef

# bench_four_state DIR NAME FILES: every run in the four-state simulator,
# which exits 1 only on $$error, so the verdict line is read as well
define bench_four_state
	@set -e; mkdir -p $(1); for run in $(BENCH_RUNS); do \
	    status=0; \
	    $(SIMULATE) $(3) $(KIT_SEQ_MODEL) --top d2d_extender_tb --seed 1 --threads $(TOOL_THREADS) \
	        +test=$$run > $(1)/$$run.log 2>&1 || status=1; \
	    grep -v "^- " $(1)/$$run.log | grep "BENCH" | tail -1 | grep -q "^BENCH PASS" || status=1; \
	    if [ $$status != 0 ]; then \
	        echo "$(2) bench $$run: FAIL (four-state)"; tail -5 $(1)/$$run.log; exit 1; \
	    fi; \
	    echo "$(2) bench $$run: pass (four-state)"; \
	done
endef

$(FLOW_BUILD)/start/bench/sim: $(START_SRC)/applied
	$(call bench_build,$(@D),$(START_DESIGN_FILES) $(START_BENCH_FILES))

$(FLOW_BUILD)/eco_start/bench/sim: $(ECO_START_SRC)/applied
	$(call bench_build,$(@D),$(ECO_START_DESIGN_FILES) $(ECO_START_BENCH_FILES))

start-bench: $(FLOW_BUILD)/start/bench/sim
	$(call bench_runs,$(FLOW_BUILD)/start/bench,start)

eco-start-bench: $(FLOW_BUILD)/eco_start/bench/sim
	$(call bench_runs,$(FLOW_BUILD)/eco_start/bench,eco start)

start-bench-four-state: $(START_SRC)/applied
	$(call bench_four_state,$(FLOW_BUILD)/start/bench4,start,$(START_DESIGN_FILES) $(START_BENCH_FILES))

eco-start-bench-four-state: $(ECO_START_SRC)/applied
	$(call bench_four_state,$(FLOW_BUILD)/eco_start/bench4,eco start,$(ECO_START_DESIGN_FILES) $(ECO_START_BENCH_FILES))

# ============================================================================
# Patched top, synthesized
# ============================================================================

# Sign-off proves the ECO's netlist against this synthesis, and the ECO
# copies its cones.
$(TOPS_RTL): $(START_SRC)/applied ;

$(TOPS)/synth.stamp: $(TOPS_RTL) $(TOP_SDC_FILES) tools/synthesize.tcl tools/tools.mk
	$(content_stamp)

$(TOPS)/synth.v: $(TOPS)/synth.stamp
	printf '%s\n' $(TOPS_RTL) > $(TOPS)/rtl.f
	$(SYNTHESIZE) d2d_extender $(TOPS) $(TOP_SDC) $(TOPS)/rtl.f d2d_lane_group > $(TOPS)/synth.log 2>&1 \
	    || { tail -20 $(TOPS)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(TOPS)/synth.log

$(TOPS)/cells.tcl: $(TOPS)/synth.v scripts/eco_cones.py
	python3 scripts/eco_cones.py $< $@ --registers $(START_REGISTERS) --keep $(START_KEEP) --new $(START_NEW)

# ============================================================================
# ECO on the routed top
# ============================================================================

$(TOPS)/eco.stamp: $(TOP)/6_final.odb $(TOPS)/cells.tcl $(TOP_TIMING) flow/d2d_extender/eco.tcl
	$(content_stamp)

$(TOPS)/6_final.odb $(TOPS)/final.def $(TOPS)/final.v &: $(TOPS)/eco.stamp
	ECO_DIR=$(TOPS) ECO_CHANGE_LIST=$(TOPS)/cells.tcl $(TOP_LAYOUT) flow/d2d_extender/eco.tcl > $(TOPS)/eco.log 2>&1 \
	    || { tail -20 $(TOPS)/eco.log; exit 1; }
	grep -h "^eco:" $(TOPS)/eco.log | grep -v "^eco: \(added\|removed\|moved\|resized\|register\) "

# ============================================================================
# Views of the start-count revision
# ============================================================================

# One routed top serves both partition revisions; each GDS merges its own.
$(TOPS)/d2d_extender.gds: $(TOPS)/final.def $(TOP_PARTITION_LEF) $(TOP_GDS_PARTS) scripts/stream_gds.py
	$(LAYOUT_PYTHON) scripts/stream_gds.py d2d_extender $< $@ --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	    --lef $(ASAP7_LEFS) $(TOP_PARTITION_LEF) --gds $(ASAP7_GDS) $(TOP_GDS_PARTS) \
	    --allow-empty '$(TOP_GDS_EMPTY)' > $(TOPS)/gds.log 2>&1 \
	    || { tail -20 $(TOPS)/gds.log; exit 1; }
	grep -h "^stream:" $(TOPS)/gds.log

$(TOPES)/d2d_extender.gds: $(TOPS)/final.def $(LGE_VIEWS)/d2d_lane_group.lef $(LGE)/d2d_lane_group.gds scripts/stream_gds.py
	mkdir -p $(@D)
	$(LAYOUT_PYTHON) scripts/stream_gds.py d2d_extender $< $@ --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	    --lef $(ASAP7_LEFS) $(LGE_VIEWS)/d2d_lane_group.lef --gds $(ASAP7_GDS) $(LGE)/d2d_lane_group.gds \
	    --allow-empty '$(TOP_GDS_EMPTY)' > $(TOPES)/gds.log 2>&1 \
	    || { tail -20 $(TOPES)/gds.log; exit 1; }
	grep -h "^stream:" $(TOPES)/gds.log

# The abstract is written from the ECO's database and must equal the base's:
# the change keeps the top's outline, pins and blocked layers.
$(TOPS_VIEWS)/d2d_extender.lef: $(TOPS)/6_final.odb $(TOP_VIEWS_DIR)/d2d_extender.lef flow/d2d_extender/abstract.tcl
	mkdir -p $(@D)
	ABSTRACT_DB=$(TOPS)/6_final.odb ABSTRACT_LEF=$(TOPS_VIEWS)/written.lef \
	    $(TOP_LAYOUT) flow/d2d_extender/abstract.tcl > $(TOPS_VIEWS)/abstract.log 2>&1 \
	    || { tail -20 $(TOPS_VIEWS)/abstract.log; exit 1; }
	cmp $(TOPS_VIEWS)/written.lef $(TOP_VIEWS_DIR)/d2d_extender.lef \
	    || { echo "start-count revision: the abstract differs from the base's"; exit 1; }
	cp $(TOPS_VIEWS)/written.lef $@

$(TOPES_VIEWS)/d2d_extender.lef: $(TOPS_VIEWS)/d2d_extender.lef
	mkdir -p $(@D)
	cp $< $@

# Each corner's view is written in a session of its own, on the views of
# the matching partition.
$(TOPS_VIEWS)/d2d_extender_%.lib: $(TOPS)/6_final.odb $(TOP_VIEWS_DIR)/views.sdc $(TOP_TIMING) \
                                  $(LG_VIEWS)/d2d_lane_group_%.lib flow/d2d_extender/views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(TOPS_VIEWS) VIEW_DB=$(TOPS)/6_final.odb PARTITION_LIB_VIEW=$(LG_VIEWS)/d2d_lane_group_$*.lib \
	    $(TOP_LAYOUT) flow/d2d_extender/views.tcl > $(TOPS_VIEWS)/$*.log 2>&1 \
	    || { tail -20 $(TOPS_VIEWS)/$*.log; exit 1; }
	grep -h "^worst slack" $(TOPS_VIEWS)/$*.log

$(TOPES_VIEWS)/d2d_extender_%.lib: $(TOPS)/6_final.odb $(TOP_VIEWS_DIR)/views.sdc $(TOP_TIMING) \
                                   $(LGE_VIEWS)/d2d_lane_group_%.lib flow/d2d_extender/views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(TOPES_VIEWS) VIEW_DB=$(TOPS)/6_final.odb PARTITION_LIB_VIEW=$(LGE_VIEWS)/d2d_lane_group_$*.lib \
	    $(TOP_LAYOUT) flow/d2d_extender/views.tcl > $(TOPES_VIEWS)/$*.log 2>&1 \
	    || { tail -20 $(TOPES_VIEWS)/$*.log; exit 1; }
	grep -h "^worst slack" $(TOPES_VIEWS)/$*.log

# ============================================================================
# Equivalence to the patched RTL
# ============================================================================

# The patched synthesis gives the hints, and the partitions stay boxes.
equivalence-d2d_extender_start: $(TOPS)/final.v $(TOPS)/synth.v
	EQUIVALENCE_BLACKBOX=d2d_lane_group \
	    $(EQUIVALENCE_CHECK) d2d_extender $(TOPS)/rtl.f $(TOPS)/final.v $(TOPS)/stages $(TOPS)/equivalence $(TOP_CLOCKS)

# ============================================================================
# Checks of the start-count revision
# ============================================================================

.PHONY: start-frozen check-start-frozen check-scan-shift-start check-scan-shift-start-bad check-start-layout \
        check-start-layout-bad check-eco-start

# The frozen table of its sign-off is written from the ECO's log and
# committed; the check fails when the committed table is out of date.
START_FROZEN := signoff/common/d2d_extender_start.toml

start-frozen: $(TOPS)/6_final.odb scripts/start_frozen.py
	python3 scripts/start_frozen.py $(TOPS)/eco.log $(START_FROZEN)

check-start-frozen: $(TOPS)/6_final.odb scripts/start_frozen.py
	@python3 scripts/start_frozen.py $(TOPS)/eco.log $(START_FROZEN) --check

# Every chain of the ECO's netlist through the base partition, and the bad
# case with a chain cut at a new register.
check-scan-shift-start: $(TOPS)/final.v $(LG)/final.v $(CHECKS)/cells_vt.v $(SCAN_TOP_TB) \
                        scripts/scan_chains.py scripts/scan_chains_top.py
	@$(call scan_shift_top,$(TOPS)/final.v,$(LG)/final.v,$(CHECKS)/scan_shift_start)

check-scan-shift-start-bad: $(TOPS)/final.v $(LG)/final.v $(CHECKS)/cells_vt.v
	@mkdir -p $(CHECKS)/scan_shift_start_bad
	@sed -f tests/cases/scan_shift_start_bad/cut_register.sed $(TOPS)/final.v > $(CHECKS)/scan_shift_start_bad/final.v
	@! cmp -s $(TOPS)/final.v $(CHECKS)/scan_shift_start_bad/final.v \
	    || { echo "check-scan-shift-start-bad: the cut found no new register to cut"; exit 1; }
	@if $(call scan_shift_top,$(CHECKS)/scan_shift_start_bad/final.v,$(LG)/final.v,$(CHECKS)/scan_shift_start_bad); then \
	    echo "check-scan-shift-start passed the bad case"; exit 1; \
	else \
	    echo "check-scan-shift-start refused the bad case, as it must"; \
	fi

# Cells moved, the clock tree, the flops' leaves, the abstract, the ports
# and the outline against the base top.
START_LAYOUT_CHECK = python3 scripts/eco_layout_check.py --max-moved $(ECO_MOVED_LIMIT) --ports \
                     --base $(TOP)/final.def $(TOP_VIEWS_DIR)/d2d_extender.lef

check-start-layout: $(TOP)/final.def $(TOPS)/final.def $(TOP_VIEWS_DIR)/d2d_extender.lef $(TOPS_VIEWS)/d2d_extender.lef \
                    scripts/eco_layout_check.py
	@$(START_LAYOUT_CHECK) --eco $(TOPS)/final.def $(TOPS_VIEWS)/d2d_extender.lef

# Each case plants one fault in a copy of the ECO's layout or abstract.
START_LAYOUT_CASES := moved.def clock_buffer.def start_leaf.def port.def pin.lef

check-start-layout-bad: $(TOP)/final.def $(TOPS)/final.def $(TOP_VIEWS_DIR)/d2d_extender.lef $(TOPS_VIEWS)/d2d_extender.lef
	@mkdir -p $(CHECKS)/start_layout_bad
	@for case in $(START_LAYOUT_CASES); do \
	    def=$(TOPS)/final.def; lef=$(TOPS_VIEWS)/d2d_extender.lef; bad=$(CHECKS)/start_layout_bad/$$case; \
	    case $$case in \
	        *.def) awk -f tests/cases/eco_layout_bad/$$case.awk $$def > $$bad; def=$$bad ;; \
	        *.lef) awk -f tests/cases/eco_layout_bad/$$case.awk $$lef > $$bad; lef=$$bad ;; \
	    esac; \
	    if $(START_LAYOUT_CHECK) --eco $$def $$lef > $$bad.log 2>&1; then \
	        echo "check-start-layout passed the bad case $$case"; exit 1; \
	    fi; \
	    echo "check-start-layout refused $$case: $$(grep -h '^FAIL' $$bad.log | head -1)"; \
	done

check-eco-start: equivalence-d2d_extender_start check-start-frozen check-scan-shift-start check-scan-shift-start-bad \
                 check-start-layout check-start-layout-bad

# ============================================================================
# Liberty views at 869 ps
# ============================================================================

TOPS_VIEWS_1150  := $(TOPS)/views_1150
TOPES_VIEWS_1150 := $(TOPES)/views_1150

.PHONY: views-start-1150
views-start-1150: $(foreach corner,$(VIEW_CORNERS),$(TOPS_VIEWS_1150)/d2d_extender_$(corner).lib \
                                                  $(TOPES_VIEWS_1150)/d2d_extender_$(corner).lib)

$(TOPS_VIEWS_1150)/d2d_extender_%.lib: $(TOPS)/6_final.odb $(TOP_VIEWS_1150)/views.sdc $(TOP_TIMING) \
                                       $(LG_VIEWS_1150)/d2d_lane_group_%.lib flow/d2d_extender/views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(TOPS_VIEWS_1150) VIEW_SDC=$(TOP_VIEWS_1150)/views.sdc VIEW_DB=$(TOPS)/6_final.odb \
	    PARTITION_LIB_VIEW=$(LG_VIEWS_1150)/d2d_lane_group_$*.lib \
	    $(TOP_LAYOUT) flow/d2d_extender/views.tcl > $(TOPS_VIEWS_1150)/$*.log 2>&1 \
	    || { tail -20 $(TOPS_VIEWS_1150)/$*.log; exit 1; }
	grep -h "^worst slack" $(TOPS_VIEWS_1150)/$*.log

$(TOPES_VIEWS_1150)/d2d_extender_%.lib: $(TOPS)/6_final.odb $(TOP_VIEWS_1150)/views.sdc $(TOP_TIMING) \
                                        $(LGE_VIEWS_1150)/d2d_lane_group_%.lib flow/d2d_extender/views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(TOPES_VIEWS_1150) VIEW_SDC=$(TOP_VIEWS_1150)/views.sdc VIEW_DB=$(TOPS)/6_final.odb \
	    PARTITION_LIB_VIEW=$(LGE_VIEWS_1150)/d2d_lane_group_$*.lib \
	    $(TOP_LAYOUT) flow/d2d_extender/views.tcl > $(TOPES_VIEWS_1150)/$*.log 2>&1 \
	    || { tail -20 $(TOPES_VIEWS_1150)/$*.log; exit 1; }
	grep -h "^worst slack" $(TOPES_VIEWS_1150)/$*.log

# ============================================================================
# Own checks that read the whole runs
# ============================================================================

.PHONY: check-flat-timing-start check-ir-total-start check-clock-tree-start check-top-floorplan-start \
        check-flat-timing-start-1150 check-ir-total-start-1150 check-clock-tree-start-1150

# The base partition's whole runs, the routed top's and its DEF
START_CHECKS = LG_SIGNED=$(SIGNED)/d2d_lane_group$(1) TOP_SIGNED=$(SIGNED)/d2d_extender_start$(1) \
               CLOCK_TOP_DEF=$(TOPS)/final.def CHECKS=$(FLOW_BUILD)/checks_start$(1)

check-flat-timing-start check-ir-total-start check-clock-tree-start: check-%-start:
	$(MAKE) check-$* $(call START_CHECKS,)

check-flat-timing-start-1150 check-ir-total-start-1150: check-%-start-1150:
	$(MAKE) check-$* $(SDC_1150) $(call START_CHECKS,_1150)

check-clock-tree-start-1150:
	@for file in $(foreach run,d2d_lane_group_1150 d2d_extender_start_1150,$(SIGNED)/$(run)/parasitics/SS.spef \
	        $(SIGNED)/$(run)/parasitics/FF.spef); do \
	    test -s $$file || { echo "check-clock-tree-start-1150: FAIL (no whole run of the grade, no $$file)"; exit 1; }; \
	done
	$(MAKE) check-clock-tree CLOCK_LG_SDC=$(LG_SDC_1150) CLOCK_TOP_SDC=$(TOP_SDC_1150) $(call START_CHECKS,_1150)

check-top-floorplan-start: $(TOPS)/final.def
	$(MAKE) check-top-floorplan TOP_CHECK_DEF=$(TOPS)/final.def CHECKS=$(FLOW_BUILD)/checks_start

VT_NETLISTS += $(TOPS)/final.v

# ============================================================================
# Picture of the change
# ============================================================================

.PHONY: picture-d2d_extender_start
picture-d2d_extender_start: doc/images/d2d_extender_start_west.png

# The west end around the lock controller, with the cones' new gates and
# the new registers marked.
doc/images/d2d_extender_start_west.png: $(TOPS)/final.def scripts/layout_picture.py
	$(LAYOUT_PYTHON) scripts/layout_picture.py d2d_extender $< $@ --lef $(ASAP7_LEFS) $(TOP_PARTITION_LEF) \
	    --window 225 55 295 118.8 --mark '^eco_start_' '.*u_lock_fsm\.(closing|limit_count|lock_announced)' \
	    > $(TOPS)/picture.log 2>&1 || { tail -20 $(TOPS)/picture.log; exit 1; }
	grep -h "^picture:" $(TOPS)/picture.log

# ============================================================================
# Unit bench of the controller
# ============================================================================

# The lock controller alone, its epoch driven through a wrap, in both
# simulators; the file list names paths inside the patched copy.
START_UNIT := $(FLOW_BUILD)/start/unit/lock_ctrl

.PHONY: start-unit
start-unit: $(START_SRC)/applied
	@mkdir -p $(START_UNIT)
	@cd $(START_SRC) && $(VERILATOR) --binary -Wno-fatal --top-module tb_lock_ctrl -f tests/cases/lock_ctrl/files.f \
	    --Mdir $(abspath $(START_UNIT)) -o sim > $(abspath $(START_UNIT))/build.log 2>&1 \
	    || { tail -20 $(abspath $(START_UNIT))/build.log; exit 1; }
	@$(START_UNIT)/sim > $(START_UNIT)/sim.log 2>&1 || { tail -20 $(START_UNIT)/sim.log; exit 1; }
	@grep -q "PASS\|passed, 0 failed" $(START_UNIT)/sim.log || { tail -5 $(START_UNIT)/sim.log; exit 1; }
	@echo "start unit lock_ctrl: pass (two-state)"
	@cd $(START_SRC) && $(SIMULATE) -f tests/cases/lock_ctrl/files.f --top tb_lock_ctrl --seed 1 --threads $(TOOL_THREADS) \
	    > $(abspath $(START_UNIT))/four_state.log 2>&1 || { tail -20 $(abspath $(START_UNIT))/four_state.log; exit 1; }
	@echo "start unit lock_ctrl: pass (four-state)"
