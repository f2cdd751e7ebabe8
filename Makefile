BUILD ?= build
PYTHON ?= python3
THREADS ?= 4

export TMPDIR ?= /tmp

.PHONY: all
all: bench

include tb/bench.mk
include model/model.mk
include flow/flow.mk
include flow/top.mk
include tools/sim.mk
include tools/synth.mk
include tools/pnr.mk
include tools/pnr_top.mk
include tools/equiv.mk
