# ----------------------------------------------------------------------------
# eco.mk : register replay ECO on the frozen top
# ----------------------------------------------------------------------------

# The frozen design's RTL and scripts build the top's final layout as they
# did. The ECO's RTL and bench are a patch applied to a copy of rtl/ and tb/,
# and its gates are added to that layout by eco/reg_replay.tcl.
ECO_SRC     := $(BUILD)/eco/src
ECO_DIR     := $(BUILD)/amf_top_eco
ECO_PATCH   := eco/reg_replay.patch
ECO_SCRIPT  := eco/reg_replay.tcl
ECO_START   := $(BUILD)/amf_top/db/final.odb
ECO_CHAINS  := $(BUILD)/amf_top/reports/scan_chains.tsv
ECO_BENCH   := tb/amf_ref_model.sv tb/amf_hm_model.sv tb/amf_tb.sv tb/amf_xcheck_tb.sv

.PHONY: eco eco-source

eco: $(ECO_DIR)/final/amf_top.def

eco-source: $(ECO_SRC)/applied

# ------------------------------------------------ patched sources
$(eval $(call content_stamp,$(BUILD)/eco/stamps/source,$(ECO_PATCH) $(RTL_ALL) $(ECO_BENCH)))

$(ECO_SRC)/applied: $(BUILD)/eco/stamps/source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	cd $(ECO_SRC) && git apply $(abspath $(ECO_PATCH))
	touch $@

$(addprefix $(ECO_SRC)/,$(RTL_ALL)): $(ECO_SRC)/applied

# ------------------------------------------------ layout
$(eval $(call content_stamp,$(ECO_DIR)/stamps/eco,$(ECO_SCRIPT) flow/top/settings.tcl flow/common/open_stage.tcl \
  flow/common/timing.tcl flow/common/reports.tcl constraints/amf_top.func.sdc $(ECO_START) $(ECO_CHAINS)))

$(ECO_DIR)/final/amf_top.def $(ECO_DIR)/final/amf_top.v $(ECO_DIR)/final/amf_top.gds $(ECO_DIR)/db/final.odb \
  $(ECO_DIR)/reports/scan_chains.tsv &: $(ECO_DIR)/stamps/eco
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports $(ECO_DIR)/db
	@echo "layout: amf_top reg_replay ECO"
	@cp $(BUILD)/amf_top/db/floorplan.def $(ECO_DIR)/db/floorplan.def
	@SETTINGS=flow/top/settings.tcl BUILD_DIR=$(abspath $(ECO_DIR)) ECO_START_DB=$(abspath $(ECO_START)) \
	  ECO_START_CHAINS=$(abspath $(ECO_CHAINS)) \
	  SDC_FILE=$(abspath constraints/amf_top.func.sdc) \
	  $(PNR) $(ECO_SCRIPT) > $(ECO_DIR)/logs/reg_replay.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/logs/reg_replay.log; echo "layout: reg_replay ECO failed" >&2; exit 1; }
	@grep "^reg_replay: [0-9]" $(ECO_DIR)/logs/reg_replay.log

$(ECO_DIR)/stamps/eco: $(ECO_START)

# ------------------------------------------------ views for the hand-off
# The ECO's layout gets the views that flow.mk writes for the top, from the
# same scripts, one corner a session.
amf_top_eco_SDC := $(amf_top_SDC)
ECO_ABSTRACT    := $(ECO_DIR)/abstract
ECO_VIEWS       := $(ECO_ABSTRACT)/amf_top.lef $(ECO_ABSTRACT)/amf_top_SS.lib \
                   $(ECO_ABSTRACT)/amf_top_TT.lib $(ECO_ABSTRACT)/amf_top_FF.lib

$(eval $(call content_stamp,$(ECO_DIR)/stamps/abstract,flow/top/settings.tcl flow/common/abstract.tcl \
  flow/common/libraries.tcl flow/common/timing.tcl $(amf_top_SDC) $(ECO_DIR)/db/final.odb))

$(ECO_DIR)/stamps/abstract: $(ECO_DIR)/db/final.odb

$(ECO_ABSTRACT)/amf_top_SS.lib $(ECO_ABSTRACT)/amf_top.lef &: $(ECO_DIR)/stamps/abstract
	$(call run_stage,top,amf_top_eco,abstract_slow,flow/common/abstract.tcl,CORNER=slow)

$(ECO_ABSTRACT)/amf_top_TT.lib: $(ECO_DIR)/stamps/abstract
	$(call run_stage,top,amf_top_eco,abstract_typical,flow/common/abstract.tcl,CORNER=typical)

$(ECO_ABSTRACT)/amf_top_FF.lib: $(ECO_DIR)/stamps/abstract
	$(call run_stage,top,amf_top_eco,abstract_fast,flow/common/abstract.tcl,CORNER=fast)

$(ECO_DIR)/final/amf_top.spef: $(ECO_DIR)/db/final.odb flow/common/spef.tcl
	$(call run_stage,top,amf_top_eco,spef,flow/common/spef.tcl,CORNER=slow)

# ------------------------------------------------ sign-off and own checks
# The own checks of the top read the ECO's layout and its sign-off run.
ECO_SIGNOFF = $(SIGNOFF_OUT)/amf_top_eco

.PHONY: signoff-eco eco-checks

signoff-eco: eco $(ECO_SRC)/applied $(BUILD)/eco/synth/amf_top.v
	signoff run signoff/amf_top_eco.toml $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF)

ECO_CHECK_VARIABLES = IR_TOP=$(ECO_SIGNOFF) IR_TOP_DEF=$(ECO_DIR)/final/amf_top.def \
  TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v TOP_SPEF_slow=$(ECO_SIGNOFF)/parasitics/SS.spef \
  TOP_SPEF_fast=$(ECO_SIGNOFF)/parasitics/FF.spef TOP_SCAN_NETLIST=$(ECO_DIR)/final/amf_top.v \
  TOP_SCAN_CHAINS=$(ECO_DIR)/reports/scan_chains.tsv SEGMENT_TOP_DB=$(ECO_DIR)/db/final.odb \
  amf_top_DIR=$(ECO_DIR) TIMING_TABLE_TOP=$(ECO_SIGNOFF)/report.json

eco-checks:
	status=0; for target in top-clock top-slvt top-utilization top-ir top-flat timing-table top-scan-shift \
	  top-wells; do $(MAKE) $(ECO_CHECK_VARIABLES) $$target || status=1; done; exit $$status
