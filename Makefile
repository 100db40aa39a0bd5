SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include tools/equiv.mk
-include flow/checks.mk
-include tb/bench.mk
-include models/model.mk
include ci.mk
include eco/source.mk
-include eco/bench.mk
-include eco/layout.mk
-include eco/metal.mk
include signoff.mk

.PHONY: help

help:
	@echo "make ci              checks of every landing: lock, design, bench, flow to placement, equivalence, early sign-off"
	@echo "make bench           the testbench on the RTL"
	@echo "make place           synthesis, floor plan, power grid and placement"
	@echo "make equiv           placed netlist against the RTL"
	@echo "make check-floorplan placed design against the floor-plan and scan targets"
	@echo "make reset-xcheck    four-state reset simulation and the power-up proof of the register port"
	@echo "make scan-shift      shift simulation through every scan chain of a netlist"
	@echo "make clock-report    skew and insertion delay per clock, SRAM clk0 against the fetch buffer"
	@echo "make signoff         the flow to GDS and the whole sign-off run"
	@echo "make model           protocol models (outside CI)"
