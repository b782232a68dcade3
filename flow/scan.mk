# ----------------------------------------------------------------------------
# scan.mk : scan shift runs on the final netlists
# ----------------------------------------------------------------------------

SCAN_DIR     := $(BUILD)/scan
SCAN_THREADS ?= 3
SCAN_SCRIPT  := scripts/scan_shift.py

# ------------------------------------------------------------------ cell models
# The cells' models are made from the typical Liberty views of the three
# threshold flavours. Liberty has no function for the clock gates, which take
# the hand model of the RTL bench.
SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS    := $(foreach vt,R L SL,\
                  $(SCAN_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_TT_nldm_211120.lib.gz \
                  $(SCAN_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_TT_nldm_220122.lib.gz \
                  $(SCAN_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_TT_nldm_211120.lib.gz \
                  $(SCAN_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib \
                  $(SCAN_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_TT_nldm_211120.lib.gz)
SCAN_CELLS   := $(SCAN_DIR)/cells/liberty_cells.v
SCAN_GATE    := tb/cells/ICGx1_ASAP7_75t_L.v
SCAN_MODELS  := $(SCAN_CELLS) $(SCAN_GATE) $(MACRO_MODELS)

$(SCAN_CELLS): $(SCAN_LIBS)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log \
	  -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.part"
	mv $@.part $@

# ------------------------------------------------------------------ one level
# $(1) run name, $(2) top module, $(3) netlists, $(4) chain files as
# MODULE=FILE, $(5) clocks, $(6) inputs held high, $(7) more build options,
# $(8) flip-flops that may lie on no chain
SCAN_VERILATOR := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique \
                  --x-assign unique --top-module scan_shift_bench -j $(SCAN_THREADS) \
                  -MAKEFLAGS OPT_FAST=-O1

define scan_build
$(SCAN_DIR)/$(1)/bench.sv: $(SCAN_SCRIPT) $(3) $(foreach entry,$(4),$(lastword $(subst =, ,$(entry)))) $(SCAN_MODELS)
	@mkdir -p $$(@D)
	python3 $(SCAN_SCRIPT) bench --top $(2) --out $$(@D) \
	  $(foreach netlist,$(3),--netlist $(netlist)) $(foreach entry,$(4),--chains $(entry)) \
	  $(foreach model,$(SCAN_MODELS),--models $(model)) \
	  $(foreach clock,$(5),--clock $(clock)) $(foreach port,$(6),--high $(port)) \
	  $(foreach pattern,$(8),--unscanned '$(pattern)')

$(SCAN_DIR)/$(1)/obj/scan_shift_bench: $(SCAN_DIR)/$(1)/bench.sv $(filter %.vlt,$(7))
	@echo "scan: building the $(1) bench"
	@/usr/bin/time -f "build %e s, %M KB" -o $(SCAN_DIR)/$(1)/build.time \
	  verilator $(SCAN_VERILATOR) $(7) --Mdir $$(@D) -o scan_shift_bench \
	  $(SCAN_DIR)/$(1)/bench.sv $(SCAN_DIR)/$(1)/cells.v $(SCAN_MODELS) $(3) \
	  > $(SCAN_DIR)/$(1)/build.log 2>&1 || { grep -m 5 '%Error' $(SCAN_DIR)/$(1)/build.log; exit 1; }
endef

# The flip-flops start from random values, which the flush must clear.
SCAN_RUN_ARGS := +verilator+rand+reset+2 +verilator+seed+1

# $(1) run name. The run keeps its verdict in shift.log, or in shift.log.fail
# when a chain fails.
define scan_shift
	@echo "scan: shifting through $(1)"
	@rm -f $(SCAN_DIR)/$(1)/shift.log $(SCAN_DIR)/$(1)/shift.log.fail
	@/usr/bin/time -f "run %e s, %M KB" -o $(SCAN_DIR)/$(1)/run.time \
	  $(SCAN_DIR)/$(1)/obj/scan_shift_bench $(SCAN_RUN_ARGS) \
	  +capture=$(SCAN_DIR)/$(1)/capture.txt > $(SCAN_DIR)/$(1)/run.log 2>&1 \
	  || { tail -n 5 $(SCAN_DIR)/$(1)/run.log; exit 1; }
	@status=0; python3 $(SCAN_SCRIPT) check --expected $(SCAN_DIR)/$(1)/expected.tsv \
	  --capture $(SCAN_DIR)/$(1)/capture.txt > $(SCAN_DIR)/$(1)/shift.part || status=$$?; \
	  cat $(SCAN_DIR)/$(1)/shift.part $(SCAN_DIR)/$(1)/build.time $(SCAN_DIR)/$(1)/run.time; \
	  if [ $$status -eq 0 ]; then mv $(SCAN_DIR)/$(1)/shift.part $(SCAN_DIR)/$(1)/shift.log; \
	  else mv $(SCAN_DIR)/$(1)/shift.part $(SCAN_DIR)/$(1)/shift.log.fail; exit 1; fi
endef

# ------------------------------------------------------------------ slice and top
SLICE_SCAN_NETLIST := $(BUILD)/amf_slice/final/amf_slice.v
SLICE_SCAN_CHAINS  := $(BUILD)/amf_slice/reports/scan_chains.tsv
TOP_SCAN_NETLIST   ?= $(BUILD)/amf_top/final/amf_top.v
TOP_SCAN_CHAINS    ?= $(BUILD)/amf_top/reports/scan_chains.tsv

$(eval $(call scan_build,amf_slice,amf_slice,$(SLICE_SCAN_NETLIST),\
  amf_slice=$(SLICE_SCAN_CHAINS),clk,rst_n scan_en test_mode))
# The bench fails on a flip-flop that lies on no chain. The two reset
# synchronizers keep their asynchronous reset, which no scan flip-flop of
# the library has, and are the only ones left out.
TOP_UNSCANNED := u_core_reset.* u_bridge_reset.*

$(eval $(call scan_build,amf_top,amf_top,$(TOP_SCAN_NETLIST) $(SLICE_SCAN_NETLIST),\
  amf_top=$(TOP_SCAN_CHAINS) amf_slice=$(SLICE_SCAN_CHAINS),clk reg_clk,\
  rst_n reg_rst_n scan_en test_mode,--hierarchical tb/scan/slice_block.vlt,$(TOP_UNSCANNED)))

.PHONY: slice-scan-shift top-scan-shift scan-shift-bad

$(SCAN_DIR)/amf_slice/shift.log: $(SCAN_DIR)/amf_slice/obj/scan_shift_bench
	$(call scan_shift,amf_slice)

$(SCAN_DIR)/amf_top/shift.log: $(SCAN_DIR)/amf_top/obj/scan_shift_bench
	$(call scan_shift,amf_top)

slice-scan-shift: $(SCAN_DIR)/amf_slice/shift.log

top-scan-shift: $(SCAN_DIR)/amf_top/shift.log

# ------------------------------------------------------------------ four states
# The slice runs once more in Icarus, where every flip-flop starts unknown,
# so that a bit left unknown after the flush fails its chain.
SCAN_FOUR_STATE := $(SCAN_DIR)/amf_slice/four_state

$(SCAN_FOUR_STATE)/scan_shift_bench.vvp: $(SCAN_DIR)/amf_slice/bench.sv
	@mkdir -p $(@D)
	iverilog -g2012 -s scan_shift_bench -o $@ $< $(SCAN_DIR)/amf_slice/cells.v \
	  $(SCAN_MODELS) $(SLICE_SCAN_NETLIST) > $(@D)/build.log 2>&1 || { head -n 5 $(@D)/build.log; exit 1; }

.PHONY: slice-scan-shift-4state
slice-scan-shift-4state: $(SCAN_FOUR_STATE)/scan_shift_bench.vvp
	@echo "scan: shifting through amf_slice in four states"
	@/usr/bin/time -f "run %e s, %M KB" -o $(SCAN_FOUR_STATE)/run.time \
	  vvp -n $< +capture=$(SCAN_FOUR_STATE)/capture.txt > $(SCAN_FOUR_STATE)/run.log 2>&1 \
	  || { tail -n 5 $(SCAN_FOUR_STATE)/run.log; exit 1; }
	@python3 $(SCAN_SCRIPT) check --expected $(SCAN_DIR)/amf_slice/expected.tsv \
	  --capture $(SCAN_FOUR_STATE)/capture.txt | tee $(SCAN_FOUR_STATE)/shift.log
	@cat $(SCAN_FOUR_STATE)/run.time

# ------------------------------------------------------------------ broken chains
# Each case edits one flip-flop halfway along a chain of a copy of the slice.
# The shortcut feeds it from the chain's own scan input, so that the
# flip-flops ahead of it drop out; the open leaves its scan input undriven;
# the short feeds it from scan input 0. Each run must fail on the chain that
# holds the flip-flop, and on no other.
SCAN_BAD_CASES := shortcut open short

SCAN_BAD_FLOP_shortcut := u_cache.gen_set[101].valid_q[0]$$_SDFF_PP0_
SCAN_BAD_FLOP_open     := u_pending.gen_entry[29].next_q[2]$$_SDFFE_PP0P_
SCAN_BAD_FLOP_short    := u_bloom.gen_generation[0].gen_group[15].group_a_q[28]$$_SDFF_PP0_

scan_chain_of = $(shell awk -F'\t' -v flop='$(1)' \
  '{name = $$4; gsub(/\\/, "", name)} name == flop {print $$1}' $(SLICE_SCAN_CHAINS))

# $(1) case
define scan_bad_case
$(SCAN_DIR)/bad_$(1)/netlist/amf_slice.v: $(SLICE_SCAN_NETLIST) tests/cases/scan_$(1).sed
	@mkdir -p $$(@D)
	sed -f tests/cases/scan_$(1).sed $$< > $$@.part
	@if cmp -s $$< $$@.part; then echo "scan-shift-bad: the $(1) edit changed nothing" >&2; exit 1; fi
	mv $$@.part $$@

$(call scan_build,bad_$(1),amf_slice,$(SCAN_DIR)/bad_$(1)/netlist/amf_slice.v,\
  amf_slice=$(SLICE_SCAN_CHAINS),clk,rst_n scan_en test_mode)

.PHONY: scan-shift-bad-$(1)
scan-shift-bad-$(1): $(SCAN_DIR)/bad_$(1)/obj/scan_shift_bench
	@chain='$$(call scan_chain_of,$$(SCAN_BAD_FLOP_$(1)))'; \
	  test -n "$$$$chain" || { echo 'scan-shift-bad: $$(SCAN_BAD_FLOP_$(1)) is on no chain' >&2; exit 1; }; \
	  echo "scan: shifting through the $(1) case, $$(SCAN_BAD_FLOP_$(1)) on chain $$$$chain"; \
	  $$< $(SCAN_RUN_ARGS) +capture=$(SCAN_DIR)/bad_$(1)/capture.txt > $(SCAN_DIR)/bad_$(1)/run.log 2>&1; \
	  status=0; python3 $(SCAN_SCRIPT) check --expected $(SCAN_DIR)/bad_$(1)/expected.tsv \
	    --capture $(SCAN_DIR)/bad_$(1)/capture.txt > $(SCAN_DIR)/bad_$(1)/shift.log || status=$$$$?; \
	  cat $(SCAN_DIR)/bad_$(1)/shift.log; \
	  if [ $$$$status -eq 0 ]; then echo "scan-shift-bad: the $(1) case passed" >&2; exit 1; fi; \
	  grep -q "^SCAN SHIFT FAIL: chains $$$$chain of" $(SCAN_DIR)/bad_$(1)/shift.log \
	    || { echo "scan-shift-bad: the $(1) case did not fail on chain $$$$chain alone" >&2; exit 1; }; \
	  echo "scan-shift-bad: the $(1) case fails on chain $$$$chain as it must"
endef

$(foreach case,$(SCAN_BAD_CASES),$(eval $(call scan_bad_case,$(case))))

# A flip-flop of the netlist whose row is taken out of the chain table
# must stop the bench from being written.
SCAN_BAD_UNCHAINED := u_cache.gen_set[101].valid_q[0]$$_SDFF_PP0_

.PHONY: scan-shift-bad-unchained
scan-shift-bad-unchained: $(SLICE_SCAN_NETLIST) $(SLICE_SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)/bad_unchained
	@awk -F'\t' -v OFS='\t' -v flop='$(SCAN_BAD_UNCHAINED)' \
	  '{name = $$4; gsub(/\\/, "", name)} name == flop {chain = $$1; found = 1; next} \
	   found && $$1 == chain {$$2 = $$2 - 1} {print}' $(SLICE_SCAN_CHAINS) > $(SCAN_DIR)/bad_unchained/scan_chains.tsv
	@if cmp -s $(SLICE_SCAN_CHAINS) $(SCAN_DIR)/bad_unchained/scan_chains.tsv; then \
	  echo "scan-shift-bad: the unchained case changed nothing" >&2; exit 1; fi
	@if python3 $(SCAN_SCRIPT) bench --top amf_slice --out $(SCAN_DIR)/bad_unchained \
	  --netlist $(SLICE_SCAN_NETLIST) --chains amf_slice=$(SCAN_DIR)/bad_unchained/scan_chains.tsv \
	  --clock clk > $(SCAN_DIR)/bad_unchained/bench.log 2>&1; then \
	  echo "scan-shift-bad: the unchained case passed" >&2; exit 1; fi
	@grep -F "amf_slice: 1 of its flip-flops on no chain, $(SCAN_BAD_UNCHAINED)" $(SCAN_DIR)/bad_unchained/bench.log
	@echo "scan-shift-bad: the unchained case fails on its flip-flop as it must"

.PHONY: scan-shift-bad
scan-shift-bad: $(addprefix scan-shift-bad-,$(SCAN_BAD_CASES) unchained)
