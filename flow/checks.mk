# ----------------------------------------------------------------------------
# checks.mk : threshold, utilization, drop and flat timing checks
# ----------------------------------------------------------------------------

# The checks read what the layout left and build nothing. LAYOUT_STAGE names
# the database that they read, final by default (place before routing).
BUILD        ?= build
CHECKS       := $(BUILD)/checks
LAYOUT_STAGE ?= final

# ------------------------------------------------------------------ one level
# $(1) level, $(2) design
define level_checks
.PHONY: $(1)-slvt $(1)-utilization
$(1)-slvt:
	@mkdir -p $(CHECKS)/$(2)
	@status=0; \
	  SETTINGS=flow/$(1)/settings.tcl CHECK_DB=$$($(2)_DIR)/db/$(LAYOUT_STAGE).odb \
	  $$(PNR) scripts/check_slvt.tcl > $(CHECKS)/$(2)/slvt.log 2>&1 || status=$$$$?; \
	  sed -n '/^\(check_slvt: \|FAIL  input:\)/,$$$$p' $(CHECKS)/$(2)/slvt.log; exit $$$$status

$(1)-utilization:
	@mkdir -p $(CHECKS)/$(2)
	@status=0; \
	  SETTINGS=flow/$(1)/settings.tcl CHECK_DB=$$($(2)_DIR)/db/$(LAYOUT_STAGE).odb \
	  START_DEF=$$($(2)_DIR)/db/floorplan.def \
	  $$(PNR) scripts/check_utilization.tcl > $(CHECKS)/$(2)/utilization.log 2>&1 || status=$$$$?; \
	  sed -n '/^\(check_utilization: \|FAIL  input:\)/,$$$$p' $(CHECKS)/$(2)/utilization.log; exit $$$$status
endef

$(eval $(call level_checks,slice,amf_slice))
$(eval $(call level_checks,top,amf_top))

# ------------------------------------------------------------------ drop of each slice instance
# The sign-off runs of both levels leave their drop maps under ir/. Their
# power is the hit storm's, and the check scales it by 1.25. The top's
# segment currents are turned into drops with the resistances of its layout,
# the DEF that its sign-off run read.
IR_TOP       ?= $(SIGNOFF_OUT)/amf_top
IR_SLICE     ?= $(SIGNOFF_OUT)/amf_slice
IR_TOP_DEF   ?= $(BUILD)/amf_top/final/amf_top.def
IR_SLICE_LEF ?= $(BUILD)/amf_slice/abstract/amf_slice.lef
IR_TECH_LEF  ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
IR_LAYER_RC  ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
ir_layout     = --top-def $(1) --slice-lef $(2) --tech-lef $(3) --layer-rc $(4)
ir_cases      = $(call ir_layout,tests/cases/ir_layout/amf_top.def,tests/cases/ir_layout/amf_slice.lef,\
                  tests/cases/ir_layout/tech.lef,tests/cases/ir_layout/layer_rc.tcl)

# Drop of the top's grid at the slices' pins, with the slices' power alone,
# on the grid as built at the power stage. Used to size the grid (top
# floorplan, section 5); sign-off's drop run judges the layout.
PROBE_DEF ?= $(BUILD)/amf_top/db/pdn.def
SLICE_MW  ?= 53.63

.PHONY: grid-probe
grid-probe: $(PROBE_DEF)
	@mkdir -p $(CHECKS)/amf_top
	@SETTINGS=flow/top/settings.tcl PROBE_DEF=$(abspath $(PROBE_DEF)) SLICE_MW=$(SLICE_MW) \
	  PROBE_REPORT=$(abspath $(CHECKS))/amf_top/grid_probe.csv SLICE_ABSTRACT=$(abspath $(SLICE_ABSTRACT)) \
	  openroad -no_init -exit scripts/grid_probe.tcl > $(CHECKS)/amf_top/grid_probe.log 2>&1 \
	  || { tail -n 5 $(CHECKS)/amf_top/grid_probe.log; exit 1; }
	@grep -q "^grid_probe: wrote" $(CHECKS)/amf_top/grid_probe.log
	@cat $(CHECKS)/amf_top/grid_probe.csv

.PHONY: top-ir
top-ir:
	@mkdir -p $(CHECKS)/amf_top
	@python3 scripts/ir_instances.py --top $(IR_TOP) --slice $(IR_SLICE) --out $(CHECKS)/amf_top/ir \
	  $(call ir_layout,$(IR_TOP_DEF),$(IR_SLICE_LEF),$(IR_TECH_LEF),$(IR_LAYER_RC)) \
	  | tee $(CHECKS)/amf_top/ir.log

# ------------------------------------------------------------------ flat timing
# Four sessions side by side, one for each mode and corner. The netlists and
# parasitics are those of the sign-off runs. With FLAT_ESTIMATE=1 the wires
# of the LAYOUT_STAGE databases are estimated instead, for a layout that is
# not routed yet.
FLAT_THREADS  ?= 2
FLAT_ESTIMATE ?= 0
FLAT_DIR      := $(CHECKS)/flat
FLAT_MODES    := func shift
FLAT_CORNERS  := slow fast

ifeq ($(FLAT_ESTIMATE),1)
TOP_NETLIST     ?= $(BUILD)/amf_top/db/$(LAYOUT_STAGE).v
SLICE_NETLIST   ?= $(BUILD)/amf_slice/db/$(LAYOUT_STAGE).v
flat_top_spef    = $(FLAT_DIR)/estimate/amf_top.$(1).spef
flat_slice_spef  = $(FLAT_DIR)/estimate/amf_slice.$(1).spef
else
TOP_NETLIST     ?= $(SIGNOFF_OUT)/amf_top/layout/final.v
SLICE_NETLIST   ?= $(SIGNOFF_OUT)/amf_slice/layout/final.v
TOP_SPEF_slow   ?= $(SIGNOFF_OUT)/amf_top/parasitics/SS.spef
TOP_SPEF_fast   ?= $(SIGNOFF_OUT)/amf_top/parasitics/FF.spef
SLICE_SPEF_slow ?= $(SIGNOFF_OUT)/amf_slice/parasitics/SS.spef
SLICE_SPEF_fast ?= $(SIGNOFF_OUT)/amf_slice/parasitics/FF.spef
flat_top_spef    = $(TOP_SPEF_$(2))
flat_slice_spef  = $(SLICE_SPEF_$(2))
endif

# $(1) mode, $(2) corner, $(3) constraints, $(4) session name
flat_session = CORNER=$(2) SDC_FILE=$(3) FLAT_ESTIMATE=$(FLAT_ESTIMATE) FLAT_THREADS=$(FLAT_THREADS) \
  TOP_NETLIST=$(TOP_NETLIST) SLICE_NETLIST=$(SLICE_NETLIST) \
  TOP_SPEF=$(call flat_top_spef,$(1),$(2)) SLICE_SPEF=$(call flat_slice_spef,$(1),$(2)) \
  FLAT_REPORT_DIR=$(FLAT_DIR)/$(4) $(PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/$(4).log 2>&1

FLAT_HEADER := summary: Mode             Corner  Setup WNS   Setup TNS  Setup fails  Hold WNS    Hold TNS  Hold fails  Boundary setup  Boundary hold  Verdict

.PHONY: flat-estimate top-flat flat-bad
flat-estimate:
	@mkdir -p $(FLAT_DIR)/estimate
	@test "$(FLAT_ESTIMATE)" = 1 || { echo "flat-estimate: only with FLAT_ESTIMATE=1" >&2; exit 1; }
	@for mode in $(FLAT_MODES); do for level in slice:amf_slice top:amf_top; do \
	  design=$${level#*:}; log=$(FLAT_DIR)/estimate/$$design.$$mode.log; \
	  SETTINGS=flow/$${level%%:*}/settings.tcl BUILD_DIR=$(abspath $(BUILD))/$$design \
	    SDC_FILE=$(abspath constraints)/$$design.$$mode.sdc FLAT_ESTIMATE=1 FLAT_THREADS=$(FLAT_THREADS) \
	    ESTIMATE_DB=$(BUILD)/$$design/db/$(LAYOUT_STAGE).odb ESTIMATE_SPEF=$(FLAT_DIR)/estimate/$$design.$$mode.spef \
	    $(PNR) scripts/flat_timing.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	done; done

top-flat: $(if $(filter 1,$(FLAT_ESTIMATE)),flat-estimate)
	@mkdir -p $(FLAT_DIR)
	@status=0; pids=""; \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	    ( $(call flat_session,$(mode),$(corner),constraints/amf_top.$(mode).sdc,$(mode).$(corner)) ) & \
	    pids="$$pids $$!";)) \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  echo "$(FLAT_HEADER)"; \
	  for session in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner))); do \
	    grep -h "^summary:" $(FLAT_DIR)/$$session.log \
	      || { echo "summary: $$session                no figures, see $(FLAT_DIR)/$$session.log"; status=1; }; \
	  done; \
	  for session in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner))); do \
	    sed -n "s/^FAIL  /$$session: FAIL  /p" $(FLAT_DIR)/$$session.log; \
	  done; \
	  exit $$status

# ------------------------------------------------------------------ bad cases of the checks
# Each case must make its check fail on the rule that it names.
.PHONY: slvt-bad utilization-bad ir-bad
slvt-bad:
	@mkdir -p $(CHECKS)/bad
	@sed -f tests/cases/slvt_all_slvt.sed $(BUILD)/amf_slice/db/$(LAYOUT_STAGE).def > $(CHECKS)/bad/slvt_all_slvt.def
	@if SETTINGS=flow/slice/settings.tcl CHECK_DEF=$(CHECKS)/bad/slvt_all_slvt.def \
	  $(PNR) scripts/check_slvt.tcl > $(CHECKS)/bad/slvt_all_slvt.log 2>&1; then \
	  echo "slvt-bad: the SLVT copy passed the check" >&2; exit 1; fi
	@grep "^FAIL  slvt_share:" $(CHECKS)/bad/slvt_all_slvt.log
	@if CHECK_DB=$(CHECKS)/bad/missing.odb \
	  $(PNR) scripts/check_slvt.tcl > $(CHECKS)/bad/slvt_missing.log 2>&1; then \
	  echo "slvt-bad: a missing database passed the check" >&2; exit 1; fi
	@grep "^FAIL  input:" $(CHECKS)/bad/slvt_missing.log
	@echo "slvt-bad: the SLVT copy fails on slvt_share and a missing database on input, as they must"

utilization-bad:
	@mkdir -p $(CHECKS)/bad
	@sed -f tests/cases/util_narrow_channel.sed $(BUILD)/amf_slice/db/$(LAYOUT_STAGE).def \
	  > $(CHECKS)/bad/util_narrow_channel.def
	@if SETTINGS=flow/slice/settings.tcl CHECK_DEF=$(CHECKS)/bad/util_narrow_channel.def \
	  START_DEF=$(BUILD)/amf_slice/db/floorplan.def \
	  $(PNR) scripts/check_utilization.tcl > $(CHECKS)/bad/util_narrow_channel.log 2>&1; then \
	  echo "utilization-bad: the narrow channel passed the check" >&2; exit 1; fi
	@grep "^FAIL  x_between:" $(CHECKS)/bad/util_narrow_channel.log
	@echo "utilization-bad: the narrow channel fails on x_between as it must"

# The cases are written by tests/cases/ir_case.py.
ir-bad:
	@mkdir -p $(CHECKS)/bad
	@python3 scripts/ir_instances.py --top tests/cases/ir_top --slice tests/cases/ir_slice $(ir_cases) \
	  --out $(CHECKS)/bad/ir_good > $(CHECKS)/bad/ir_good.log \
	  || { cat $(CHECKS)/bad/ir_good.log; echo "ir-bad: the good case failed" >&2; exit 1; }
	@for case in ir_top_high:ir_slice:'ir_g_slice\[5\].u_slice_VDD' ir_loop:ir_slice:reconstruction_VDD \
	  ir_top:ir_slice_bare:crossings_VDD ir_missing:ir_slice:'input:.*slice rows' \
	  ir_header:ir_slice:'input:.*unknown header'; do \
	  IFS=: read -r top slice rule <<< "$$case"; \
	  if python3 scripts/ir_instances.py --top tests/cases/$$top --slice tests/cases/$$slice $(ir_cases) \
	    --out $(CHECKS)/bad/$$top.$$slice > $(CHECKS)/bad/$$top.$$slice.log; then \
	    echo "ir-bad: $$top with $$slice passed the check" >&2; exit 1; fi; \
	  grep "^FAIL  $$rule" $(CHECKS)/bad/$$top.$$slice.log \
	    || { echo "ir-bad: $$top with $$slice did not fail on $$rule" >&2; exit 1; }; \
	done
	@echo "ir-bad: the good case passes; the heavy slice, the broken loop, the bare pin, the missing row and" \
	  "the unknown header each fail on their rule"

flat-bad: $(if $(filter 1,$(FLAT_ESTIMATE)),flat-estimate)
	@mkdir -p $(FLAT_DIR)
	@if $(call flat_session,shift,slow,tests/cases/flat_fast_clock.sdc,fast_clock); then \
	  echo "flat-bad: the fast clock passed the check" >&2; exit 1; fi
	@grep "^FAIL  setup:" $(FLAT_DIR)/fast_clock.log
	@echo "flat-bad: the fast clock fails on setup as it must"

# ------------------------------------------------------------------ n-wells and taps
# Every n-well piece of the merged layout must touch the n-well of a tap
# cell, taps of every flavour counting. It stands in for the sign-off wells
# item, which counts only the tap master that the top places itself.
PYTHON_EXE ?= python3

# $(1) level, $(2) design
define wells_check
.PHONY: $(1)-wells
$(1)-wells:
	@mkdir -p $(CHECKS)/$(2)
	@status=0; \
	  $$(PYTHON_EXE) scripts/check_wells.py --gds $$($(2)_DIR)/final/$(2).gds --top $(2) \
	  > $(CHECKS)/$(2)/wells.log 2>&1 || status=$$$$?; \
	  sed -n '/^\(check_wells: \|FAIL  input:\)/,$$$$p' $(CHECKS)/$(2)/wells.log; exit $$$$status
endef

$(eval $(call wells_check,slice,amf_slice))
$(eval $(call wells_check,top,amf_top))

.PHONY: wells-bad
wells-bad:
	@mkdir -p $(CHECKS)/bad
	@$(PYTHON_EXE) tests/cases/wells_no_taps.py $(BUILD)/amf_slice/final/amf_slice.gds \
	  $(CHECKS)/bad/wells_no_taps.gds
	@if $(PYTHON_EXE) scripts/check_wells.py --gds $(CHECKS)/bad/wells_no_taps.gds --top amf_slice \
	  > $(CHECKS)/bad/wells_no_taps.log 2>&1; then \
	  echo "wells-bad: the copy without taps passed the check" >&2; exit 1; fi
	@grep "^FAIL  wells:" $(CHECKS)/bad/wells_no_taps.log
	@if $(PYTHON_EXE) scripts/check_wells.py --gds $(CHECKS)/bad/missing.gds --top amf_slice \
	  > $(CHECKS)/bad/wells_missing.log 2>&1; then \
	  echo "wells-bad: a missing layout passed the check" >&2; exit 1; fi
	@grep "^FAIL  input:" $(CHECKS)/bad/wells_missing.log
	@echo "wells-bad: the copy without taps fails on wells and a missing file on input, as they must"

# ------------------------------------------------------------------ timing table
# Setup and hold of both levels from the last whole sign-off runs, and flat
# from the last `make top-flat` (scripts/timing_table.py).
.PHONY: timing-table timing-table-bad
TIMING_TABLE_TOP ?= $(BUILD)/signoff/amf_top/report.json
timing-table:
	@mkdir -p $(CHECKS)
	python3 scripts/timing_table.py $(BUILD)/signoff/amf_slice/report.json $(TIMING_TABLE_TOP) \
	  $(FLAT_DIR) > $(CHECKS)/timing_table.rst
	@cat $(CHECKS)/timing_table.rst

# The table is made from a small good case, and refused for a failing
# sign-off item that gives no count of its misses.
timing-table-bad:
	@python3 scripts/timing_table.py tests/cases/timing_table/slice.json tests/cases/timing_table/top.json \
	  tests/cases/timing_table/flat > /dev/null || { echo "timing-table-bad: the good case failed" >&2; exit 1; }
	@if python3 scripts/timing_table.py tests/cases/timing_table/slice.json tests/cases/timing_table/top_uncounted.json \
	  tests/cases/timing_table/flat > /dev/null 2>&1; then \
	  echo "timing-table-bad: an item without a count of misses passed" >&2; exit 1; fi
	@echo "timing-table-bad: the good case is tabled and the uncounted miss refused"
