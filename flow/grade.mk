# ----------------------------------------------------------------------------
# grade.mk : timing views and design files of the 1,150 MHz grade
# ----------------------------------------------------------------------------

# Needs the variables of flow/flow.mk, scripts/checks.mk and flow/eco.mk
# (LG, LGE, TOP, TOPE, LG_SETUP, LG_CORNERS, TOP_TIMING, TOP_LAYOUT,
# CHECKS), so it is included after them.

LG_SDC_1150       := constraints/d2d_lane_group_1150.func.sdc
TOP_SDC_1150      := constraints/d2d_extender_1150.func.sdc
LG_VIEWS_1150     := $(LG)/views_1150
LGE_VIEWS_1150    := $(LGE)/views_1150
TOP_VIEWS_1150    := $(TOP)/views_1150
TOPE_VIEWS_1150   := $(TOPE)/views_1150
VIEW_CORNERS      := slow typical fast

.PHONY: views-1150 views-d2d_lane_group_1150 views-d2d_lane_group_eco_1150 views-d2d_extender_1150 \
        views-d2d_extender_eco_1150 designs check-designs check-designs-bad

views-d2d_lane_group_1150:     $(foreach corner,$(VIEW_CORNERS),$(LG_VIEWS_1150)/d2d_lane_group_$(corner).lib)
views-d2d_lane_group_eco_1150: $(foreach corner,$(VIEW_CORNERS),$(LGE_VIEWS_1150)/d2d_lane_group_$(corner).lib)
views-d2d_extender_1150:       $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS_1150)/d2d_extender_$(corner).lib)
views-d2d_extender_eco_1150:   $(foreach corner,$(VIEW_CORNERS),$(TOPE_VIEWS_1150)/d2d_extender_$(corner).lib)
views-1150:                    views-d2d_lane_group_1150 views-d2d_lane_group_eco_1150 views-d2d_extender_1150 \
                               views-d2d_extender_eco_1150

# ============================================================================
# Liberty views at 869 ps
# ============================================================================

# Both grades share one layout per level and revision, so only the Liberty
# views are written again, from the routed databases, with the grade's
# functional SDC. The abstracts stay those of the 1,060 MHz views.
$(LG_VIEWS_1150)/views.sdc: $(LG_SDC_1150) constraints/modes/d2d_lane_group.func.sdc scripts/flatten_sdc.py
	mkdir -p $(@D)
	python3 scripts/flatten_sdc.py $< $@ --no-driving-cell

$(TOP_VIEWS_1150)/views.sdc: $(TOP_SDC_1150) constraints/modes/d2d_extender.func.sdc scripts/flatten_sdc.py
	mkdir -p $(@D)
	python3 scripts/flatten_sdc.py $< $@ --no-driving-cell

# Each corner's view is written in a session of its own.
$(LG_VIEWS_1150)/d2d_lane_group_%.lib: $(LG)/6_final.odb $(LG_VIEWS_1150)/views.sdc $(LG_SETUP) $(LG_CORNERS) \
                                       flow/d2d_lane_group/views.tcl
	VIEW_CORNER=$* VIEW_DIR=$(LG_VIEWS_1150) VIEW_SDC=$(LG_VIEWS_1150)/views.sdc \
	    $(LAYOUT) flow/d2d_lane_group/views.tcl > $(LG_VIEWS_1150)/$*.log 2>&1 \
	    || { tail -20 $(LG_VIEWS_1150)/$*.log; exit 1; }
	grep -h "^worst slack" $(LG_VIEWS_1150)/$*.log

$(LGE_VIEWS_1150)/d2d_lane_group_%.lib: $(LGE)/6_final.odb $(LG_VIEWS_1150)/views.sdc $(LG_SETUP) $(LG_CORNERS) \
                                        flow/d2d_lane_group/eco_views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(LGE_VIEWS_1150) VIEW_SDC=$(LG_VIEWS_1150)/views.sdc \
	    $(LAYOUT) flow/d2d_lane_group/eco_views.tcl > $(LGE_VIEWS_1150)/$*.log 2>&1 \
	    || { tail -20 $(LGE_VIEWS_1150)/$*.log; exit 1; }
	grep -h "^worst slack" $(LGE_VIEWS_1150)/$*.log

# The extender's views of both revisions are written on the grade's views
# of the matching partition.
$(TOP_VIEWS_1150)/d2d_extender_%.lib: $(TOP)/6_final.odb $(TOP_VIEWS_1150)/views.sdc $(TOP_TIMING) \
                                      $(LG_VIEWS_1150)/d2d_lane_group_%.lib flow/d2d_extender/views.tcl
	VIEW_CORNER=$* VIEW_DIR=$(TOP_VIEWS_1150) VIEW_SDC=$(TOP_VIEWS_1150)/views.sdc \
	    PARTITION_LIB_VIEW=$(LG_VIEWS_1150)/d2d_lane_group_$*.lib \
	    $(TOP_LAYOUT) flow/d2d_extender/views.tcl > $(TOP_VIEWS_1150)/$*.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS_1150)/$*.log; exit 1; }
	grep -h "^worst slack" $(TOP_VIEWS_1150)/$*.log

$(TOPE_VIEWS_1150)/d2d_extender_%.lib: $(TOP)/6_final.odb $(TOP_VIEWS_1150)/views.sdc $(TOP_TIMING) \
                                       $(LGE_VIEWS_1150)/d2d_lane_group_%.lib flow/d2d_extender/views.tcl
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DIR=$(TOPE_VIEWS_1150) VIEW_SDC=$(TOP_VIEWS_1150)/views.sdc \
	    PARTITION_LIB_VIEW=$(LGE_VIEWS_1150)/d2d_lane_group_$*.lib \
	    $(TOP_LAYOUT) flow/d2d_extender/views.tcl > $(TOPE_VIEWS_1150)/$*.log 2>&1 \
	    || { tail -20 $(TOPE_VIEWS_1150)/$*.log; exit 1; }
	grep -h "^worst slack" $(TOPE_VIEWS_1150)/$*.log

# ============================================================================
# Design files of the grade
# ============================================================================

designs:
	python3 scripts/grade_designs.py

check-designs:
	@python3 scripts/grade_designs.py --check

# The bad case is a copy of the design files with the grade's period of
# one clock edited, which the check must find out of date.
DESIGNS_BAD := $(CHECKS)/designs_bad

check-designs-bad:
	@rm -rf $(DESIGNS_BAD); mkdir -p $(DESIGNS_BAD)
	@cp -r design.json designs $(DESIGNS_BAD)/
	@sed -i -f tests/cases/designs_bad/period.sed $(DESIGNS_BAD)/designs/d2d_lane_group_1150.json
	@! cmp -s designs/d2d_lane_group_1150.json $(DESIGNS_BAD)/designs/d2d_lane_group_1150.json \
	    || { echo "check-designs-bad: the edit found no period to change"; exit 1; }
	@if (cd $(DESIGNS_BAD) && python3 $(CURDIR)/scripts/grade_designs.py --check) > $(DESIGNS_BAD)/check.log 2>&1; then \
	    cat $(DESIGNS_BAD)/check.log; echo "check-designs passed the bad case"; exit 1; \
	fi
	@grep "out of date: designs/d2d_lane_group_1150.json$$" $(DESIGNS_BAD)/check.log \
	    || { cat $(DESIGNS_BAD)/check.log; echo "check-designs refused the bad case for another cause"; exit 1; }
	@echo "check-designs refused the bad case, as it must"
