# ----------------------------------------------------------------------------
# Makefile : builds, checks and hands off Flagstaff-AMF
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := all

BUILD   ?= build
THREADS ?= 4
LEVELS  := amf_slice amf_top

# ------------------------------------------------------------------ content stamps
# A stage depends on the stamp of its inputs, which is rewritten only when
# their content changes, so that a fresh checkout or a touched file does not
# redo a stage whose inputs are the same.
STAMP = scripts/stamp.sh

define content_stamp
$(1): FORCE
	@$(STAMP) $$@ $(2)
endef

FORCE:
.PHONY: FORCE

# ------------------------------------------------------------------ sources
RTL_PKG    := rtl/amf_pkg.sv
RTL_LIB    := $(sort $(wildcard rtl/lib/*.sv))
RTL_SLICE  := $(sort $(wildcard rtl/slice/*.sv))
RTL_TOP    := $(sort $(wildcard rtl/top/*.sv)) rtl/amf_top.sv
RTL_ALL    := $(RTL_PKG) $(RTL_LIB) $(RTL_SLICE) $(RTL_TOP)
MACRO_MODELS := $(sort $(wildcard macros/*.sv))

# The folder of each level's layout. The checks of the ECO give the top's as
# the ECO's own (flow/eco.mk).
amf_slice_DIR ?= $(BUILD)/amf_slice
amf_top_DIR   ?= $(BUILD)/amf_top

# ------------------------------------------------------------------ tool and stage fragments
-include tools/synth.mk
-include tools/sim.mk
-include tools/equivalence.mk
-include tools/pnr.mk
-include flow/flow.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/scan.mk
-include flow/eco.mk
-include flow/handoff.mk
-include model/model.mk

# ------------------------------------------------------------------ integration gate
# Legal placement, fixed macros, connected supplies and slack that is met or
# listed as pending, on each level's placed layout.
define stage_gate
.PHONY: $(1)-gate
$(1)-gate: $(BUILD)/$(2)/db/place.odb
	@SETTINGS=flow/$(1)/settings.tcl BUILD_DIR=$(abspath $(BUILD))/$(2) \
	  CHECK_DB=$(abspath $(BUILD))/$(2)/db/place.odb SDC_FILE=$(abspath $(3)) \
	  $$(PNR) scripts/check_stage.tcl > $(BUILD)/$(2)/logs/gate.log 2>&1 \
	  && status=0 || status=$$$$?; grep -E "^(PASS|FAIL) |check_stage:" $(BUILD)/$(2)/logs/gate.log; exit $$$$status
endef

$(eval $(call stage_gate,slice,amf_slice,constraints/amf_slice.func.sdc))
$(eval $(call stage_gate,top,amf_top,constraints/amf_top.func.sdc))

# Routed nets, the router's own DRC and slack in both modes, on each level's
# final layout and on the ECO's.
define route_gate
.PHONY: $(1)
$(1): $(4)/db/final.odb
	@status=0; for mode in func shift; do \
	  SETTINGS=flow/$(2)/settings.tcl BUILD_DIR=$(abspath $(4)) CHECK_STAGE=final \
	  CHECK_DB=$(abspath $(4))/db/final.odb SDC_FILE=$(abspath constraints)/$(3).$$$$mode.sdc \
	  $$(PNR) scripts/check_stage.tcl > $(4)/logs/route_gate_$$$$mode.log 2>&1 || status=1; \
	  echo "mode $$$$mode:"; grep -E "^(PASS|FAIL) |check_stage:" $(4)/logs/route_gate_$$$$mode.log; \
	done; exit $$$$status
endef

$(eval $(call route_gate,slice-route-gate,slice,amf_slice,$(BUILD)/amf_slice))
$(eval $(call route_gate,top-route-gate,top,amf_top,$(BUILD)/amf_top))
$(eval $(call route_gate,eco-gate,top,amf_top,$(BUILD)/amf_top_eco))

# The gate must fail on a clock that the placed slice cannot meet.
.PHONY: check-stage-bad
check-stage-bad: $(BUILD)/amf_slice/db/place.odb
	@if SETTINGS=flow/slice/settings.tcl BUILD_DIR=$(abspath $(BUILD))/amf_slice \
	  CHECK_DB=$(abspath $(BUILD))/amf_slice/db/place.odb \
	  SDC_FILE=$(abspath tests/cases/check_stage_fast_clock.sdc) \
	  $(PNR) scripts/check_stage.tcl > $(BUILD)/amf_slice/logs/gate_bad.log 2>&1; then \
	  echo "check-stage-bad: the fast clock passed the gate" >&2; exit 1; fi
	@grep "^FAIL  placed_slack:" $(BUILD)/amf_slice/logs/gate_bad.log
	@echo "check-stage-bad: the fast clock fails on placed_slack as it must"

# The routed gate must fail on a shifted flip-flop and a net without wire.
.PHONY: check-route-bad
check-route-bad: $(BUILD)/amf_slice/db/final.odb
	@if SETTINGS=flow/slice/settings.tcl BUILD_DIR=$(abspath $(BUILD))/amf_slice CHECK_STAGE=final \
	  CHECK_DB=$(abspath $(BUILD))/amf_slice/db/final.odb SDC_FILE=$(abspath constraints/amf_slice.func.sdc) \
	  CHECK_EDIT=$(abspath tests/cases/route_damage.tcl) \
	  $(PNR) scripts/check_stage.tcl > $(BUILD)/amf_slice/logs/route_gate_bad.log 2>&1; then \
	  echo "check-route-bad: the damaged layout passed the gate" >&2; exit 1; fi
	@grep "^FAIL  routed_nets:" $(BUILD)/amf_slice/logs/route_gate_bad.log
	@grep "^FAIL  router_drc:" $(BUILD)/amf_slice/logs/route_gate_bad.log
	@echo "check-route-bad: the damaged layout fails on routed_nets and router_drc as it must"

# ------------------------------------------------------------------ README picture
# The small picture of the routed top in the README. Cells narrower than a
# pixel are not drawn, so the layout is drawn at 0.15 um a pixel and scaled.
.PHONY: readme-image
readme-image: $(BUILD)/amf_top/final/amf_top.def
	@mkdir -p doc/images $(BUILD)/amf_top/images
	SETTINGS=flow/top/settings.tcl IMAGE_DEF=$(BUILD)/amf_top/final/amf_top.def IMAGE_RESOLUTION=0.15 \
	  IMAGE_HIDE="Nets/Power Nets/Ground" IMAGE_FILE=$(BUILD)/amf_top/images/readme.png \
	  $(PICTURE) > $(BUILD)/amf_top/logs/image_readme.log 2>&1
	convert $(BUILD)/amf_top/images/readme.png -resize 480x -strip doc/images/amf_top_final.png

# ------------------------------------------------------------------ sign-off
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: all lock signoff signoff-slice signoff-top record early ci

all: final slice-abstract

lock:
	signoff lock

signoff-slice:
	signoff run signoff/amf_slice.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/amf_slice

signoff-top:
	signoff run signoff/amf_top.toml --out $(SIGNOFF_OUT)/amf_top

# Whole runs of both levels, the top with the register replay ECO, that
# write their main figures to runs/signoff.csv, which the check 'record'
# compares with the next run. 'make signoff SIGNOFF_RECORD=--record' does
# the same within the release run.
SIGNOFF_RECORD ?=

record:
	$(MAKE) signoff-slice signoff-eco SIGNOFF_RECORD=--record

# Both levels are rebuilt to their final layouts, the top with the register
# replay ECO, and run whole, the slice first and one run at a time, and then
# the project's own layout and test scripts, the top's on the ECO's layout,
# and the checks of the hand-off views. Every part runs even when an earlier
# one fails.
SIGNOFF_SCRIPTS := slice-clock slice-slvt slice-utilization slice-scan-shift slice-wells sim-xcheck-eco eco-checks \
                   handoff-check handoff-replays

signoff: final slice-abstract eco
	status=0; $(MAKE) signoff-slice || status=1; $(MAKE) signoff-eco || status=1; \
	  for target in $(SIGNOFF_SCRIPTS); do $(MAKE) $$target || status=1; done; exit $$status

# ------------------------------------------------------------------ continuous integration
ci:
	scripts/ci.sh
