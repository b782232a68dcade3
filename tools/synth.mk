# ----------------------------------------------------------------------------
# synth.mk : gatesyn synthesis of the slice and the top
# ----------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl

SLICE_SYNTH := $(BUILD)/amf_slice/synth
TOP_SYNTH   := $(BUILD)/amf_top/synth

SLICE_SOURCES := $(RTL_PKG) $(RTL_LIB) $(RTL_SLICE)
TOP_SOURCES   := $(RTL_PKG) $(RTL_LIB) $(RTL_TOP)
SLICE_PORTS   := rtl/slice/amf_slice.sv

# The top reads the slice's slow timing view, so the slice's layout comes
# first. (It once read the slice's ports as a black box until the view
# existed, so that a first make and a second one gave the top different
# netlists.)
TOP_SLICE := $(BUILD)/amf_slice/abstract/amf_slice_SS.lib

# A floorplan given on the make line lets synthesis estimate the wires from
# the die, its pins and its placed macros. The top's also needs the slice's
# abstract.
SLICE_FLOORPLAN ?=
TOP_FLOORPLAN   ?=
SLICE_LEF       ?= $(BUILD)/amf_slice/abstract/amf_slice.lef
TOP_PLAN        := $(if $(TOP_FLOORPLAN),$(SLICE_LEF) $(TOP_FLOORPLAN))

.PHONY: synth synth-slice synth-top synth-report

synth: synth-slice synth-top

synth-slice: $(SLICE_SYNTH)/amf_slice.v

synth-top: $(TOP_SYNTH)/amf_top.v

# ------------------------------------------------ inputs
$(eval $(call content_stamp,$(SLICE_SYNTH)/inputs.stamp,$(SYNTH_SCRIPT) constraints/amf_slice.func.sdc $(SLICE_SOURCES) $(SLICE_FLOORPLAN)))
$(eval $(call content_stamp,$(TOP_SYNTH)/inputs.stamp,$(SYNTH_SCRIPT) constraints/amf_top.func.sdc $(TOP_SOURCES) $(TOP_SLICE) $(TOP_PLAN)))
$(TOP_SYNTH)/inputs.stamp: $(TOP_SLICE)

# ------------------------------------------------ netlists
$(SLICE_SYNTH)/amf_slice.v: $(SLICE_SYNTH)/inputs.stamp
	rm -rf $(SLICE_SYNTH)/stages
	gatesyn $(SYNTH_SCRIPT) amf_slice $(SLICE_SYNTH) $(SLICE_SOURCES) $(SLICE_FLOORPLAN) 2>&1 | tee $(SLICE_SYNTH)/synth.log
	touch $@

$(TOP_SYNTH)/amf_top.v: $(TOP_SYNTH)/inputs.stamp
	rm -rf $(TOP_SYNTH)/stages
	gatesyn $(SYNTH_SCRIPT) amf_top $(TOP_SYNTH) $(TOP_SOURCES) $(TOP_SLICE) $(TOP_PLAN) 2>&1 | tee $(TOP_SYNTH)/synth.log
	touch $@

# ------------------------------------------------ summary
synth-report: synth
	@for level in amf_slice amf_top; do \
	  echo "== $$level"; \
	  grep -h "FLOW-040" $(BUILD)/$$level/synth/synth.log; \
	  cat $(BUILD)/$$level/synth/reports/units.txt $(BUILD)/$$level/synth/reports/threshold.txt; \
	done

# ------------------------------------------------ register replay ECO
# The ECO's RTL, a patched copy (flow/eco.mk), synthesized as the top is, so
# that sign-off compares the ECO's layout with it.
ECO_SYNTH       := $(BUILD)/eco/synth
ECO_TOP_SOURCES := $(addprefix $(BUILD)/eco/src/,$(TOP_SOURCES))

$(ECO_SYNTH)/amf_top.v: $(BUILD)/eco/src/applied $(TOP_SLICE)
	rm -rf $(ECO_SYNTH)
	mkdir -p $(ECO_SYNTH)
	gatesyn $(SYNTH_SCRIPT) amf_top $(ECO_SYNTH) $(ECO_TOP_SOURCES) $(TOP_SLICE) 2>&1 | tee $(ECO_SYNTH)/synth.log
