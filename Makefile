# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of the extender
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk
include model/model.mk
include scripts/checks.mk
include scripts/handoff.mk
include eco/eco.mk
include flow/eco.mk
include flow/grade.mk

KIT_SEQ_MODEL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
DESIGN_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES   := tb/models/fakeregfile_64x64.sv tb/d2d_ref_model.sv tb/d2d_neighbour_die.sv tb/d2d_extender_tb.sv
BENCH_RUNS    := workload bringup skew drift errors phy_reset core_reset registers window disable meetings exchange
VERILATOR     := verilator --timing -j $(TOOL_THREADS) -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps

.PHONY: all ci lint unit bench bench-four-state signoff-ci early signoff-lock

all: gds-d2d_lane_group views-d2d_lane_group gds-d2d_extender views-d2d_extender picture-d2d_lane_group picture-d2d_extender

# ============================================================================
# Lint and unit tests
# ============================================================================

lint:
	$(VERILATOR) --lint-only -Wall tests/lint/waivers.vlt --top-module d2d_extender $(DESIGN_FILES) tb/models/fakeregfile_64x64.sv $(KIT_SEQ_MODEL)

UNIT_TESTS := rx_path:tb_rx_path:tests/cases/rx_path/rx_path.f \
              secded:tb_secded:tests/cases/rx_path/secded.f \
              lane_group_tx:tb_lane_group_tx:tests/cases/lane_group_tx/files.f \
              top_ctrl:tb_top_ctrl:tests/cases/top_ctrl/files.f \
              lock_ctrl:tb_lock_ctrl:tests/cases/lock_ctrl/files.f \
              rx_settings_copy:tb_rx_settings_copy:tests/cases/rx_settings_copy/files.f

unit:
	@set -e; for entry in $(UNIT_TESTS); do \
	    IFS=: read name top list <<< "$$entry"; \
	    mkdir -p $(FLOW_BUILD)/unit/$$name; \
	    $(VERILATOR) --binary -Wno-fatal --top-module $$top -f $$list $(KIT_SEQ_MODEL) \
	        --Mdir $(FLOW_BUILD)/unit/$$name -o sim > $(FLOW_BUILD)/unit/$$name/build.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/unit/$$name/build.log; exit 1; }; \
	    $(FLOW_BUILD)/unit/$$name/sim > $(FLOW_BUILD)/unit/$$name/sim.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/unit/$$name/sim.log; exit 1; }; \
	    grep -q "PASS\|passed, 0 failed" $(FLOW_BUILD)/unit/$$name/sim.log; \
	    echo "unit $$name: pass (two-state)"; \
	    $(SIMULATE) -f $$list $(KIT_SEQ_MODEL) --top $$top --seed 1 --threads $(TOOL_THREADS) \
	        > $(FLOW_BUILD)/unit/$$name/four_state.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/unit/$$name/four_state.log; exit 1; }; \
	    echo "unit $$name: pass (four-state)"; \
	done

# ============================================================================
# Testbench of the extender, outside sign-off
# ============================================================================

$(FLOW_BUILD)/bench/sim: $(DESIGN_FILES) $(BENCH_FILES)
	mkdir -p $(@D)
	$(VERILATOR) --binary -Wno-fatal --top-module d2d_extender_tb $(DESIGN_FILES) $(KIT_SEQ_MODEL) $(BENCH_FILES) \
	    --Mdir $(@D) -o sim > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

bench: $(FLOW_BUILD)/bench/sim
	@set -e; for run in $(BENCH_RUNS); do \
	    $< +test=$$run > $(FLOW_BUILD)/bench/$$run.log 2>&1 || true; \
	    grep -v "^- " $(FLOW_BUILD)/bench/$$run.log | tail -1 | grep -q "^BENCH PASS" \
	        || { echo "bench $$run: FAIL"; tail -5 $(FLOW_BUILD)/bench/$$run.log; exit 1; }; \
	    echo "bench $$run: pass"; \
	done

bench-four-state:
	@set -e; mkdir -p $(FLOW_BUILD)/bench4; for run in $(BENCH_RUNS); do \
	    $(SIMULATE) $(DESIGN_FILES) $(KIT_SEQ_MODEL) $(BENCH_FILES) --top d2d_extender_tb --seed 1 \
	        --threads $(TOOL_THREADS) +test=$$run > $(FLOW_BUILD)/bench4/$$run.log 2>&1 \
	        || { echo "bench $$run: FAIL (four-state)"; tail -5 $(FLOW_BUILD)/bench4/$$run.log; exit 1; }; \
	    grep -v "^- " $(FLOW_BUILD)/bench4/$$run.log | tail -1 | grep -q "^BENCH PASS" \
	        || { echo "bench $$run: FAIL (four-state)"; tail -5 $(FLOW_BUILD)/bench4/$$run.log; exit 1; }; \
	    echo "bench $$run: pass (four-state)"; \
	done

# ============================================================================
# Peer-training window at each release opening
# ============================================================================

# The probe reaches inside the extender, which the sign-off's bench may not,
# so it is bound into its own build of the bench.
WINDOW_PROBE       := tests/window_probe/window_probe.sv
WINDOW_PROBE_BUILD := $(FLOW_BUILD)/checks/window_probe

$(WINDOW_PROBE_BUILD)/sim: $(DESIGN_FILES) $(BENCH_FILES) $(WINDOW_PROBE)
	mkdir -p $(@D)
	$(VERILATOR) --binary -Wno-fatal --top-module d2d_extender_tb $(DESIGN_FILES) $(KIT_SEQ_MODEL) $(BENCH_FILES) \
	    $(WINDOW_PROBE) --Mdir $(@D) -o sim > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# window_probe LIMIT: every bench run, judged on the probe's summary lines
define window_probe
	@for run in $(BENCH_RUNS); do \
	    $(WINDOW_PROBE_BUILD)/sim +test=$$run +window_limit=$(1) > $(WINDOW_PROBE_BUILD)/$$run.$(1).log 2>&1 || true; \
	done
	@python3 scripts/window_probe.py $(BENCH_RUNS:%=$(WINDOW_PROBE_BUILD)/%.$(1).log)
endef

.PHONY: check-open-window check-open-window-bad check-open-window-limit

check-open-window: $(WINDOW_PROBE_BUILD)/sim
	$(call window_probe,9)

# The bad case claims a margin beyond the one measured, so the probe must miss.
check-open-window-bad: $(WINDOW_PROBE_BUILD)/sim
	@if $(MAKE) --no-print-directory check-open-window-limit WINDOW_LIMIT=40 > $(WINDOW_PROBE_BUILD)/bad.log 2>&1; then \
	    tail -3 $(WINDOW_PROBE_BUILD)/bad.log; echo "check-open-window passed the bad case"; exit 1; \
	else \
	    tail -1 $(WINDOW_PROBE_BUILD)/bad.log; echo "check-open-window refused the bad case, as it must"; \
	fi

check-open-window-limit: $(WINDOW_PROBE_BUILD)/sim
	$(call window_probe,$(WINDOW_LIMIT))

# ============================================================================
# Sign-off
# ============================================================================

signoff-lock:
	signoff lock

# Partial runs keep out of build/signoff/NAME, where the whole runs stay for
# the top's levels check and the project's own checks.
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

signoff-ci: signoff-ci-d2d_lane_group signoff-ci-d2d_extender

signoff-ci-%:
	signoff run signoff/$*.toml --only $(SIGNOFF_CI_CHECKS) --out $(FLOW_BUILD)/signoff-ci/$* \
	    > $(FLOW_BUILD)/signoff-ci-$*.log 2>&1 || { tail -40 $(FLOW_BUILD)/signoff-ci-$*.log; exit 1; }
	tail -3 $(FLOW_BUILD)/signoff-ci-$*.log

early: early-d2d_lane_group early-d2d_extender

# Both revisions of every level from a clean checkout to GDS, each whole
# sign-off run, then the project's own checks. The runs go side by side as
# their inputs allow: the extender's levels check reads its partition's
# whole run, so no more than two extender runs, of up to about 20 GB each,
# stand side by side. A run that fails does not stop the others; the
# target fails at the end unless every run gave SIGNOFF PASS and every own
# check passed. The last own check writes the hand-off and reads its SDCs
# back in a plain timer. SIGNOFF_ARGS passes options to every whole run,
# such as --record.
SIGNOFF_ARGS       ?=
SIGNOFF_RUNS       := signoff-run-d2d_lane_group signoff-run-d2d_extender \
                      signoff-run-d2d_lane_group_eco signoff-run-d2d_extender_eco
SIGNOFF_OWN_CHECKS := check-floorplan check-top-floorplan check-scan-shift check-scan-shift-top check-reset-x check-open-window check-vt-share \
                      check-flat-timing check-ir-total check-clock-tree check-eco check-flat-timing-eco check-ir-total-eco \
                      check-handoff-sdc

.PHONY: signoff $(SIGNOFF_RUNS) check-flat-timing-eco check-ir-total-eco

signoff:
	@status=0; \
	rm -f $(foreach run,$(SIGNOFF_RUNS),$(FLOW_BUILD)/$(subst signoff-run-,signoff-,$(run)).log); \
	$(MAKE) -k -j 4 $(SIGNOFF_RUNS) || status=1; \
	for run in $(subst signoff-run-,,$(SIGNOFF_RUNS)); do \
	    verdict=$$(tail -1 $(FLOW_BUILD)/signoff-$$run.log 2>/dev/null); \
	    echo "$$run: $${verdict:-no whole run}"; \
	    case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	for check in $(SIGNOFF_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

signoff-run-d2d_lane_group: gds-d2d_lane_group views-d2d_lane_group
	-signoff run signoff/d2d_lane_group.toml $(SIGNOFF_ARGS) > $(FLOW_BUILD)/signoff-d2d_lane_group.log 2>&1
	tail -1 $(FLOW_BUILD)/signoff-d2d_lane_group.log

signoff-run-d2d_extender: signoff-run-d2d_lane_group gds-d2d_extender views-d2d_extender
	-signoff run signoff/d2d_extender.toml $(SIGNOFF_ARGS) > $(FLOW_BUILD)/signoff-d2d_extender.log 2>&1
	tail -1 $(FLOW_BUILD)/signoff-d2d_extender.log

signoff-run-d2d_lane_group_eco: eco-layout synth-d2d_lane_group_eco
	-signoff run $(LGE_SIGNOFF) $(SIGNOFF_ARGS) > $(FLOW_BUILD)/signoff-d2d_lane_group_eco.log 2>&1
	tail -1 $(FLOW_BUILD)/signoff-d2d_lane_group_eco.log

signoff-run-d2d_extender_eco: signoff-run-d2d_lane_group_eco gds-d2d_extender views-d2d_extender
	-signoff run signoff/d2d_extender_eco.toml $(SIGNOFF_ARGS) > $(FLOW_BUILD)/signoff-d2d_extender_eco.log 2>&1
	tail -1 $(FLOW_BUILD)/signoff-d2d_extender_eco.log

# The ECO revision's flat timing and combined drop, on its own whole runs.
check-flat-timing-eco check-ir-total-eco: check-%-eco:
	$(MAKE) check-$* LG_SIGNED=$(SIGNED)/d2d_lane_group_eco TOP_SIGNED=$(SIGNED)/d2d_extender_eco \
	    CHECKS=$(FLOW_BUILD)/checks_eco

# The same layouts signed off at the faster grade, with its constraints and
# limits, the runs side by side as for make signoff. Only the own checks
# that read the period run again. The floorplans, scan shift, reset, SLVT
# share and the ECO's checks depend on the layout alone and run once, in
# make signoff. The grade's Liberty views for the hand-off are written in
# the same make as the runs, so that a layout they share is built once.
SIGNOFF_1150_RUNS       := signoff-run-d2d_lane_group_1150 signoff-run-d2d_extender_1150 \
                           signoff-run-d2d_lane_group_eco_1150 signoff-run-d2d_extender_eco_1150
SIGNOFF_1150_OWN_CHECKS := check-flat-timing-1150 check-flat-timing-eco-1150 check-ir-total-1150 check-ir-total-eco-1150 \
                           check-clock-tree-1150 check-handoff-sdc-1150

.PHONY: signoff-1150 $(SIGNOFF_1150_RUNS) check-flat-timing-1150 check-ir-total-1150 check-flat-timing-eco-1150 \
        check-ir-total-eco-1150 check-grade-missing-bad

signoff-1150:
	@status=0; \
	rm -f $(foreach run,$(SIGNOFF_1150_RUNS),$(FLOW_BUILD)/$(subst signoff-run-,signoff-,$(run)).log); \
	$(MAKE) -k -j 4 $(SIGNOFF_1150_RUNS) views-1150 || status=1; \
	for run in $(subst signoff-run-,,$(SIGNOFF_1150_RUNS)); do \
	    verdict=$$(tail -1 $(FLOW_BUILD)/signoff-$$run.log 2>/dev/null); \
	    echo "$$run: $${verdict:-no whole run}"; \
	    case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	for check in $(SIGNOFF_1150_OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# The extender's levels check reads its partition's whole run of the
# same grade.
signoff-run-d2d_lane_group_1150:     gds-d2d_lane_group views-d2d_lane_group
signoff-run-d2d_extender_1150:       signoff-run-d2d_lane_group_1150 gds-d2d_extender views-d2d_extender
signoff-run-d2d_lane_group_eco_1150: eco-layout synth-d2d_lane_group_eco
signoff-run-d2d_extender_eco_1150:   signoff-run-d2d_lane_group_eco_1150 gds-d2d_extender views-d2d_extender

$(SIGNOFF_1150_RUNS): signoff-run-%:
	-signoff run signoff/$*.toml $(SIGNOFF_ARGS) > $(FLOW_BUILD)/signoff-$*.log 2>&1
	tail -1 $(FLOW_BUILD)/signoff-$*.log

# Flat timing and combined drop of both revisions at the grade's
# constraints, on the grade's whole runs.
SDC_1150 := FLAT_LG_STEM=constraints/d2d_lane_group_1150 FLAT_TOP_STEM=constraints/d2d_extender_1150 \
            FLAT_CROSSINGS_SDC=constraints/flat_crossings_1150.sdc

check-flat-timing-1150 check-ir-total-1150: check-%-1150:
	$(MAKE) check-$* $(SDC_1150) LG_SIGNED=$(SIGNED)/d2d_lane_group_1150 TOP_SIGNED=$(SIGNED)/d2d_extender_1150 \
	    CHECKS=$(CHECKS)_1150

check-flat-timing-eco-1150 check-ir-total-eco-1150: check-%-eco-1150:
	$(MAKE) check-$* $(SDC_1150) LG_SIGNED=$(SIGNED)/d2d_lane_group_eco_1150 TOP_SIGNED=$(SIGNED)/d2d_extender_eco_1150 \
	    CHECKS=$(CHECKS)_eco_1150

# The bad case points every own check of the grade at an empty folder of
# whole runs. Each must fail, and name a file of that folder as missing.
GRADE_MISSING := $(CHECKS)/grade_missing

check-grade-missing-bad:
	@rm -rf $(GRADE_MISSING); mkdir -p $(GRADE_MISSING)/signoff
	@for check in $(SIGNOFF_1150_OWN_CHECKS); do \
	    if $(MAKE) --no-print-directory $$check SIGNED=$(GRADE_MISSING)/signoff HANDOFF=$(GRADE_MISSING)/handoff \
	            CHECKS=$(GRADE_MISSING)/checks > $(GRADE_MISSING)/$$check.log 2>&1; then \
	        cat $(GRADE_MISSING)/$$check.log; echo "$$check passed without its whole runs"; exit 1; \
	    fi; \
	    reason=$$(grep -h "^check-[a-z0-9-]*: FAIL\|^handoff [a-z0-9_]*: missing" $(GRADE_MISSING)/$$check.log \
	        | grep "$(GRADE_MISSING)/signoff/" | head -1); \
	    [ -n "$$reason" ] || { tail -5 $(GRADE_MISSING)/$$check.log; echo "$$check failed for another cause"; exit 1; }; \
	    echo "$$check refused the missing runs: $$reason"; \
	done

# ============================================================================
# Continuous integration
# ============================================================================

OWN_CHECKS := check-scan-shift-placed check-scan-shift-bad check-reset-x check-reset-x-bad check-open-window check-open-window-bad check-vt-share-placed check-vt-share-bad check-vt-share-missing-bad \
              check-designs check-designs-bad check-grade-missing-bad check-handoff-sdc-bad

ci: lint unit flow-ci $(OWN_CHECKS)
	$(MAKE) -j 2 signoff-ci
	@echo "ci: all steps passed"
