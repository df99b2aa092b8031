# ----------------------------------------------------------------------------
# eco.mk : patched sources, bench and lint of the ECO revision
# ----------------------------------------------------------------------------

# Needs FLOW_BUILD from flow/flow.mk. The file lists of the Makefile are
# used in recipes only, so this file may be included before they are set.

ECO_PATCH        := eco/double_bit_drop.patch
ECO_BUILD        := $(FLOW_BUILD)/eco
ECO_SRC          := $(ECO_BUILD)/src
ECO_INPUTS       := $(shell find rtl tb designs -type f) design.json
ECO_DESIGN_FILES  = $(addprefix $(ECO_SRC)/,$(DESIGN_FILES))
ECO_BENCH_FILES   = $(addprefix $(ECO_SRC)/,$(BENCH_FILES))
ECO_BENCH_RUNS    = $(BENCH_RUNS)

.PHONY: eco-src eco-lint eco-bench eco-bench-four-state

# ============================================================================
# Patched copy of the sources
# ============================================================================

eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_INPUTS) $(ECO_PATCH)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb designs design.json $(ECO_SRC)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) -i $(abspath $(ECO_PATCH)) > $(ECO_BUILD)/patch.log 2>&1 \
	    || { cat $(ECO_BUILD)/patch.log; rm -rf $(ECO_SRC); exit 1; }
	touch $@

# ============================================================================
# Lint and testbench on the patched RTL
# ============================================================================

eco-lint: $(ECO_SRC)/applied
	$(VERILATOR) --lint-only -Wall tests/lint/waivers.vlt --top-module d2d_extender $(ECO_DESIGN_FILES) \
	    $(ECO_SRC)/tb/models/fakeregfile_64x64.sv $(KIT_SEQ_MODEL)

$(ECO_BUILD)/bench/sim: $(ECO_SRC)/applied
	mkdir -p $(@D)
	$(VERILATOR) --binary -Wno-fatal --top-module d2d_extender_tb $(ECO_DESIGN_FILES) $(KIT_SEQ_MODEL) $(ECO_BENCH_FILES) \
	    --Mdir $(@D) -o sim > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

eco-bench: $(ECO_BUILD)/bench/sim
	@set -e; for run in $(ECO_BENCH_RUNS); do \
	    $< +test=$$run > $(ECO_BUILD)/bench/$$run.log 2>&1 || true; \
	    grep -v "^- " $(ECO_BUILD)/bench/$$run.log | tail -1 | grep -q "^BENCH PASS" \
	        || { echo "eco bench $$run: FAIL"; tail -5 $(ECO_BUILD)/bench/$$run.log; exit 1; }; \
	    echo "eco bench $$run: pass"; \
	done

# The simulator exits 1 only on $$error, so the verdict line is read as well.
eco-bench-four-state: $(ECO_SRC)/applied
	@set -e; mkdir -p $(ECO_BUILD)/bench4; for run in $(ECO_BENCH_RUNS); do \
	    status=0; \
	    $(SIMULATE) $(ECO_DESIGN_FILES) $(KIT_SEQ_MODEL) $(ECO_BENCH_FILES) --top d2d_extender_tb --seed 1 \
	        --threads $(TOOL_THREADS) +test=$$run > $(ECO_BUILD)/bench4/$$run.log 2>&1 || status=1; \
	    grep -v "^- " $(ECO_BUILD)/bench4/$$run.log | grep "BENCH" | tail -1 | grep -q "^BENCH PASS" || status=1; \
	    if [ $$status != 0 ]; then \
	        echo "eco bench $$run: FAIL (four-state)"; tail -5 $(ECO_BUILD)/bench4/$$run.log; exit 1; \
	    fi; \
	    echo "eco bench $$run: pass (four-state)"; \
	done
