SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all model ci bench help

all: help

help:
	@echo "make bench        signoff lock, design and bench at both levels"
	@echo "make ci           what CI runs on every landing"
	@echo "make model        reference model and Murphi models (outside CI)"
	@echo "make signoff      every level from a clean build to GDS, sign-off and the own checks (hours)"

include $(sort $(wildcard mk/*.mk))

model: model-reference model-murphi
