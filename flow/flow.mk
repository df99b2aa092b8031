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
LG_SDC        := constraints/d2d_lane_group.func.sdc
LG_SHIFT_SDC  := constraints/d2d_lane_group.shift.sdc
LG_CLOCKS     := core_clk phy_rx_clk
LG_SETUP      := flow/d2d_lane_group/setup.tcl
LG_SIGNOFF    ?= signoff/d2d_lane_group.toml

.PHONY: synth-d2d_lane_group floorplan-d2d_lane_group pdn-d2d_lane_group place-d2d_lane_group \
        def-d2d_lane_group groute-d2d_lane_group cts-d2d_lane_group early-d2d_lane_group equivalence-d2d_lane_group

synth-d2d_lane_group:     $(LG)/synth.v
floorplan-d2d_lane_group: $(LG)/2_floorplan.odb
pdn-d2d_lane_group:       $(LG)/3_pdn.odb
place-d2d_lane_group:     $(LG)/4_place.odb
def-d2d_lane_group:       $(LG)/placed.def
groute-d2d_lane_group:    $(LG)/4_1_groute.odb
cts-d2d_lane_group:       $(LG)/5_cts.odb

$(LG)/synth.stamp: $(LG_RTL) $(LG_SDC) tools/synthesize.tcl tools/tools.mk
	$(content_stamp)

$(LG)/synth.v: $(LG)/synth.stamp
	printf '%s\n' $(LG_RTL) > $(LG)/rtl.f
	$(SYNTHESIZE) d2d_lane_group $(LG) $(LG_SDC) $(LG)/rtl.f > $(LG)/synth.log 2>&1 \
	    || { tail -20 $(LG)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(LG)/synth.log

$(LG)/floorplan.stamp: $(LG)/synth.v $(LG_SDC) $(LG_SETUP) $(FLOW_COMMON) flow/common/scan_swap.tcl \
                       flow/d2d_lane_group/floorplan.tcl
	$(content_stamp)

$(LG)/2_floorplan.odb: $(LG)/floorplan.stamp
	$(LAYOUT) flow/d2d_lane_group/floorplan.tcl > $(LG)/floorplan.log 2>&1 \
	    || { tail -20 $(LG)/floorplan.log; exit 1; }
	grep -h "^floorplan:\|^scan swap:" $(LG)/floorplan.log

$(LG)/pdn.stamp: $(LG)/2_floorplan.odb $(LG_SETUP) flow/d2d_lane_group/pdn.tcl
	$(content_stamp)

$(LG)/3_pdn.odb: $(LG)/pdn.stamp
	$(LAYOUT) flow/d2d_lane_group/pdn.tcl > $(LG)/pdn.log 2>&1 \
	    || { tail -20 $(LG)/pdn.log; exit 1; }

$(LG)/place.stamp: $(LG)/3_pdn.odb $(LG_SDC) $(LG_SETUP) $(FLOW_COMMON) flow/common/scan_stitch.tcl \
                   flow/d2d_lane_group/spares.tcl flow/d2d_lane_group/place.tcl
	$(content_stamp)

$(LG)/4_place.odb $(LG)/placed.def $(LG)/placed.v $(LG)/d2d_lane_group.lef &: $(LG)/place.stamp
	$(LAYOUT) flow/d2d_lane_group/place.tcl > $(LG)/place.log 2>&1 \
	    || { tail -20 $(LG)/place.log; exit 1; }
	grep -h "^scan chain\|^spares:\|^worst slack\|^tns" $(LG)/place.log

$(LG)/groute.stamp: $(LG)/4_place.odb $(LG_SETUP) flow/common/timing.tcl flow/d2d_lane_group/groute.tcl
	$(content_stamp)

$(LG)/4_1_groute.odb: $(LG)/groute.stamp
	$(LAYOUT) flow/d2d_lane_group/groute.tcl > $(LG)/groute.log 2>&1 \
	    || { tail -20 $(LG)/groute.log; exit 1; }
	grep -h "GRT-9011" $(LG)/groute.log

$(LG)/cts.stamp: $(LG)/4_place.odb $(LG_SDC) $(LG_SETUP) flow/common/timing.tcl flow/d2d_lane_group/cts.tcl
	$(content_stamp)

$(LG)/5_cts.odb $(LG)/cts.def &: $(LG)/cts.stamp
	$(LAYOUT) flow/d2d_lane_group/cts.tcl > $(LG)/cts.log 2>&1 \
	    || { tail -20 $(LG)/cts.log; exit 1; }
	grep -h "^worst slack\|^tns" $(LG)/cts.log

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
         early-d2d_lane_group synth-d2d_extender early-d2d_extender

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

# ============================================================================
# Extender top
# ============================================================================

# The partitions stand as black boxes in synthesis and as the placed
# partition's abstract in the floorplan.
TOP           := $(FLOW_BUILD)/d2d_extender
TOP_RTL       := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) rtl/lane_group/d2d_lane_group.sv
TOP_SDC       := constraints/d2d_extender.func.sdc
TOP_SETUP     := flow/d2d_extender/setup.tcl
TOP_SIGNOFF   ?= signoff/d2d_extender.toml

.PHONY: synth-d2d_extender floorplan-d2d_extender pdn-d2d_extender early-d2d_extender

synth-d2d_extender:     $(TOP)/synth.v
floorplan-d2d_extender: $(TOP)/2_floorplan.odb
pdn-d2d_extender:       $(TOP)/3_pdn.odb

$(TOP)/synth.stamp: $(TOP_RTL) $(TOP_SDC) tools/synthesize.tcl tools/tools.mk
	$(content_stamp)

$(TOP)/synth.v: $(TOP)/synth.stamp
	printf '%s\n' $(TOP_RTL) > $(TOP)/rtl.f
	$(SYNTHESIZE) d2d_extender $(TOP) $(TOP_SDC) $(TOP)/rtl.f d2d_lane_group > $(TOP)/synth.log 2>&1 \
	    || { tail -20 $(TOP)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(TOP)/synth.log

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(LG)/d2d_lane_group.lef $(TOP_SETUP) $(FLOW_COMMON) \
                        flow/common/scan_swap.tcl flow/d2d_extender/floorplan.tcl
	$(content_stamp)

$(TOP)/2_floorplan.odb $(TOP)/floorplan.def &: $(TOP)/floorplan.stamp
	$(LAYOUT) flow/d2d_extender/floorplan.tcl > $(TOP)/floorplan.log 2>&1 \
	    || { tail -20 $(TOP)/floorplan.log; exit 1; }
	grep -h "^floorplan:\|^scan swap:" $(TOP)/floorplan.log

$(TOP)/pdn.stamp: $(TOP)/2_floorplan.odb $(TOP_SETUP) flow/d2d_extender/pdn.tcl
	$(content_stamp)

$(TOP)/3_pdn.odb $(TOP)/pdn.def &: $(TOP)/pdn.stamp
	$(LAYOUT) flow/d2d_extender/pdn.tcl > $(TOP)/pdn.log 2>&1 \
	    || { tail -20 $(TOP)/pdn.log; exit 1; }

early-d2d_extender: $(TOP)/synth.v
	signoff run $(TOP_SIGNOFF) --early $(TOP)/synth.v
