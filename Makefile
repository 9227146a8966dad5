FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base

WORK_HOME := $(CURDIR)/build/flow
RESULTS := build/flow/results/ihp-sg13g2/pimc/$(FLOW_VARIANT)
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan place check-place check-floorplan early ci-flow ci signoff clean-flow

all: place

# The flow restarts from the first stage whose database is older than its own scripts: such a database is removed here,
# and the flow's own rules rebuild it and every later one.
$(RESULTS)/1_1_yosys_canonicalize.rtlil: flow/config.mk flow/synth_keep.tcl
$(RESULTS)/1_synth.odb: flow/scan_replace.tcl
$(RESULTS)/2_1_floorplan.odb: flow/outline.tcl flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl
$(RESULTS)/2_4_floorplan_pdn.odb: flow/pdn.tcl
$(RESULTS)/3_2_place_iop.odb: flow/pins.tcl
$(RESULTS)/3_3_place_gp.odb: flow/scan_stitch.tcl flow/global_place.tcl
$(RESULTS)/3_5_place_dp.odb: flow/detail_place.tcl
$(RESULTS)/4_1_cts.odb: flow/post_cts.tcl
$(RESULTS)/%:
	rm -f $@

STAGES := 1_1_yosys_canonicalize.rtlil 1_synth.odb 2_1_floorplan.odb 2_4_floorplan_pdn.odb 3_2_place_iop.odb \
	3_3_place_gp.odb 3_5_place_dp.odb 4_1_cts.odb
.PHONY: stale
stale: $(addprefix $(RESULTS)/,$(STAGES))

synth: stale
	$(ORFS) synth

floorplan: stale
	$(ORFS) floorplan

place: stale
	$(ORFS) $(CURDIR)/$(RESULTS)/3_3_place_gp.odb

# checks on the placed database
check-place: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place

LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

check-floorplan: check-place
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_3_place_gp_legal.def --config flow/config.mk $(addprefix --lef ,$(LEFS))

early: place
	signoff run signoff/pimc.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff-early

ci-flow: place
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan

# the mutants take about six minutes on four cores, so they run beside the flow
ci:
	mkdir -p build && rm -f build/mutants.rc
	python3 -m pytest -q model/test_model.py
	signoff run signoff/pimc.toml --only lock,design,bench -j 4 --out build/signoff-ci
	signoff run signoff/pimc.toml --only mutants -j 4 --out build/signoff-mutants > build/mutants.log 2>&1; echo $$? > build/mutants.rc &
	$(MAKE) --no-print-directory ci-flow NUM_CORES=8
	while [ ! -s build/mutants.rc ]; do sleep 10; done
	cat build/mutants.log
	test "$$(cat build/mutants.rc)" = 0

# every stage to GDS, then the whole sign-off run
signoff:
	$(ORFS) finish
	signoff run signoff/pimc.toml

clean-flow:
	$(ORFS) clean_all
