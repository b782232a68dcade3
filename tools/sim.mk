# ----------------------------------------------------------------------------
# sim.mk : testbench runs in Poppy and Verilator
# ----------------------------------------------------------------------------

SIM_DIR     := $(BUILD)/tb
SIM_THREADS ?= 3
SIM_BENCH   := tb/amf_ref_model.sv tb/amf_hm_model.sv tb/amf_tb.sv
SIM_CELLS   := tb/cells/ICGx1_ASAP7_75t_L.v
SIM_FILES   := $(RTL_ALL) $(MACRO_MODELS) $(SIM_CELLS) $(SIM_BENCH)
SIM_PERIOD  := +period_ns=0.833

SIM_RUNS := workload_hit_storm hit_latency all_miss hot_word puts_fences regions_errors \
            registers core_reset reg_reset memory_errors_backpressure random_mix_1 random_mix_2

# Runs that hold no assumption of eight slices, for the five-slice build
SIM_RUNS_5 := hit_latency all_miss regions_errors random_mix_1

sim_args = $(if $(filter random_mix_%,$(1)),+test=random_mix +seed=$(patsubst random_mix_%,%,$(1)),+test=$(1))

# A run passes when no line says BENCH FAIL and its last own line is BENCH
# PASS. A failed run keeps its log beside the target, so that make runs it
# again next time.
define sim_verdict
if ! grep -q 'BENCH FAIL' $(1).part && grep -v -e '^- ' -e '^FIGURE ' $(1).part | tail -n 1 | grep -qx 'BENCH PASS'; \
then mv $(1).part $(1); echo "$(2): BENCH PASS $$(grep -o 'cpu [0-9.]* s' $(1))"; \
else mv $(1).part $(1).fail; echo "$(2): FAILED, see $(1).fail"; grep -m 3 -e 'BENCH FAIL' -e '%Error' -e 'error' $(1).fail; exit 1; fi
endef

.PHONY: sim sim-twostate sim-fourstate sim-slices5 sim-xcheck sim-xcheck-eco sim-xcheck-bad sim-clean

sim: sim-twostate

# ------------------------------------------------------------------ Verilator
VERILATOR_FLAGS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                   -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module amf_tb \
                   --cc --main --exe --build -j $(SIM_THREADS) -MAKEFLAGS OPT_FAST=-O1

$(SIM_DIR)/verilator/amf_tb: $(SIM_FILES)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) -o amf_tb $(SIM_FILES) > $(@D)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(@D)/build.log; exit 1; }

$(SIM_DIR)/verilator/%.log: $(SIM_DIR)/verilator/amf_tb
	$< +verilator+seed+1 $(call sim_args,$*) $(SIM_PERIOD) > $@.part 2>&1 || true
	@$(call sim_verdict,$@,$*)

sim-twostate: $(addprefix $(SIM_DIR)/verilator/,$(addsuffix .log,$(SIM_RUNS)))
	@grep -h '^FIGURE' $^

# ------------------------------------------------------------------ five slices, four states
$(SIM_DIR)/slices5/%.log: $(SIM_DIR)/poppy/files.f
	@mkdir -p $(@D)
	poppy sim -f $< --top amf_tb -D AMF_NUM_SLICES=5 --threads 1 --build-threads 1 \
	  $(call sim_args,$*) $(SIM_PERIOD) > $@.part 2>&1 || true
	@$(call sim_verdict,$@,$* at five slices)

sim-slices5: $(addprefix $(SIM_DIR)/slices5/,$(addsuffix .log,$(SIM_RUNS_5)))

# ------------------------------------------------------------------ Poppy, four states
$(SIM_DIR)/poppy/files.f: $(SIM_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_FILES) > $@

$(SIM_DIR)/poppy/%.log: $(SIM_DIR)/poppy/files.f
	poppy sim -f $< --top amf_tb --threads 1 --build-threads 1 --cache $(SIM_DIR)/poppy/cache \
	  $(call sim_args,$*) $(SIM_PERIOD) > $@.part 2>&1 || true
	@$(call sim_verdict,$@,$* in four states)

sim-fourstate: $(addprefix $(SIM_DIR)/poppy/,$(addsuffix .log,$(SIM_RUNS)))

# ------------------------------------------------------------------ unknown outputs after reset
XCHECK_DIR   := $(SIM_DIR)/xcheck
XCHECK_FILES := $(MACRO_MODELS) $(SIM_CELLS) tb/amf_xcheck_tb.sv
XCHECK_SED   := tests/cases/xcheck_no_reset.sed
XCHECK_SIM    = poppy sim -f $(1)/files.f --top amf_xcheck_tb --threads 1 --build-threads 1 --cache $(1)/cache

$(XCHECK_DIR)/good/files.f: $(RTL_ALL) $(XCHECK_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_ALL) $(XCHECK_FILES) > $@

# The bad case runs on a copy of the RTL that the sed script has changed.
$(XCHECK_DIR)/bad/files.f: $(RTL_ALL) $(XCHECK_FILES) $(XCHECK_SED)
	@rm -rf $(@D)
	@for file in $(RTL_ALL); do mkdir -p $(@D)/$$(dirname $$file); sed -f $(XCHECK_SED) $$file > $(@D)/$$file; done
	@if diff -rq rtl $(@D)/rtl > /dev/null; then echo "sim-xcheck-bad: $(XCHECK_SED) changed no line" >&2; exit 1; fi
	printf '%s\n' $(addprefix $(@D)/,$(RTL_ALL)) $(XCHECK_FILES) > $@

# The register replay ECO's RTL is the patched copy of flow/eco.mk.
$(XCHECK_DIR)/eco/files.f: $(BUILD)/eco/src/applied $(XCHECK_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(addprefix $(BUILD)/eco/src/,$(RTL_ALL)) $(XCHECK_FILES) > $@

define xcheck_run
	@status=0; $(call XCHECK_SIM,$(1)) > $(1)/xcheck.log 2>&1 || status=$$$$?; \
	grep -h 'XCHECK' $(1)/xcheck.log || true; \
	if [ $$$$status -ne 0 ] || ! grep -qx 'XCHECK PASS' $(1)/xcheck.log; then \
	  echo "$(2): FAILED, see $(1)/xcheck.log"; exit 1; fi
endef

sim-xcheck: $(XCHECK_DIR)/good/files.f
	$(call xcheck_run,$(XCHECK_DIR)/good,sim-xcheck)

sim-xcheck-eco: $(XCHECK_DIR)/eco/files.f
	$(call xcheck_run,$(XCHECK_DIR)/eco,sim-xcheck-eco)

# Passes only when the bench fails and names the ready outputs that the lost reset leaves unknown.
sim-xcheck-bad: $(XCHECK_DIR)/bad/files.f
	@if $(call XCHECK_SIM,$(XCHECK_DIR)/bad) > $(XCHECK_DIR)/bad/xcheck.log 2>&1; then \
	  echo "sim-xcheck-bad: the bench passed on the RTL without the reset" >&2; exit 1; fi
	@grep -q 'XCHECK FAIL' $(XCHECK_DIR)/bad/xcheck.log
	@grep '^XCHECK unknown ing[0-3]_ready ' $(XCHECK_DIR)/bad/xcheck.log
	@echo "sim-xcheck-bad: the bench fails on the lost reset as it must"

sim-clean:
	rm -rf $(SIM_DIR)/verilator $(SIM_DIR)/slices5 $(SIM_DIR)/poppy $(XCHECK_DIR)

# ------------------------------------------------------------------ handshake assertions on bad input
# Each assertion on the register crossing fails on a copy that breaks what
# it guards: read data taken again while done is high, and fields copied
# again while a host changes them.
.PHONY: sim-handshake-bad
sim-handshake-bad: export SIM_FOURSTATE := $(abspath tools/sim_fourstate.sh)
sim-handshake-bad: $(SIM_DIR)/poppy/files.f
	scripts/assertion_bad.sh $(abspath $<) $(abspath $(SIM_DIR))/handshake/rdata rdata_held \
	  rtl/top/amf_reg_file.sv tests/cases/handshake_rdata_reload.sed
	scripts/assertion_bad.sh $(abspath $<) $(abspath $(SIM_DIR))/handshake/access access_held \
	  rtl/top/amf_reg_bridge.sv tests/cases/handshake_access_reload.sed tests/cases/handshake_host_changes.sed
