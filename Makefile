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

# ------------------------------------------------------------------ tool and stage fragments
-include tools/synth.mk
-include tools/sim.mk
-include tools/eqcheck.mk
-include tools/pnr.mk
-include flow/flow.mk
-include flow/top.mk
-include model/model.mk

# ------------------------------------------------------------------ sign-off
SIGNOFF_OUT = $(BUILD)/signoff

.PHONY: all lock signoff signoff-slice signoff-top early ci

all: place

lock:
	signoff lock

signoff-slice:
	signoff run signoff/amf_slice.toml --out $(SIGNOFF_OUT)/amf_slice

signoff-top:
	signoff run signoff/amf_top.toml --out $(SIGNOFF_OUT)/amf_top

signoff: route signoff-slice signoff-top

# ------------------------------------------------------------------ continuous integration
ci:
	scripts/ci.sh
