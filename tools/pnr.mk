# ----------------------------------------------------------------------------
# pnr.mk : layout tool used by the stage scripts
# ----------------------------------------------------------------------------

PNR ?= laypnr -exit

# Settings that only laypnr knows, sourced by flow/common/timing.tcl
export PNR_SETTINGS := $(abspath tools/pnr_settings.tcl)

# The timing tool that reads a routed DEF with its own extraction, as the
# final stage's swaps on port paths ask (flow/common/trim.tcl)
export TIMING_TOOL := openroad -no_init -exit
