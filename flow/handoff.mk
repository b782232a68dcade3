# ----------------------------------------------------------------------------
# handoff.mk : views of both levels gathered for integration
# ----------------------------------------------------------------------------

HANDOFF       := $(BUILD)/handoff
HANDOFF_CHECK := $(BUILD)/checks/handoff
INTEGRATOR    := openroad -no_init -exit

# ------------------------------------------------------------------ one level
# The extraction rules of the layout hold one model, so the one SPEF that
# the flow writes for a level serves its SS, TT and FF views alike. The
# MANIFEST is written last and marks a complete folder.
# $(1) design, $(2) layout folder, $(3) its LEF and timing views, $(4) what the layout is
define handoff_views
$(HANDOFF)/$(1)/MANIFEST: $(2)/final/$(1).gds $(3) $(2)/final/$(1).v \
                          $(2)/final/$(1).spef constraints/$(1).func.sdc constraints/$(1).shift.sdc
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@for view in $$^; do \
	  test -s $$$$view || { echo "handoff: $$$$view is missing or empty" >&2; exit 1; }; \
	  cp $$$$view $$(@D)/; \
	done
	@commit=$$$$(git describe --always --dirty); \
	  { echo "# $(1) views of commit $$$$commit"; \
	    echo "# layout: $(4), $(2)/db/final.odb"; \
	    echo "# $(1).spef holds the one extraction model, for the SS, TT and FF views"; \
	    printf "%-24s %12s  %s\n" file bytes sha256; \
	    cd $$(@D) && for view in $$(notdir $$^); do \
	      printf "%-24s %12d  %s\n" $$$$view $$$$(stat -c %s $$$$view) $$$$(sha256sum $$$$view | cut -d ' ' -f 1); \
	    done; } > $$@.partial
	@mv $$@.partial $$@
endef

# The top's views come from the layout with the register replay ECO.
$(eval $(call handoff_views,amf_slice,$(BUILD)/amf_slice,$(SLICE_VIEWS),the slice's final layout))
$(eval $(call handoff_views,amf_top,$(ECO_DIR),$(ECO_VIEWS),the top's final layout with the register replay ECO))

HANDOFF_MANIFESTS := $(HANDOFF)/amf_slice/MANIFEST $(HANDOFF)/amf_top/MANIFEST

.PHONY: handoff
handoff: $(HANDOFF_MANIFESTS)
	@cat $(HANDOFF_MANIFESTS)

# ------------------------------------------------------------------ integrator check
# The top's views are read in a small chip, one session for each corner,
# and the FF session compares its arcs with those of the SS session.
HANDOFF_CHECK_LOG := $(HANDOFF)/integrator_check.log

.PHONY: handoff-check handoff-check-bad
handoff-check: $(HANDOFF)/amf_top/MANIFEST
	@mkdir -p $(HANDOFF_CHECK)
	@rm -f $(HANDOFF_CHECK)/arcs_*.txt $(HANDOFF_CHECK_LOG)
	@status=0; \
	  for corner in SS FF; do \
	    compare=; test $$corner = SS || compare=COMPARE_ARCS=$(HANDOFF_CHECK)/arcs_SS.txt; \
	    env HANDOFF_DIR=$(HANDOFF)/amf_top CHECK_DIR=$(HANDOFF_CHECK) CORNER=$$corner $$compare \
	      $(INTEGRATOR) scripts/integrator_check.tcl >> $(HANDOFF_CHECK_LOG) 2>&1 || status=1; \
	  done; \
	  grep -E "^(PASS|FAIL) |^integrator_check: " $(HANDOFF_CHECK_LOG); \
	  test "$$(grep -c '^integrator_check: [0-9]* passed, 0 failed$$' $(HANDOFF_CHECK_LOG))" = 2 || status=1; \
	  exit $$status

# The check must fail on a LEF of the top without its clock pin.
handoff-check-bad: $(HANDOFF)/amf_top/MANIFEST
	@mkdir -p $(HANDOFF_CHECK)/no_clk
	@sed -f tests/cases/handoff_no_clk.sed $(HANDOFF)/amf_top/amf_top.lef > $(HANDOFF_CHECK)/no_clk/amf_top.lef
	@cp $(HANDOFF)/amf_top/amf_top_SS.lib $(HANDOFF_CHECK)/no_clk/
	@if HANDOFF_DIR=$(HANDOFF_CHECK)/no_clk CHECK_DIR=$(HANDOFF_CHECK)/no_clk CORNER=SS \
	  $(INTEGRATOR) scripts/integrator_check.tcl > $(HANDOFF_CHECK)/no_clk.log 2>&1; then \
	  echo "handoff-check-bad: the LEF without clk passed the check" >&2; exit 1; fi
	@grep "^FAIL  clock_pin:" $(HANDOFF_CHECK)/no_clk.log
	@echo "handoff-check-bad: the LEF without clk fails on clock_pin as it must"

# ------------------------------------------------------------------ register replay on the netlists
# The bench's held-access test runs on the top's hand-off netlist with the
# slice's, without delays, and must pass. The same test on the frozen
# layout's netlist, which carries a held access out again after a core
# reset, must fail.
REPLAY_DIR   := $(BUILD)/checks/replay
REPLAY_TEST  := reg_held_reset
REPLAY_BENCH  = $(ECO_SRC)/$(RTL_PKG) $(addprefix $(ECO_SRC)/,$(SIM_BENCH))

# $(1) run name, $(2) top netlist
define replay_build
$(REPLAY_DIR)/$(1)/cells.v: $(2) $(HANDOFF)/amf_slice/MANIFEST $(SCAN_MODELS) $(SCAN_SCRIPT)
	@mkdir -p $$(@D)
	python3 $(SCAN_SCRIPT) models --netlist $(2) --netlist $(HANDOFF)/amf_slice/amf_slice.v \
	  $(foreach model,$(SCAN_MODELS),--models $(model)) --out $$@

$(REPLAY_DIR)/$(1)/obj/amf_tb: $(REPLAY_DIR)/$(1)/cells.v $(ECO_SRC)/applied tb/scan/slice_block.vlt
	@echo "replay: building the bench on the $(1) netlist"
	@/usr/bin/time -f "build %e s, %M KB" -o $(REPLAY_DIR)/$(1)/build.time \
	  verilator $(VERILATOR_FLAGS) --hierarchical tb/scan/slice_block.vlt --Mdir $$(@D) -o amf_tb \
	  $(REPLAY_BENCH) $(REPLAY_DIR)/$(1)/cells.v $(SCAN_MODELS) $(2) $(HANDOFF)/amf_slice/amf_slice.v \
	  > $(REPLAY_DIR)/$(1)/build.log 2>&1 || { grep -m 5 '%Error' $(REPLAY_DIR)/$(1)/build.log; exit 1; }
endef

$(eval $(call replay_build,handoff,$(HANDOFF)/amf_top/amf_top.v))
$(eval $(call replay_build,frozen,$(BUILD)/amf_top/final/amf_top.v))

$(HANDOFF)/amf_top/amf_top.v: $(HANDOFF)/amf_top/MANIFEST

replay_run = $(REPLAY_DIR)/$(1)/obj/amf_tb +verilator+seed+1 +test=$(REPLAY_TEST) $(SIM_PERIOD) \
  > $(REPLAY_DIR)/$(1)/run.log 2>&1

.PHONY: handoff-replay handoff-replay-bad
handoff-replay: $(REPLAY_DIR)/handoff/obj/amf_tb
	@$(call replay_run,handoff) || true
	@if grep -q 'BENCH FAIL' $(REPLAY_DIR)/handoff/run.log \
	  || ! grep -v -e '^- ' -e '^FIGURE ' $(REPLAY_DIR)/handoff/run.log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	  grep -m 3 -e 'BENCH FAIL' -e '%Error' $(REPLAY_DIR)/handoff/run.log; \
	  echo "handoff-replay: $(REPLAY_TEST) FAILED on the hand-off netlist" >&2; exit 1; fi
	@echo "handoff-replay: $(REPLAY_TEST) BENCH PASS on the hand-off netlist"

handoff-replay-bad: $(REPLAY_DIR)/frozen/obj/amf_tb
	@$(call replay_run,frozen) || true
	@if ! grep -q 'BENCH FAIL .* after \(a\|the\) core reset' $(REPLAY_DIR)/frozen/run.log; then \
	  echo "handoff-replay-bad: $(REPLAY_TEST) did not fail on a replayed access on the frozen netlist" >&2; \
	  exit 1; fi
	@grep -m 3 'BENCH FAIL' $(REPLAY_DIR)/frozen/run.log
	@echo "handoff-replay-bad: $(REPLAY_TEST) fails on the frozen netlist as it must"

# Both benches built side by side, then both runs
.PHONY: handoff-replays
handoff-replays:
	$(MAKE) -j2 $(REPLAY_DIR)/handoff/obj/amf_tb $(REPLAY_DIR)/frozen/obj/amf_tb
	status=0; $(MAKE) handoff-replay || status=1; $(MAKE) handoff-replay-bad || status=1; exit $$status
