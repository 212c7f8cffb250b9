# Hyrrokkin-MC implementation

DESIGN := hyrrokkin_mc
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

export FLOW_HOME ?= /opt/orfs/flow
export BLOCK_CONFIG := flow/$(DESIGN)/config.tcl
export BUILD_DIR ?= build/$(DESIGN)
export RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export CORE_PERIOD ?= 841.75

PLATFORM := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -exit -no_init -threads 4
OPENROAD_WIDE := openroad -exit -no_init -threads 8
RUNTIMES := $(BUILD_DIR)/runtimes.txt

BLOCK_FILES := $(BLOCK_CONFIG) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pins.txt flow/$(DESIGN)/pdn.tcl
SDC_FILES := constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
IMAGE_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram7_256x34.lef

# Stage: time limit in seconds, command, log name
define stage
	@mkdir -p $(BUILD_DIR)
	@start=$$(date +%s); \
	timeout $(1) $(2) 2>&1 | tee $(BUILD_DIR)/$(3).log; \
	echo "$(3) $$(( $$(date +%s) - start )) s" | tee -a $(RUNTIMES)
endef

.PHONY: synth floorplan place check-floorplan cts route final signoff ci model-check clean

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb $(BUILD_DIR)/place.png check-floorplan

$(BUILD_DIR)/synth.v: $(RTL_FILES) flow/synth.tcl $(BLOCK_CONFIG)
	$(call stage,900,yosys -c flow/synth.tcl,synth)

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v flow/load.tcl flow/floorplan.tcl flow/scan.tcl flow/queries.tcl \
		scripts/check_floorplan.tcl $(BLOCK_FILES) $(SDC_FILES)
	$(call stage,600,$(OPENROAD) flow/floorplan.tcl,floorplan)
	ODB=$@ $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/floorplan.odb flow/place.tcl
	$(call stage,1200,$(OPENROAD) flow/place.tcl,place)

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb flow/image.py
	klayout -b -r flow/image.py -rd def_file=$(BUILD_DIR)/place.def -rd image=$@ -rd lefs="$(IMAGE_LEFS)"

cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
final: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb flow/cts.tcl flow/$(DESIGN)/cts.tcl constraints/$(DESIGN)_func.sdc
	$(call stage,3600,$(OPENROAD_WIDE) flow/cts.tcl,cts)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb flow/route.tcl flow/$(DESIGN)/cts.tcl
	$(call stage,10800,$(OPENROAD_WIDE) flow/route.tcl,route)

$(BUILD_DIR)/final.def: $(BUILD_DIR)/route.odb flow/final.tcl flow/$(DESIGN)/cts.tcl constraints/$(DESIGN)_func.sdc
	$(call stage,600,$(OPENROAD) flow/final.tcl,final)

# The fake macros have no layout, so their cells may stay empty in the GDS.
# The .lyt names its LEFs relative to the DEF's folder.
STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram7_256x34.lef
STREAM_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
		--output $(BUILD_DIR)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD_DIR)
	$(call stage,1200,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/final.def \
		-rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,gds)

$(BUILD_DIR)/final.png: $(BUILD_DIR)/final.def flow/image.py
	klayout -b -r flow/image.py -rd def_file=$(BUILD_DIR)/final.def -rd image=$@ -rd wires=1 -rd lefs="$(IMAGE_LEFS)"

check-floorplan: $(BUILD_DIR)/place.odb
	ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_place.log

# Whole sign-off: the flow to GDS, the project's own checks on the routed
# design, then every check of signoff in both modes at both corners. An own
# check that fails does not stop the run, and fails the target at the end.
SIGNOFF_ARGS ?=
signoff: final
	@failed=""; \
	ODB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_final.log || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(BUILD_DIR)/final.odb || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory reset-xcheck || failed="$$failed reset-xcheck"; \
	signoff run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	echo "own checks and sign-off failed:$${failed:- none}"; \
	test -z "$$failed"

# Flow through placement with its checks, then the early sign-off and the
# lock, design and bench groups
ci: model-check place reset-xcheck scan-shift
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place.odb -j 4
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci

# Reference model tests and the generated cases
model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

clean:
	rm -rf $(BUILD_DIR)

include scripts/sims.mk
