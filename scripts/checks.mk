# ----------------------------------------------------------------------------
# checks.mk : scan shift, reset and threshold-voltage checks
# ----------------------------------------------------------------------------

# Needs the variables of flow/flow.mk (LG, TOP, SIMULATE, TOOL_THREADS),
# so it is included after it.

CHECKS          := $(FLOW_BUILD)/checks
KIT_CELLS       := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_RVT_MODELS  := $(wildcard $(KIT_CELLS)/asap7sc7p5t_*_RVT_*.v)
CHECK_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: check-scan-shift check-scan-shift-placed check-scan-shift-bad check-scan-shift-top check-scan-shift-top-bad \
        check-reset-x check-reset-x-bad check-vt-share check-vt-share-placed check-vt-share-bad \
        check-vt-share-missing-bad

# The sign-off checks read the routed netlists without making them
# prerequisites, so a missing netlist fails the check instead of starting a
# layout run. LGE is set later, in flow/eco.mk, hence the deferred =.
ROUTED_PARTITIONS  = $(LG)/final.v $(LGE)/final.v

# ============================================================================
# Scan shift through the partition
# ============================================================================

SCAN_CHAINS     := 0:core_clk,1:core_clk,2:phy_rx_clk,3:phy_rx_clk
SCAN_MODELS      = $(KIT_CELLS)/empty.v $(KIT_RVT_MODELS) $(CHECKS)/cells_vt.v tb/models/fakeregfile_64x64.sv
SCAN_TB         := tests/scan/scan_shifter.sv tests/scan/scan_shift_tb.sv

# The kit has models of its RVT cells only, fill and tap cells included.
# Layout swaps some cells to LVT and SLVT, so these get the RVT model of the
# same function under their own name, in a file outside the repository.
$(CHECKS)/cells_vt.v: $(KIT_CELLS)/empty.v $(KIT_RVT_MODELS)
	@mkdir -p $(@D)
	@test -n "$(KIT_RVT_MODELS)" || { echo "no cell models under $(KIT_CELLS)"; exit 1; }
	@for vt in L SL; do \
	    sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t)_R\b/\1_$$vt/" $(KIT_CELLS)/empty.v $(KIT_RVT_MODELS); \
	done > $@

# Traces the chains of netlist $(1), then shifts them in work folder $(2);
# $(3) names the check in the verdict. Both steps run even when the trace
# finds a fault, and either fails it.
scan_shift = ( \
    mkdir -p $(2); \
    rm -f $(2)/chains.args $(2)/sim.log; \
    printf '%s\n' $(SCAN_MODELS) $(1) $(SCAN_TB) > $(2)/files.f; \
    traced=0; \
    python3 scripts/scan_chains.py $(1) --chains $(SCAN_CHAINS) --plusargs $(2)/chains.args || traced=1; \
    shifted=0; \
    $(SIMULATE) -f $(2)/files.f --top scan_shift_tb --seed 1 --threads $(TOOL_THREADS) \
        $$(cat $(2)/chains.args) > $(2)/sim.log 2>&1 || shifted=1; \
    grep -h "^chain\|^FAIL\|^FIGURE" $(2)/sim.log | head -16; \
    grep -q "^PASS scan_shift_tb" $(2)/sim.log || shifted=1; \
    if [ $$traced$$shifted = 00 ]; then \
        echo "$(or $(3),check-scan-shift): PASS (every chain of $(1) shifts its traced length)"; \
    else \
        echo "$(or $(3),check-scan-shift): FAIL ($(1): trace $$([ $$traced = 0 ] && echo clean || echo faulty), shift $$([ $$shifted = 0 ] && echo clean || echo faulty))"; \
        exit 1; \
    fi )

# routed base and ECO partitions
check-scan-shift: $(CHECKS)/cells_vt.v $(SCAN_TB) scripts/scan_chains.py
	@status=0; \
	for netlist in $(ROUTED_PARTITIONS); do \
	    if [ ! -f $$netlist ]; then \
	        echo "check-scan-shift: FAIL ($$netlist is missing)"; status=1; continue; \
	    fi; \
	    $(call scan_shift,$$netlist,$(CHECKS)/scan_shift/$$(basename $$(dirname $$netlist))) || status=1; \
	done; \
	exit $$status

# Continuous integration builds the partition through placement only, so it
# shifts the placed netlist. Cells added after placement are not in it.
check-scan-shift-placed: $(LG)/placed.v $(CHECKS)/cells_vt.v $(SCAN_TB) scripts/scan_chains.py
	@$(call scan_shift,$(LG)/placed.v,$(CHECKS)/scan_shift_placed,check-scan-shift-placed)

# The bad case is the placed netlist with one chain cut at a port register.
# SCAN_BAD_SOURCE=$(LG)/final.v cuts the routed netlist instead.
SCAN_BAD_SOURCE := $(LG)/placed.v

check-scan-shift-bad: $(SCAN_BAD_SOURCE) $(CHECKS)/cells_vt.v
	@mkdir -p $(CHECKS)/scan_shift_bad
	@sed -f tests/cases/scan_shift_bad/cut_chain.sed $(SCAN_BAD_SOURCE) > $(CHECKS)/scan_shift_bad/$(notdir $(SCAN_BAD_SOURCE))
	@grep -q "\.SI(1'b0)" $(CHECKS)/scan_shift_bad/$(notdir $(SCAN_BAD_SOURCE)) \
	    || { echo "check-scan-shift-bad: the cut found no flop to cut"; exit 1; }
	@if $(call scan_shift,$(CHECKS)/scan_shift_bad/$(notdir $(SCAN_BAD_SOURCE)),$(CHECKS)/scan_shift_bad); then \
	    echo "check-scan-shift passed the bad case"; exit 1; \
	else \
	    echo "check-scan-shift refused the bad case, as it must"; \
	fi

# ============================================================================
# Scan shift through the routed top and its partitions
# ============================================================================

# chain, partition instance crossed and clock
SCAN_TOP_CHAINS := 0:u_lane_group_0:core_clk  1:u_lane_group_0:core_clk  2:u_lane_group_0:phy_rx_clk_0  3:u_lane_group_0:phy_rx_clk_0 \
                   4:u_lane_group_1:core_clk  5:u_lane_group_1:core_clk  6:u_lane_group_1:phy_rx_clk_1  7:u_lane_group_1:phy_rx_clk_1 \
                   8:u_lane_group_2:core_clk  9:u_lane_group_2:core_clk  10:u_lane_group_2:phy_rx_clk_2 11:u_lane_group_2:phy_rx_clk_2 \
                   12:u_lane_group_3:core_clk 13:u_lane_group_3:core_clk 14:u_lane_group_3:phy_rx_clk_3 15:u_lane_group_3:phy_rx_clk_3 \
                   16:u_lane_group_4:core_clk 17:u_lane_group_4:core_clk 18:u_lane_group_4:phy_rx_clk_4 19:u_lane_group_4:phy_rx_clk_4 \
                   20:u_lane_group_5:core_clk 21:u_lane_group_5:core_clk 22:u_lane_group_5:phy_rx_clk_5 23:u_lane_group_5:phy_rx_clk_5 \
                   24:u_lane_group_6:core_clk 25:u_lane_group_6:core_clk 26:u_lane_group_6:phy_rx_clk_6 27:u_lane_group_6:phy_rx_clk_6 \
                   28:u_lane_group_7:core_clk 29:u_lane_group_7:core_clk 30:u_lane_group_7:phy_rx_clk_7 31:u_lane_group_7:phy_rx_clk_7 \
                   32:-:core_clk              33:-:core_clk
SCAN_TOP_TB     := tests/scan/scan_shifter.sv tests/scan/scan_shift_top_tb.sv

# Traces the chains of top netlist $(1) through partition netlist $(2), then
# shifts them in work folder $(3). Either step fails it.
scan_shift_top = ( \
    mkdir -p $(3); \
    printf '%s\n' $(SCAN_MODELS) $(1) $(2) $(SCAN_TOP_TB) > $(3)/files.f; \
    traced=0; \
    python3 scripts/scan_chains_top.py $(1) $(2) --partition-chains $(SCAN_CHAINS) \
        --chains $(SCAN_TOP_CHAINS) --plusargs $(3)/chains.args || traced=1; \
    shifted=0; \
    $(SIMULATE) -f $(3)/files.f --top scan_shift_top_tb --seed 1 --threads $(TOOL_THREADS) \
        --build-threads $(TOOL_THREADS) $$(cat $(3)/chains.args) > $(3)/sim.log 2>&1 || shifted=1; \
    grep -h "^FAIL\|^FIGURE" $(3)/sim.log | head -12; \
    grep -q "^PASS scan_shift_top_tb" $(3)/sim.log || shifted=1; \
    if [ $$traced$$shifted = 00 ]; then \
        echo "check-scan-shift-top: PASS (every chain of $(1) shifts its traced length)"; \
    else \
        echo "check-scan-shift-top: FAIL ($(1): trace $$([ $$traced = 0 ] && echo clean || echo faulty), shift $$([ $$shifted = 0 ] && echo clean || echo faulty))"; \
        exit 1; \
    fi )

check-scan-shift-top: $(TOP)/final.v $(LG)/final.v $(CHECKS)/cells_vt.v $(SCAN_TOP_TB) \
                      scripts/scan_chains.py scripts/scan_chains_top.py
	@$(call scan_shift_top,$(TOP)/final.v,$(LG)/final.v,$(CHECKS)/scan_shift_top)

# The bad case is the routed top with two core_clk scan inputs of
# u_lane_group_3 swapped.
check-scan-shift-top-bad: $(TOP)/final.v $(LG)/final.v $(CHECKS)/cells_vt.v
	@mkdir -p $(CHECKS)/scan_shift_top_bad
	@awk -f tests/cases/scan_shift_top_bad/swap_scan_in.awk $(TOP)/final.v > $(CHECKS)/scan_shift_top_bad/final.v
	@! cmp -s $(TOP)/final.v $(CHECKS)/scan_shift_top_bad/final.v \
	    || { echo "check-scan-shift-top-bad: the swap found no scan pins to swap"; exit 1; }
	@if $(call scan_shift_top,$(CHECKS)/scan_shift_top_bad/final.v,$(LG)/final.v,$(CHECKS)/scan_shift_top_bad); then \
	    echo "check-scan-shift-top passed the bad case"; exit 1; \
	else \
	    echo "check-scan-shift-top refused the bad case, as it must"; \
	fi

# ============================================================================
# Unknown outputs after reset, top RTL
# ============================================================================

RESET_X_MODELS   = $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/models/fakeregfile_64x64.sv

# Simulates RTL files $(1) in work folder $(2).
reset_x = ( \
    mkdir -p $(2); \
    printf '%s\n' $(1) $(RESET_X_MODELS) tests/reset_x/reset_x_tb.sv > $(2)/files.f; \
    status=0; \
    $(SIMULATE) -f $(2)/files.f --top reset_x_tb --seed 1 --threads $(TOOL_THREADS) \
        > $(2)/sim.log 2>&1 || status=1; \
    grep -h "^core\|^receive\|^FAIL\|^FIGURE" $(2)/sim.log | head -16; \
    grep -q "^PASS reset_x_tb" $(2)/sim.log || status=1; \
    if [ $$status = 0 ]; then \
        echo "check-reset-x: PASS (no control output unknown after either reset)"; \
    else \
        echo "check-reset-x: FAIL (unknown control outputs, see $(2)/sim.log)"; \
        exit 1; \
    fi )

check-reset-x: $(CHECK_RTL) tests/reset_x/reset_x_tb.sv
	@$(call reset_x,$(CHECK_RTL),$(CHECKS)/reset_x)

# The bad case is the RTL with the decoder's queue count left without reset.
check-reset-x-bad:
	@mkdir -p $(CHECKS)/reset_x_bad
	@cp rtl/top/d2d_cfg_decoder.sv $(CHECKS)/reset_x_bad/
	@patch --quiet -d $(CHECKS)/reset_x_bad -p1 < tests/cases/reset_x_bad/d2d_cfg_decoder.patch
	@if $(call reset_x,$(patsubst rtl/top/d2d_cfg_decoder.sv,$(CHECKS)/reset_x_bad/d2d_cfg_decoder.sv,$(CHECK_RTL)),$(CHECKS)/reset_x_bad); then \
	    echo "check-reset-x passed the bad case"; exit 1; \
	else \
	    echo "check-reset-x refused the bad case, as it must"; \
	fi

# ============================================================================
# SLVT share of the routed netlists
# ============================================================================

# The top's routed netlist is the same in both revisions.
VT_NETLISTS      = $(ROUTED_PARTITIONS) $(TOP)/final.v
VT_LIMIT_PCT    := 35

check-vt-share: scripts/vt_share.py
	@python3 scripts/vt_share.py --limit $(VT_LIMIT_PCT) $(VT_NETLISTS)

# Continuous integration builds the partition through placement only. The
# clock trim and hold repair add cells after it, low-Vt clock cells among
# them, so this share is a lower bound.
check-vt-share-placed: $(LG)/placed.v scripts/vt_share.py
	@python3 scripts/vt_share.py --limit $(VT_LIMIT_PCT) --name check-vt-share-placed $(LG)/placed.v

# netlist over the limit
check-vt-share-bad:
	@mkdir -p $(CHECKS)/vt_share_bad
	@if python3 scripts/vt_share.py --limit $(VT_LIMIT_PCT) tests/cases/vt_share_bad/netlist.v \
	        > $(CHECKS)/vt_share_bad/check.log 2>&1; then \
	    cat $(CHECKS)/vt_share_bad/check.log; echo "check-vt-share passed the bad case"; exit 1; \
	fi
	@grep "^check-vt-share: FAIL (SLVT share over" $(CHECKS)/vt_share_bad/check.log \
	    || { cat $(CHECKS)/vt_share_bad/check.log; echo "check-vt-share refused the bad case for another cause"; exit 1; }
	@echo "check-vt-share refused the bad case, as it must"

# The bad case is a build folder with both partitions routed but the top
# only placed and synthesized, neither of which may stand in for it. Only
# files under VT_MISSING are written.
VT_MISSING      := $(CHECKS)/vt_share_missing
VT_MISSING_FILES = $(filter $(VT_MISSING)/%,$(patsubst $(FLOW_BUILD)/%,$(VT_MISSING)/%,$(1)))

check-vt-share-missing-bad:
	@rm -rf $(VT_MISSING)
	@for netlist in $(call VT_MISSING_FILES,$(ROUTED_PARTITIONS) $(TOP)/placed.v $(TOP)/synth.v); do \
	    mkdir -p $$(dirname $$netlist); cp tests/cases/vt_share_missing/netlist.v $$netlist; \
	done
	@if python3 scripts/vt_share.py --limit $(VT_LIMIT_PCT) $(call VT_MISSING_FILES,$(VT_NETLISTS)) \
	        > $(VT_MISSING)/check.log 2>&1; then \
	    cat $(VT_MISSING)/check.log; echo "check-vt-share passed the bad case"; exit 1; \
	fi
	@grep "^vt_share: $(call VT_MISSING_FILES,$(TOP)/final.v) is missing" $(VT_MISSING)/check.log \
	    || { cat $(VT_MISSING)/check.log; echo "check-vt-share refused the bad case for another cause"; exit 1; }
	@echo "check-vt-share refused the bad case, as it must"
