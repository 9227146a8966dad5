FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_VARIANT ?= base

WORK_HOME := $(CURDIR)/build/flow
RESULTS := build/flow/results/ihp-sg13g2/pimc/$(FLOW_VARIANT)
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES)

.PHONY: all synth floorplan place placed cts route finish check-place check-placed-floorplan check-floorplan early ci-flow ci-side ci-side-checks ci-side-proof ci views checks signoff release clean-flow

all: place

# Each stage restarts when the content of its inputs changes (scripts/stages.py), whatever the files' dates.
STAGE_KEYS := python3 scripts/stages.py
FLOW_VARIABLES ?=
# The keys are saved after a failed step too, so that a rerun with unchanged inputs resumes where it stopped.
define orfs_stage
	$(STAGE_KEYS) sync $(RESULTS) $(FLOW_VARIABLES)
	$(ORFS) $(FLOW_VARIABLES) $(1); status=$$?; $(STAGE_KEYS) save $(RESULTS) $(FLOW_VARIABLES); exit $$status
endef

synth:
	$(call orfs_stage,synth)

floorplan:
	$(call orfs_stage,floorplan)

place:
	$(call orfs_stage,$(CURDIR)/$(RESULTS)/3_3_place_gp.odb)

placed:
	$(call orfs_stage,place)

cts:
	$(call orfs_stage,cts)

route:
	$(call orfs_stage,route)

finish:
	$(call orfs_stage,finish)

# checks on the placed database
check-place: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place

LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef

FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --netlist $(RESULTS)/1_2_yosys.v --config flow/config.mk \
	$(addprefix --lef ,$(LEFS))

# the plan on a legalized copy of the global placement, and the delivered layout on the final database
check-placed-floorplan: check-place
	$(FLOORPLAN_CHECK) --def $(RESULTS)/3_3_place_gp_legal.def

check-floorplan:
	$(FLOORPLAN_CHECK) --final --def $(RESULTS)/6_final.def

early: place
	signoff run signoff/pimc.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff-early

# early and the placement's floorplan check side by side on the placed database
ci-flow: place
	$(MAKE) --no-print-directory -j 2 --output-sync=target early check-placed-floorplan

# The model tests, bench, coverage, mutants, the schedule runs and the cases outside the bench list take every core but two
# while synthesis runs on one and the column-pointer proof (about 4 minutes) on the other. The proof ends about when synthesis
# does, and the mutants and the later runs reach into the first minutes of placement. Their output is printed at the end.
# The flow builds its own variant (ci) and skips the stage reports, which no check here reads. In variant base
# the changed stage keys would throw away the sign-off build.
CI_CORES := $(shell nproc)
CI_SIDE_CORES := $(shell expr $(CI_CORES) - 2)

ci-side:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-side-checks ci-side-proof

ci-side-checks:
	python3 -m pytest -q model/test_model.py
	scripts/op_bound.sh
	signoff run signoff/pimc.toml --only lock,design,bench,coverage -j $(CI_SIDE_CORES) --out build/signoff-ci
	signoff run signoff/pimc.toml --only mutants -j $(CI_SIDE_CORES) --out build/signoff-mutants
	scripts/run_schedule.sh
	scripts/reset_spacing.sh
	scripts/run_cases.sh

ci-side-proof:
	scripts/col0_proof.sh

ci:
	mkdir -p build
	$(MAKE) --no-print-directory ci-side > build/ci-side.log 2>&1 & side=$$!; \
	$(MAKE) --no-print-directory ci-flow FLOW_VARIANT=ci FLOW_VARIABLES=SKIP_REPORT_METRICS=1 NUM_CORES=$(CI_CORES); \
	flow=$$?; wait $$side; side=$$?; \
	cat build/ci-side.log; \
	test $$flow = 0 && test $$side = 0

# hand-off views in build/handoff from the routed database as it stands, each read back in the tool that
# consumes it (build/handoff-readback)
# Each corner's timing view is written in a session of its own, since with several corners loaded the fast view
# takes the slow corner's clock-to-output.
HANDOFF_THREADS ?= 4

.PHONY: handoff
handoff:
	HANDOFF_THREADS=$(HANDOFF_THREADS) scripts/handoff.sh $(RESULTS) build/handoff build/handoff-readback

views: finish
	$(MAKE) --no-print-directory handoff

# the placed database as it stands, by unit, with its worst setup paths at the slow corner
PLACED_PICTURE ?= build/placed.png

.PHONY: placed-picture
placed-picture:
	openroad -python -exit -threads 4 scripts/placed_picture.py $(RESULTS)/3_place.odb $(PLACED_PICTURE) --run $(FLOW_VARIANT)

# the project's own checks and measures on the routed design; every one runs, and any failure fails the target
FINAL := $(RESULTS)/6_final.odb
checks:
	status=0; \
	scripts/scan_shift.sh $(FINAL) || status=1; \
	scripts/xprop.sh $(RESULTS)/1_2_yosys.v || status=1; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_final.tcl RUN_LOG_NAME_STEM=report_final_slow CORNERS=slow || status=1; \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_final.tcl RUN_LOG_NAME_STEM=report_final_fast CORNERS=fast || status=1; \
	$(MAKE) --no-print-directory check-placed-floorplan || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	exit $$status

# every stage to GDS, the whole sign-off run with its figures recorded in runs/signoff.csv, then the project's own checks
# a failure of the views fails the target but does not keep sign-off from running
signoff: finish
	status=0; $(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/pimc.toml --record --out build/signoff/pimc -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; exit $$status

# the release bars on a finished build: every check, nothing open (run after make signoff)
release:
	signoff run signoff/pimc.toml --release --out build/signoff/release -j $(NUM_CORES)

clean-flow:
	$(ORFS) clean_all
