# ----------------------------------------------------------------------------
# flow.mk : synthesis and layout targets of both levels
# ----------------------------------------------------------------------------

include tools/tools.mk

FLOW_BUILD        ?= build
export FLOW_BUILD
export FLOW_HOME  ?= /opt/orfs/flow
export TMPDIR     ?= /tmp

# A stage runs again only when the content of its inputs changes: each
# stage reads a stamp holding the checksums of its inputs, and the stamp is
# rewritten only when these differ.
define content_stamp
	@mkdir -p $(@D)
	@md5sum $^ > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FLOW_COMMON := flow/common/views.tcl flow/common/timing.tcl

# ============================================================================
# Lane-group partition
# ============================================================================

LG            := $(FLOW_BUILD)/d2d_lane_group
LG_RTL        := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane_group/*.sv))
# The partition's layout is built at the 1,060 MHz grade's constraints and
# signed off at both grades (specification, section on speed grades). A
# grade's entry file reads its source under constraints/modes, so stamps
# take both.
LG_SDC        := constraints/d2d_lane_group.func.sdc
LG_SHIFT_SDC  := constraints/d2d_lane_group.shift.sdc
LG_SDC_FILES  := $(LG_SDC) constraints/modes/d2d_lane_group.func.sdc
LG_CLOCKS     := core_clk phy_rx_clk
LG_SETUP      := flow/d2d_lane_group/setup.tcl
LG_SIGNOFF    ?= signoff/d2d_lane_group.toml
LG_GUARDS     := flow/common/guards.tcl
LG_CORNERS    := flow/common/corners.tcl flow/common/guards.tcl

.PHONY: synth-d2d_lane_group floorplan-d2d_lane_group pdn-d2d_lane_group place-d2d_lane_group \
        def-d2d_lane_group groute-d2d_lane_group cts-d2d_lane_group route-d2d_lane_group \
        early-d2d_lane_group equivalence-d2d_lane_group

synth-d2d_lane_group:     $(LG)/synth.v
floorplan-d2d_lane_group: $(LG)/2_floorplan.odb
pdn-d2d_lane_group:       $(LG)/3_pdn.odb
place-d2d_lane_group:     $(LG)/4_place.odb
def-d2d_lane_group:       $(LG)/placed.def
cts-d2d_lane_group:       $(LG)/5_cts.odb
groute-d2d_lane_group:    $(LG)/5_1_groute.odb
route-d2d_lane_group:     $(LG)/6_final.odb

$(LG)/synth.stamp: $(LG_RTL) $(LG_SDC_FILES) tools/synthesize.tcl tools/tools.mk
	$(content_stamp)

$(LG)/synth.v: $(LG)/synth.stamp
	printf '%s\n' $(LG_RTL) > $(LG)/rtl.f
	$(SYNTHESIZE) d2d_lane_group $(LG) $(LG_SDC) $(LG)/rtl.f > $(LG)/synth.log 2>&1 \
	    || { tail -20 $(LG)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(LG)/synth.log

$(LG)/floorplan.stamp: $(LG)/synth.v $(LG_SDC_FILES) $(LG_SETUP) $(FLOW_COMMON) $(LG_GUARDS) flow/common/scan_swap.tcl \
                       flow/d2d_lane_group/floorplan.tcl
	$(content_stamp)

$(LG)/2_floorplan.odb: $(LG)/floorplan.stamp
	$(LAYOUT) flow/d2d_lane_group/floorplan.tcl > $(LG)/floorplan.log 2>&1 \
	    || { tail -20 $(LG)/floorplan.log; exit 1; }
	grep -h "^floorplan:\|^scan swap:" $(LG)/floorplan.log

$(LG)/pdn.stamp: $(LG)/2_floorplan.odb $(LG_SETUP) $(LG_GUARDS) flow/d2d_lane_group/pdn.tcl
	$(content_stamp)

$(LG)/3_pdn.odb: $(LG)/pdn.stamp
	$(LAYOUT) flow/d2d_lane_group/pdn.tcl > $(LG)/pdn.log 2>&1 \
	    || { tail -20 $(LG)/pdn.log; exit 1; }

$(LG)/place.stamp: $(LG)/3_pdn.odb $(LG_SDC_FILES) $(LG_SETUP) $(FLOW_COMMON) $(LG_GUARDS) flow/common/scan_stitch.tcl \
                   flow/d2d_lane_group/spares.tcl flow/d2d_lane_group/place.tcl
	$(content_stamp)

$(LG)/4_place.odb $(LG)/placed.def $(LG)/placed.v $(LG)/d2d_lane_group.lef &: $(LG)/place.stamp
	$(LAYOUT) flow/d2d_lane_group/place.tcl > $(LG)/place.log 2>&1 \
	    || { tail -20 $(LG)/place.log; exit 1; }
	grep -h "^scan chain\|^spares:\|^worst slack\|^tns" $(LG)/place.log

$(LG)/cts.stamp: $(LG)/4_place.odb $(LG_SDC_FILES) $(LG_SETUP) $(LG_CORNERS) flow/d2d_lane_group/cts.tcl
	$(content_stamp)

$(LG)/5_cts.odb $(LG)/cts.def &: $(LG)/cts.stamp
	$(LAYOUT) flow/d2d_lane_group/cts.tcl > $(LG)/cts.log 2>&1 \
	    || { tail -20 $(LG)/cts.log; exit 1; }
	grep -h "^cts:\|^worst slack\|^tns" $(LG)/cts.log

# Global route stops the flow where a gcell beside a register file passes
# 100% demand after the timing repair; the floorplan is mended then, not
# the router's effort.
$(LG)/groute.stamp: $(LG)/5_cts.odb $(LG_SDC_FILES) $(LG_SETUP) $(LG_CORNERS) scripts/sram_congestion.tcl \
                    flow/d2d_lane_group/groute.tcl
	$(content_stamp)

$(LG)/5_1_groute.odb: $(LG)/groute.stamp
	$(LAYOUT) flow/d2d_lane_group/groute.tcl > $(LG)/groute.log 2>&1 \
	    || { tail -20 $(LG)/groute.log; exit 1; }
	grep -h "^sram congestion\|GRT-9011\|^worst slack\|^tns" $(LG)/groute.log

$(LG)/route.stamp: $(LG)/5_1_groute.odb $(LG_SDC_FILES) constraints/d2d_lane_group_1150.func.sdc $(LG_SETUP) $(LG_CORNERS) flow/d2d_lane_group/route.tcl
	$(content_stamp)

$(LG)/6_final.odb $(LG)/final.def $(LG)/final.v &: $(LG)/route.stamp
	$(LAYOUT) flow/d2d_lane_group/route.tcl > $(LG)/route.log 2>&1 \
	    || { tail -20 $(LG)/route.log; exit 1; }
	grep -h "RCX-0910\|check_wiring\|^route:\|^worst slack\|^tns" $(LG)/route.log

# ============================================================================
# Lane-group views for the extender and sign-off
# ============================================================================

ASAP7_DIR   := $(FLOW_HOME)/platforms/asap7
ASAP7_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ASAP7_DIR)/lef/fakeregfile_64x64.lef
ASAP7_GDS   := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LG_VIEWS    := $(LG)/views
LG_VIEW_FILES := $(LG_VIEWS)/d2d_lane_group.lef \
                 $(foreach corner,slow typical fast,$(LG_VIEWS)/d2d_lane_group_$(corner).lib)

.PHONY: gds-d2d_lane_group views-d2d_lane_group picture-d2d_lane_group

gds-d2d_lane_group:     $(LG)/d2d_lane_group.gds
views-d2d_lane_group:   $(LG_VIEW_FILES)
picture-d2d_lane_group: doc/images/d2d_lane_group_placed.png doc/images/d2d_lane_group_routed.png

# The register file has no layout in the kit and stays an empty cell.
$(LG)/d2d_lane_group.gds: $(LG)/final.def scripts/stream_gds.py
	$(LAYOUT_PYTHON) scripts/stream_gds.py d2d_lane_group $< $@ --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	    --lef $(ASAP7_LEFS) --gds $(ASAP7_GDS) --allow-empty 'fakeregfile.*' > $(LG)/gds.log 2>&1 \
	    || { tail -20 $(LG)/gds.log; exit 1; }
	grep -h "^stream:" $(LG)/gds.log

$(LG_VIEWS)/d2d_lane_group.lef: $(LG)/6_final.odb flow/d2d_lane_group/abstract.tcl scripts/order_lef_pins.py \
                                rtl/lane_group/d2d_lane_group.sv
	mkdir -p $(@D)
	$(LAYOUT) flow/d2d_lane_group/abstract.tcl > $(LG_VIEWS)/abstract.log 2>&1 \
	    || { tail -20 $(LG_VIEWS)/abstract.log; exit 1; }
	python3 scripts/order_lef_pins.py rtl/lane_group/d2d_lane_group.sv $(LG_VIEWS)/d2d_lane_group.unordered.lef $@

# generated from the functional SDC without its driving cells
$(LG_VIEWS)/views.sdc: $(LG_SDC_FILES) scripts/flatten_sdc.py
	mkdir -p $(@D)
	python3 scripts/flatten_sdc.py $(LG_SDC) $@ --no-driving-cell

# Each corner's view is written in a session of its own.
$(LG_VIEWS)/d2d_lane_group_%.lib: $(LG)/6_final.odb $(LG_VIEWS)/views.sdc $(LG_SETUP) $(LG_CORNERS) \
                                  flow/d2d_lane_group/views.tcl
	VIEW_CORNER=$* $(LAYOUT) flow/d2d_lane_group/views.tcl > $(LG_VIEWS)/$*.log 2>&1 \
	    || { tail -20 $(LG_VIEWS)/$*.log; exit 1; }
	grep -h "^worst slack" $(LG_VIEWS)/$*.log

doc/images/d2d_lane_group_placed.png: $(LG)/placed.def scripts/layout_picture.py
	$(LAYOUT_PYTHON) scripts/layout_picture.py d2d_lane_group $< $@ --lef $(ASAP7_LEFS) > $(LG)/picture_placed.log 2>&1 \
	    || { tail -20 $(LG)/picture_placed.log; exit 1; }
	grep -h "^picture:" $(LG)/picture_placed.log

doc/images/d2d_lane_group_routed.png: $(LG)/final.def scripts/layout_picture.py
	$(LAYOUT_PYTHON) scripts/layout_picture.py d2d_lane_group $< $@ --lef $(ASAP7_LEFS) > $(LG)/picture_routed.log 2>&1 \
	    || { tail -20 $(LG)/picture_routed.log; exit 1; }
	grep -h "^picture:" $(LG)/picture_routed.log

early-d2d_lane_group: $(LG)/placed.def
	signoff run $(LG_SIGNOFF) --early $(LG)/placed.def

equivalence-d2d_lane_group: $(LG)/placed.v
	printf '%s\n' $(LG_RTL) > $(LG)/rtl.f
	$(EQUIVALENCE_CHECK) d2d_lane_group $(LG)/rtl.f $(LG)/placed.v $(LG)/stages $(LG)/equivalence $(LG_CLOCKS)

# ============================================================================
# Floorplan and scan targets
# ============================================================================

# what continuous integration runs on every landing
.PHONY: flow-ci
flow-ci: place-d2d_lane_group equivalence-d2d_lane_group check-floorplan check-floorplan-bad \
         check-guards-bad check-groute-bad early-d2d_lane_group synth-d2d_extender early-d2d_extender

CHECK_FLOORPLAN := openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad

check-floorplan: $(LG)/placed.def
	CHECK_DEF=$(LG)/placed.def CHECK_SETUP=$(LG_SETUP) $(CHECK_FLOORPLAN)

# The bad case must be refused: the target fails if the check passes it.
check-floorplan-bad:
	@if CHECK_DEF=tests/cases/floorplan_bad/placed.def CHECK_SETUP=tests/cases/floorplan_bad/setup.tcl \
	    $(CHECK_FLOORPLAN); then \
	    echo "check_floorplan passed the bad case"; exit 1; \
	else \
	    echo "check_floorplan refused the bad case, as it must"; \
	fi

# Each planted case must stop its flow guard, and the complete case must
# pass, so that a guard is seen to pass as well as to refuse.
GUARD_CASES := unconstrained empty_match macro_overlap supply_open

.PHONY: check-guards-bad
check-guards-bad:
	@mkdir -p $(FLOW_BUILD)/guards
	@GUARD_CASE=good $(LAYOUT) tests/cases/flow_guards/run.tcl > $(FLOW_BUILD)/guards/good.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/guards/good.log; echo "guards refused the complete case"; exit 1; }
	@echo "guards passed the complete case"
	@for case in $(GUARD_CASES); do \
	    if GUARD_CASE=$$case $(LAYOUT) tests/cases/flow_guards/run.tcl > $(FLOW_BUILD)/guards/$$case.log 2>&1; then \
	        echo "guards passed the bad case $$case"; exit 1; \
	    fi; \
	    message=$$(grep -ho 'guard: .*' $(FLOW_BUILD)/guards/$$case.log | tail -1); \
	    [ -n "$$message" ] || { tail -5 $(FLOW_BUILD)/guards/$$case.log; echo "$$case failed outside the guards"; exit 1; }; \
	    echo "guards refused $$case: $$message"; \
	done

# The bad case is the partition's tree-stage database under a planted
# repair that leaves the route after it too little room. The stage must
# pass the first route and stop on the repaired one. It runs in a folder of
# its own, whose settings are the partition's with the plant appended, so
# that the build's global route is not touched.
GROUTE_BAD := $(FLOW_BUILD)/checks/groute_bad

.PHONY: check-groute-bad
check-groute-bad: $(LG)/5_cts.odb
	@rm -rf $(GROUTE_BAD)
	@mkdir -p $(GROUTE_BAD)/flow/d2d_lane_group $(GROUTE_BAD)/build/d2d_lane_group
	@for path in constraints scripts flow/common flow/d2d_lane_group/groute.tcl; do \
	    ln -s $(CURDIR)/$$path $(GROUTE_BAD)/$$path; \
	done
	@cat $(LG_SETUP) tests/cases/groute_bad/repair.tcl > $(GROUTE_BAD)/flow/d2d_lane_group/setup.tcl
	@ln -s $(abspath $(LG))/5_cts.odb $(GROUTE_BAD)/build/d2d_lane_group/5_cts.odb
	@if (cd $(GROUTE_BAD) && FLOW_BUILD=build $(LAYOUT) flow/d2d_lane_group/groute.tcl) > $(GROUTE_BAD)/groute.log 2>&1; then \
	    grep -h "^sram congestion" $(GROUTE_BAD)/groute.log; echo "groute passed the bad case"; exit 1; \
	fi
	@grep -q "^sram congestion (first route): .* 0 gcell layers above" $(GROUTE_BAD)/groute.log \
	    || { grep -h "^sram congestion" $(GROUTE_BAD)/groute.log; echo "groute-bad: the first route already overflows"; exit 1; }
	@message=$$(grep -ho "groute: .* after repair" $(GROUTE_BAD)/groute.log | tail -1); \
	[ -n "$$message" ] || { tail -5 $(GROUTE_BAD)/groute.log; echo "groute refused the bad case for another cause"; exit 1; }; \
	echo "groute refused the bad case: $$message"

# ============================================================================
# Extender top
# ============================================================================

# The partitions stand as black boxes in synthesis and as the routed
# partition's abstract and Liberty views in the layout. TOP_VIEWS=placed
# takes the placed abstract instead, for a floorplan ahead of the
# partition's route; the stages from placement on need its Liberty views.
TOP           := $(FLOW_BUILD)/d2d_extender
TOP_RTL       := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/lane_group/d2d_lane_group.sv
# The extender's layout is built at the 1,150 MHz grade's constraints and
# signed off at both grades.
TOP_SDC       := constraints/d2d_extender_1150.func.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/modes/d2d_extender.func.sdc
TOP_SETUP     := flow/d2d_extender/setup.tcl
TOP_SIGNOFF   ?= signoff/d2d_extender.toml
TOP_VIEWS     ?= routed

ifeq ($(TOP_VIEWS),placed)
TOP_PARTITION_LEF := $(LG)/d2d_lane_group.lef
else
TOP_PARTITION_LEF := $(LG_VIEWS)/d2d_lane_group.lef
endif
TOP_PARTITION_LIBS := $(LG_VIEWS)/d2d_lane_group_slow.lib $(LG_VIEWS)/d2d_lane_group_fast.lib
TOP_LAYOUT    := PARTITION_LEF=$(TOP_PARTITION_LEF) PARTITION_LIB_SLOW=$(word 1,$(TOP_PARTITION_LIBS)) \
                 PARTITION_LIB_FAST=$(word 2,$(TOP_PARTITION_LIBS)) $(LAYOUT)
TOP_TIMING    := $(TOP_SDC_FILES) $(TOP_SETUP) $(TOP_PARTITION_LIBS) $(LG_CORNERS)

.PHONY: synth-d2d_extender floorplan-d2d_extender pdn-d2d_extender place-d2d_extender cts-d2d_extender \
        groute-d2d_extender route-d2d_extender gds-d2d_extender early-d2d_extender

synth-d2d_extender:     $(TOP)/synth.v
floorplan-d2d_extender: $(TOP)/2_floorplan.odb
pdn-d2d_extender:       $(TOP)/3_pdn.odb
place-d2d_extender:     $(TOP)/4_place.odb
cts-d2d_extender:       $(TOP)/5_cts.odb
groute-d2d_extender:    $(TOP)/5_1_groute.odb
route-d2d_extender:     $(TOP)/6_final.odb
gds-d2d_extender:       $(TOP)/d2d_extender.gds

$(TOP)/synth.stamp: $(TOP_RTL) $(TOP_SDC_FILES) tools/synthesize.tcl tools/tools.mk
	$(content_stamp)

$(TOP)/synth.v: $(TOP)/synth.stamp
	printf '%s\n' $(TOP_RTL) > $(TOP)/rtl.f
	$(SYNTHESIZE) d2d_extender $(TOP) $(TOP_SDC) $(TOP)/rtl.f d2d_lane_group > $(TOP)/synth.log 2>&1 \
	    || { tail -20 $(TOP)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(TOP)/synth.log

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TOP_PARTITION_LEF) $(TOP_SETUP) $(FLOW_COMMON) \
                        flow/common/scan_swap.tcl flow/d2d_extender/floorplan.tcl
	$(content_stamp)

$(TOP)/2_floorplan.odb $(TOP)/floorplan.def &: $(TOP)/floorplan.stamp
	$(TOP_LAYOUT) flow/d2d_extender/floorplan.tcl > $(TOP)/floorplan.log 2>&1 \
	    || { tail -20 $(TOP)/floorplan.log; exit 1; }
	grep -h "^floorplan:\|^scan swap:" $(TOP)/floorplan.log

$(TOP)/pdn.stamp: $(TOP)/2_floorplan.odb $(TOP_SETUP) flow/d2d_extender/pdn.tcl
	$(content_stamp)

$(TOP)/3_pdn.odb $(TOP)/pdn.def &: $(TOP)/pdn.stamp
	$(TOP_LAYOUT) flow/d2d_extender/pdn.tcl > $(TOP)/pdn.log 2>&1 \
	    || { tail -20 $(TOP)/pdn.log; exit 1; }
	grep -h "^pdn:" $(TOP)/pdn.log

$(TOP)/place.stamp: $(TOP)/3_pdn.odb $(TOP_TIMING) flow/common/timing.tcl flow/common/scan_stitch.tcl \
                    flow/d2d_extender/place.tcl
	$(content_stamp)

$(TOP)/4_place.odb $(TOP)/placed.def &: $(TOP)/place.stamp
	$(TOP_LAYOUT) flow/d2d_extender/place.tcl > $(TOP)/place.log 2>&1 \
	    || { tail -20 $(TOP)/place.log; exit 1; }
	grep -h "^place:\|^scan chain\|^worst slack\|^tns" $(TOP)/place.log

$(TOP)/cts.stamp: $(TOP)/4_place.odb $(TOP_TIMING) flow/d2d_extender/clock_taps.tcl flow/d2d_extender/cts.tcl
	$(content_stamp)

$(TOP)/5_cts.odb $(TOP)/cts.def &: $(TOP)/cts.stamp
	$(TOP_LAYOUT) flow/d2d_extender/cts.tcl > $(TOP)/cts.log 2>&1 \
	    || { tail -20 $(TOP)/cts.log; exit 1; }
	grep -h "^cts:\|^worst slack\|^tns" $(TOP)/cts.log

# The layout is judged here, before detailed routing: overflow stops the
# flow, and is mended at the floorplan.
$(TOP)/groute.stamp: $(TOP)/5_cts.odb $(TOP_TIMING) flow/d2d_extender/clock_taps.tcl flow/d2d_extender/groute.tcl
	$(content_stamp)

$(TOP)/5_1_groute.odb: $(TOP)/groute.stamp
	$(TOP_LAYOUT) flow/d2d_extender/groute.tcl > $(TOP)/groute.log 2>&1 \
	    || { tail -20 $(TOP)/groute.log; exit 1; }
	grep -h "^groute:\|^worst slack\|^tns" $(TOP)/groute.log

$(TOP)/route.stamp: $(TOP)/5_1_groute.odb $(TOP_TIMING) flow/d2d_extender/clock_trim.tcl \
                   flow/d2d_extender/clock_trim.py flow/d2d_extender/route.tcl
	$(content_stamp)

$(TOP)/6_final.odb $(TOP)/final.def $(TOP)/final.v &: $(TOP)/route.stamp
	$(TOP_LAYOUT) flow/d2d_extender/route.tcl > $(TOP)/route.log 2>&1 \
	    || { tail -20 $(TOP)/route.log; exit 1; }
	grep -h "^route:\|DRT-9905\|^worst slack\|^tns\|core clock" $(TOP)/route.log

# Supply feed points where the die's grid crosses the M7 straps, for the
# sign-off configuration and the integration notes.
$(TOP)/feed_points.toml: $(TOP)/6_final.odb $(TOP_SETUP) flow/d2d_extender/feed_points.tcl
	$(TOP_LAYOUT) flow/d2d_extender/feed_points.tcl > $(TOP)/feed_points.log 2>&1 \
	    || { tail -20 $(TOP)/feed_points.log; exit 1; }
	grep -h "^feed points:" $(TOP)/feed_points.log

# The routed partition's layout is always merged. It is named as a
# prerequisite, not found by a wildcard, which make expands before anything
# is built and which left the partition an empty cell in a clean build.
TOP_GDS_PARTS := $(LG)/d2d_lane_group.gds
TOP_GDS_EMPTY := fakeregfile.*

$(TOP)/d2d_extender.gds: $(TOP)/final.def $(TOP_PARTITION_LEF) $(TOP_GDS_PARTS) scripts/stream_gds.py
	$(LAYOUT_PYTHON) scripts/stream_gds.py d2d_extender $< $@ --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	    --lef $(ASAP7_LEFS) $(TOP_PARTITION_LEF) --gds $(ASAP7_GDS) $(TOP_GDS_PARTS) \
	    --allow-empty '$(TOP_GDS_EMPTY)' > $(TOP)/gds.log 2>&1 \
	    || { tail -20 $(TOP)/gds.log; exit 1; }
	grep -h "^stream:" $(TOP)/gds.log

# The extender's sign-off reads the routed partition's views and layout.
early-d2d_extender: $(TOP)/synth.v $(LG_VIEW_FILES) $(LG)/d2d_lane_group.gds
	signoff run $(TOP_SIGNOFF) --early $(TOP)/synth.v

# ============================================================================
# Extender views for the die
# ============================================================================

TOP_VIEWS_DIR  := $(TOP)/views
TOP_VIEW_FILES := $(TOP_VIEWS_DIR)/d2d_extender.lef \
                  $(foreach corner,slow typical fast,$(TOP_VIEWS_DIR)/d2d_extender_$(corner).lib)

.PHONY: views-d2d_extender
views-d2d_extender: $(TOP_VIEW_FILES)

$(TOP_VIEWS_DIR)/d2d_extender.lef: $(TOP)/6_final.odb flow/d2d_extender/abstract.tcl
	mkdir -p $(@D)
	$(TOP_LAYOUT) flow/d2d_extender/abstract.tcl > $(TOP_VIEWS_DIR)/abstract.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS_DIR)/abstract.log; exit 1; }

# generated from the functional SDC without its driving cells
$(TOP_VIEWS_DIR)/views.sdc: $(TOP_SDC_FILES) scripts/flatten_sdc.py
	mkdir -p $(@D)
	python3 scripts/flatten_sdc.py $(TOP_SDC) $@ --no-driving-cell

# Each corner's view is written in a session of its own.
$(TOP_VIEWS_DIR)/d2d_extender_%.lib: $(TOP)/6_final.odb $(TOP_VIEWS_DIR)/views.sdc $(TOP_TIMING) \
                                     $(LG_VIEWS)/d2d_lane_group_%.lib flow/d2d_extender/views.tcl
	VIEW_CORNER=$* PARTITION_LIB_VIEW=$(LG_VIEWS)/d2d_lane_group_$*.lib $(TOP_LAYOUT) flow/d2d_extender/views.tcl \
	    > $(TOP_VIEWS_DIR)/$*.log 2>&1 || { tail -20 $(TOP_VIEWS_DIR)/$*.log; exit 1; }
	grep -h "^worst slack" $(TOP_VIEWS_DIR)/$*.log

.PHONY: picture-d2d_extender
picture-d2d_extender: doc/images/d2d_extender_routed.png

doc/images/d2d_extender_routed.png: $(TOP)/final.def $(TOP_PARTITION_LEF) scripts/layout_picture.py
	$(LAYOUT_PYTHON) scripts/layout_picture.py d2d_extender $< $@ --width 1400 \
	    --lef $(ASAP7_LEFS) $(TOP_PARTITION_LEF) > $(TOP)/picture_routed.log 2>&1 \
	    || { tail -20 $(TOP)/picture_routed.log; exit 1; }
	grep -h "^picture:" $(TOP)/picture_routed.log
