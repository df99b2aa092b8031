# ----------------------------------------------------------------------------
# handoff.mk : hierarchy checks and hand-off views of both levels
# ----------------------------------------------------------------------------

# Needs the variables of flow/flow.mk and scripts/checks.mk (LG, LG_VIEWS,
# TOP, ASAP7_DIR, ASAP7_LEFS, CHECKS), so it is included after both. Those
# of flow/eco.mk and flow/grade.mk are read in recipes only.

SIGNED          := $(FLOW_BUILD)/signoff
LG_SIGNED       := $(SIGNED)/d2d_lane_group
TOP_SIGNED      := $(SIGNED)/d2d_extender
HANDOFF         ?= $(FLOW_BUILD)/handoff
OPEN_STA        := sta -no_init -no_splash -threads 1 -exit
OPEN_ROAD       := openroad -no_init -no_splash -threads 1 -exit

.PHONY: check-flat-timing check-flat-timing-bad check-ir-total check-ir-total-bad \
        check-clock-tree check-clock-tree-bad check-clock-tree-1150 check-top-floorplan check-top-floorplan-bad \
        handoff handoff-bad handoff-1150

# ============================================================================
# Sequential cells for the open timer
# ============================================================================

# OpenSTA passes no rising edge through an ICG whose enable is held at 1,
# as scan_en is in shift, and would leave the gated registers untimed. The
# copies drop that condition from the gate's arc, outside the repository.
TIMER_LIBS    := $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,$(CHECKS)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner).lib))

$(CHECKS)/liberty/asap7sc7p5t_SEQ_%.lib:
	@mkdir -p $(@D)
	@source=$$(ls $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$*_nldm_*.lib 2>/dev/null | head -1); \
	test -n "$$source" || { echo "no kit Liberty for SEQ_$*"; exit 1; }; \
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $$source > $@

# ============================================================================
# Flat timing across the hierarchy
# ============================================================================

# SDC stems and crossings of the 1,060 MHz grade
FLAT_LG_STEM        := constraints/d2d_lane_group
FLAT_TOP_STEM       := constraints/d2d_extender
FLAT_CROSSINGS_SDC  := constraints/flat_crossings.sdc
FLAT_TOP_FILES      := $(TOP_SIGNED)/layout/final.v $(TOP_SIGNED)/parasitics/SS.spef $(TOP_SIGNED)/parasitics/FF.spef
FLAT_LG_FILES       := $(LG_SIGNED)/layout/final.v $(LG_SIGNED)/parasitics/SS.spef $(LG_SIGNED)/parasitics/FF.spef

# Times both modes, setup at SS and hold at FF, in work folder $(1) with
# SDC stem $(2), top netlist $(3) and SPEF folder $(4) (both empty for the
# partition alone) and extra SDC $(5). The four runs go side by side,
# one thread each.
flat_timing = ( \
    mkdir -p $(1); rm -f $(1)/*.log; status=0; pids=""; \
    for mode in func shift; do \
        for corner in SS FF; do \
            FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(2).$$mode.sdc FLAT_LIB_DIR=$(CHECKS)/liberty \
            FLAT_PARTITION_NETLIST=$(LG_SIGNED)/layout/final.v FLAT_PARTITION_SPEF=$(LG_SIGNED)/parasitics/$$corner.spef \
            FLAT_TOP_NETLIST=$(3) FLAT_TOP_SPEF=$(if $(4),$(4)/$$corner.spef) FLAT_EXTRA_SDC=$(5) \
            FLAT_CROSSINGS_SDC=$(FLAT_CROSSINGS_SDC) \
            FLAT_REPORT=$(1)/$$mode.$$corner.rpt \
                $(OPEN_STA) scripts/flat_timing.tcl > $(1)/$$mode.$$corner.log 2>&1 & pids="$$pids $$!"; \
        done; \
    done; \
    for pid in $$pids; do wait $$pid || status=1; done; \
    grep -h "^FIGURE\|^flat " $(1)/func.SS.log $(1)/func.FF.log $(1)/shift.SS.log $(1)/shift.FF.log; \
    timed=$$(grep -l "^flat " $(1)/*.log | wc -l); \
    if [ $$timed -ne 4 ]; then \
        echo "flat timing: $$((4 - timed)) of 4 runs stopped early, see $(1)/*.log"; status=1; \
    fi; \
    exit $$status )

check-flat-timing: $(TIMER_LIBS)
	@for file in $(FLAT_LG_FILES); do \
	    test -f $$file || { echo "check-flat-timing: FAIL (partition not signed off, no $$file)"; exit 1; }; \
	done
	@top_missing=""; \
	for file in $(FLAT_TOP_FILES); do test -f $$file || top_missing="$$top_missing $$file"; done; \
	if [ -n "$$top_missing" ]; then \
	    echo "flat timing: top not routed yet, partition alone for reference"; \
	    $(call flat_timing,$(CHECKS)/flat_timing,$(FLAT_LG_STEM),,,) || true; \
	    echo "check-flat-timing: FAIL (top not routed yet, no sign-off netlist or parasitics:$$top_missing)"; \
	    exit 1; \
	fi; \
	if $(call flat_timing,$(CHECKS)/flat_timing,$(FLAT_TOP_STEM),$(TOP_SIGNED)/layout/final.v,$(TOP_SIGNED)/parasitics,); then \
	    echo "check-flat-timing: PASS (setup at SS and hold at FF in func and shift, both levels flat)"; \
	else \
	    echo "check-flat-timing: FAIL (negative slack or a run that stopped, see $(CHECKS)/flat_timing)"; \
	    exit 1; \
	fi

# The bad case widens the clock margins beyond what the partition keeps.
check-flat-timing-bad: $(TIMER_LIBS)
	@for file in $(FLAT_LG_FILES); do \
	    test -f $$file || { echo "check-flat-timing-bad: no $$file to time the bad case on"; exit 1; }; \
	done
	@if $(call flat_timing,$(CHECKS)/flat_timing_bad,constraints/d2d_lane_group,,,tests/cases/flat_timing_bad/uncertainty.sdc); then \
	    echo "check-flat-timing passed the bad case"; exit 1; \
	else \
	    echo "check-flat-timing refused the bad case, as it must"; \
	fi

# ============================================================================
# Static IR drop of both levels
# ============================================================================

# The specification shares 3% of the rail as 1% in a partition and 2% at the top.
IR_SHARES       := --share $(LG_SIGNED)/report.json 1 --share $(TOP_SIGNED)/report.json 2 --total 3

check-ir-total:
	@python3 scripts/ir_total.py $(IR_SHARES)

# The bad case keeps the partition within its share and puts the top over
# its own and the total.
check-ir-total-bad:
	@if python3 scripts/ir_total.py $(subst $(SIGNED),tests/cases/ir_total_bad,$(IR_SHARES)); then \
	    echo "check-ir-total passed the bad case"; exit 1; \
	else \
	    echo "check-ir-total refused the bad case, as it must"; \
	fi

# ============================================================================
# Clock trees of both levels
# ============================================================================

# The limit is a share of the period read from the SDC, so each grade
# passes its own entry files. These are named here rather than taken from
# the layout's LG_SDC and TOP_SDC, which may be built at another grade.
CLOCK_SKEW_PCT  := 5
CLOCK_CORNERS   := SS:slow FF:fast
CLOCK_LG_SDC    := constraints/d2d_lane_group.func.sdc
CLOCK_TOP_SDC   := constraints/d2d_extender.func.sdc

# Runs the clock-tree check of level $(1) on DEF $(2) with SDC $(3), LEF
# list $(4), SPEF folder $(5) and work folder $(6), both corners side by side.
clock_tree = ( \
    mkdir -p $(6); rm -f $(6)/$(1).*.log; status=0; pids=""; \
    for pair in $(CLOCK_CORNERS); do \
        IFS=: read corner view <<< "$$pair"; spef=$(5)/$$corner.spef; \
        [ -f $$spef ] || spef=""; \
        CLOCK_DEF=$(2) CLOCK_SDC=$(3) CLOCK_LEFS="$(4)" CLOCK_CORNER=$$corner CLOCK_SPEF=$$spef CLOCK_LEVEL=$(1) \
        CLOCK_PARTITION_LIB=$(LG_VIEWS)/d2d_lane_group_$$view.lib CLOCK_LIB_DIR=$(CHECKS)/liberty \
        CLOCK_LIMIT_PCT=$(CLOCK_SKEW_PCT) \
            $(OPEN_ROAD) scripts/clock_tree.tcl > $(6)/$(1).$$corner.log 2>&1 & pids="$$pids $$!"; \
    done; \
    for pid in $$pids; do wait $$pid || status=1; done; \
    grep -h "^clock tree\|^FIGURE\|^PASS\|^FAIL\|^     " $(6)/$(1).SS.log $(6)/$(1).FF.log; \
    grep -q "^PASS" $(6)/$(1).SS.log && grep -q "^PASS" $(6)/$(1).FF.log || status=1; \
    exit $$status )

check-clock-tree: $(TIMER_LIBS)
	@test -f $(LG)/final.def || { echo "check-clock-tree: FAIL (partition not routed, no $(LG)/final.def)"; exit 1; }
	@status=0; \
	$(call clock_tree,partition,$(LG)/final.def,$(CLOCK_LG_SDC),$(ASAP7_LEFS),$(LG_SIGNED)/parasitics,$(CHECKS)/clock_tree) || status=1; \
	if [ ! -f $(TOP)/final.def ]; then \
	    echo "check-clock-tree: FAIL (top not routed yet, no $(TOP)/final.def)"; exit 1; \
	fi; \
	$(call clock_tree,top,$(TOP)/final.def,$(CLOCK_TOP_SDC),$(ASAP7_LEFS) $(LG_VIEWS)/d2d_lane_group.lef,$(TOP_SIGNED)/parasitics,$(CHECKS)/clock_tree) || status=1; \
	if [ $$status = 0 ]; then \
	    echo "check-clock-tree: PASS (skew and partition insertion within $(CLOCK_SKEW_PCT)% of the period at SS and FF)"; \
	else \
	    echo "check-clock-tree: FAIL (see $(CHECKS)/clock_tree)"; exit 1; \
	fi

# The bad case puts a quarter of the partition's core tree behind a delay cell.
check-clock-tree-bad: $(TIMER_LIBS)
	@test -f $(LG)/final.def || { echo "check-clock-tree-bad: no $(LG)/final.def to spoil"; exit 1; }
	@mkdir -p $(CHECKS)/clock_tree_bad
	@sed -f tests/cases/clock_tree_bad/slow_branch.sed $(LG)/final.def > $(CHECKS)/clock_tree_bad/final.def
	@grep -q "clkbuf_2_0__f_core_clk HB4xp67" $(CHECKS)/clock_tree_bad/final.def \
	    || { echo "check-clock-tree-bad: the branch to slow down was not found"; exit 1; }
	@if $(call clock_tree,partition,$(CHECKS)/clock_tree_bad/final.def,$(CLOCK_LG_SDC),$(ASAP7_LEFS),$(LG_SIGNED)/parasitics,$(CHECKS)/clock_tree_bad); then \
	    echo "check-clock-tree passed the bad case"; exit 1; \
	else \
	    echo "check-clock-tree refused the bad case, as it must"; \
	fi

# The same DEFs and partition views at the grade's SDC, with the parasitics
# of the grade's whole runs. A missing SPEF fails the grade's check, where
# the check above would estimate the wires from placement.
CLOCK_SPEFS_1150 = $(foreach run,d2d_lane_group_1150 d2d_extender_1150,$(SIGNED)/$(run)/parasitics/SS.spef $(SIGNED)/$(run)/parasitics/FF.spef)

check-clock-tree-1150:
	@for file in $(CLOCK_SPEFS_1150); do \
	    test -s $$file || { echo "check-clock-tree-1150: FAIL (no whole run of the grade, no $$file)"; exit 1; }; \
	done
	$(MAKE) check-clock-tree CLOCK_LG_SDC=$(LG_SDC_1150) CLOCK_TOP_SDC=$(TOP_SDC_1150) \
	    LG_SIGNED=$(SIGNED)/d2d_lane_group_1150 TOP_SIGNED=$(SIGNED)/d2d_extender_1150 CHECKS=$(CHECKS)_1150

# ============================================================================
# Top floorplan
# ============================================================================

TOP_CHECK_DEF    = $(firstword $(wildcard $(TOP)/final.def $(TOP)/floorplan.def))
TOP_FLOORPLAN    = CHECK_LEFS="$(ASAP7_LEFS) $(LG_VIEWS)/d2d_lane_group.lef" $(OPEN_ROAD) scripts/top_floorplan.tcl

check-top-floorplan:
	@test -n "$(TOP_CHECK_DEF)" || { echo "check-top-floorplan: FAIL (no DEF of the top under $(TOP))"; exit 1; }
	@echo "top floorplan: $(TOP_CHECK_DEF)"
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(TOP_CHECK_DEF) $(TOP_FLOORPLAN) > $(CHECKS)/top_floorplan.log 2>&1; status=$$?; \
	grep -h "^PASS\|^FAIL\|^FIGURE" $(CHECKS)/top_floorplan.log; \
	if [ $$status = 0 ]; then \
	    echo "check-top-floorplan: PASS (strip, partition row, channels, pin edges and layers)"; \
	else \
	    echo "check-top-floorplan: FAIL (see $(CHECKS)/top_floorplan.log)"; exit 1; \
	fi

check-top-floorplan-bad:
	@mkdir -p $(CHECKS)
	@if CHECK_DEF=tests/cases/top_floorplan_bad/floorplan.def $(TOP_FLOORPLAN) > $(CHECKS)/top_floorplan_bad.log 2>&1; then \
	    echo "check-top-floorplan passed the bad case"; exit 1; \
	else \
	    grep -h "^FAIL" $(CHECKS)/top_floorplan_bad.log; \
	    echo "check-top-floorplan refused the bad case, as it must"; \
	fi

# ============================================================================
# Hand-off views
# ============================================================================

# Source and name in the hand-off folder, per level: $(1) the level's
# build folder, $(2) its views, $(3) its whole sign-off run, $(4) its
# Liberty views when they are not in $(2), and $(5) the grade's suffix of
# the SDC entry files (empty at 1,060 MHz).
LG_HANDOFF = \
    $(1)/6_final.odb:d2d_lane_group.odb \
    $(1)/final.def:d2d_lane_group.def \
    $(1)/d2d_lane_group.gds:d2d_lane_group.gds \
    $(2)/d2d_lane_group.lef:d2d_lane_group.lef \
    $(foreach view,slow typical fast,$(or $(4),$(2))/d2d_lane_group_$(view).lib:d2d_lane_group_$(view).lib) \
    $(1)/final.v:d2d_lane_group.v \
    $(foreach corner,SS TT FF,$(3)/parasitics/$(corner).spef:d2d_lane_group_$(corner).spef) \
    $(foreach mode,func shift,constraints/d2d_lane_group$(5).$(mode).sdc:d2d_lane_group.$(mode).sdc)

# $(1) the extender's GDS, $(2) its views, $(3) its whole sign-off run,
# $(4) and $(5) as above; the routed database, DEF and netlist are the
# same in both revisions.
TOP_HANDOFF = \
    $(TOP)/6_final.odb:d2d_extender.odb \
    $(TOP)/final.def:d2d_extender.def \
    $(1):d2d_extender.gds \
    $(2)/d2d_extender.lef:d2d_extender.lef \
    $(foreach view,slow typical fast,$(or $(4),$(2))/d2d_extender_$(view).lib:d2d_extender_$(view).lib) \
    $(TOP)/final.v:d2d_extender.v \
    $(foreach corner,SS TT FF,$(3)/parasitics/$(corner).spef:d2d_extender_$(corner).spef) \
    $(foreach mode,func shift,constraints/d2d_extender$(5).$(mode).sdc:d2d_extender.$(mode).sdc)

# The port budgets of the committed SDCs ask the sign-off helper for a
# reference register of the loaded layout, and the die's timer has neither
# the helper nor the layout. Each handed-off SDC is therefore written by
# the timer from a session that holds the level's handed-off DEF and its
# parasitics at SS, TT and FF, with every reference pin named. The kit's
# register file views stand beside the partition, and the partition's
# handed-off views beside the extender. The entry file is flattened first,
# with its driving cells kept.
RESOLVE_WORK       = $(CHECKS)/resolve_sdc
RESOLVE_TIMER_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(CHECKS)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner).lib))
resolve_lefs       = $(ASAP7_LEFS) $(if $(filter d2d_extender,$(1)),$(2)/d2d_lane_group/d2d_lane_group.lef)
resolve_libs       = $(if $(filter d2d_extender,$(1)), \
                         SS $(2)/d2d_lane_group/d2d_lane_group_slow.lib TT $(2)/d2d_lane_group/d2d_lane_group_typical.lib \
                         FF $(2)/d2d_lane_group/d2d_lane_group_fast.lib, \
                         $(foreach corner,SS TT FF,$(corner) $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib))

# Writes entry file $(2) of level $(1) as $(4) into hand-off folder $(3).
resolve_sdc = ( \
    work=$(RESOLVE_WORK)/$$(echo $(3)/$(1) | tr / _); mkdir -p $$work; \
    python3 scripts/flatten_sdc.py $(2) $$work/$(4) > /dev/null \
    && RESOLVE_SDC=$$work/$(4) RESOLVE_SOURCE=$(2) RESOLVE_OUT=$(3)/$(1)/$(4) RESOLVE_DEF=$(3)/$(1)/$(1).def \
       RESOLVE_SPEFS="$(foreach corner,SS TT FF,$(corner) $(3)/$(1)/$(1)_$(corner).spef)" \
       RESOLVE_LEFS="$(call resolve_lefs,$(1),$(3))" RESOLVE_MACRO_LIBS="$(strip $(call resolve_libs,$(1),$(3)))" \
       RESOLVE_LIB_DIR=$(CHECKS)/liberty $(OPEN_ROAD) scripts/resolve_sdc.tcl > $$work/$(4).log 2>&1 \
    || { tail -5 $$work/$(4).log; echo "handoff $(1): cannot resolve $(2), see $$work/$(4).log"; exit 1; } )

# Copies level $(1)'s list $(2) into $(3)/$(1), with the pin order from
# $(4), only when every file is there, so that no partial set is handed off.
# The SDCs of both modes are written last, side by side.
handoff_level = ( \
    missing=0; \
    for pair in $(2) $(4):pins; do \
        IFS=: read source name <<< "$$pair"; \
        test -s $$source || { echo "handoff $(1): missing $$source"; missing=$$((missing + 1)); }; \
    done; \
    echo "FIGURE handoff_missing_$(1) $$missing"; \
    if [ $$missing -ne 0 ]; then exit 1; fi; \
    rm -rf $(3)/$(1); mkdir -p $(3)/$(1); \
    for pair in $(filter-out %.sdc,$(2)); do \
        IFS=: read source name <<< "$$pair"; \
        cp $$source $(3)/$(1)/$$name; \
    done; \
    resolved=0; pids=""; \
    for pair in $(filter %.sdc,$(2)); do \
        IFS=: read source name <<< "$$pair"; \
        $(call resolve_sdc,$(1),$$source,$(3),$$name) & pids="$$pids $$!"; \
    done; \
    for pid in $$pids; do wait $$pid || resolved=1; done; \
    if [ $$resolved -ne 0 ]; then rm -rf $(3)/$(1); exit 1; fi; \
    grep -h "^resolve sdc: [a-z_]* from" $(RESOLVE_WORK)/$$(echo $(3)/$(1) | tr / _)/*.log | sort -u; \
    python3 scripts/pin_order.py $(4) $(3)/$(1)/$(1).pins.txt; \
    echo "FIGURE handoff_files_$(1) $$(ls $(3)/$(1) | wc -l)" )

handoff: $(RESOLVE_TIMER_LIBS)
	@status=0; \
	$(call handoff_level,d2d_lane_group,$(call LG_HANDOFF,$(LG),$(LG_VIEWS),$(LG_SIGNED)),$(HANDOFF)/base,$(LG_VIEWS)/d2d_lane_group.lef) || status=1; \
	$(call handoff_level,d2d_extender,$(call TOP_HANDOFF,$(TOP)/d2d_extender.gds,$(TOP)/views,$(TOP_SIGNED)),$(HANDOFF)/base,$(TOP)/final.def) || status=1; \
	$(call handoff_level,d2d_lane_group,$(call LG_HANDOFF,$(LGE),$(LGE_VIEWS),$(SIGNED)/d2d_lane_group_eco),$(HANDOFF)/eco,$(LGE_VIEWS)/d2d_lane_group.lef) || status=1; \
	$(call handoff_level,d2d_extender,$(call TOP_HANDOFF,$(TOPE)/d2d_extender.gds,$(TOPE_VIEWS),$(SIGNED)/d2d_extender_eco),$(HANDOFF)/eco,$(TOP)/final.def) || status=1; \
	if [ $$status = 0 ]; then \
	    echo "handoff: PASS (databases, GDS, LEF, Liberty, netlists, SPEF, SDC and pin order of both levels and both revisions in $(HANDOFF))"; \
	else \
	    echo "handoff: FAIL (views missing, see above)"; exit 1; \
	fi

# The grade's hand-off differs from the one above in its Liberty views,
# SPEF and SDC only, since the layouts are shared.
HANDOFF_1150 := $(HANDOFF)/1150

handoff-1150: $(RESOLVE_TIMER_LIBS)
	@status=0; \
	$(call handoff_level,d2d_lane_group,$(call LG_HANDOFF,$(LG),$(LG_VIEWS),$(SIGNED)/d2d_lane_group_1150,$(LG_VIEWS_1150),_1150),$(HANDOFF_1150)/base,$(LG_VIEWS)/d2d_lane_group.lef) || status=1; \
	$(call handoff_level,d2d_extender,$(call TOP_HANDOFF,$(TOP)/d2d_extender.gds,$(TOP)/views,$(SIGNED)/d2d_extender_1150,$(TOP_VIEWS_1150),_1150),$(HANDOFF_1150)/base,$(TOP)/final.def) || status=1; \
	$(call handoff_level,d2d_lane_group,$(call LG_HANDOFF,$(LGE),$(LGE_VIEWS),$(SIGNED)/d2d_lane_group_eco_1150,$(LGE_VIEWS_1150),_1150),$(HANDOFF_1150)/eco,$(LGE_VIEWS)/d2d_lane_group.lef) || status=1; \
	$(call handoff_level,d2d_extender,$(call TOP_HANDOFF,$(TOPE)/d2d_extender.gds,$(TOPE_VIEWS),$(SIGNED)/d2d_extender_eco_1150,$(TOPE_VIEWS_1150),_1150),$(HANDOFF_1150)/eco,$(TOP)/final.def) || status=1; \
	if [ $$status = 0 ]; then \
	    echo "handoff-1150: PASS (both levels and both revisions at 1,150 MHz in $(HANDOFF_1150))"; \
	else \
	    echo "handoff-1150: FAIL (files missing, see above)"; exit 1; \
	fi

handoff-bad:
	@if $(call handoff_level,d2d_lane_group,$(call LG_HANDOFF,tests/cases/handoff_bad,tests/cases/handoff_bad,tests/cases/handoff_bad),$(CHECKS)/handoff_bad,tests/cases/handoff_bad/d2d_lane_group.lef); then \
	    echo "handoff passed the bad case"; exit 1; \
	else \
	    echo "handoff refused the bad case, as it must"; \
	fi

# ============================================================================
# Hand-off SDCs in a plain timer
# ============================================================================

# Each handed-off SDC is read alone in the open timer, as the die's timer
# reads it: with only its level's netlist, the kit's slow Liberty and the
# SS parasitics, and the partition's slow view beside the extender. No line
# may read another file or ask the sign-off helper for a reference, and the
# read may give no warning or error. The four SDCs of a hand-off folder are
# read side by side, one thread each.
SDC_KIT_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                   $(lastword $(sort $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))))
SDC_KIT_MACRO = $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Reads every SDC of hand-off folders $(1) in work folder $(2); $(3) names
# the check in the verdict.
handoff_sdc = ( \
    rm -rf $(2); mkdir -p $(2); count=0; \
    for folder in $(1); do \
        pids=""; \
        for level in d2d_lane_group d2d_extender; do \
            macro=$(SDC_KIT_MACRO); \
            [ $$level = d2d_extender ] && macro=$$folder/d2d_lane_group/d2d_lane_group_slow.lib; \
            for mode in func shift; do \
                sdc=$$folder/$$level/$$level.$$mode.sdc; count=$$((count + 1)); \
                log=$(2)/$$(echo $$sdc | tr / _).log; \
                if [ ! -s $$sdc ]; then echo "handoff sdc: FAIL $$sdc is missing" > $$log; continue; fi; \
                SDC_FILE=$$sdc SDC_DESIGN=$$level SDC_NETLIST=$$folder/$$level/$$level.v \
                SDC_SPEF=$$folder/$$level/$${level}_SS.spef SDC_LIBS="$(SDC_KIT_LIBS) $$macro" \
                    $(OPEN_STA) scripts/handoff_sdc.tcl > $$log 2>&1 & pids="$$pids $$!"; \
            done; \
        done; \
        for pid in $$pids; do wait $$pid; done; \
    done; \
    grep -h "^handoff sdc:\|^  fault:" $(2)/*.log; \
    passed=$$(grep -l "^handoff sdc: PASS" $(2)/*.log | wc -l); \
    if [ $$passed -eq $$count ]; then \
        echo "$(3): PASS ($$count handed-off SDCs load alone in a plain timer)"; \
    else \
        echo "$(3): FAIL ($$((count - passed)) of $$count handed-off SDCs do not load alone, see $(2))"; exit 1; \
    fi )

.PHONY: check-handoff-sdc check-handoff-sdc-1150 check-handoff-sdc-bad

# Each grade's check writes its hand-off first.
check-handoff-sdc: handoff
	@$(call handoff_sdc,$(HANDOFF)/base $(HANDOFF)/eco,$(CHECKS)/handoff_sdc,check-handoff-sdc)

check-handoff-sdc-1150: handoff-1150
	@$(call handoff_sdc,$(HANDOFF_1150)/base $(HANDOFF_1150)/eco,$(CHECKS)/handoff_sdc_1150,check-handoff-sdc-1150)

# Each case must be refused on the partition's placed netlist: its SDC
# flattened as the hand-off wrote it before, which sources the sign-off
# helper and asks it for every reference, and a written SDC whose
# reference register is not in the netlist.
HANDOFF_SDC_BAD := $(CHECKS)/handoff_sdc_bad

check-handoff-sdc-bad: $(LG)/placed.v
	@rm -rf $(HANDOFF_SDC_BAD); mkdir -p $(HANDOFF_SDC_BAD)
	@python3 scripts/flatten_sdc.py constraints/d2d_lane_group.func.sdc $(HANDOFF_SDC_BAD)/helper.sdc > /dev/null
	@cp tests/cases/handoff_sdc_bad/missing_pin.sdc $(HANDOFF_SDC_BAD)/missing_pin.sdc
	@for case in helper missing_pin; do \
	    if SDC_FILE=$(HANDOFF_SDC_BAD)/$$case.sdc SDC_DESIGN=d2d_lane_group SDC_NETLIST=$(LG)/placed.v SDC_SPEF= \
	            SDC_LIBS="$(SDC_KIT_LIBS) $(SDC_KIT_MACRO)" $(OPEN_STA) scripts/handoff_sdc.tcl \
	            > $(HANDOFF_SDC_BAD)/$$case.log 2>&1; then \
	        grep -h "^handoff sdc" $(HANDOFF_SDC_BAD)/$$case.log; echo "check-handoff-sdc passed the bad case $$case"; exit 1; \
	    fi; \
	    reason=$$(grep -h "^  fault: " $(HANDOFF_SDC_BAD)/$$case.log | head -1); \
	    [ -n "$$reason" ] || { tail -5 $(HANDOFF_SDC_BAD)/$$case.log; echo "check-handoff-sdc refused $$case for another cause"; exit 1; }; \
	    echo "check-handoff-sdc refused $$case: $${reason#  fault: }"; \
	done
