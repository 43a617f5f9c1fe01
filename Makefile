FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build/hge
BUILD_ROOT := $(patsubst %/,%,$(dir $(BUILD)))

# ONE MAKE A BUILD FOLDER
# Two makes in one build folder race on its stamps. Make therefore runs itself again under an
# exclusive lock on the folder, and refuses to start while another make holds it.
ifndef HGE_BUILD_LOCK
.DEFAULT_GOAL := locked
.PHONY: locked $(MAKECMDGOALS)

locked:
	@mkdir -p $(BUILD_ROOT)
	@HGE_BUILD_LOCK=$(BUILD_ROOT)/.make.lock flock --nonblock --conflict-exit-code 75 $(BUILD_ROOT)/.make.lock \
	  $(MAKE) --no-print-directory $(MAKECMDGOALS); \
	  status=$$?; \
	  if [ $$status -eq 75 ]; then echo "make: refused, another make holds $(BUILD_ROOT)/.make.lock" >&2; fi; \
	  exit $$status

$(filter-out locked,$(MAKECMDGOALS)): locked
	@:

else
KIT ?= build/kit
LANES ?= 8
THREADS ?= 8
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME BUILD KIT LANES THREADS PYTHON_EXE

SDC_FILES := constraints/hge_func.sdc constraints/hge_shift.sdc
# Placement, clock tree and routing read the flow's own constraints as well.
FLOW_SDC := constraints/hge_flow.sdc
SIGNOFF := signoff/hge.toml

# The RTL list comes from design.json, so that synthesis and sign-off read the same files.
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])')
endif

# Release 2.1 is an ECO on release 2.0. Its RTL and testbench change is a patch that is
# applied to a copy, whose design file is eco/design.json.
ECO_BUILD ?= build/hge_eco
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_SIGNOFF := signoff/hge_eco.toml
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_VERSION := 2.1
ECO_RELEASE := $(ECO_BUILD)/release/hge-$(ECO_VERSION)

# Release 2.2 is a metal-only ECO on release 2.1. Its patches apply to a copy after those of
# release 2.1, and its design file is eco/metal/design.json.
METAL_BUILD ?= build/hge_metal
METAL_SRC := build/metal/src
METAL_PATCHES := $(ECO_PATCHES) eco/metal/rtl.patch $(wildcard eco/metal/bench.patch)
METAL_SIGNOFF := signoff/hge_metal.toml
METAL_RTL := $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_VERSION := 2.2
METAL_RELEASE := $(METAL_BUILD)/release/hge-$(METAL_VERSION)

.PHONY: metal-src metal-bench
.PHONY: all kit synth floorplan pdn place cts grt route eco finish views bench eco-bench model model-test signoff checks ci ci-flow clean FORCE
.DELETE_ON_ERROR:

all: finish

# CONTENT STAMPS
# A stage's .inputs file holds the hashes of its inputs and settings. It is rewritten only when
# they change, so a stage reruns on new content and never on a new date alone.
# Each stamp is written to a file of its own make process and then renamed over the old one.
define digest
	@mkdir -p $(@D)
	@new=$@.$$$$.new; \
	  { sha256sum $(1) && echo "$(2)"; } > $$new || { rm -f $$new; exit 1; }; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

OPENROAD_PYTHON := openroad -python -exit -no_init -no_splash

define openroad
	openroad -no_init -exit -threads $(THREADS) -log $(BUILD)/$(1).log flow/$(2).tcl
endef

stage_sources = flow/$(1).tcl flow/common.tcl $(wildcard flow/$(1)_*.tcl flow/$(1)*.py) $(SDC_FILES) $(KIT)/stamp

# KIT
kit: $(KIT)/stamp

$(KIT)/stamp: FORCE
	$(PYTHON) flow/kit.py $(KIT)

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.inputs: $(KIT)/stamp FORCE
	$(call digest,flow/synth.tcl $(RTL_FILES) $(KIT)/stamp,LANES=$(LANES))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.inputs
	TMPDIR=/tmp RTL_FILES="$(RTL_FILES)" yosys -q -l $(BUILD)/1_synth.log -c flow/synth.tcl
	@head -6 $(BUILD)/1_synth.stat

# FLOORPLAN
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.inputs: $(BUILD)/1_synth.v FORCE
	$(call digest,$(call stage_sources,floorplan) $(wildcard flow/pins.py flow/scan.py) $<,LANES=$(LANES))

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.inputs
	$(call openroad,2_floorplan,floorplan)

# POWER GRID
pdn: $(BUILD)/3_pdn.odb

$(BUILD)/3_pdn.inputs: $(BUILD)/2_floorplan.odb FORCE
	$(call digest,$(call stage_sources,pdn) flow/ir_early.tcl $<,LANES=$(LANES))

PDN_SCRIPT ?= pdn
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.inputs
	$(call openroad,3_pdn,$(PDN_SCRIPT))

# PLACEMENT
place: $(BUILD)/4_place.odb

$(BUILD)/4_place.inputs: $(BUILD)/3_pdn.odb FORCE
	$(call digest,$(call stage_sources,place) $(FLOW_SDC) $(wildcard flow/scan.py) $<,LANES=$(LANES))

$(BUILD)/4_place.odb: $(BUILD)/4_place.inputs
	$(call openroad,4_place,place)

# CLOCK TREE
cts: $(BUILD)/5_cts.odb

$(BUILD)/5_cts.inputs: $(BUILD)/4_place.odb FORCE
	$(call digest,$(call stage_sources,cts) $(FLOW_SDC) $<,LANES=$(LANES))

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.inputs
	$(call openroad,5_cts,cts)

# GLOBAL ROUTE
grt: $(BUILD)/6_1_grt.odb

$(BUILD)/6_1_grt.inputs: $(BUILD)/5_cts.odb FORCE
	$(call digest,$(call stage_sources,grt) $(FLOW_SDC) $<,LANES=$(LANES))

$(BUILD)/6_1_grt.odb: $(BUILD)/6_1_grt.inputs
	$(call openroad,6_1_grt,grt)

# DETAILED ROUTE
route: $(BUILD)/6_route.odb

$(BUILD)/6_route.inputs: $(BUILD)/6_1_grt.odb FORCE
	$(call digest,$(call stage_sources,route) $(FLOW_SDC) $<,LANES=$(LANES))

$(BUILD)/6_route.odb: $(BUILD)/6_route.inputs
	$(call openroad,6_route,route)

# POST-ROUTE ECO
eco: $(BUILD)/6_eco.odb

$(BUILD)/6_eco.inputs: $(BUILD)/6_route.odb FORCE
	$(call digest,$(call stage_sources,eco) $(FLOW_SDC) $<,LANES=$(LANES))

# Up to four rounds of analysis on the routed database, each but the last followed by the
# Vt swaps that it lists; a round that lists none ends the loop.
ECO_ROUNDS := 4
$(BUILD)/6_eco.odb: $(BUILD)/6_eco.inputs
	rm -f $(BUILD)/6_eco_round* $(BUILD)/6_eco_swaps_* $(BUILD)/6_eco_setup_* $(BUILD)/6_eco_hold_*
	cp $(BUILD)/6_route.odb $(BUILD)/6_eco_work.odb
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  ECO_ROUND=$$round $(call openroad,6_eco_round$$round,eco) || exit 1; \
	  [ -s $(BUILD)/6_eco_swaps_$$round.txt ] && [ $$round -lt $(ECO_ROUNDS) ] || break; \
	  $(OPENROAD_PYTHON) flow/eco.py $(BUILD)/6_eco_work.odb $(BUILD)/6_eco_swaps_$$round.txt || exit 1; \
	done; \
	cat $(BUILD)/6_eco_round*.rpt > $(BUILD)/6_eco.rpt
	mv $(BUILD)/6_eco_work.odb $@

# FINISH
finish: $(BUILD)/7_final.gds

$(BUILD)/7_final.inputs: $(BUILD)/6_eco.odb FORCE
	$(call digest,$(call stage_sources,finish) $<,LANES=$(LANES))

$(BUILD)/7_final.odb $(BUILD)/7_final.gds &: $(BUILD)/7_final.inputs
	$(call openroad,7_final,finish)

# PICTURES
# The databases are read as they are and never rebuilt, so the target has no prerequisites.
.PHONY: picture
PICTURE_DATA ?= $(BUILD)/picture.json

picture:
	$(OPENROAD_PYTHON) flow/picture.py extract $(BUILD)/7_final.odb $(BUILD)/6_1_grt.odb $(PICTURE_DATA)
	$(PYTHON_EXE) flow/picture.py draw $(PICTURE_DATA) runs/final.png runs/congestion.png

# HAND-OFF VIEWS
# Each timing model is written in a session that has only its own corner loaded, and each
# mode's SDC in a session of its own.
VERSION ?= 2.0
RELEASE := $(BUILD)/release/hge-$(VERSION)
VIEW_CORNERS := slow typical fast

views: $(RELEASE)/manifest.sha256

$(BUILD)/8_views.inputs: $(BUILD)/7_final.odb FORCE
	$(call digest,$(call stage_sources,views) $<,LANES=$(LANES))

$(BUILD)/views/hge.lef: $(BUILD)/8_views.inputs
	$(call openroad,8_views,views)
	for corner in $(VIEW_CORNERS); do VIEW_CORNER=$$corner $(call openroad,8_views_$$corner,views) || exit 1; done
	for mode in func shift; do VIEW_MODE=$$mode $(call openroad,8_views_$$mode,views) || exit 1; done

# RELEASE
# The pin order is the file that pins.py wrote when it placed the pins, copied unchanged.
RELEASE_FILES := hge.gds hge.lef hge.v hge_pins.csv hge_func.sdc hge_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),hge_$(corner).lib hge_$(corner).spef)

$(RELEASE)/hge.lef: $(BUILD)/views/hge.lef $(BUILD)/7_final.gds $(BUILD)/2_3_pins.csv
	rm -rf $(RELEASE)
	mkdir -p $(RELEASE)
	cp $(BUILD)/7_final.gds $(RELEASE)/hge.gds
	cp $(BUILD)/2_3_pins.csv $(RELEASE)/hge_pins.csv
	cp $(addprefix $(BUILD)/views/,$(filter-out hge.gds hge_pins.csv,$(RELEASE_FILES))) $(RELEASE)/

# MANIFEST
# The commit is that of the work tree when the folder was filled, and every file that differs
# from it is listed, because the stages before may have run on uncommitted files.
$(RELEASE)/manifest.sha256: $(RELEASE)/hge.lef
	{ echo "# hge $(VERSION)"; \
	  echo "# commit $$(git rev-parse HEAD)"; \
	  git diff --name-only HEAD | sed 's/^/# modified /'; \
	  cd $(RELEASE) && sha256sum $(RELEASE_FILES); } > $@.new
	mv $@.new $@

# VERIFICATION
bench:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff-bench

model:
	$(MAKE) -C model/murphi

# Release 2.1's bench on the patched copy
eco-bench: $(ECO_SRC)/tb/hge_tb.sv
	signoff run $(ECO_SIGNOFF) --only lock,design,bench -j $(THREADS) --out build/signoff-eco-bench

# Release 2.2's bench on its patched copy
metal-bench: $(METAL_SRC)/tb/hge_tb.sv
	signoff run $(METAL_SIGNOFF) --only lock,design,bench -j $(THREADS) --out build/signoff-metal-bench

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# OWN CHECKS
# These cover what signoff does not measure.

checks: $(BUILD)/7_final.gds $(RELEASE)/manifest.sha256
	$(OPENROAD_PYTHON) scripts/check_slvt.py $(BUILD)/7_final.odb
	$(OPENROAD_PYTHON) scripts/check_straps.py $(BUILD)/7_final.odb
	cd $(RELEASE) && sha256sum --check --strict --quiet manifest.sha256
	$(PYTHON_EXE) scripts/check_layers.py $(RELEASE)/hge.gds
	$(OPENROAD_PYTHON) scripts/check_pin_order.py $(RELEASE)/hge_pins.csv $(BUILD)/7_final.odb $(RELEASE)/hge.lef
	for corner in $(VIEW_CORNERS); do $(PYTHON) scripts/check_timing_model.py $(RELEASE) $$corner || exit 1; done
	scripts/scan_shift.sh $(BUILD)/views/hge.v $(BUILD)/scan_chains.json
	scripts/reset_sim.sh $(BUILD)/views/hge.v
	$(OPENROAD_PYTHON) scripts/check_floorplan.py

# Every release is signed off, release 2.0 as built, release 2.1 after its ECO and release
# 2.2 after the metal-only ECO on 2.1. Run it without -j on a 48 GB machine: a sign-off
# beside a detailed route does not fit in memory (the kernel stopped the route of release
# 2.0 that way in the first part of release 2.2's release run). The own checks run
# whatever the verdicts, and the target fails if any of them fails. A clean-checkout run
# writes its figures to runs/signoff.csv for the record check.
# Release 3.0 is hge_dual. SIGNOFF_LEVELS picks the releases that a run builds and signs
# off; a release whose stage stamps are unchanged need not be built again.
RECORD ?= --record
SIGNOFF_LEVELS ?= 2.0 2.1 2.2 3.0
level_checks = $(if $(filter 2.0,$(1)),checks) $(if $(filter 2.1,$(1)),eco-checks) \
	$(if $(filter 2.2,$(1)),metal-checks) $(if $(filter 3.0,$(1)),dual-checks)
.PHONY: signoff-2.0 signoff-2.1 signoff-2.2 signoff-3.0
signoff: $(addprefix signoff-,$(SIGNOFF_LEVELS))
	$(MAKE) -k $(call level_checks,$(SIGNOFF_LEVELS)); checks=$$?; \
	verdicts=0; for level in $(SIGNOFF_LEVELS); do verdicts=$$(( verdicts | $$(cat build/signoff-$$level.verdict) )); done; \
	exit $$(( verdicts | checks ))

signoff-2.0: $(BUILD)/7_final.gds $(RELEASE)/manifest.sha256
	signoff run $(SIGNOFF) -j $(THREADS) $(RECORD); echo $$? > build/signoff-2.0.verdict

signoff-2.1: $(ECO_BUILD)/7_final.gds $(ECO_RELEASE)/manifest.sha256 $(ECO_BUILD)/6_eco_edit.json
	signoff run $(ECO_SIGNOFF) -j $(THREADS) $(RECORD); echo $$? > build/signoff-2.1.verdict

signoff-2.2: $(METAL_BUILD)/7_final.gds $(METAL_RELEASE)/manifest.sha256 $(METAL_BUILD)/6_eco_edit.json
	signoff run $(METAL_SIGNOFF) -j $(THREADS) $(RECORD); echo $$? > build/signoff-2.2.verdict

# CI
# The flow stops at the legalized, scan-stitched placement. Under make -j the bench runs
# beside synthesis, which takes one core. The derivative hge_dual adds its bench with
# mutants and coverage and its own flow to the same point.
ci: model-test bench eco-bench metal-bench ci-flow dual-bench dual-ci-flow

# CI's power grid leaves out the early drop analysis (flow/ci_pdn.tcl).
ci: PDN_SCRIPT = ci_pdn

$(BUILD)/4_3_dpl.odb: $(BUILD)/4_place.inputs flow/ci_place.tcl
	rm -f $@
	$(call openroad,4_place_ci,ci_place)

ci-flow: $(BUILD)/4_3_dpl.odb
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --placed $<
	$(OPENROAD_PYTHON) scripts/check_slvt.py $<
	$(OPENROAD_PYTHON) scripts/check_straps.py $(BUILD)/3_pdn.odb
	signoff run $(SIGNOFF) --early $< -j $(THREADS) --out build/signoff-early

clean:
	rm -rf $(BUILD) $(KIT) $(ECO_BUILD) build/eco build/signoff-bench build/signoff-eco-bench build/signoff-early
	rm -rf $(METAL_BUILD) build/metal build/signoff-metal-bench

FORCE:

# RELEASE 2.1: FLUSH-WAIT INTERRUPT AS AN ECO ON RELEASE 2.0
# Release 2.0's sources and stages above stay as they are.

.PHONY: eco-src
eco-src: $(ECO_SRC)/tb/hge_tb.sv

$(ECO_SRC)/tb/hge_tb.sv: $(ECO_PATCHES) $(RTL_FILES) tb/hge_tb.sv
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done

# ECO SYNTHESIS
# The patched RTL is synthesized with release 2.0's script and settings.
$(ECO_BUILD)/1_synth.inputs: $(ECO_SRC)/tb/hge_tb.sv $(KIT)/stamp FORCE
	$(call digest,flow/synth.tcl $(ECO_RTL) $(KIT)/stamp,LANES=$(LANES))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.inputs
	TMPDIR=/tmp BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" yosys -q -l $(ECO_BUILD)/1_synth.log -c flow/synth.tcl
	@head -6 $(ECO_BUILD)/1_synth.stat

# ECO ON THE ROUTED DATABASE
# Release 2.0's routed, Vt-swapped database is the start. The changed cones are copied in,
# the spares added, and only the added cells and the touched nets are placed and routed.
ECO_SOURCES := eco/netlist.py eco/spares.py eco/diff.py eco/route.tcl eco/reroute.txt flow/common.tcl $(FLOW_SDC) $(KIT)/stamp
ECO_START := $(BUILD)/6_eco.odb

$(ECO_BUILD)/6_4_route.inputs: $(ECO_START) $(BUILD)/1_synth.v $(BUILD)/scan_chains.json $(ECO_BUILD)/1_synth.v FORCE
	$(call digest,$(ECO_SOURCES) $(ECO_START) $(BUILD)/1_synth.v $(BUILD)/scan_chains.json $(ECO_BUILD)/1_synth.v,LANES=$(LANES))

$(ECO_BUILD)/6_4_route.odb: $(ECO_BUILD)/6_4_route.inputs
	$(OPENROAD_PYTHON) eco/netlist.py $(ECO_START) $(BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v \
	  $(BUILD)/scan_chains.json $(ECO_BUILD)/6_1_netlist.odb $(ECO_BUILD)/scan_chains.json $(ECO_BUILD)/6_1_netlist.rpt
	$(OPENROAD_PYTHON) eco/spares.py add $(ECO_BUILD)/6_1_netlist.odb $(ECO_BUILD)/6_2_spares.odb
	$(OPENROAD_PYTHON) eco/diff.py $(ECO_START) $(ECO_BUILD)/6_2_spares.odb $(ECO_BUILD)/6_3_edit.json \
	  --nets $(ECO_BUILD)/6_3_nets.txt
	BUILD=$(ECO_BUILD) ECO_START=$(ECO_START) ECO_LOG=$(ECO_BUILD)/6_eco.log openroad -no_init -exit \
	  -threads $(THREADS) -log $(ECO_BUILD)/6_eco.log eco/route.tcl
	mv $(ECO_BUILD)/6_eco.odb $@

# The nets that the incremental global route skipped get guides and a second detailed route.
$(ECO_BUILD)/6_eco.inputs: $(ECO_BUILD)/6_4_route.odb FORCE
	$(call digest,eco/guides.py eco/complete.tcl flow/common.tcl $(FLOW_SDC) $(KIT)/stamp $<,LANES=$(LANES))

$(ECO_BUILD)/6_eco.odb: $(ECO_BUILD)/6_eco.inputs
	$(OPENROAD_PYTHON) eco/guides.py $(ECO_BUILD)/6_4_route.odb $(ECO_BUILD)/6_5_guides.odb
	BUILD=$(ECO_BUILD) ECO_LOG=$(ECO_BUILD)/6_eco_complete.log openroad -no_init -exit \
	  -threads $(THREADS) -log $(ECO_BUILD)/6_eco_complete.log eco/complete.tcl

# Figures of the change against release 2.0, and the spare-cell list with positions
$(ECO_BUILD)/6_eco_edit.json: $(ECO_BUILD)/6_eco.odb
	$(OPENROAD_PYTHON) eco/diff.py $(ECO_START) $< $@
	$(OPENROAD_PYTHON) eco/spares.py report $< $(ECO_BUILD)/spares.csv --limit 20

# ECO FINISH
# Fill and GDS as for release 2.0, by the same script.
$(ECO_BUILD)/7_final.inputs: $(ECO_BUILD)/6_eco.odb FORCE
	$(call digest,$(call stage_sources,finish) $<,LANES=$(LANES))

$(ECO_BUILD)/7_final.odb $(ECO_BUILD)/7_final.gds &: $(ECO_BUILD)/7_final.inputs
	BUILD=$(ECO_BUILD) openroad -no_init -exit -threads $(THREADS) -log $(ECO_BUILD)/7_final.log flow/finish.tcl

.PHONY: eco-synth eco-route eco-finish eco-views eco-checks
eco-synth: $(ECO_BUILD)/1_synth.v
eco-route: $(ECO_BUILD)/6_eco_edit.json
eco-finish: $(ECO_BUILD)/7_final.gds

# ECO VIEWS AND RELEASE 2.1
eco-views: $(ECO_RELEASE)/manifest.sha256

$(ECO_BUILD)/8_views.inputs: $(ECO_BUILD)/7_final.odb FORCE
	$(call digest,$(call stage_sources,views) $<,LANES=$(LANES))

$(ECO_BUILD)/views/hge.lef: $(ECO_BUILD)/8_views.inputs
	BUILD=$(ECO_BUILD) openroad -no_init -exit -threads $(THREADS) -log $(ECO_BUILD)/8_views.log flow/views.tcl
	for corner in $(VIEW_CORNERS); do VIEW_CORNER=$$corner BUILD=$(ECO_BUILD) openroad -no_init -exit \
	  -threads $(THREADS) -log $(ECO_BUILD)/8_views_$$corner.log flow/views.tcl || exit 1; done
	for mode in func shift; do VIEW_MODE=$$mode BUILD=$(ECO_BUILD) openroad -no_init -exit \
	  -threads $(THREADS) -log $(ECO_BUILD)/8_views_$$mode.log flow/views.tcl || exit 1; done

# The pins are release 2.0's, which the ECO keeps.
$(ECO_RELEASE)/hge.lef: $(ECO_BUILD)/views/hge.lef $(ECO_BUILD)/7_final.gds $(BUILD)/2_3_pins.csv
	rm -rf $(ECO_RELEASE)
	mkdir -p $(ECO_RELEASE)
	cp $(ECO_BUILD)/7_final.gds $(ECO_RELEASE)/hge.gds
	cp $(BUILD)/2_3_pins.csv $(ECO_RELEASE)/hge_pins.csv
	cp $(addprefix $(ECO_BUILD)/views/,$(filter-out hge.gds hge_pins.csv,$(RELEASE_FILES))) $(ECO_RELEASE)/

$(ECO_RELEASE)/manifest.sha256: $(ECO_RELEASE)/hge.lef
	{ echo "# hge $(ECO_VERSION)"; \
	  echo "# commit $$(git rev-parse HEAD)"; \
	  git diff --name-only HEAD | sed 's/^/# modified /'; \
	  cd $(ECO_RELEASE) && sha256sum $(RELEASE_FILES); } > $@.new
	mv $@.new $@

# ECO OWN CHECKS
eco-checks: $(ECO_BUILD)/7_final.gds $(ECO_RELEASE)/manifest.sha256 $(ECO_BUILD)/6_eco_edit.json
	$(OPENROAD_PYTHON) scripts/check_slvt.py $(ECO_BUILD)/7_final.odb
	$(OPENROAD_PYTHON) scripts/check_straps.py $(ECO_BUILD)/7_final.odb
	cd $(ECO_RELEASE) && sha256sum --check --strict --quiet manifest.sha256
	$(PYTHON_EXE) scripts/check_layers.py $(ECO_RELEASE)/hge.gds
	$(OPENROAD_PYTHON) scripts/check_pin_order.py $(ECO_RELEASE)/hge_pins.csv $(ECO_BUILD)/7_final.odb $(ECO_RELEASE)/hge.lef
	for corner in $(VIEW_CORNERS); do $(PYTHON) scripts/check_timing_model.py $(ECO_RELEASE) $$corner || exit 1; done
	BUILD=$(ECO_BUILD) SCAN_WORK=build/checks/scan_eco scripts/scan_shift.sh $(ECO_BUILD)/views/hge.v $(ECO_BUILD)/scan_chains.json
	BUILD=$(ECO_BUILD) RESET_WORK=build/checks/reset_eco scripts/reset_sim.sh $(ECO_BUILD)/views/hge.v
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --placed $(ECO_BUILD)/6_eco.odb --chains $(ECO_BUILD)/scan_chains.json \
	  --spares 'spare_*'
	$(OPENROAD_PYTHON) eco/spares.py report $(ECO_BUILD)/7_final.odb $(ECO_BUILD)/spares.csv --limit 20


# The picture of release 2.1 is drawn from its final database, with release 2.0's global
# route for the congestion map, which the ECO leaves as it was.
.PHONY: eco-picture
eco-picture:
	$(OPENROAD_PYTHON) flow/picture.py extract $(ECO_BUILD)/7_final.odb $(BUILD)/6_1_grt.odb $(ECO_BUILD)/picture.json
	$(PYTHON_EXE) flow/picture.py draw $(ECO_BUILD)/picture.json runs/final.png runs/congestion.png

# RELEASE 2.2: REFUSAL CAUSE AS A METAL-ONLY ECO ON RELEASE 2.1
# Release 2.0's and 2.1's sources and stages above stay as they are.

metal-src: $(METAL_SRC)/tb/hge_tb.sv

$(METAL_SRC)/tb/hge_tb.sv: $(METAL_PATCHES) $(RTL_FILES) tb/hge_tb.sv
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SRC) < $$patch || exit 1; done

# METAL ECO SYNTHESIS
# The patched RTL is synthesized with release 2.0's script and settings. Equivalence proves the
# final netlist against it.
$(METAL_BUILD)/1_synth.inputs: $(METAL_SRC)/tb/hge_tb.sv $(KIT)/stamp FORCE
	$(call digest,flow/synth.tcl $(METAL_RTL) $(KIT)/stamp,LANES=$(LANES))

$(METAL_BUILD)/1_synth.v: $(METAL_BUILD)/1_synth.inputs
	TMPDIR=/tmp BUILD=$(METAL_BUILD) RTL_FILES="$(METAL_RTL)" yosys -q -l $(METAL_BUILD)/1_synth.log -c flow/synth.tcl
	@head -6 $(METAL_BUILD)/1_synth.stat

# METAL ECO ON RELEASE 2.1'S FINAL DATABASE
# The changed cones are mapped onto free spare cells, whose inputs leave their ties. No cell
# is added, removed, resized or moved, and the fill stays. Every net that gained or lost a
# pin gets guides and is routed in one detailed route.
METAL_START := $(ECO_BUILD)/7_final.odb
METAL_SOURCES := eco/metal/patch.py eco/netlist.py eco/guides.py eco/metal/route.tcl flow/common.tcl $(FLOW_SDC) $(KIT)/stamp

$(METAL_BUILD)/6_eco.inputs: $(METAL_START) $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/scan_chains.json $(METAL_BUILD)/1_synth.v FORCE
	$(call digest,$(METAL_SOURCES) $(METAL_START) $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/scan_chains.json $(METAL_BUILD)/1_synth.v,LANES=$(LANES))

$(METAL_BUILD)/6_eco.odb: $(METAL_BUILD)/6_eco.inputs
	$(OPENROAD_PYTHON) eco/metal/patch.py $(METAL_START) $(ECO_BUILD)/1_synth.v $(METAL_BUILD)/1_synth.v \
	  $(ECO_BUILD)/scan_chains.json $(METAL_BUILD)/6_1_patch.odb $(METAL_BUILD)/scan_chains.json \
	  $(METAL_BUILD)/spares_used.csv $(METAL_BUILD)/6_1_nets.txt $(METAL_BUILD)/6_1_patch.rpt
	$(OPENROAD_PYTHON) eco/guides.py $(METAL_BUILD)/6_1_patch.odb $(METAL_BUILD)/6_2_guides.odb
	BUILD=$(METAL_BUILD) ECO_LOG=$(METAL_BUILD)/6_eco.log openroad -no_init -exit \
	  -threads $(THREADS) -log $(METAL_BUILD)/6_eco.log eco/metal/route.tcl

# Figures of the change against release 2.1
$(METAL_BUILD)/6_eco_edit.json: $(METAL_BUILD)/6_eco.odb
	$(OPENROAD_PYTHON) eco/diff.py $(METAL_START) $< $@

# METAL ECO FINISH
# The fill of release 2.1 is kept, so the stage only streams the GDS.
$(METAL_BUILD)/7_final.inputs: $(METAL_BUILD)/6_eco.odb FORCE
	$(call digest,eco/metal/finish.tcl flow/common.tcl $(KIT)/stamp $<,LANES=$(LANES))

$(METAL_BUILD)/7_final.odb $(METAL_BUILD)/7_final.gds &: $(METAL_BUILD)/7_final.inputs
	BUILD=$(METAL_BUILD) openroad -no_init -exit -threads $(THREADS) -log $(METAL_BUILD)/7_final.log eco/metal/finish.tcl

.PHONY: metal-synth metal-route metal-finish metal-views metal-checks metal-picture
metal-synth: $(METAL_BUILD)/1_synth.v
metal-route: $(METAL_BUILD)/6_eco_edit.json
metal-finish: $(METAL_BUILD)/7_final.gds

# METAL ECO VIEWS AND RELEASE 2.2
metal-views: $(METAL_RELEASE)/manifest.sha256

$(METAL_BUILD)/8_views.inputs: $(METAL_BUILD)/7_final.odb FORCE
	$(call digest,$(call stage_sources,views) $<,LANES=$(LANES))

$(METAL_BUILD)/views/hge.lef: $(METAL_BUILD)/8_views.inputs
	BUILD=$(METAL_BUILD) openroad -no_init -exit -threads $(THREADS) -log $(METAL_BUILD)/8_views.log flow/views.tcl
	for corner in $(VIEW_CORNERS); do VIEW_CORNER=$$corner BUILD=$(METAL_BUILD) openroad -no_init -exit \
	  -threads $(THREADS) -log $(METAL_BUILD)/8_views_$$corner.log flow/views.tcl || exit 1; done
	for mode in func shift; do VIEW_MODE=$$mode BUILD=$(METAL_BUILD) openroad -no_init -exit \
	  -threads $(THREADS) -log $(METAL_BUILD)/8_views_$$mode.log flow/views.tcl || exit 1; done

# The pins are release 2.0's, which both ECOs keep.
$(METAL_RELEASE)/hge.lef: $(METAL_BUILD)/views/hge.lef $(METAL_BUILD)/7_final.gds $(BUILD)/2_3_pins.csv
	rm -rf $(METAL_RELEASE)
	mkdir -p $(METAL_RELEASE)
	cp $(METAL_BUILD)/7_final.gds $(METAL_RELEASE)/hge.gds
	cp $(BUILD)/2_3_pins.csv $(METAL_RELEASE)/hge_pins.csv
	cp $(addprefix $(METAL_BUILD)/views/,$(filter-out hge.gds hge_pins.csv,$(RELEASE_FILES))) $(METAL_RELEASE)/

$(METAL_RELEASE)/manifest.sha256: $(METAL_RELEASE)/hge.lef
	{ echo "# hge $(METAL_VERSION)"; \
	  echo "# commit $$(git rev-parse HEAD)"; \
	  git diff --name-only HEAD | sed 's/^/# modified /'; \
	  cd $(METAL_RELEASE) && sha256sum $(RELEASE_FILES); } > $@.new
	mv $@.new $@

# METAL ECO OWN CHECKS
# The spare report of release 2.2 marks the spares in use from the ECO's list.
metal-checks: $(METAL_BUILD)/7_final.gds $(METAL_RELEASE)/manifest.sha256 $(METAL_BUILD)/6_eco_edit.json
	$(OPENROAD_PYTHON) scripts/check_slvt.py $(METAL_BUILD)/7_final.odb
	$(OPENROAD_PYTHON) scripts/check_straps.py $(METAL_BUILD)/7_final.odb
	cd $(METAL_RELEASE) && sha256sum --check --strict --quiet manifest.sha256
	$(PYTHON_EXE) scripts/check_layers.py $(METAL_RELEASE)/hge.gds
	$(OPENROAD_PYTHON) scripts/check_pin_order.py $(METAL_RELEASE)/hge_pins.csv $(METAL_BUILD)/7_final.odb $(METAL_RELEASE)/hge.lef
	for corner in $(VIEW_CORNERS); do $(PYTHON) scripts/check_timing_model.py $(METAL_RELEASE) $$corner || exit 1; done
	BUILD=$(METAL_BUILD) SCAN_WORK=build/checks/scan_metal scripts/scan_shift.sh $(METAL_BUILD)/views/hge.v $(METAL_BUILD)/scan_chains.json
	BUILD=$(METAL_BUILD) RESET_WORK=build/checks/reset_metal scripts/reset_sim.sh $(METAL_BUILD)/views/hge.v
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --placed $(METAL_BUILD)/7_final.odb --chains $(METAL_BUILD)/scan_chains.json \
	  --spares 'spare_*'
	$(OPENROAD_PYTHON) eco/spares.py report $(METAL_BUILD)/7_final.odb $(METAL_BUILD)/spares.csv --limit 20

# The picture of release 2.2 is drawn from its final database, with release 2.0's global
# route for the congestion map.
metal-picture:
	$(OPENROAD_PYTHON) flow/picture.py extract $(METAL_BUILD)/7_final.odb $(BUILD)/6_1_grt.odb $(METAL_BUILD)/picture.json
	$(PYTHON_EXE) flow/picture.py draw $(METAL_BUILD)/picture.json runs/final.png runs/congestion.png

# HGE_DUAL: THE DUAL-COPY DERIVATIVE
# Two copy sets a lane, 16 copy macros and the two banks. Its scripts are in dual/flow, and
# release 2.0's scripts serve unchanged where they fit (scan, power grid, spares).
DUAL_BUILD ?= build/hge_dual
DUAL_SIGNOFF := signoff/hge_dual.toml
ifeq ($(origin DUAL_RTL_FILES),undefined)
DUAL_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(*json.load(open("dual/design.json"))["files"])')
endif
DUAL_LIBS := $(KIT)/asap7sc7p5t_LVT_SS.lib $(KIT)/fakeregfile_128x64.lib $(KIT)/fakeram7_256x32.lib

dual_stage_sources = dual/flow/$(1).tcl dual/flow/common.tcl $(wildcard dual/flow/$(1)_*.tcl dual/flow/$(1)*.py) $(SDC_FILES) $(KIT)/stamp

define dual_openroad
	BUILD=$(DUAL_BUILD) openroad -no_init -exit -threads $(THREADS) -log $(DUAL_BUILD)/$(1).log $(2)
endef

.PHONY: dual-synth dual-units dual-floorplan dual-pdn dual-place dual-check-floorplan dual-early dual-picture
.PHONY: dual-bench dual-ci-flow dual-clean

# DUAL SYNTHESIS
# Release 2.0's settings, with the top as the only change
dual-synth: $(DUAL_BUILD)/1_synth.v

$(DUAL_BUILD)/1_synth.inputs: $(KIT)/stamp FORCE
	$(call digest,dual/flow/synth.tcl $(DUAL_RTL_FILES) $(KIT)/stamp,LANES=$(LANES))

$(DUAL_BUILD)/1_synth.v: $(DUAL_BUILD)/1_synth.inputs
	TMPDIR=/tmp BUILD=$(DUAL_BUILD) RTL_FILES="$(DUAL_RTL_FILES)" yosys -q -l $(DUAL_BUILD)/1_synth.log -c dual/flow/synth.tcl
	@head -6 $(DUAL_BUILD)/1_synth.stat

dual-units: $(DUAL_BUILD)/1_synth_units.rst

$(DUAL_BUILD)/1_synth_units.rst: $(DUAL_BUILD)/1_synth.v dual/scripts/unit_area.py
	$(PYTHON) dual/scripts/unit_area.py $< $(DUAL_LIBS) > $@.new
	mv $@.new $@

# DUAL FLOORPLAN
dual-floorplan: $(DUAL_BUILD)/2_floorplan.odb

$(DUAL_BUILD)/2_floorplan.inputs: $(DUAL_BUILD)/1_synth.v FORCE
	$(call digest,$(call dual_stage_sources,floorplan) flow/scan.py $<,LANES=$(LANES))

$(DUAL_BUILD)/2_floorplan.odb: $(DUAL_BUILD)/2_floorplan.inputs
	$(call dual_openroad,2_floorplan,dual/flow/floorplan.tcl)

# DUAL POWER GRID
# Release 2.0's grid with wider M5 and M7 straps. The flow's own run adds the early drop
# analysis at the derivative's macro power, and CI leaves it out (dual/flow/ci_pdn.tcl).
DUAL_PDN_SCRIPT ?= dual/flow/pdn.tcl
dual-pdn: $(DUAL_BUILD)/3_pdn.odb

$(DUAL_BUILD)/3_pdn.inputs: $(DUAL_BUILD)/2_floorplan.odb FORCE
	$(call digest,$(call dual_stage_sources,pdn) flow/common.tcl $<,LANES=$(LANES))

$(DUAL_BUILD)/3_pdn.odb: $(DUAL_BUILD)/3_pdn.inputs
	$(call dual_openroad,3_pdn,$(DUAL_PDN_SCRIPT))

# DUAL PLACEMENT
# Global placement and the scan chains, then release 2.1's spare clusters, then legalization,
# port buffers, the scan-enable tree and repair. The spares are added by their own script
# between two sessions.
dual-place: $(DUAL_BUILD)/4_place.odb

$(DUAL_BUILD)/4_place.inputs: $(DUAL_BUILD)/3_pdn.odb FORCE
	$(call digest,$(call dual_stage_sources,place) $(FLOW_SDC) flow/scan.py dual/flow/scan.py eco/spares.py $<,LANES=$(LANES))

$(DUAL_BUILD)/4_place.odb: $(DUAL_BUILD)/4_place.inputs
	$(call dual_openroad,4_place_global,dual/flow/place_global.tcl)
	$(OPENROAD_PYTHON) eco/spares.py add $(DUAL_BUILD)/4_2_scan.odb $(DUAL_BUILD)/4_2_spares.odb
	$(call dual_openroad,4_place,dual/flow/place.tcl)

# DUAL CLOCK TREE AND GLOBAL ROUTE
# Release 2.0's stages as they are: they read the build folder that BUILD names and find
# the macros, gates and registers by query.
.PHONY: dual-cts dual-grt
dual-cts: $(DUAL_BUILD)/5_cts.odb

$(DUAL_BUILD)/5_cts.inputs: $(DUAL_BUILD)/4_place.odb FORCE
	$(call digest,$(call stage_sources,cts) $(FLOW_SDC) $<,LANES=$(LANES))

$(DUAL_BUILD)/5_cts.odb: $(DUAL_BUILD)/5_cts.inputs
	$(call dual_openroad,5_cts,flow/cts.tcl)

dual-grt: $(DUAL_BUILD)/6_1_grt.odb

$(DUAL_BUILD)/6_1_grt.inputs: $(DUAL_BUILD)/5_cts.odb FORCE
	$(call digest,$(call stage_sources,grt) $(FLOW_SDC) $<,LANES=$(LANES))

$(DUAL_BUILD)/6_1_grt.odb: $(DUAL_BUILD)/6_1_grt.inputs
	$(call dual_openroad,6_1_grt,flow/grt.tcl)

# DUAL DETAILED ROUTE
# Release 2.0's stage as it is. The route reads the whole die: never run sign-off beside it.
.PHONY: dual-route
dual-route: $(DUAL_BUILD)/6_route.odb

$(DUAL_BUILD)/6_route.inputs: $(DUAL_BUILD)/6_1_grt.odb FORCE
	$(call digest,$(call stage_sources,route) $(FLOW_SDC) $<,LANES=$(LANES))

$(DUAL_BUILD)/6_route.odb: $(DUAL_BUILD)/6_route.inputs
	$(call dual_openroad,6_route,flow/route.tcl)

# DUAL POST-ROUTE ECO
# Release 2.0's rounds of Vt swaps on the routed database
.PHONY: dual-eco dual-finish dual-views
dual-eco: $(DUAL_BUILD)/6_eco.odb

$(DUAL_BUILD)/6_eco.inputs: $(DUAL_BUILD)/6_route.odb FORCE
	$(call digest,$(call stage_sources,eco) $(FLOW_SDC) $<,LANES=$(LANES))

$(DUAL_BUILD)/6_eco.odb: $(DUAL_BUILD)/6_eco.inputs
	rm -f $(DUAL_BUILD)/6_eco_round* $(DUAL_BUILD)/6_eco_swaps_* $(DUAL_BUILD)/6_eco_setup_* $(DUAL_BUILD)/6_eco_hold_*
	cp $(DUAL_BUILD)/6_route.odb $(DUAL_BUILD)/6_eco_work.odb
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  ECO_ROUND=$$round $(call dual_openroad,6_eco_round$$round,flow/eco.tcl) || exit 1; \
	  [ -s $(DUAL_BUILD)/6_eco_swaps_$$round.txt ] && [ $$round -lt $(ECO_ROUNDS) ] || break; \
	  $(OPENROAD_PYTHON) flow/eco.py $(DUAL_BUILD)/6_eco_work.odb $(DUAL_BUILD)/6_eco_swaps_$$round.txt || exit 1; \
	done; \
	cat $(DUAL_BUILD)/6_eco_round*.rpt > $(DUAL_BUILD)/6_eco.rpt
	mv $(DUAL_BUILD)/6_eco_work.odb $@

# DUAL ROUTER MARKERS
# The nets of the markers that the detailed route left are routed again.
.PHONY: dual-repair
dual-repair: $(DUAL_BUILD)/6_repair.odb

$(DUAL_BUILD)/6_repair.inputs: $(DUAL_BUILD)/6_eco.odb FORCE
	$(call digest,dual/flow/repair.tcl dual/flow/reroute.txt flow/common.tcl $(FLOW_SDC) $(SDC_FILES) $(KIT)/stamp $(DUAL_BUILD)/6_route_drc.rpt $<,LANES=$(LANES))

$(DUAL_BUILD)/6_repair.odb: $(DUAL_BUILD)/6_repair.inputs
	$(call dual_openroad,6_repair,dual/flow/repair.tcl)

# DUAL LAST ECO
# The rounds of Vt swaps once more on the repaired database, whose wires are final, with
# the constraints read after the extracted parasitics so that the port budgets' reference
# is measured as sign-off measures it (dual/flow/eco.tcl).
.PHONY: dual-last-eco
dual-last-eco: $(DUAL_BUILD)/6_last_eco.odb

$(DUAL_BUILD)/6_last_eco.inputs: $(DUAL_BUILD)/6_repair.odb FORCE
	$(call digest,dual/flow/eco.tcl flow/eco.py flow/common.tcl $(FLOW_SDC) $(SDC_FILES) $(KIT)/stamp $<,LANES=$(LANES))

$(DUAL_BUILD)/6_last_eco.odb: $(DUAL_BUILD)/6_last_eco.inputs
	rm -f $(DUAL_BUILD)/6_last_eco_round* $(DUAL_BUILD)/6_last_eco_swaps_* $(DUAL_BUILD)/6_last_eco_setup_* $(DUAL_BUILD)/6_last_eco_hold_*
	cp $(DUAL_BUILD)/6_repair.odb $(DUAL_BUILD)/6_last_eco_work.odb
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  ECO_STAGE=6_last_eco ECO_ROUND=$$round $(call dual_openroad,6_last_eco_round$$round,dual/flow/eco.tcl) || exit 1; \
	  [ -s $(DUAL_BUILD)/6_last_eco_swaps_$$round.txt ] && [ $$round -lt $(ECO_ROUNDS) ] || break; \
	  $(OPENROAD_PYTHON) flow/eco.py $(DUAL_BUILD)/6_last_eco_work.odb $(DUAL_BUILD)/6_last_eco_swaps_$$round.txt || exit 1; \
	done; \
	cat $(DUAL_BUILD)/6_last_eco_round*.rpt > $(DUAL_BUILD)/6_last_eco.rpt
	mv $(DUAL_BUILD)/6_last_eco_work.odb $@

# DUAL FINISH
dual-finish: $(DUAL_BUILD)/7_final.gds

$(DUAL_BUILD)/7_final.inputs: $(DUAL_BUILD)/6_last_eco.odb FORCE
	$(call digest,dual/flow/finish.tcl flow/common.tcl $(KIT)/stamp $<,LANES=$(LANES))

$(DUAL_BUILD)/7_final.odb $(DUAL_BUILD)/7_final.gds &: $(DUAL_BUILD)/7_final.inputs
	$(call dual_openroad,7_final,dual/flow/finish.tcl)

# DUAL HAND-OFF VIEWS
# As for release 2.0, each timing model and each mode's SDC in a session of its own
DUAL_VERSION := 3.0
DUAL_RELEASE := $(DUAL_BUILD)/release/hge_dual-$(DUAL_VERSION)
DUAL_RELEASE_FILES := $(subst hge,hge_dual,$(RELEASE_FILES))
dual-views: $(DUAL_RELEASE)/manifest.sha256

$(DUAL_BUILD)/8_views.inputs: $(DUAL_BUILD)/7_final.odb FORCE
	$(call digest,dual/flow/views.tcl flow/common.tcl $(SDC_FILES) $(KIT)/stamp $<,LANES=$(LANES))

$(DUAL_BUILD)/views/hge_dual.lef: $(DUAL_BUILD)/8_views.inputs
	$(call dual_openroad,8_views,dual/flow/views.tcl)
	for corner in $(VIEW_CORNERS); do VIEW_CORNER=$$corner $(call dual_openroad,8_views_$$corner,dual/flow/views.tcl) || exit 1; done
	for mode in func shift; do VIEW_MODE=$$mode $(call dual_openroad,8_views_$$mode,dual/flow/views.tcl) || exit 1; done

$(DUAL_RELEASE)/hge_dual.lef: $(DUAL_BUILD)/views/hge_dual.lef $(DUAL_BUILD)/7_final.gds $(DUAL_BUILD)/2_3_pins.csv
	rm -rf $(DUAL_RELEASE)
	mkdir -p $(DUAL_RELEASE)
	cp $(DUAL_BUILD)/7_final.gds $(DUAL_RELEASE)/hge_dual.gds
	cp $(DUAL_BUILD)/2_3_pins.csv $(DUAL_RELEASE)/hge_dual_pins.csv
	cp $(addprefix $(DUAL_BUILD)/views/,$(filter-out hge_dual.gds hge_dual_pins.csv,$(DUAL_RELEASE_FILES))) $(DUAL_RELEASE)/

$(DUAL_RELEASE)/manifest.sha256: $(DUAL_RELEASE)/hge_dual.lef
	{ echo "# hge_dual $(DUAL_VERSION)"; \
	  echo "# commit $$(git rev-parse HEAD)"; \
	  git diff --name-only HEAD | sed 's/^/# modified /'; \
	  cd $(DUAL_RELEASE) && sha256sum $(DUAL_RELEASE_FILES); } > $@.new
	mv $@.new $@

# DUAL SIGN-OFF
# Release 3.0, signed off as built. The static drop is also measured at SS, where leakage
# is about seven times that at TT, and its verdict counts with the main run's.
signoff-3.0: $(DUAL_BUILD)/7_final.gds $(DUAL_RELEASE)/manifest.sha256
	signoff run $(DUAL_SIGNOFF) -j $(THREADS) $(RECORD); main=$$?; \
	signoff run signoff/hge_dual_ss.toml --only power,ir -j $(THREADS) --out build/signoff-dual-ss; ss=$$?; \
	echo $$(( main | ss )) > build/signoff-3.0.verdict

dual-check-floorplan: $(DUAL_BUILD)/4_place.odb
	$(OPENROAD_PYTHON) dual/scripts/check_floorplan.py --floorplan $(DUAL_BUILD)/2_floorplan.odb --placed $< \
	  --chains $(DUAL_BUILD)/scan_chains.json --spares 'spare_*'

dual-early: $(DUAL_BUILD)/4_place.odb
	signoff run $(DUAL_SIGNOFF) --early $< -j $(THREADS) --out build/signoff-dual-early

# The databases are read as they are and never rebuilt, so the target has no prerequisites.
dual-picture:
	$(OPENROAD_PYTHON) dual/flow/picture.py extract $(DUAL_BUILD)/4_place.odb $(DUAL_BUILD)/picture.json
	$(PYTHON_EXE) dual/flow/picture.py draw $(DUAL_BUILD)/picture.json runs/hge_dual_place.png

# The routed pictures read the databases as they are and never rebuild them.
.PHONY: dual-picture-routed
dual-picture-routed:
	$(OPENROAD_PYTHON) dual/flow/picture.py extract-routed $(DUAL_BUILD)/7_final.odb $(DUAL_BUILD)/6_1_grt.odb $(DUAL_BUILD)/picture_routed.json
	$(PYTHON_EXE) dual/flow/picture.py draw-routed $(DUAL_BUILD)/picture_routed.json runs/hge_dual_final.png runs/hge_dual_congestion.png

# DUAL VERIFICATION
dual-bench:
	signoff run $(DUAL_SIGNOFF) --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff-dual-bench

# DUAL CI
# As ci-flow: the legalized, scan-stitched placement without timing-driven or
# routability-driven global placement, the power grid without the early drop analysis, the
# floorplan, SLVT and strap checks, and sign-off's early check.
dual-ci-flow: DUAL_PDN_SCRIPT = dual/flow/ci_pdn.tcl

$(DUAL_BUILD)/4_3_dpl.odb: $(DUAL_BUILD)/4_place.inputs dual/flow/ci_place_global.tcl dual/flow/ci_place.tcl
	rm -f $@
	$(call dual_openroad,4_place_global_ci,dual/flow/ci_place_global.tcl)
	$(OPENROAD_PYTHON) eco/spares.py add $(DUAL_BUILD)/4_2_scan.odb $(DUAL_BUILD)/4_2_spares.odb
	$(call dual_openroad,4_place_ci,dual/flow/ci_place.tcl)

dual-ci-flow: $(DUAL_BUILD)/4_3_dpl.odb
	$(OPENROAD_PYTHON) dual/scripts/check_floorplan.py --floorplan $(DUAL_BUILD)/2_floorplan.odb --placed $< \
	  --chains $(DUAL_BUILD)/scan_chains.json --spares 'spare_*'
	$(OPENROAD_PYTHON) scripts/check_slvt.py $<
	$(OPENROAD_PYTHON) scripts/check_straps.py $(DUAL_BUILD)/3_pdn.odb
	signoff run $(DUAL_SIGNOFF) --early $< -j $(THREADS) --out build/signoff-dual-early

include dual/checks.mk

dual-clean:
	rm -rf $(DUAL_BUILD) build/signoff-dual-bench build/signoff-dual-early

endif
