# Unit benches, one make fragment per unit
UNIT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(UNIT_DIR)/../..)
BUILD ?= $(ROOT)/build/unit
VERILATOR ?= verilator
VERILATOR_FLAGS ?= --binary --timing -j 4 -Wno-fatal --assert -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -y $(ROOT)/rtl +libext+.sv

UNITS :=

include $(wildcard $(UNIT_DIR)/*.mk)

.PHONY: all $(UNITS)
all: $(UNITS)
