# Own checks, included from the Makefile, which sets FLOW and OPENROAD.
ODB ?= $(FLOW)/8_final.odb
NETLIST ?= $(FLOW)/8_final.v
CHECK_DIR ?= $(FLOW)/checks
RUN_CHECK := scripts/checks/run_check.sh
EXPECT_FAIL := scripts/checks/expect_fail.sh

.PHONY: check-reset check-slvt check-util check-skew check-selftest

# Targets take no database or netlist as a prerequisite, so that a missing one fails the check instead of
# starting the flow.

# RESET
check-reset:
	@status=0; \
	$(RUN_CHECK) reset_sim $(CHECK_DIR)/reset_sim_rtl.log \
	    python3 scripts/checks/reset_sim.py --work $(CHECK_DIR)/reset_sim_rtl || status=1; \
	$(RUN_CHECK) reset_sim $(CHECK_DIR)/reset_sim_netlist.log \
	    python3 scripts/checks/reset_sim.py --work $(CHECK_DIR)/reset_sim_netlist --netlist $(NETLIST) || status=1; \
	exit $$status

# LAYOUT
check-slvt:
	@$(RUN_CHECK) slvt_share $(CHECK_DIR)/slvt_share.log env ODB=$(ODB) $(OPENROAD) flow/checks/slvt_share.tcl

check-util:
	@$(RUN_CHECK) utilization $(CHECK_DIR)/utilization.log env ODB=$(ODB) $(OPENROAD) flow/checks/utilization.tcl

# CLOCKS
check-skew:
	@status=0; \
	for corner in SS FF; do \
	    $(RUN_CHECK) clock_skew $(CHECK_DIR)/clock_skew_$$corner.log \
	        env ODB=$(ODB) CORNER=$$corner $(OPENROAD) flow/checks/clock_skew.tcl || status=1; \
	done; \
	exit $$status

# SELF-TEST
# Each check runs on an input with one planted fault and must fail with that fault's finding. The faults
# are made in scratch copies of the placed database and of the RTL.
SELFTEST_ODB ?= $(FLOW)/3_place.odb
SELFTEST_DIR := $(CHECK_DIR)/selftest

check-selftest:
	@rm -rf $(SELFTEST_DIR)
	@mkdir -p $(SELFTEST_DIR)
	@test -f $(SELFTEST_ODB) || { echo "FAIL selftest: $(SELFTEST_ODB) missing"; exit 1; }
	@status=0; \
	cp -r rtl $(SELFTEST_DIR)/rtl; \
	sed -i "/^ *fmt_q *<= FMT_LEGACY;/d" $(SELFTEST_DIR)/rtl/fmt_detect.sv; \
	sed -i "/^ *aw_held_q *<= 1'b0;/d" $(SELFTEST_DIR)/rtl/ctrl_axi.sv; \
	if [ $$(cat rtl/*.sv | wc -l) -ne $$(( $$(cat $(SELFTEST_DIR)/rtl/*.sv | wc -l) + 2 )) ]; then \
	    echo "FAIL selftest reset_sim: the two reset lines were not found"; status=1; \
	else \
	    $(EXPECT_FAIL) reset_sim "2 of 13 required outputs unknown" $(SELFTEST_DIR)/reset_sim.log \
	        python3 scripts/checks/reset_sim.py --work $(SELFTEST_DIR)/reset_sim --rtl-dir $(SELFTEST_DIR)/rtl \
	        || status=1; \
	fi; \
	for defect in slvt outline slice; do \
	    env ODB=$(SELFTEST_ODB) DEFECT=$$defect OUT=$(SELFTEST_DIR)/$$defect.odb \
	        $(OPENROAD) flow/checks/bad_database.tcl > $(SELFTEST_DIR)/$$defect.log 2>&1 \
	        || { echo "FAIL selftest: no $$defect database, see $(SELFTEST_DIR)/$$defect.log"; status=1; }; \
	done; \
	$(EXPECT_FAIL) slvt_share "cells SLVT" $(SELFTEST_DIR)/slvt_share.log \
	    env ODB=$(SELFTEST_DIR)/slvt.odb $(OPENROAD) flow/checks/slvt_share.tcl || status=1; \
	$(EXPECT_FAIL) utilization "does not round to 1.5" $(SELFTEST_DIR)/utilization.log \
	    env ODB=$(SELFTEST_DIR)/outline.odb $(OPENROAD) flow/checks/utilization.tcl || status=1; \
	$(EXPECT_FAIL) floorplan "  aspect " $(SELFTEST_DIR)/floorplan.log \
	    env ODB=$(SELFTEST_DIR)/outline.odb $(OPENROAD) flow/checks/floorplan.tcl || status=1; \
	$(EXPECT_FAIL) slice "registers off their scripted place" $(SELFTEST_DIR)/slice.log \
	    env ODB=$(SELFTEST_DIR)/slice.odb $(OPENROAD) flow/checks/slice.tcl || status=1; \
	$(EXPECT_FAIL) clock_skew "no clock tree" $(SELFTEST_DIR)/clock_skew.log \
	    env ODB=$(SELFTEST_ODB) CORNER=SS $(OPENROAD) flow/checks/clock_skew.tcl || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS selftest: every check failed on its bad input"; \
	else echo "FAIL selftest: some check passed a bad input or could not be tried"; fi; \
	exit $$status
