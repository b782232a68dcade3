# ----------------------------------------------------------------------------
# flow.mk : layout stages of the slice and the top
# ----------------------------------------------------------------------------

# PNR runs one stage script in the layout tool; the tools' make fragment
# sets it. Pictures are drawn by OpenROAD from the saved DEF.
BUILD   ?= build
STAMP   ?= scripts/stamp.sh
PICTURE := QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/image.tcl

amf_slice_SDC ?= constraints/amf_slice.func.sdc
amf_top_SDC   ?= constraints/amf_top.func.sdc

FLOW_OPEN := flow/common/libraries.tcl flow/common/timing.tcl flow/common/reports.tcl \
             flow/common/open_stage.tcl tools/pnr_settings.tcl

FORCE:
.PHONY: FORCE

# ------------------------------------------------------------------ stage runner
# $(1) level, $(2) design, $(3) log name, $(4) script, $(5) more environment
define run_stage
	@mkdir -p $(BUILD)/$(2)/logs
	@echo "layout: $(2) $(3)"
	@test -n "$(PNR)" || { echo "layout: PNR is not set, the tools' make fragment is missing" >&2; exit 1; }
	@SETTINGS=flow/$(1)/settings.tcl BUILD_DIR=$(abspath $(BUILD))/$(2) \
	  SDC_FILE=$(abspath $($(2)_SDC)) $(5) \
	  $(PNR) $(4) > $(BUILD)/$(2)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(2)/logs/$(3).log; echo "layout: $(2) $(3) failed" >&2; exit 1; }
endef

# ------------------------------------------------------------------ one stage
# $(1) level, $(2) design, $(3) stage, $(4) script, $(5) input database,
# $(6) scripts that the stage script sources
define layout_stage
$(BUILD)/$(2)/stamps/$(3): FORCE $(BUILD)/$(2)/db/$(5).odb
	@$$(STAMP) $$@ flow/$(1)/settings.tcl $(4) $(6) $(FLOW_OPEN) $($(2)_SDC) \
	  $(BUILD)/$(2)/db/$(5).odb

$(BUILD)/$(2)/db/$(3).odb: $(BUILD)/$(2)/stamps/$(3)
	$$(call run_stage,$(1),$(2),$(3),$(4))
endef

# ------------------------------------------------------------------ one level
# $(1) level, $(2) design, $(3) inputs of the floorplan beyond the netlist
define layout_level
$(1)_FLOORPLAN_SCRIPTS := $(filter-out flow/$(1)/pdn.tcl,$(wildcard flow/$(1)/*.tcl))

$(BUILD)/$(2)/stamps/floorplan: FORCE $(BUILD)/$(2)/synth/$(2).v $(3)
	@$$(STAMP) $$@ $$($(1)_FLOORPLAN_SCRIPTS) $(FLOW_OPEN) $($(2)_SDC) \
	  $(BUILD)/$(2)/synth/$(2).v $(3)

$(BUILD)/$(2)/db/floorplan.odb: $(BUILD)/$(2)/stamps/floorplan
	$$(call run_stage,$(1),$(2),floorplan,flow/$(1)/floorplan.tcl)

$(call layout_stage,$(1),$(2),pdn,flow/$(1)/pdn.tcl,floorplan)
$(call layout_stage,$(1),$(2),scan,flow/common/scan_swap.tcl,pdn)
$(call layout_stage,$(1),$(2),global_place,flow/common/global_place.tcl,scan)
$(call layout_stage,$(1),$(2),stitch,flow/common/scan_stitch.tcl,global_place)
$(call layout_stage,$(1),$(2),place,flow/common/detail_place.tcl,stitch)
$(call layout_stage,$(1),$(2),cts,flow/common/clock_tree.tcl,place,flow/common/scan_reorder.tcl)
$(call layout_stage,$(1),$(2),route,flow/common/route.tcl,cts)
$(call layout_stage,$(1),$(2),eco,flow/common/eco.tcl,route,flow/common/port_window.tcl $(wildcard flow/$(1)/strips.tcl))
$(call layout_stage,$(1),$(2),final,flow/common/final.tcl,eco,flow/common/trim.tcl flow/common/sizing.tcl flow/common/session.tcl flow/common/swap_list.tcl)

$(BUILD)/$(2)/final/$(2).def $(BUILD)/$(2)/final/$(2).v $(BUILD)/$(2)/final/$(2).gds: $(BUILD)/$(2)/db/final.odb

.PHONY: $(1)-floorplan $(1)-pdn $(1)-scan $(1)-global-place $(1)-stitch $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-final $(1)-check $(1)-images
$(1)-floorplan:    $(BUILD)/$(2)/db/floorplan.odb
$(1)-pdn:          $(BUILD)/$(2)/db/pdn.odb
$(1)-scan:         $(BUILD)/$(2)/db/scan.odb
$(1)-global-place: $(BUILD)/$(2)/db/global_place.odb
$(1)-stitch:       $(BUILD)/$(2)/db/stitch.odb
$(1)-place:        $(BUILD)/$(2)/db/place.odb
$(1)-cts:          $(BUILD)/$(2)/db/cts.odb
$(1)-route:        $(BUILD)/$(2)/db/route.odb
$(1)-eco:          $(BUILD)/$(2)/db/eco.odb
$(1)-final:        $(BUILD)/$(2)/db/final.odb

# Floorplan and scan rules on the placed layout.
$(1)-check: $(BUILD)/$(2)/db/place.odb
	$$(call run_stage,$(1),$(2),check_floorplan,scripts/check_floorplan.tcl,CHECK_DEF=$(BUILD)/$(2)/db/place.def)
	@grep -E '^(PASS|FAIL|N/A) |passed' $(BUILD)/$(2)/logs/check_floorplan.log

$(1)-images: $(BUILD)/$(2)/db/place.odb
	@mkdir -p $(BUILD)/$(2)/images
	SETTINGS=flow/$(1)/settings.tcl IMAGE_DEF=$(BUILD)/$(2)/db/floorplan.def \
	  IMAGE_FILE=$(BUILD)/$(2)/images/floorplan.png $(PICTURE) > $(BUILD)/$(2)/logs/image_floorplan.log 2>&1
	SETTINGS=flow/$(1)/settings.tcl IMAGE_DEF=$(BUILD)/$(2)/db/pdn.def \
	  IMAGE_FILE=$(BUILD)/$(2)/images/pdn.png $(PICTURE) > $(BUILD)/$(2)/logs/image_pdn.log 2>&1
	SETTINGS=flow/$(1)/settings.tcl IMAGE_DEF=$(BUILD)/$(2)/db/place.def IMAGE_HIDE="Nets/Power Nets/Ground" \
	  IMAGE_FILE=$(BUILD)/$(2)/images/place.png $(PICTURE) > $(BUILD)/$(2)/logs/image_place.log 2>&1
endef

# ------------------------------------------------------------------ levels
SLICE_ABSTRACT := $(BUILD)/amf_slice/abstract
SLICE_VIEWS    := $(SLICE_ABSTRACT)/amf_slice.lef $(SLICE_ABSTRACT)/amf_slice_SS.lib \
                  $(SLICE_ABSTRACT)/amf_slice_TT.lib $(SLICE_ABSTRACT)/amf_slice_FF.lib

$(eval $(call layout_level,slice,amf_slice,))
$(eval $(call layout_level,top,amf_top,$(SLICE_VIEWS)))

.PHONY: place final
place: slice-place top-place
final: slice-final top-final

# ------------------------------------------------------------------ slice abstract
# One session for each corner: with several corners loaded, the fast view
# would take the slow clock-to-output times.
$(BUILD)/amf_slice/stamps/abstract: FORCE $(BUILD)/amf_slice/db/final.odb
	@$(STAMP) $@ flow/slice/settings.tcl flow/common/abstract.tcl flow/common/libraries.tcl \
	  flow/common/timing.tcl $(amf_slice_SDC) $(BUILD)/amf_slice/db/final.odb

$(SLICE_ABSTRACT)/amf_slice_SS.lib $(SLICE_ABSTRACT)/amf_slice.lef &: $(BUILD)/amf_slice/stamps/abstract
	$(call run_stage,slice,amf_slice,abstract_slow,flow/common/abstract.tcl,CORNER=slow)

$(SLICE_ABSTRACT)/amf_slice_TT.lib: $(BUILD)/amf_slice/stamps/abstract
	$(call run_stage,slice,amf_slice,abstract_typical,flow/common/abstract.tcl,CORNER=typical)

$(SLICE_ABSTRACT)/amf_slice_FF.lib: $(BUILD)/amf_slice/stamps/abstract
	$(call run_stage,slice,amf_slice,abstract_fast,flow/common/abstract.tcl,CORNER=fast)

.PHONY: slice-abstract
slice-abstract: $(SLICE_VIEWS)

# ------------------------------------------------------------------ bad cases of the check
# Each case must make the floorplan check fail on the rule that it names.
CHECK_CASES := tests/cases/check_floorplan_m7_settings.tcl:signal_layers \
               tests/cases/check_floorplan_unmirrored.sed:macro_orientation

.PHONY: check-floorplan-bad
check-floorplan-bad: $(BUILD)/amf_slice/db/place.odb
	@mkdir -p $(BUILD)/amf_slice/check
	@for entry in $(CHECK_CASES); do \
	  case_file=$${entry%%:*}; rule=$${entry##*:}; \
	  settings=flow/slice/settings.tcl; layout=$(BUILD)/amf_slice/db/place.def; \
	  case $$case_file in \
	    *.tcl) settings=$$case_file ;; \
	    *.sed) layout=$(BUILD)/amf_slice/check/$$(basename $$case_file .sed).def; \
	           sed -f $$case_file $(BUILD)/amf_slice/db/place.def > $$layout ;; \
	  esac; \
	  log=$(BUILD)/amf_slice/check/$$(basename $$case_file).log; \
	  if SETTINGS=$$settings BUILD_DIR=$(abspath $(BUILD))/amf_slice CHECK_DEF=$$layout \
	       SDC_FILE=$(abspath $(amf_slice_SDC)) \
	       $(PNR) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check-floorplan-bad: $$case_file passed the check" >&2; exit 1; \
	  fi; \
	  grep -E "^FAIL  $$rule:" $$log || { echo "check-floorplan-bad: $$case_file did not fail on $$rule" >&2; exit 1; }; \
	  echo "check-floorplan-bad: $$case_file fails on $$rule as it must"; \
	done

# ------------------------------------------------------------------ clock reports
# Skew and insertion of each level on its final layout. The top's slices are
# judged with the slice's own insertion, so the slice report comes first.
define clock_report
	@mkdir -p $(BUILD)/$(2)/logs $(BUILD)/$(2)/reports
	@SETTINGS=flow/$(1)/settings.tcl BUILD_DIR=$(abspath $(BUILD))/$(2) SDC_FILE=$(abspath $($(2)_SDC)) CORNER=slow \
	  CLOCK_DB=$(abspath $(3)) CLOCK_REPORT=$(abspath $(BUILD))/$(2)/reports/$(4).txt \
	  BLOCK_CLOCK_REPORT=$(abspath $(BUILD))/amf_slice/reports/clock.txt \
	  $(PNR) scripts/clock_report.tcl > $(BUILD)/$(2)/logs/$(4).log 2>&1 \
	  && status=0 || status=$$?; grep -E "^(PASS|FAIL) |^clock" $(BUILD)/$(2)/logs/$(4).log; exit $$status
endef

.PHONY: slice-clock top-clock check-clock-bad
slice-clock: $(BUILD)/amf_slice/db/final.odb
	$(call clock_report,slice,amf_slice,$(BUILD)/amf_slice/db/final.odb,clock)

top-clock: $(amf_top_DIR)/db/final.odb slice-clock
	$(call clock_report,top,amf_top,$(amf_top_DIR)/db/final.odb,clock)

# The report must fail on a layout without a clock tree.
check-clock-bad: $(BUILD)/amf_slice/db/place.odb
	@if $(MAKE) -s --no-print-directory clock-report-placed > /dev/null 2>&1; then \
	  echo "check-clock-bad: the placed slice passed the clock report" >&2; exit 1; fi
	@grep "^FAIL  tree:" $(BUILD)/amf_slice/logs/clock_placed.log
	@echo "check-clock-bad: the placed slice fails on its tree as it must"

.PHONY: clock-report-placed
clock-report-placed:
	$(call clock_report,slice,amf_slice,$(BUILD)/amf_slice/db/place.odb,clock_placed)

# ------------------------------------------------------------------ clock segments
# Latency and levels of each segment of both trees at the slow and the fast
# corner, one session a level and corner, joined into one table. The routed
# databases are read as they stand and are never remade here, so that a
# report on a finished build starts no layout stage.
SEGMENT_OUT      ?= $(BUILD)/reports
SEGMENT_TOP_DB   ?= $(BUILD)/amf_top/db/final.odb
SEGMENT_SLICE_DB ?= $(BUILD)/amf_slice/db/final.odb
SEGMENT_DIR       = $(SEGMENT_OUT)/clock_segments
SEGMENT_PARTS     = $(foreach part,amf_slice_slow amf_slice_fast amf_top_slow amf_top_fast,$(abspath $(SEGMENT_DIR))/$(part))

# $(1) level, $(2) design, $(3) database, $(4) corner
define clock_segment_session
	@test -n "$(PNR)" || { echo "FAIL  input: PNR is not set, the tools' make fragment is missing"; exit 1; }
	@rm -f $(SEGMENT_DIR)/$(2)_$(4).* $(SEGMENT_DIR)/$(2)_$(4)_*
	@SETTINGS=flow/$(1)/settings.tcl BUILD_DIR=$(abspath $(BUILD))/$(2) SDC_FILE=$(abspath $($(2)_SDC)) \
	  SLICE_ABSTRACT=$(abspath $(SLICE_ABSTRACT)) CORNER=$(4) THREADS=$(THREADS) \
	  SEGMENT_DB=$(abspath $(3)) SEGMENT_REPORT=$(abspath $(SEGMENT_DIR))/$(2)_$(4) \
	  $(PNR) scripts/clock_segments.tcl > $(SEGMENT_DIR)/$(2)_$(4).log 2>&1 \
	  && status=0 || status=$$?; grep -E "^(PASS|FAIL) |^clock_segments" $(SEGMENT_DIR)/$(2)_$(4).log; \
	  grep -q "^clock_segments: wrote" $(SEGMENT_DIR)/$(2)_$(4).log || status=1; exit $$status
endef

# $(1) output stem, $(2) stems of the sessions
define clock_segment_join
	@SEGMENT_JOIN=$(abspath $(1)) SEGMENT_PARTS="$(2)" tclsh scripts/clock_segments.tcl > $(1).log 2>&1 \
	  && status=0 || status=$$?; grep -E "^(PASS|FAIL) |^clock_segments" $(1).log; \
	  grep -q "^clock_segments: wrote" $(1).log || status=1; exit $$status
endef

.PHONY: clock-segments clock-segments-bad
clock-segments:
	@mkdir -p $(SEGMENT_DIR)
	@rm -f $(SEGMENT_OUT)/clock_segments.rst $(SEGMENT_OUT)/clock_segments.csv
	$(call clock_segment_session,slice,amf_slice,$(SEGMENT_SLICE_DB),slow)
	$(call clock_segment_session,slice,amf_slice,$(SEGMENT_SLICE_DB),fast)
	$(call clock_segment_session,top,amf_top,$(SEGMENT_TOP_DB),slow)
	$(call clock_segment_session,top,amf_top,$(SEGMENT_TOP_DB),fast)
	$(call clock_segment_join,$(SEGMENT_OUT)/clock_segments,$(SEGMENT_PARTS))

# The report must fail on a missing database and on a missing corner report.
SEGMENT_BAD := $(BUILD)/reports/clock_segments_bad

clock-segments-bad:
	@mkdir -p $(SEGMENT_BAD)
	@if $(MAKE) -s --no-print-directory clock-segments SEGMENT_OUT=$(SEGMENT_BAD) \
	  SEGMENT_TOP_DB=$(SEGMENT_BAD)/missing.odb > $(SEGMENT_BAD)/database.log 2>&1; then \
	  echo "clock-segments-bad: a missing database passed" >&2; exit 1; fi
	@grep "^FAIL  input: no database" $(SEGMENT_BAD)/database.log
	@if SEGMENT_JOIN=$(abspath $(SEGMENT_BAD))/join SEGMENT_PARTS="$(subst amf_top_fast,amf_top_missing,$(SEGMENT_PARTS))" \
	  tclsh scripts/clock_segments.tcl > $(SEGMENT_BAD)/join.log 2>&1; then \
	  echo "clock-segments-bad: a missing corner report passed" >&2; exit 1; fi
	@grep "^FAIL  input: no corner report" $(SEGMENT_BAD)/join.log
	@echo "clock-segments-bad: a missing database and a missing corner report fail as they must"

# ------------------------------------------------------------------ top views
# The top's own LEF and timing views, one corner a session as for the slice.
TOP_ABSTRACT := $(BUILD)/amf_top/abstract
TOP_VIEWS    := $(TOP_ABSTRACT)/amf_top.lef $(TOP_ABSTRACT)/amf_top_SS.lib \
                $(TOP_ABSTRACT)/amf_top_TT.lib $(TOP_ABSTRACT)/amf_top_FF.lib

$(BUILD)/amf_top/stamps/abstract: FORCE $(BUILD)/amf_top/db/final.odb
	@$(STAMP) $@ flow/top/settings.tcl flow/common/abstract.tcl flow/common/libraries.tcl \
	  flow/common/timing.tcl $(amf_top_SDC) $(BUILD)/amf_top/db/final.odb

$(TOP_ABSTRACT)/amf_top_SS.lib $(TOP_ABSTRACT)/amf_top.lef &: $(BUILD)/amf_top/stamps/abstract
	$(call run_stage,top,amf_top,abstract_slow,flow/common/abstract.tcl,CORNER=slow)

$(TOP_ABSTRACT)/amf_top_TT.lib: $(BUILD)/amf_top/stamps/abstract
	$(call run_stage,top,amf_top,abstract_typical,flow/common/abstract.tcl,CORNER=typical)

$(TOP_ABSTRACT)/amf_top_FF.lib: $(BUILD)/amf_top/stamps/abstract
	$(call run_stage,top,amf_top,abstract_fast,flow/common/abstract.tcl,CORNER=fast)

.PHONY: top-abstract
top-abstract: $(TOP_VIEWS)

# ------------------------------------------------------------------ parasitics
# SPEF of each level, for the hand-off.
define spef_rule
$(BUILD)/$(2)/final/$(2).spef: $(BUILD)/$(2)/db/final.odb flow/common/spef.tcl
	$$(call run_stage,$(1),$(2),spef,flow/common/spef.tcl,CORNER=slow)
endef

$(eval $(call spef_rule,slice,amf_slice))
$(eval $(call spef_rule,top,amf_top))

