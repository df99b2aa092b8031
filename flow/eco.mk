# ----------------------------------------------------------------------------
# eco.mk : double-bit drop ECO on the routed lane-group partition
# ----------------------------------------------------------------------------

# Needs the variables of flow/flow.mk, scripts/checks.mk and eco/eco.mk
# (LG, LG_VIEWS, TOP, CHECKS, scan_shift, ECO_SRC), so it is included
# after them.

LGE              := $(FLOW_BUILD)/d2d_lane_group_eco
LGE_VIEWS        := $(LGE)/views
LGE_CHANGES      := eco/double_bit_drop.cells.tcl
LGE_RTL          := $(addprefix $(ECO_SRC)/,$(LG_RTL))
LGE_VIEW_FILES   := $(LGE_VIEWS)/d2d_lane_group.lef \
                    $(foreach corner,slow typical fast,$(LGE_VIEWS)/d2d_lane_group_$(corner).lib)
LGE_SIGNOFF      ?= signoff/d2d_lane_group_eco.toml
TOPE             := $(FLOW_BUILD)/d2d_extender_eco
TOPE_VIEWS       := $(TOPE)/views
TOPE_VIEW_FILES  := $(TOPE_VIEWS)/d2d_extender.lef \
                    $(foreach corner,slow typical fast,$(TOPE_VIEWS)/d2d_extender_$(corner).lib)

.PHONY: synth-d2d_lane_group_eco route-d2d_lane_group_eco gds-d2d_lane_group_eco views-d2d_lane_group_eco \
        equivalence-d2d_lane_group_eco gds-d2d_extender_eco views-d2d_extender_eco signoff-d2d_lane_group_eco \
        eco-layout

synth-d2d_lane_group_eco: $(LGE)/synth.v
route-d2d_lane_group_eco: $(LGE)/6_final.odb
gds-d2d_lane_group_eco:   $(LGE)/d2d_lane_group.gds
views-d2d_lane_group_eco: $(LGE_VIEW_FILES)
gds-d2d_extender_eco:     $(TOPE)/d2d_extender.gds
views-d2d_extender_eco:   $(TOPE_VIEW_FILES)
eco-layout:               gds-d2d_lane_group_eco views-d2d_lane_group_eco gds-d2d_extender_eco views-d2d_extender_eco

all: synth-d2d_lane_group_eco eco-layout

# ============================================================================
# Patched RTL, synthesized for sign-off
# ============================================================================

# The ECO's layout is the base layout changed by script; this netlist of
# the patched RTL is what sign-off proves the ECO's final netlist against.
$(LGE_RTL): $(ECO_SRC)/applied ;

$(LGE)/synth.stamp: $(LGE_RTL) $(LG_SDC_FILES) tools/synthesize.tcl tools/tools.mk
	$(content_stamp)

$(LGE)/synth.v: $(LGE)/synth.stamp
	printf '%s\n' $(LGE_RTL) > $(LGE)/rtl.f
	$(SYNTHESIZE) d2d_lane_group $(LGE) $(LG_SDC) $(LGE)/rtl.f > $(LGE)/synth.log 2>&1 \
	    || { tail -20 $(LGE)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(LGE)/synth.log

# ============================================================================
# ECO on the routed partition
# ============================================================================

$(LGE)/eco.stamp: $(LG)/6_final.odb $(LGE_CHANGES) $(LG_SDC_FILES) $(LG_SETUP) $(LG_CORNERS) scripts/sram_congestion.tcl \
                  flow/d2d_lane_group/eco.tcl
	$(content_stamp)

$(LGE)/6_final.odb $(LGE)/final.def $(LGE)/final.v &: $(LGE)/eco.stamp
	ECO_CHANGE_LIST=$(LGE_CHANGES) $(LAYOUT) flow/d2d_lane_group/eco.tcl > $(LGE)/eco.log 2>&1 \
	    || { tail -20 $(LGE)/eco.log; exit 1; }
	grep -h "^eco:\|^sram congestion:" $(LGE)/eco.log | grep -v "^eco: gate \|^eco: moved "

# ============================================================================
# Views of the ECO revision
# ============================================================================

# The register file has no layout in the kit and stays an empty cell.
$(LGE)/d2d_lane_group.gds: $(LGE)/final.def scripts/stream_gds.py
	$(LAYOUT_PYTHON) scripts/stream_gds.py d2d_lane_group $< $@ --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	    --lef $(ASAP7_LEFS) --gds $(ASAP7_GDS) --allow-empty 'fakeregfile.*' > $(LGE)/gds.log 2>&1 \
	    || { tail -20 $(LGE)/gds.log; exit 1; }
	grep -h "^stream:" $(LGE)/gds.log

# The ECO changes no port, so the pins keep the base RTL's order.
$(LGE_VIEWS)/d2d_lane_group.lef: $(LGE)/6_final.odb flow/d2d_lane_group/eco_abstract.tcl scripts/order_lef_pins.py \
                                 rtl/lane_group/d2d_lane_group.sv
	mkdir -p $(@D)
	$(LAYOUT) flow/d2d_lane_group/eco_abstract.tcl > $(LGE_VIEWS)/abstract.log 2>&1 \
	    || { tail -20 $(LGE_VIEWS)/abstract.log; exit 1; }
	python3 scripts/order_lef_pins.py rtl/lane_group/d2d_lane_group.sv $(LGE_VIEWS)/d2d_lane_group.unordered.lef $@

# generated from the functional SDC without its driving cells
$(LGE_VIEWS)/views.sdc: $(LG_SDC_FILES) scripts/flatten_sdc.py
	mkdir -p $(@D)
	python3 scripts/flatten_sdc.py $(LG_SDC) $@ --no-driving-cell

# Each corner's view is written in a session of its own.
$(LGE_VIEWS)/d2d_lane_group_%.lib: $(LGE)/6_final.odb $(LGE_VIEWS)/views.sdc $(LG_SETUP) $(LG_CORNERS) \
                                   flow/d2d_lane_group/eco_views.tcl
	VIEW_CORNER=$* $(LAYOUT) flow/d2d_lane_group/eco_views.tcl > $(LGE_VIEWS)/$*.log 2>&1 \
	    || { tail -20 $(LGE_VIEWS)/$*.log; exit 1; }
	grep -h "^worst slack" $(LGE_VIEWS)/$*.log

# The extender's routed DEF is streamed unchanged, with the ECO
# partition's abstract and layout in place of the base's.
$(TOPE)/d2d_extender.gds: $(TOP)/final.def $(LGE_VIEWS)/d2d_lane_group.lef $(LGE)/d2d_lane_group.gds scripts/stream_gds.py
	mkdir -p $(@D)
	$(LAYOUT_PYTHON) scripts/stream_gds.py d2d_extender $< $@ --tech $(ASAP7_DIR)/KLayout/asap7.lyt \
	    --lef $(ASAP7_LEFS) $(LGE_VIEWS)/d2d_lane_group.lef --gds $(ASAP7_GDS) $(LGE)/d2d_lane_group.gds \
	    --allow-empty 'fakeregfile.*' > $(TOPE)/gds.log 2>&1 \
	    || { tail -20 $(TOPE)/gds.log; exit 1; }
	grep -h "^stream:" $(TOPE)/gds.log

# The extender's layout is the same in both revisions, so its abstract is
# the base's; its timing views are written again on the ECO partition's
# views, each corner in a session of its own.
$(TOPE_VIEWS)/d2d_extender.lef: $(TOP_VIEWS_DIR)/d2d_extender.lef
	mkdir -p $(@D)
	cp $< $@

$(TOPE_VIEWS)/d2d_extender_%.lib: $(TOP)/6_final.odb $(TOP_VIEWS_DIR)/views.sdc $(TOP_TIMING) \
                                  $(LGE_VIEWS)/d2d_lane_group_%.lib flow/d2d_extender/views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(TOPE_VIEWS) PARTITION_LIB_VIEW=$(LGE_VIEWS)/d2d_lane_group_$*.lib \
	    $(TOP_LAYOUT) flow/d2d_extender/views.tcl > $(TOPE_VIEWS)/$*.log 2>&1 \
	    || { tail -20 $(TOPE_VIEWS)/$*.log; exit 1; }
	grep -h "^worst slack" $(TOPE_VIEWS)/$*.log

# ============================================================================
# Equivalence and sign-off
# ============================================================================

# The base synthesis's stages describe the unpatched RTL and lead the
# proof astray, so the patched synthesis gives the hints.
equivalence-d2d_lane_group_eco: $(LGE)/final.v $(LGE)/synth.v
	$(EQUIVALENCE_CHECK) d2d_lane_group $(LGE)/rtl.f $(LGE)/final.v $(LGE)/stages $(LGE)/equivalence $(LG_CLOCKS)

# The whole run that the extender's levels check reads.
signoff-d2d_lane_group_eco: $(LGE)/d2d_lane_group.gds $(LGE)/synth.v
	signoff run $(LGE_SIGNOFF)

# ============================================================================
# Scan shift through the ECO revision
# ============================================================================

.PHONY: check-scan-shift-eco check-scan-shift-eco-bad

check-scan-shift-eco: $(LGE)/final.v $(CHECKS)/cells_vt.v $(SCAN_TB) scripts/scan_chains.py
	@$(call scan_shift,$(LGE)/final.v,$(CHECKS)/scan_shift_eco)

# The bad case is the ECO netlist with one chain cut at a new flag flop.
check-scan-shift-eco-bad: $(LGE)/final.v $(CHECKS)/cells_vt.v
	@mkdir -p $(CHECKS)/scan_shift_eco_bad
	@sed -f tests/cases/scan_shift_eco_bad/cut_flag.sed $(LGE)/final.v > $(CHECKS)/scan_shift_eco_bad/final.v
	@! cmp -s $(LGE)/final.v $(CHECKS)/scan_shift_eco_bad/final.v \
	    || { echo "check-scan-shift-eco-bad: the cut found no flag flop to cut"; exit 1; }
	@if $(call scan_shift,$(CHECKS)/scan_shift_eco_bad/final.v,$(CHECKS)/scan_shift_eco_bad); then \
	    echo "check-scan-shift passed the bad case"; exit 1; \
	else \
	    echo "check-scan-shift refused the bad case, as it must"; \
	fi

# ============================================================================
# Layout kept by the ECO
# ============================================================================

.PHONY: check-eco-layout check-eco-layout-bad

ECO_MOVED_LIMIT := 300

check-eco-layout: $(LG)/final.def $(LGE)/final.def $(LG_VIEWS)/d2d_lane_group.lef $(LGE_VIEWS)/d2d_lane_group.lef \
                  scripts/eco_layout_check.py signoff/d2d_extender.toml signoff/d2d_extender_eco.toml
	@python3 scripts/eco_layout_check.py --max-moved $(ECO_MOVED_LIMIT) --top-config signoff/d2d_extender.toml \
	    --top-eco-config signoff/d2d_extender_eco.toml --base $(LG)/final.def $(LG_VIEWS)/d2d_lane_group.lef \
	    --eco $(LGE)/final.def $(LGE_VIEWS)/d2d_lane_group.lef

# Each case plants one fault in a copy of the ECO layout, its abstract or
# the extender's ECO configuration, and each must be refused.
ECO_LAYOUT_CASES := moved.def clock_buffer.def new_leaf.def pin.lef top_files.toml

check-eco-layout-bad: $(LG)/final.def $(LGE)/final.def $(LG_VIEWS)/d2d_lane_group.lef $(LGE_VIEWS)/d2d_lane_group.lef
	@mkdir -p $(CHECKS)/eco_layout_bad
	@for case in $(ECO_LAYOUT_CASES); do \
	    def=$(LGE)/final.def; lef=$(LGE_VIEWS)/d2d_lane_group.lef; top=signoff/d2d_extender_eco.toml; \
	    bad=$(CHECKS)/eco_layout_bad/$$case; \
	    case $$case in \
	        *.def)  awk -f tests/cases/eco_layout_bad/$$case.awk $$def > $$bad; def=$$bad ;; \
	        *.lef)  awk -f tests/cases/eco_layout_bad/$$case.awk $$lef > $$bad; lef=$$bad ;; \
	        *.toml) awk -f tests/cases/eco_layout_bad/$$case.awk $$top > $$bad; top=$$bad ;; \
	    esac; \
	    if python3 scripts/eco_layout_check.py --max-moved $(ECO_MOVED_LIMIT) --top-config signoff/d2d_extender.toml \
	            --top-eco-config $$top --base $(LG)/final.def $(LG_VIEWS)/d2d_lane_group.lef --eco $$def $$lef \
	            > $$bad.log 2>&1; then \
	        echo "check-eco-layout passed the bad case $$case"; exit 1; \
	    fi; \
	    echo "check-eco-layout refused $$case: $$(grep -h '^FAIL' $$bad.log | head -1)"; \
	done

# ============================================================================
# All checks of the ECO revision
# ============================================================================

.PHONY: check-eco
check-eco: equivalence-d2d_lane_group_eco check-scan-shift-eco check-scan-shift-eco-bad check-eco-layout \
           check-eco-layout-bad
