# Back-end stages, included from the Makefile, which sets FLOW, OPENROAD and FUNC_SDC.
SHIFT_SDC := constraints/he_acq_shift.sdc
BACKEND_SETTINGS := flow/common.tcl flow/kit.tcl flow/he_acq/setup.tcl
VIEWS := $(FLOW)/views
GDS_DIR := $(FLOW)/gds
KIT := $(FLOW_HOME)/platforms/asap7

.PHONY: scan scan-sim scan-sim-broken cts route eco final gds views skew-plan skew-plan-commit

scan: $(FLOW)/4_scan.odb
cts: $(FLOW)/5_cts.odb
route: $(FLOW)/7_route.odb
eco: $(FLOW)/7_eco_skew.odb
final: $(FLOW)/8_final.odb
gds: $(FLOW)/8_final.gds
views: $(VIEWS)/he_acq_SS.lib $(VIEWS)/he_acq_FF.lib

# SCAN
$(FLOW)/4_scan.odb: $(FLOW)/3_place.odb flow/scan.tcl $(FUNC_SDC) $(BACKEND_SETTINGS)
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(FLOW)/logs/4_scan.log | grep -E "^scan:|RSZ-0042|^time|worst slack|tns|Error"

# The shift simulation runs on the final netlist; scan-sim-broken shows it failing on a cut chain.
scan-sim: $(FLOW)/8_final.v
	python3 flow/scan_shift.py --netlist $< --chains $(FLOW)/reports/scan_chains.txt --work $(FLOW)/scan_sim

scan-sim-broken: $(FLOW)/8_final.v
	! python3 flow/scan_shift.py --netlist $< --chains $(FLOW)/reports/scan_chains.txt --work $(FLOW)/scan_sim_broken \
	    --break-chain 5

# CLOCK TREE AND REPAIR
$(FLOW)/5_1_setup.odb: $(FLOW)/4_scan.odb flow/cts.tcl flow/he_acq/clock.tcl flow/he_acq/clock_procs.tcl flow/scan_order.tcl $(FUNC_SDC)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW)/logs/5_1_setup.log | grep -E "^clock:|skew|RSZ-0062|^time|worst slack|tns|Error"

$(FLOW)/5_2_hold.odb: $(FLOW)/5_1_setup.odb flow/hold.tcl $(FUNC_SDC)
	MODE=func $(OPENROAD) flow/hold.tcl 2>&1 | tee $(FLOW)/logs/5_2_hold.log | grep -E "RSZ-006|^time|^func|Error"

$(FLOW)/5_cts.odb: $(FLOW)/5_2_hold.odb flow/hold.tcl $(SHIFT_SDC)
	MODE=shift $(OPENROAD) flow/hold.tcl 2>&1 | tee $(FLOW)/logs/5_cts.log | grep -E "RSZ-006|^time|^shift|Error"

# ROUTING
$(FLOW)/6_groute.odb: $(FLOW)/5_cts.odb flow/route.tcl flow/he_acq/clock_procs.tcl $(FUNC_SDC)
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW)/logs/6_groute.log | grep -E "^clock:|^long wires|^Total|GRT-0018|^time|worst slack|tns|Error"

# Hold again on global-route wires, one mode a session, with incremental routing of the new cells.
$(FLOW)/6_hold_func.odb: $(FLOW)/6_groute.odb flow/route_hold.tcl $(FUNC_SDC)
	MODE=func $(OPENROAD) flow/route_hold.tcl 2>&1 | tee $(FLOW)/logs/6_hold_func.log | grep -E "RSZ-006|^time|^func|Error"

$(FLOW)/6_hold.odb: $(FLOW)/6_hold_func.odb flow/route_hold.tcl $(SHIFT_SDC)
	MODE=shift $(OPENROAD) flow/route_hold.tcl 2>&1 | tee $(FLOW)/logs/6_hold.log | grep -E "RSZ-006|^time|^shift|Error"

# Port skew: the clock input moves and hold buffers of the committed plan, made before detailed routing.
$(FLOW)/6_skew.odb: $(FLOW)/6_hold.odb flow/skew_apply.tcl flow/he_acq/skew_plan.txt $(FUNC_SDC)
	$(OPENROAD) flow/skew_apply.tcl 2>&1 | tee $(FLOW)/logs/6_skew.log | grep -E "^skew_apply|^time|Error"

# The plan is written from the routed database present (not in the chain, and not rebuilt for it):
# make skew-plan, then skew-plan-commit.
skew-plan:
	$(OPENROAD) flow/skew_plan.tcl 2>&1 | tee $(FLOW)/logs/skew_plan.log | grep -E "^skew_plan|^time|Error"

skew-plan-commit:
	cp $(FLOW)/reports/skew_plan.txt flow/he_acq/skew_plan.txt

$(FLOW)/7_route.odb: $(FLOW)/6_skew.odb flow/detail_route.tcl
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(FLOW)/logs/7_route.log | grep -E "DRT-0199|^time|Error"

# ECO
# Setup, hold and slew repair on the extracted routed design; only the changed cells' nets are routed again.
# The guard step at FF extracts the wires and lists the cells too near a hold miss to be swapped; the report
# steps read hold at FF in both modes afterwards.
$(FLOW)/7_route.spef $(FLOW)/reports/7_eco.hold_guard.txt &: $(FLOW)/7_route.odb flow/eco_guard.tcl $(FUNC_SDC)
	STEP=guard $(OPENROAD) flow/eco_guard.tcl 2>&1 | tee $(FLOW)/logs/7_eco_guard.log | grep -E "^eco_guard|Error"

$(FLOW)/7_eco.odb: $(FLOW)/7_route.odb $(FLOW)/7_route.spef $(FLOW)/reports/7_eco.hold_guard.txt flow/eco.tcl \
	    flow/eco_guard.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW)/logs/7_eco.log | grep -E "^eco|DRT-0199|^time|Error"
	for mode in func shift; do \
	    STEP=report MODE=$$mode $(OPENROAD) flow/eco_guard.tcl 2>&1 | tee $(FLOW)/logs/7_eco_ff_$$mode.log | \
	        grep -E "^eco_guard|Error"; \
	done

# Hold on the scan inputs at SS, in a session that reads the SDC after the parasitics, as the sign-off does:
# the lowest LVT buffers on the clock paths of the chains' first registers take their SLVT twins.
$(FLOW)/7_eco_hold.odb: $(FLOW)/7_eco.odb $(FLOW)/7_route.spef $(FLOW)/reports/7_eco.hold_guard.txt \
	    flow/eco_hold.tcl flow/he_acq/clock_procs.tcl $(FUNC_SDC)
	$(OPENROAD) flow/eco_hold.tcl 2>&1 | tee $(FLOW)/logs/7_eco_hold.log | grep -E "^eco_hold|^time|Error"

# Clock skew at SS: the latest registers' clock buffers and gates take their SLVT twins, guarded for setup
# and hold; the report steps read hold at FF in both modes afterwards.
$(FLOW)/7_eco_skew.odb: $(FLOW)/7_eco_hold.odb $(FLOW)/7_route.spef $(FLOW)/reports/7_eco.hold_guard.txt \
	    flow/eco_skew.tcl flow/he_acq/clock_procs.tcl $(FUNC_SDC)
	$(OPENROAD) flow/eco_skew.tcl 2>&1 | tee $(FLOW)/logs/7_eco_skew.log | grep -E "^eco_skew|^time|Error"
	for mode in func shift; do \
	    STEP=skew MODE=$$mode $(OPENROAD) flow/eco_guard.tcl 2>&1 | tee $(FLOW)/logs/7_eco_skew_ff_$$mode.log | \
	        grep -E "^eco_guard|Error"; \
	done

# REPAIR ON ROUTED WIRES (not in the chain)
# What the swaps leave, setup at SS, hold at FF on scan inputs and slew, gets new or resized cells, and the
# touched nets are routed again. On run c3 the router stopped twice here with DRT-1231 (no access point on
# u_ltf_xcorr.index_b_q[8]_reg/SE), and on run c4 twice on another SE pin; with that pin's net routed again
# too, its detailed route still read 1,148 violations after its second iteration, 35 minutes in, and was
# stopped. The final stage therefore still starts from the ECO stage: make eco-route.
.PHONY: eco-route
eco-route: $(FLOW)/7_fix.odb

$(FLOW)/7_fix.odb: $(FLOW)/7_eco.odb $(FLOW)/7_route.spef flow/eco_route.tcl flow/he_acq/eco_reroute.txt $(FUNC_SDC)
	$(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(FLOW)/logs/7_fix.log | grep -E "^eco_route|DRT-0199|^time|Error"

# FINAL DATABASE
$(FLOW)/8_final.odb $(FLOW)/8_final.def $(FLOW)/8_final.v $(FLOW)/8_final.spef &: $(FLOW)/7_eco_skew.odb flow/final.tcl
	$(OPENROAD) flow/final.tcl 2>&1 | tee $(FLOW)/logs/8_final.log | grep -E "^time|worst slack|tns|LVT|Design area|Error"

# GDS
# The kit's layer properties take their LEF paths from a run-time copy made here, so the DEF can lie anywhere.
$(GDS_DIR)/he_acq.lyt: $(KIT)/KLayout/asap7.lyt
	@mkdir -p $(GDS_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram7_128x64.lef \
	    --reference-dir $(FLOW)

# The fakeram macros have no layout and stay empty cells, as black boxes.
$(FLOW)/8_final.gds: $(FLOW)/8_final.def $(GDS_DIR)/he_acq.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=he_acq -rd in_def=$< \
	    -rd in_files="$(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	    -rd seal_file="" -rd tech_file=$(GDS_DIR)/he_acq.lyt -rd layer_map="" -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW)/logs/8_gds.log | grep -E "ERROR|WARNING|All LEF|orphan"

# VIEWS
# Each corner's timing model is written in a session of its own, so the fast view keeps its own delays. The
# SS session writes the abstract as well.
VIEW_INPUTS := $(FLOW)/8_final.odb $(FLOW)/8_final.spef flow/views.tcl flow/common.tcl $(FUNC_SDC)
COMMITTED_VIEWS := he_acq.lef he_acq_SS.lib he_acq_FF.lib he_acq.sdc

.PHONY: views-commit pin-map port-timing

views: $(addprefix $(VIEWS)/,he_acq.lef he_acq.v he_acq.spef he_acq.sdc he_acq.gds he_acq_scan_chains.txt \
    he_acq_pins.rst he_acq_port_timing.rst)

$(VIEWS)/he_acq_SS.lib $(VIEWS)/he_acq_SS.arrival $(VIEWS)/he_acq.lef &: $(VIEW_INPUTS)
	BUILD_DIR=$(FLOW) CORNER=SS $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW)/logs/views_SS.log | grep -E "^views|Error"

$(VIEWS)/he_acq_FF.lib $(VIEWS)/he_acq_FF.arrival &: $(VIEW_INPUTS)
	BUILD_DIR=$(FLOW) CORNER=FF $(OPENROAD) flow/views.tcl 2>&1 | tee $(FLOW)/logs/views_FF.log | grep -E "^views|Error"

# Netlist, parasitics, constraints and layout are the final stage's own files under the block's name.
$(addprefix $(VIEWS)/he_acq.,v spef sdc gds): $(VIEWS)/he_acq.%: $(FLOW)/8_final.%
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/he_acq_scan_chains.txt: $(FLOW)/8_final.v
	cp $(FLOW)/reports/scan_chains.txt $@

# Pin table and port timing for the integration notes
$(VIEWS)/he_acq_pins.rst: $(FLOW)/8_final.odb flow/pin_map.tcl
	@mkdir -p $(VIEWS)
	BUILD_DIR=$(FLOW) $(OPENROAD) flow/pin_map.tcl 2>&1 | tee $(FLOW)/logs/pin_map.log | grep -E "^pin_map|Error"

$(VIEWS)/he_acq_port_timing.rst: $(VIEWS)/he_acq_SS.lib $(VIEWS)/he_acq_FF.lib $(VIEWS)/he_acq_SS.arrival \
        $(VIEWS)/he_acq_FF.arrival flow/port_timing.py $(FUNC_SDC)
	python3 flow/port_timing.py --views $(VIEWS) --sdc $(FUNC_SDC) --out $@

pin-map: $(VIEWS)/he_acq_pins.rst
	@cat $<

port-timing: $(VIEWS)/he_acq_port_timing.rst
	@cat $<

# The committed copies are compared with fresh ones by the sign-off's rebuilt check.
views-commit: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p views
	cp $^ views/

# PICTURE
$(FLOW)/8_final.png: $(FLOW)/8_final.gds flow/layout_picture.py
	klayout -zz -r flow/layout_picture.py -rd gds_file=$< -rd layer_file=$(KIT)/KLayout/asap7.lyp \
	    -rd png_file=$@ -rd width=900
