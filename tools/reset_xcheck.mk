# Simulator command of the reset X check; scripts/reset_xcheck.sh runs it and reads its result
#
#   make -f tools/reset_xcheck.mk reset-xcheck XCHECK_START=random:3 XCHECK_ARGS=+reset_edges=0

XCHECK_DIR     ?= build/reset_xcheck
XCHECK_THREADS ?= 4
XCHECK_SEED    ?= 1
XCHECK_START   ?= x
XCHECK_ARGS    ?=
XCHECK_REPLACE ?=

# RTL, with any file listed as FILE=COPY in XCHECK_REPLACE taken from its copy
xcheck_copy  = $(patsubst $(1)=%,%,$(filter $(1)=%,$(XCHECK_REPLACE)))
XCHECK_RTL   := $(foreach file,$(sort $(shell find rtl -name '*.v')),$(or $(call xcheck_copy,$(file)),$(file)))
XCHECK_FILES := $(XCHECK_RTL) $(sort $(wildcard tb/macros/*.v)) tests/models/ICGx1_ASAP7_75t_L.v tests/reset_xcheck_tb.sv

# A start of random:N gives every register of eyre_phu a random value in place of X
xcheck_start = $(if $(filter random:%,$(XCHECK_START)),--two-state=$(XCHECK_START) --two-state-module eyre_phu)

.PHONY: reset-xcheck
reset-xcheck:
	@mkdir -p $(XCHECK_DIR)
	@printf '%s\n' $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	poppy sim -f $(XCHECK_DIR)/files.f --timescale 1ns/1ps --top reset_xcheck_tb \
	  --seed $(XCHECK_SEED) --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) \
	  $(xcheck_start) $(XCHECK_ARGS)
