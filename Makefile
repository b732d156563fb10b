SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW := build/flow
LANES ?= 20
OPENROAD := openroad -exit -no_init
export LANES
export TMPDIR := /tmp

RTL := $(filter-out rtl/acq_clock_gate.sv,$(wildcard rtl/*.sv))
SETTINGS := flow/kit.tcl flow/he_acq/setup.tcl $(FLOW)/lanes.txt
FUNC_SDC := constraints/he_acq_func.sdc

.PHONY: synth floorplan place picture check-floorplan check-slice check-early

synth: $(FLOW)/1_synth.odb
floorplan: $(FLOW)/2_floorplan.odb
place: $(FLOW)/3_place.odb $(FLOW)/3_place.png

# SETTINGS
# Rewritten only when LANES changes, so stages rebuild on a new size and not otherwise.
$(FLOW)/lanes.txt: FORCE
	@mkdir -p $(FLOW)/reports $(FLOW)/logs
	@echo "LANES $(LANES)" | cmp -s - $@ || echo "LANES $(LANES)" > $@

# SYNTHESIS
$(FLOW)/1_synth.v: $(RTL) flow/synth.tcl flow/acq_clock_gate.sv flow/scan_map.v flow/abc_delay.script $(SETTINGS)
	yosys -c flow/synth.tcl > $(FLOW)/logs/1_synth.log 2>&1 || { tail -20 $(FLOW)/logs/1_synth.log; exit 1; }
	tail -4 $(FLOW)/logs/1_synth.log

$(FLOW)/1_synth.odb: $(FLOW)/1_synth.v flow/synth_db.tcl flow/common.tcl $(FUNC_SDC)
	$(OPENROAD) flow/synth_db.tcl 2>&1 | tee $(FLOW)/logs/1_synth_db.log | grep -E "Design area|stage|Error"
	cat $(FLOW)/reports/1_synth.units.txt

# FLOORPLAN
$(FLOW)/2_floorplan.odb: $(FLOW)/1_synth.odb flow/he_acq/floorplan.tcl flow/he_acq/power.tcl flow/he_acq/outline.tcl
	$(OPENROAD) flow/he_acq/floorplan.tcl 2>&1 | tee $(FLOW)/logs/2_floorplan.log | grep -E "IFP-010[1-4]|TAP-|pins placed|PDN-|Design area|stage|Error"

# PLACEMENT
$(FLOW)/3_2_global.odb: $(FLOW)/2_floorplan.odb flow/place.tcl flow/he_acq/slice.tcl $(FUNC_SDC)
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW)/logs/3_2_global.log | grep -E "^slices|GPL-1014|^time|stage|Error"

$(FLOW)/3_place.odb: $(FLOW)/3_2_global.odb flow/repair.tcl
	$(OPENROAD) flow/repair.tcl 2>&1 | tee $(FLOW)/logs/3_place.log | grep -E "RSZ-00(3[4-9]|4[0-9]|5[019]|6[0-9])|^time|worst slack|tns|Design area|stage|Error|GRT-0096|^Total|global route"

$(FLOW)/3_place.png: $(FLOW)/3_place.odb flow/picture.py
	klayout -zz -r flow/picture.py -rd boxes_file=$(FLOW)/reports/3_place.boxes.txt -rd png_file=$@ -rd width=900

picture: $(FLOW)/3_place.png

# CHECKS
check-floorplan: $(FLOW)/3_place.odb
	$(OPENROAD) flow/checks/floorplan.tcl 2>&1 | grep -v "STA-1212" | tail -40

check-slice: $(FLOW)/3_place.odb
	$(OPENROAD) flow/checks/slice.tcl 2>&1 | tail -25

check-early: $(FLOW)/3_place.odb
	signoff run signoff/he_acq.toml --early $(FLOW)/3_place.odb --out $(FLOW)/early

# BACK END
include flow/backend.mk
include flow/checks.mk
include flow/pictures.mk

FORCE:

# POWER FEED POINTS
# Run by hand with the outline; the result is committed.
power-sources: $(FLOW)/2_floorplan.odb
	$(OPENROAD) flow/power_sources.tcl 2>&1 | grep -E "^power_sources|Error"

# CI
# The test command of the README; each step's log is in build/ci/.
ci:
	scripts/ci.sh

# SIGN-OFF
# Every result from the committed files, the sign-off command and the project's own checks, with run times.
signoff:
	scripts/signoff.sh
.PHONY: ci signoff power-sources
