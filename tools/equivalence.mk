# ----------------------------------------------------------------------------
# equivalence.mk : equivalence of each netlist and the RTL
# ----------------------------------------------------------------------------

# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so each job runs in the resolved build folder with its inputs in
# in/ below it.
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck

REFERENCE_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
REFERENCE_LIBS    := $(foreach vt,LVT SLVT, \
                       $(REFERENCE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                       $(REFERENCE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                       $(REFERENCE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                       $(REFERENCE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                       $(REFERENCE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
                     $(foreach memory,fakeram_256x64 fakeram_256x128 fakeregfile_32x46, \
                       $(REFERENCE_LIB_DIR)/$(memory).lib)

.PHONY: equivalence equivalence-slice equivalence-top

equivalence: equivalence-slice equivalence-top

equivalence-slice: $(BUILD)/eqcheck/amf_slice/report.json

equivalence-top: $(BUILD)/eqcheck/amf_top/report.json

# A failed job shows its verdict and the reference's x and open values,
# under which golden_x: dont_care may be what the RTL means.
eqcheck_failed = tail -3 run.log; grep -E '^(x|z|undriven|full_case|parallel_case)\b' in/reference.findings; rm -f report.json; exit 1

# ------------------------------------------------ one job a level
# Arguments: level, RTL sources, further options of the reference. The top's
# reference always holds the slice as a black box, whatever synthesis read.
define eqcheck_level
$(BUILD)/eqcheck/$(1)/report.json: $(BUILD)/$(1)/synth/$(1).v tools/eqcheck/$(1).yaml $(2)
	rm -rf $$(EQCHECK_DIR)/$(1)
	mkdir -p $$(EQCHECK_DIR)/$(1)/in
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(REFERENCE_LIBS)) $(3) \
	  --findings $$(EQCHECK_DIR)/$(1)/in/reference.findings \
	  -o $$(EQCHECK_DIR)/$(1)/in/reference.v $(2)
	cp -al $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/synth/stages $$(EQCHECK_DIR)/$(1)/in/
	sed 's#[$$$$]FLOW_HOME#$(FLOW_HOME)#g' tools/eqcheck/$(1).yaml > $$(EQCHECK_DIR)/$(1)/job.yaml
	cd $$(EQCHECK_DIR)/$(1) && eqcheck --config job.yaml > run.log 2>&1 || { $$(eqcheck_failed); }
	tail -1 $$(EQCHECK_DIR)/$(1)/run.log
endef

$(eval $(call eqcheck_level,amf_slice,$(SLICE_SOURCES),))
$(eval $(call eqcheck_level,amf_top,$(TOP_SOURCES) $(SLICE_PORTS),--blackbox amf_slice))

# ------------------------------------------------ placed and routed netlists
# The placed and routed netlists hold scan flip-flops, repair buffers and
# resized cells of every threshold, so their jobs read the RVT views too and
# hold scan_en and scan_in at 0. The chains are stitched by location, so
# scan_out comes off the reference and off a copy of the netlist.
.PHONY: equivalence-placed equivalence-placed-slice equivalence-placed-top
.PHONY: equivalence-routed equivalence-routed-slice equivalence-routed-top

equivalence-placed: equivalence-placed-slice equivalence-placed-top

equivalence-placed-slice: $(BUILD)/eqcheck/amf_slice_placed/report.json

equivalence-placed-top: $(BUILD)/eqcheck/amf_top_placed/report.json

equivalence-routed: equivalence-routed-slice equivalence-routed-top

equivalence-routed-slice: $(BUILD)/eqcheck/amf_slice_routed/report.json

equivalence-routed-top: $(BUILD)/eqcheck/amf_top_routed/report.json

# Arguments: level, job name, netlist, RTL sources, further options of the
# reference.
define eqcheck_layout
$(BUILD)/eqcheck/$(2)/report.json: $(3) tools/eqcheck/$(1)_placed.yaml scripts/unscan_netlist.py $(4)
	rm -rf $$(EQCHECK_DIR)/$(2)
	mkdir -p $$(EQCHECK_DIR)/$(2)/in
	gatesyn ref --top $(1) $$(addprefix --lib ,$$(REFERENCE_LIBS)) $(5) \
	  --findings $$(EQCHECK_DIR)/$(2)/in/reference.findings \
	  --remove-port scan_out -o $$(EQCHECK_DIR)/$(2)/in/reference.v $(4)
	scripts/unscan_netlist.py $(3) $$(EQCHECK_DIR)/$(2)/in/netlist.v
	cp -al $(BUILD)/$(1)/synth/stages $$(EQCHECK_DIR)/$(2)/in/
	sed 's#[$$$$]FLOW_HOME#$(FLOW_HOME)#g' tools/eqcheck/$(1)_placed.yaml > $$(EQCHECK_DIR)/$(2)/job.yaml
	cd $$(EQCHECK_DIR)/$(2) && eqcheck --config job.yaml > run.log 2>&1 || { $$(eqcheck_failed); }
	tail -1 $$(EQCHECK_DIR)/$(2)/run.log
endef

$(eval $(call eqcheck_layout,amf_slice,amf_slice_placed,$(BUILD)/amf_slice/db/place.v,$(SLICE_SOURCES),))
$(eval $(call eqcheck_layout,amf_top,amf_top_placed,$(BUILD)/amf_top/db/place.v,$(TOP_SOURCES) $(SLICE_PORTS),--blackbox amf_slice))
$(eval $(call eqcheck_layout,amf_slice,amf_slice_routed,$(BUILD)/amf_slice/final/amf_slice.v,$(SLICE_SOURCES),))
$(eval $(call eqcheck_layout,amf_top,amf_top_routed,$(BUILD)/amf_top/final/amf_top.v,$(TOP_SOURCES) $(SLICE_PORTS),--blackbox amf_slice))
