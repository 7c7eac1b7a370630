# Gavle-LMCS build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD := build/flow
PLATFORM_COPY := $(BUILD)/platform/asap7

# Configuration: release 1.1 has 3 pipes, the derivative 4 (make PIPES=4 ...), each in its own flow variant
PIPES ?= 3
ifeq ($(PIPES),3)
CONFIG := gavle_lmcs
VARIANT := base
else ifeq ($(PIPES),4)
CONFIG := gavle_lmcs_p4
VARIANT := p4
else
$(error PIPES is $(PIPES): the configurations are 3 (gavle_lmcs) and 4 (gavle_lmcs_p4))
endif
export GAVLE_PIPES := $(PIPES)
RESULTS := $(BUILD)/results/asap7/gavle_lmcs/$(VARIANT)
OBJECTS := $(BUILD)/objects/asap7/gavle_lmcs/$(VARIANT)
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The platform sets DONT_USE_CELLS and MAKE_TRACKS with '=', so they go on the command line.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD) \
	NUM_CORES=$(NUM_CORES) \
	FLOW_VARIANT=$(VARIANT) \
	DONT_USE_CELLS='$(DONT_USE)' \
	MAKE_TRACKS=$(CURDIR)/flow/tracks.tcl

OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

.PHONY: all platform sdc synth floorplan sources place constraints cts grt route eco final views check scan-check gds-check size-check unit-count hold-buffers hold-classes release-targets ir-bumps picture early bench seed-sweep model mutant-proofs signoff ci clean ir-estimate scan-enable-hold

all: final

# Platform cut to M7
platform: $(PLATFORM_COPY)/CUT_TO_M7

$(PLATFORM_COPY)/CUT_TO_M7: scripts/cut_platform.py
	python3 scripts/cut_platform.py --output $(PLATFORM_COPY)

# Constraints changed since synthesis restart the flow at its first database
sdc:
	if [ -f $(RESULTS)/1_2_yosys.sdc ] && \
	   [ -n "$$(find flow/gavle_lmcs_flow.sdc constraints -newer $(RESULTS)/1_2_yosys.sdc)" ]; then \
		cp flow/gavle_lmcs_flow.sdc $(RESULTS)/1_2_yosys.sdc; \
	fi

# Flow stages
synth: platform sdc
	$(ORFS) synth

floorplan: platform sdc
	$(ORFS) floorplan

place: platform sdc
	$(ORFS) place
	$(MAKE) --no-print-directory constraints
	$(call shift_report,place,3_place)

cts: platform sdc
	$(ORFS) cts
	$(call shift_report,cts,4_cts)

grt: platform sdc
	$(ORFS) grt
	$(call shift_report,grt,5_1_grt)

route: grt
	$(ORFS) route

# Shift-mode setup from the scan enable at the 10 ns period, which fails the stage on a miss
define shift_report
	$(ORFS) vars > /dev/null
	bash -c "cd $(FLOW_HOME) && . $(CURDIR)/$(OBJECTS)/vars.sh && SHIFT_STAGE=$(1) SHIFT_DB=$(CURDIR)/$(RESULTS)/$(2).odb \
		$(OPENROAD) $(CURDIR)/flow/shift_report.tcl" > $(BUILD)/shift_$(1)_$(VARIANT).log 2>&1 \
		|| { tail -n 20 $(BUILD)/shift_$(1)_$(VARIANT).log; exit 1; }
	grep '^shift_report' $(BUILD)/shift_$(1)_$(VARIANT).log
endef

# Repair on the routed database with extracted wires, written as the input of the final report and GDS
# It runs again only once detailed routing has written a newer database. Detailed routing takes up to six
# sessions: flow/eco_route.tcl ends with status 3 when it has removed the wires of a net without pin access, and
# with status 4 when a routed net misses a pin, whose wires flow/eco_reroute.tcl then removes.
ECO_LOG := $(BUILD)/logs/asap7/gavle_lmcs/$(VARIANT)/5_4_eco.log
eco: route
	if [ ! -f $(RESULTS)/6_1_fill.odb ] || [ $(RESULTS)/5_route.odb -nt $(RESULTS)/6_1_fill.odb ]; then \
		$(ORFS) vars > /dev/null && \
		bash -c "cd $(FLOW_HOME) && . $(CURDIR)/$(OBJECTS)/vars.sh && $(OPENROAD) $(CURDIR)/flow/eco_extract.tcl && \
			$(OPENROAD) $(CURDIR)/flow/eco.tcl && \
			for session in 1 2 3 4 5 6; do $(OPENROAD) $(CURDIR)/flow/eco_route.tcl; status=\$$?; \
				if [ \$$status -eq 4 ]; then $(OPENROAD) $(CURDIR)/flow/eco_reroute.tcl || exit 1; continue; fi; \
				[ \$$status -ne 3 ] && break; done; exit \$$status" \
			> $(ECO_LOG) 2>&1 || { tail -n 30 $(ECO_LOG); rm -f $(RESULTS)/6_1_fill.odb; exit 1; }; \
		grep '^eco:' $(ECO_LOG); \
	fi

final: eco
	$(ORFS) finish

# Package feed points from the floorplan
sources: floorplan
	SOURCES_DB=$(RESULTS)/2_floorplan.odb SOURCES_TOML=signoff/$(CONFIG).sources.toml \
		$(OPENROAD) scripts/power_sources.tcl
	SOURCES_DB=$(RESULTS)/2_floorplan.odb SOURCES_TOML=signoff/$(CONFIG).bump_sources.toml SOURCES_POINTS=bump \
		$(OPENROAD) scripts/power_sources.tcl

# Static drop estimate on the floorplan, at the feed points that sign-off uses
ir-estimate: floorplan
	IR_DB=$(RESULTS)/2_floorplan.odb IR_SOURCES=signoff/$(CONFIG).sources.toml IR_OUT=build/ir_estimate/$(CONFIG) \
		$(OPENROAD) scripts/ir_estimate.tcl

# Each mode's constraints on the placed design
CONSTRAINT_FILES ?= constraints/gavle_lmcs_func.sdc constraints/gavle_lmcs_shift.sdc
constraints:
	$(ORFS) vars
	for file in $(CONSTRAINT_FILES); do \
		mode=$$(basename $$file .sdc); \
		bash -c "cd $(FLOW_HOME) && . $(CURDIR)/$(OBJECTS)/vars.sh && CHECK_DB=$(CURDIR)/$(RESULTS)/3_place.odb \
			CHECK_SDC=$(CURDIR)/$$file \
			$(OPENROAD) $(CURDIR)/flow/check_constraints.tcl" > $(BUILD)/constraints_$$mode.log 2>&1 \
			|| { grep '^check_constraints' $(BUILD)/constraints_$$mode.log; tail -n 20 $(BUILD)/constraints_$$mode.log; exit 1; }; \
		grep '^check_constraints' $(BUILD)/constraints_$$mode.log; \
	done

# Floorplan and scan targets
check:
	CHECK_STAGE=floorplan CHECK_DB=$(RESULTS)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Placed cells against the configuration's plan, and its pipe count
SIZE_DB ?= $(RESULTS)/3_place.odb
size-check:
	CHECK_STAGE=size CHECK_PIPES=$(PIPES) CHECK_DB=$(SIZE_DB) $(OPENROAD) scripts/check_floorplan.tcl

# Cells by unit in the netlist and in the placed and routed databases
UNIT_COUNT := $(BUILD)/unit_count$(if $(filter 3,$(PIPES)),,_$(VARIANT))
unit-count:
	mkdir -p $(UNIT_COUNT)
	for stage in 3_place 6_final; do \
		UNIT_MAP_DB=$(RESULTS)/$$stage.odb UNIT_MAP_OUT=$(UNIT_COUNT)/$$stage.txt $(OPENROAD) scripts/unit_map.tcl || exit 1; \
	done
	python3 scripts/unit_count.py --pipes $(PIPES) $(RESULTS)/1_2_yosys.v \
		placed=$(UNIT_COUNT)/3_place.txt routed=$(UNIT_COUNT)/6_final.txt

# Hold buffers, and those ahead of SRAM inputs
hold-buffers:
	CHECK_DB=$(RESULTS)/6_final.odb $(OPENROAD) scripts/hold_buffers.tcl

# Hold buffers by the class of path that they serve, at the fast corner
# The class counts are removed first, so that a failed run leaves none for release-targets to read.
HOLD_CLASSES := build/hold_classes$(if $(filter 3,$(PIPES)),,_$(VARIANT)).tsv
hold-classes:
	rm -f $(HOLD_CLASSES)
	$(ORFS) vars
	bash -c ". $(OBJECTS)/vars.sh && CHECK_DB=$(RESULTS)/6_final.odb CHECK_SPEF=$(RESULTS)/6_final.spef \
		CHECK_OUT=$(CURDIR)/$(HOLD_CLASSES) $(OPENROAD) scripts/hold_classes.tcl"

# Hold buffers, routed cells and workload power against release 1.0, for release 1.1 at 3 pipes
release-targets:
	python3 scripts/check_release_targets.py --classes $(HOLD_CLASSES) --report build/signoff/gavle_lmcs/report.json

# Scan shift through every chain
SCAN_DB ?= $(RESULTS)/6_final.odb
scan-check:
	SCAN_CHECK_OUT=build/scan_check$(if $(filter 3,$(PIPES)),,_$(VARIANT)) scripts/scan_shift_check.sh $(SCAN_DB)

# No shape above M7 in the GDS
GDS ?= $(RESULTS)/6_final.gds
PYTHON_EXE ?= python3
gds-check:
	$(PYTHON_EXE) scripts/check_gds_layers.py $(GDS) --cut-map $(PLATFORM_COPY)/KLayout/asap7.lyt

# Constraints and taps on the placed design
early:
	signoff run signoff/$(CONFIG).toml --early $(RESULTS)/3_place.odb

# Small picture of the routed block for the README
REPORTS := $(BUILD)/reports/asap7/gavle_lmcs/$(VARIANT)
picture:
	convert $(REPORTS)/final_all.webp.png -resize 276x -colors 64 \
		-set comment "Generated by make picture from the flow's final_all picture" runs/layout$(if $(filter 3,$(PIPES)),,_$(VARIANT)).png

# Testbench through signoff
bench: platform
	signoff run signoff/$(CONFIG).toml --only lock,design,bench --out build/signoff/bench$(if $(filter 3,$(PIPES)),,_$(VARIANT))

# One bench case over a range of seeds, after make bench
SWEEP_CASE ?= resets
SWEEP_SEEDS ?= 1 40
seed-sweep: bench
	SWEEP_BENCH=build/signoff/bench$(if $(filter 3,$(PIPES)),,_$(VARIANT))/bench/obj/bench \
		tests/seed_sweep.sh $(if $(filter 3,$(PIPES)),,p4_)$(SWEEP_CASE) $(SWEEP_SEEDS)

# Protocol models
model:
	model/murphi/run.sh

# Equivalence proofs of the mutant survivors at both pipe counts, with the runs that must fail
# Each proof runs on one core, at most four at once.
mutant-proofs:
	python3 scripts/mutant_proofs.py --jobs 4

# Hand-off views and their checks, from the final database and sign-off's parasitics without rerunning the flow
HANDOFF := build/handoff$(if $(filter 3,$(PIPES)),,_$(VARIANT))
views:
	@test -f $(RESULTS)/6_final.odb || { echo "views: FAIL: no $(RESULTS)/6_final.odb, build it with make final or make signoff"; exit 1; }
	$(ORFS) vars
	RESULTS=$(RESULTS) OBJECTS=$(OBJECTS) SIGNOFF_OUT=build/signoff/$(CONFIG) VIEWS_WORK=build/views$(if $(filter 3,$(PIPES)),,_$(VARIANT)) \
		HANDOFF=$(HANDOFF) NUM_CORES=$(NUM_CORES) PYTHON_EXE=$(PYTHON_EXE) scripts/build_views.sh

# Hold from the scan enable to the flip-flops of each clock in shift mode, at each corner with sign-off's parasitics
scan-enable-hold:
	for corner in slow typ fast; do \
		code=$$(case $$corner in slow) echo SS;; typ) echo TT;; fast) echo FF;; esac); \
		HOLD_CORNER=$$corner HOLD_DB=$(RESULTS)/6_final.odb HOLD_SDC=$(CURDIR)/constraints/gavle_lmcs_shift.sdc \
			HOLD_SPEF=build/signoff/$(CONFIG)/parasitics/$$code.spef GAVLE_ROOT=$(CURDIR) OBJECTS_DIR=$(CURDIR)/$(OBJECTS) \
			$(OPENROAD) scripts/scan_enable_hold.tcl > $(BUILD)/scan_enable_hold_$(VARIANT)_$$corner.log 2>&1 \
			|| { tail -n 5 $(BUILD)/scan_enable_hold_$(VARIANT)_$$corner.log; exit 1; }; \
		grep '^scan_enable_hold: .*worst' $(BUILD)/scan_enable_hold_$(VARIANT)_$$corner.log; \
	done

# Static drop with one feed point for each bump, recorded beside the main figure
# Its drop is expected over the limit, so only a run that cannot finish fails the target.
ir-bumps:
	signoff run signoff/$(CONFIG).toml -D sources=signoff/$(CONFIG).bump_sources.toml --only power,ir \
		--out build/signoff/ir_bumps$(if $(filter 3,$(PIPES)),,_$(VARIANT)); test $$? -le 1

# Full build and sign-off, then the project's own checks; every step runs and any failure fails the target
# The sign-off run records its figures in runs/signoff.csv, which is committed with the run's record. Sign-off takes
# the release bars (--release) only in a run of their own, after the record is written.
signoff: final
	status=0; \
	signoff run signoff/$(CONFIG).toml -j $(NUM_CORES) --record || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory ir-bumps || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	$(MAKE) --no-print-directory size-check || status=1; \
	$(MAKE) --no-print-directory hold-buffers || status=1; \
	$(MAKE) --no-print-directory hold-classes || status=1; \
	$(MAKE) --no-print-directory scan-enable-hold || status=1; \
	$(if $(filter 3,$(PIPES)),$(MAKE) --no-print-directory release-targets || status=1;) \
	$(MAKE) --no-print-directory scan-check || status=1; \
	$(MAKE) --no-print-directory gds-check || status=1; \
	PIPES=$(PIPES) FOUR_STATE_OUT=build/four_state$(if $(filter 3,$(PIPES)),,_$(VARIANT)) scripts/four_state_check.sh || status=1; \
	exit $$status

ci:
	.ci/run

clean:
	rm -rf $(BUILD)
