DESIGN := kalymnos_vlc
BUILD ?= build/$(DESIGN)
THREADS ?= 8
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all
all: place

include tools/flow.mk
include tools/sim.mk
