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

# Detailed routes and the router's full-chip check take turns on this lock,
# across every make on the machine, because each needs 22 to 33 GB.
export ROUTE_LOCK ?= /tmp/$(DESIGN)_route.lock
OPENROAD := openroad -exit -no_init -threads 4
OPENROAD_WIDE := openroad -exit -no_init -threads 8
RUNTIMES := $(BUILD_DIR)/runtimes.txt

BLOCK_DIR := $(patsubst %/,%,$(dir $(BLOCK_CONFIG)))
BLOCK_FILES := $(BLOCK_CONFIG) $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pins.txt $(BLOCK_DIR)/pdn.tcl $(BLOCK_EXTRA)
BLOCK_CTS := $(BLOCK_DIR)/cts.tcl $(BLOCK_EXTRA)
FUNC_SDC := constraints/$(DESIGN)_func.sdc /opt/signoff/sdc.tcl
SDC_FILES := $(FUNC_SDC) constraints/$(DESIGN)_shift.sdc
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

# Stage keys
# A stage's outputs depend on its key file only, and on the stage before it
# as an order-only prerequisite. Each key holds the key of the stage before
# it, so a change of content reruns its stage and every later one, and dates
# never do. Key recipes begin with + so that make -n and make -q see fresh keys.
KEYS := $(BUILD_DIR)/keys
YOSYS_VERSION = $(shell yosys -V)
OPENROAD_VERSION = $(strip $(shell openroad -version))
KLAYOUT_VERSION = $(shell klayout -v)

# Key: earlier stage, input files, make variables
stage_key = scripts/stage_key.sh $(foreach earlier,$(1),-k $(KEYS)/$(earlier).key) \
	$(foreach name,$(3),-v '$(name)=$($(name))') $@ $(2)
# The done record is removed first, so a failed run never leaves one
begin_stage = @rm -f $(KEYS)/$(1).done
end_stage = @cp $(KEYS)/$(1).key $(KEYS)/$(1).done

.PHONY: synth floorplan place check-floorplan cts route post-route final signoff ci model-check clean FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
place: $(BUILD_DIR)/place.odb $(BUILD_DIR)/place.png check-floorplan

$(KEYS)/synth.key: FORCE
	+@$(call stage_key,,$(RTL_FILES) flow/synth.tcl $(BLOCK_CONFIG) $(BLOCK_EXTRA) $(PLATFORM) \
		$(FLOW_HOME)/platforms/common/lcu_kogge_stone.v $(FLOW_HOME)/scripts/abc_speed.script,CORE_PERIOD YOSYS_VERSION)

$(BUILD_DIR)/synth.v: $(KEYS)/synth.key
	$(call begin_stage,synth)
	$(call stage,900,yosys -c flow/synth.tcl,synth)
	$(call end_stage,synth)

$(KEYS)/floorplan.key: $(KEYS)/synth.key FORCE
	+@$(call stage_key,synth,flow/load.tcl flow/floorplan.tcl flow/scan.tcl flow/queries.tcl \
		scripts/check_floorplan.tcl $(BLOCK_FILES) $(SDC_FILES),CORE_PERIOD OPENROAD OPENROAD_VERSION)

$(BUILD_DIR)/floorplan.odb: $(KEYS)/floorplan.key | $(BUILD_DIR)/synth.v
	$(call begin_stage,floorplan)
	$(call stage,600,$(OPENROAD) flow/floorplan.tcl,floorplan)
	ODB=$@ $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log
	$(call end_stage,floorplan)

$(KEYS)/place.key: $(KEYS)/floorplan.key FORCE
	+@$(call stage_key,floorplan,flow/load.tcl flow/scan.tcl flow/place.tcl $(BLOCK_CONFIG) $(BLOCK_EXTRA) $(FUNC_SDC), \
		CORE_PERIOD OPENROAD OPENROAD_VERSION)

$(BUILD_DIR)/place.odb $(BUILD_DIR)/place.def &: $(KEYS)/place.key | $(BUILD_DIR)/floorplan.odb
	$(call begin_stage,place)
	$(call stage,1200,$(OPENROAD) flow/place.tcl,place)
	$(call end_stage,place)

$(KEYS)/place_image.key: $(KEYS)/place.key FORCE
	+@$(call stage_key,place,flow/image.py,IMAGE_LEFS KLAYOUT_VERSION)

$(BUILD_DIR)/place.png: $(KEYS)/place_image.key | $(BUILD_DIR)/place.def
	$(call begin_stage,place_image)
	klayout -b -r flow/image.py -rd def_file=$(BUILD_DIR)/place.def -rd image=$@ -rd lefs="$(IMAGE_LEFS)"
	$(call end_stage,place_image)

cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/route.odb
post-route: $(BUILD_DIR)/post_route.odb
final: $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.png

$(KEYS)/cts.key: $(KEYS)/place.key FORCE
	+@$(call stage_key,place,flow/cts.tcl flow/scan.tcl $(BLOCK_CONFIG) $(BLOCK_CTS) $(FUNC_SDC), \
		CORE_PERIOD OPENROAD_WIDE OPENROAD_VERSION)

$(BUILD_DIR)/cts.odb: $(KEYS)/cts.key | $(BUILD_DIR)/place.odb
	$(call begin_stage,cts)
	$(call stage,3600,$(OPENROAD_WIDE) flow/cts.tcl,cts)
	$(call end_stage,cts)

$(KEYS)/route.key: $(KEYS)/cts.key FORCE
	+@$(call stage_key,cts,flow/route.tcl $(BLOCK_CONFIG) $(BLOCK_CTS) $(FUNC_SDC), \
		CORE_PERIOD OPENROAD_WIDE OPENROAD_VERSION)

$(BUILD_DIR)/route.odb: $(KEYS)/route.key | $(BUILD_DIR)/cts.odb
	$(call begin_stage,route)
	$(call stage,10800,$(OPENROAD_WIDE) flow/route.tcl,route)
	$(call end_stage,route)

# Post-route ECO: repair on extracted parasitics, incremental route
$(KEYS)/post_route.key: $(KEYS)/route.key FORCE
	+@$(call stage_key,route,flow/post_route.tcl $(BLOCK_CONFIG) $(BLOCK_CTS) $(FUNC_SDC), \
		CORE_PERIOD OPENROAD_WIDE OPENROAD_VERSION)

$(BUILD_DIR)/post_route.odb: $(KEYS)/post_route.key | $(BUILD_DIR)/route.odb
	$(call begin_stage,post_route)
	$(call stage,7200,$(OPENROAD_WIDE) flow/post_route.tcl,post_route)
	$(call end_stage,post_route)

$(KEYS)/final.key: $(KEYS)/post_route.key FORCE
	+@$(call stage_key,post_route,flow/final.tcl $(BLOCK_CONFIG) $(BLOCK_CTS) $(FUNC_SDC), \
		CORE_PERIOD OPENROAD OPENROAD_VERSION)

FINAL_VIEWS := $(foreach view,def odb v spef,$(BUILD_DIR)/final.$(view))

$(FINAL_VIEWS) &: $(KEYS)/final.key | $(BUILD_DIR)/post_route.odb
	$(call begin_stage,final)
	$(call stage,600,$(OPENROAD) flow/final.tcl,final)
	$(call end_stage,final)

# The fake macros have no layout, so their cells may stay empty in the GDS.
# The .lyt names its LEFs relative to the DEF's folder.
STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeregfile_128x64.lef $(PLATFORM)/lef/fakeram7_256x34.lef
STREAM_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(KEYS)/gds.key: $(KEYS)/final.key FORCE
	+@$(call stage_key,final,$(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/util/def2stream.py, \
		STREAM_LEFS STREAM_GDS KLAYOUT_VERSION)

$(BUILD_DIR)/final.gds: $(KEYS)/gds.key | $(BUILD_DIR)/final.def
	$(call begin_stage,gds)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
		--output $(BUILD_DIR)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD_DIR)
	$(call stage,1200,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/final.def \
		-rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py,gds)
	$(call end_stage,gds)

$(KEYS)/final_image.key: $(KEYS)/final.key FORCE
	+@$(call stage_key,final,flow/image.py,IMAGE_LEFS KLAYOUT_VERSION)

$(BUILD_DIR)/final.png: $(KEYS)/final_image.key | $(BUILD_DIR)/final.def
	$(call begin_stage,final_image)
	klayout -b -r flow/image.py -rd def_file=$(BUILD_DIR)/final.def -rd image=$@ -rd wires=1 -rd lefs="$(IMAGE_LEFS)"
	$(call end_stage,final_image)

# Hand-off views of one revision
# $(eval $(call hand_off_views,TARGET,FOLDER,CORE_PERIOD,FINAL_KEY)) makes
# TARGET write the views of the revision built in FOLDER from its final
# database, parasitics and GDS. FINAL_KEY is the key of that folder's final
# stage, and the views keep their own key and done record in FOLDER/keys.
VIEW_INPUTS = flow/views.tcl scripts/check_liberty.tcl scripts/compare_model.tcl $(BLOCK_CONFIG) $(BLOCK_EXTRA) $(SDC_FILES)
view_files = $(foreach corner,SS TT FF,$(1)/views/$(DESIGN)_$(corner).lib $(1)/views/$(DESIGN)_$(corner).spef) \
	$(foreach mode,func shift,$(1)/views/$(DESIGN)_$(mode).sdc) \
	$(foreach view,lef v gds,$(1)/views/$(DESIGN).$(view)) \
	$(1)/model_compare/model_compare.txt
views_env = BUILD_DIR=$(1) CORE_PERIOD=$(2) VIEWS_ODB=$(1)/final.odb VIEWS_SPEF=$(1)/final.spef VIEWS_DIR=$(1)/views

# Session: folder, time limit, command, log name
views_session = start=$$(date +%s); \
	timeout $(2) $(3) 2>&1 | tee $(1)/$(4).log; \
	echo "$(4) $$(( $$(date +%s) - start )) s" | tee -a $(1)/runtimes.txt

define hand_off_views
.PHONY: $(1)
$(1): $(call view_files,$(2))

$(2)/keys/views.key: $(4) FORCE
	+@scripts/stage_key.sh -k $(4) -v 'CORE_PERIOD=$(3)' -v 'OPENROAD=$(OPENROAD)' \
		-v 'OPENROAD_VERSION=$$(OPENROAD_VERSION)' $$@ $(VIEW_INPUTS)

# One grouped target, so that the stage leaves a done record and reruns only
# when its key changes
$(call view_files,$(2)) &: $(2)/keys/views.key | $(2)/final.odb $(2)/final.spef $(2)/final.gds
	@rm -f $(2)/keys/views.done
	@mkdir -p $(2)/views $(2)/model_compare
	@for corner in SS TT FF; do \
		$$(call views_session,$(2),900,env $(call views_env,$(2),$(3)) VIEWS_CORNER=$$$$corner VIEWS=liberty \
			$(OPENROAD) flow/views.tcl,views_$$$$corner); \
	done
	@for mode in func shift; do \
		$$(call views_session,$(2),900,env $(call views_env,$(2),$(3)) VIEWS_CORNER=SS VIEWS=$$$$mode \
			$(OPENROAD) flow/views.tcl,views_$$$$mode); \
	done
	@$$(call views_session,$(2),600,env $(call views_env,$(2),$(3)) VIEWS_CORNER=TT VIEWS='lef verilog' \
		$(OPENROAD) flow/views.tcl,views_abstract)
	cp $(2)/final.gds $(2)/views/$(DESIGN).gds
	for corner in SS TT FF; do cp $(2)/final.spef $(2)/views/$(DESIGN)_$$$$corner.spef; done
# Read-back of each model, and its port slack against the flat block
	@for corner in SS TT FF; do \
		$$(call views_session,$(2),120,env LIBERTY=$(2)/views/$(DESIGN)_$$$$corner.lib LEF=$(2)/views/$(DESIGN).lef \
			$(OPENROAD) scripts/check_liberty.tcl,check_liberty_$$$$corner); \
	done
	@for corner in SS TT FF; do \
		for side in flat model; do \
			$$(call views_session,$(2),900,env $(call views_env,$(2),$(3)) \
				COMPARE_DIR=$(2)/model_compare COMPARE_SIDE=$$$$side COMPARE_CORNER=$$$$corner \
				$(OPENROAD) scripts/compare_model.tcl,model_compare/$$$${side}_$$$$corner); \
		done; \
	done
	@env COMPARE_SIDE=table COMPARE_DIR=$(2)/model_compare COMPARE_PERIOD=$(3) \
		$(OPENROAD) scripts/compare_model.tcl
	@cp $(2)/keys/views.key $(2)/keys/views.done
endef

.PHONY: eco eco-checks eco-signoff
$(eval $(call hand_off_views,views,$(BUILD_DIR),$(CORE_PERIOD),$(KEYS)/final.key))

# ECO revision at 1.2355 GHz
# Its rounds run on the base's final database through the post-route stage,
# in a build folder of their own, and the revision then goes through the
# same final, GDS and view steps.
ECO_DIR ?= build/$(DESIGN)_eco
ECO_PERIOD := 809.39
ECO_KEYS := $(ECO_DIR)/keys
ECO_ENV := BUILD_DIR=$(ECO_DIR) CORE_PERIOD=$(ECO_PERIOD)
ECO_ROUND ?= eco/round1.tcl
ECO_FILES := $(ECO_ROUND) eco/$(DESIGN)_func.sdc

eco: $(ECO_DIR)/final.gds $(ECO_DIR)/final.png

$(ECO_KEYS)/eco_round.key: $(KEYS)/final.key FORCE
	+@$(call stage_key,final,$(ECO_FILES) flow/post_route.tcl $(BLOCK_CONFIG) $(BLOCK_CTS) $(FUNC_SDC), \
		ECO_PERIOD OPENROAD_WIDE OPENROAD_VERSION)

$(ECO_DIR)/post_route.odb: $(ECO_KEYS)/eco_round.key | $(BUILD_DIR)/final.odb
	@rm -f $(ECO_KEYS)/eco_round.done
	@mkdir -p $(ECO_DIR)
	@start=$$(date +%s); \
	$(ECO_ENV) ECO_INPUT=$(BUILD_DIR)/final.odb ECO_OUTPUT=$@ ECO_EDITS=$(ECO_ROUND) \
		timeout 7200 $(OPENROAD_WIDE) flow/post_route.tcl 2>&1 | tee $(ECO_DIR)/post_route.log; \
	echo "eco_round $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/runtimes.txt
	@cp $(ECO_KEYS)/eco_round.key $(ECO_KEYS)/eco_round.done

$(ECO_KEYS)/eco_final.key: $(ECO_KEYS)/eco_round.key FORCE
	+@scripts/stage_key.sh -k $(ECO_KEYS)/eco_round.key -v 'ECO_PERIOD=$(ECO_PERIOD)' -v 'OPENROAD=$(OPENROAD)' \
		$@ flow/final.tcl $(BLOCK_CONFIG) $(BLOCK_CTS) $(FUNC_SDC)

ECO_FINAL := $(foreach view,def odb v spef,$(ECO_DIR)/final.$(view))

$(ECO_FINAL) &: $(ECO_KEYS)/eco_final.key | $(ECO_DIR)/post_route.odb
	@rm -f $(ECO_KEYS)/eco_final.done
	$(ECO_ENV) timeout 600 $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO_DIR)/final.log
	@cp $(ECO_KEYS)/eco_final.key $(ECO_KEYS)/eco_final.done

$(ECO_DIR)/final.gds: $(ECO_KEYS)/eco_final.key | $(ECO_DIR)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
		--output $(ECO_DIR)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(ECO_DIR)
	env GDS_ALLOW_EMPTY='fake.*' timeout 1200 klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO_DIR)/final.def \
		-rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_DIR)/gds.log

$(ECO_DIR)/final.png: $(ECO_KEYS)/eco_final.key | $(ECO_DIR)/final.def
	klayout -b -r flow/image.py -rd def_file=$(ECO_DIR)/final.def -rd image=$@ -rd wires=1 -rd lefs="$(IMAGE_LEFS)"

# Touch limit, frozen grid and SLVT share against the base
eco-checks: $(ECO_DIR)/final.odb
	@failed=""; \
	BASE_ODB=$(BUILD_DIR)/final.odb ECO_ODB=$< $(OPENROAD) scripts/eco_touch.tcl 2>&1 | tee $(ECO_DIR)/eco_touch.log || failed="$$failed eco_touch"; \
	BASE_ODB=$(BUILD_DIR)/final.odb ECO_ODB=$< $(OPENROAD) scripts/grid_unchanged.tcl 2>&1 | tee $(ECO_DIR)/grid_unchanged.log || failed="$$failed grid_unchanged"; \
	ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(ECO_DIR)/check_final.log || failed="$$failed floorplan"; \
	echo "ECO checks failed:$${failed:- none}"; \
	test -z "$$failed"

# The ECO revision's views come from its own final database, in the same
# sessions as the base's
$(eval $(call hand_off_views,eco-views,$(ECO_DIR),$(ECO_PERIOD),$(ECO_KEYS)/eco_final.key))

check-floorplan: $(BUILD_DIR)/place.odb
	ODB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_place.log

# Whole sign-off of every revision: one pipeline a revision, side by side in
# one make: its flow or round, its own checks, its signoff run and its
# hand-off views. Revision C's flow runs beside the base's, and detailed
# routes take turns on the route lock. A failing step does not stop the
# others, and fails the target at the end.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= -j 4
.PHONY: signoff release-base release-eco release-b release-b-eco

signoff: revision-b-source
	$(MAKE) --no-print-directory -k -j 6 release-base release-eco release-b release-b-eco release-c release-c-eco

release-base: views
	@failed=""; \
	ODB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_final.log || failed="$$failed floorplan"; \
	SIMS_DIR=$(BUILD_DIR)/sims ODB=$(BUILD_DIR)/final.odb scripts/scan_shift.sh || failed="$$failed scan-shift"; \
	SIMS_DIR=$(BUILD_DIR)/sims scripts/reset_xcheck.sh || failed="$$failed reset-xcheck"; \
	ODB=$(BUILD_DIR)/final.odb $(OPENROAD) scripts/hold_buffers.tcl 2>&1 | tee $(BUILD_DIR)/hold_buffers.txt || failed="$$failed hold-buffers"; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	echo "base revision failed:$${failed:- none}"; \
	test -z "$$failed"

release-eco: eco eco-views
	@failed=""; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	SIMS_DIR=$(ECO_DIR)/sims ODB=$(ECO_DIR)/final.odb scripts/scan_shift.sh || failed="$$failed scan-shift"; \
	ODB=$(ECO_DIR)/final.odb $(OPENROAD) scripts/hold_buffers.tcl 2>&1 | tee $(ECO_DIR)/hold_buffers.txt || failed="$$failed hold-buffers"; \
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	echo "ECO revision failed:$${failed:- none}"; \
	test -z "$$failed"

release-b: revision-b revision-b-views
	@failed=""; \
	scripts/revision_checks.sh $(REVB_BASE_DIR) $(BUILD_DIR) $(REVB_SRC)/design.json || failed="$$failed checks"; \
	signoff run signoff/$(DESIGN)_b.toml $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	echo "revision B at 1.188 GHz failed:$${failed:- none}"; \
	test -z "$$failed"

release-b-eco: revision-b-eco revision-b-eco-views
	@failed=""; \
	scripts/revision_checks.sh $(REVB_ECO_DIR) $(BUILD_DIR) $(REVB_SRC)/design.json || failed="$$failed checks"; \
	signoff run signoff/$(DESIGN)_b_eco.toml $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	echo "revision B at 1.2355 GHz failed:$${failed:- none}"; \
	test -z "$$failed"

# CI: the base and revision C through placement with their checks and
# early sign-off, beside the lock, design and bench groups of the base and of
# revision B's patched copy
.PHONY: ci-base ci-c ci-bench ci-bench-b
ci:
	$(MAKE) --no-print-directory -k -j 4 ci-base ci-c ci-bench ci-bench-b

ci-base: model-check place reset-xcheck scan-shift
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/place.odb -j 3

ci-c: revision-c-place
	signoff run signoff/$(DESIGN)_c.toml --early $(C_DIR)/place.odb -j 3

ci-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 3 --out build/signoff/ci

ci-bench-b: revision-b-source
	signoff run signoff/$(DESIGN)_b.toml --only design,bench,coverage,mutants -j 3 --out build/signoff/ci_b

# Reference model tests and the generated cases
model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

clean:
	rm -rf $(BUILD_DIR)

include scripts/sims.mk
include eco/revision_b.mk
include flow/revision_c.mk
