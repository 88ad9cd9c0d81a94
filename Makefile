# Beamish-TPH build
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8

.PHONY: all bench model synth place signoff clean
all: place

include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
