# Revision B on the routed base

REVB_DIR := build/$(DESIGN)_b
REVB_SRC := $(REVB_DIR)/src
REVB_KEYS := $(REVB_DIR)/keys
REVB_PATCHES := eco/revision_b_rtl.patch eco/revision_b_tb.patch
REVB_EDITS := eco/revision_b.tcl

.PHONY: revision-b-source revision-b-synth revision-b revision-b-eco

# Patched copy. It takes a second, so it is written on every call, and only
# files whose content changed get new dates.
revision-b-source:
	scripts/revision_copy.sh $(REVB_SRC) $(REVB_PATCHES)

# Synthesis of the patched RTL, which both rounds share as the reference
# for equivalence
revision-b-synth: $(REVB_DIR)/synth.v

$(REVB_KEYS)/synth.key: FORCE
	+@scripts/stage_key.sh -v 'CORE_PERIOD=$(CORE_PERIOD)' -v 'YOSYS_VERSION=$(YOSYS_VERSION)' $@ \
		$(RTL_FILES) eco/revision_b_rtl.patch scripts/revision_copy.sh flow/synth.tcl $(BLOCK_CONFIG) \
		$(PLATFORM) $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v $(FLOW_HOME)/scripts/abc_speed.script

$(REVB_DIR)/synth.v: $(REVB_KEYS)/synth.key
	@rm -f $(REVB_KEYS)/synth.done
	scripts/revision_copy.sh $(REVB_SRC) $(REVB_PATCHES)
	env BUILD_DIR=$(REVB_DIR) RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVB_SRC)/design.json)" \
		timeout 900 yosys -c flow/synth.tcl 2>&1 | tee $(REVB_DIR)/synth.log
	@cp $(REVB_KEYS)/synth.key $(REVB_KEYS)/synth.done

# One round: folder, core period, edit script, further inputs of its key.
# It runs on the base's final database through the post-route stage, then
# the final stage, GDS and picture, as the timing ECO does.
define revision_round
$(1)/keys/round.key: $(KEYS)/final.key FORCE
	+@scripts/stage_key.sh -k $(KEYS)/final.key -v 'PERIOD=$(2)' -v 'OPENROAD=$(OPENROAD_WIDE)' \
		-v 'OPENROAD_VERSION=$(OPENROAD_VERSION)' $$@ $(3) $(4) $(REVB_EDITS) flow/post_route.tcl \
		$(BLOCK_CONFIG) $(BLOCK_CTS) $(FUNC_SDC)

$(1)/post_route.odb: $(1)/keys/round.key | $(BUILD_DIR)/final.odb
	@rm -f $(1)/keys/round.done
	@mkdir -p $(1)
	@start=$$$$(date +%s); \
	BUILD_DIR=$(1) CORE_PERIOD=$(2) ECO_INPUT=$(BUILD_DIR)/final.odb ECO_OUTPUT=$$@ ECO_EDITS=$(3) \
		timeout 7200 $(OPENROAD_WIDE) flow/post_route.tcl 2>&1 | tee $(1)/post_route.log; \
	echo "round $$$$(( $$$$(date +%s) - start )) s" | tee -a $(1)/runtimes.txt
	@cp $(1)/keys/round.key $(1)/keys/round.done

$(1)/keys/final.key: $(1)/keys/round.key FORCE
	+@scripts/stage_key.sh -k $(1)/keys/round.key -v 'OPENROAD=$(OPENROAD)' $$@ \
		flow/final.tcl $(BLOCK_CONFIG) $(BLOCK_CTS) $(FUNC_SDC)

$(foreach view,def odb v spef,$(1)/final.$(view)) &: $(1)/keys/final.key | $(1)/post_route.odb
	@rm -f $(1)/keys/final.done
	BUILD_DIR=$(1) CORE_PERIOD=$(2) timeout 600 $(OPENROAD) flow/final.tcl 2>&1 | tee $(1)/final.log
	@cp $(1)/keys/final.key $(1)/keys/final.done

$(1)/final.gds: $(1)/keys/final.key | $(1)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
		--output $(1)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(1)
	env GDS_ALLOW_EMPTY='fake.*' timeout 1200 klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1)/final.def \
		-rd in_files="$(STREAM_GDS)" -rd seal_file= -rd out_file=$$@ -rd tech_file=$(1)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/gds.log

$(1)/final.png: $(1)/keys/final.key | $(1)/final.def
	klayout -b -r flow/image.py -rd def_file=$(1)/final.def -rd image=$$@ -rd wires=1 -rd lefs="$(IMAGE_LEFS)"
endef


# Revision B at 1.188 GHz
REVB_BASE_DIR := $(REVB_DIR)
$(eval $(call revision_round,$(REVB_BASE_DIR),841.75,eco/revision_b_base.tcl,))

# Revision B at 1.2355 GHz: the functional change and the timing round
REVB_ECO_DIR := build/$(DESIGN)_b_eco
$(eval $(call revision_round,$(REVB_ECO_DIR),809.39,eco/revision_b_eco.tcl,eco/round1.tcl eco/$(DESIGN)_func.sdc))

# Rounds take turns. Each detailed route takes about 21 GB, and the
# post-route stage's wait for free memory cannot stop two waiting rounds
# from starting together, so the rounds follow the timing ECO one by one
# while final stages, checks, sign-off and views overlap.
$(REVB_BASE_DIR)/post_route.odb: | $(ECO_DIR)/post_route.odb
$(REVB_ECO_DIR)/post_route.odb: | $(REVB_BASE_DIR)/post_route.odb

.PHONY: revision-b-checks revision-b-eco-checks

revision-b: revision-b-synth $(REVB_BASE_DIR)/final.gds $(REVB_BASE_DIR)/final.png
revision-b-eco: revision-b-synth $(REVB_ECO_DIR)/final.gds $(REVB_ECO_DIR)/final.png

# Own checks of a round
revision-b-checks: revision-b
	scripts/revision_checks.sh $(REVB_BASE_DIR) $(BUILD_DIR) $(REVB_SRC)/design.json

revision-b-eco-checks: revision-b-eco
	scripts/revision_checks.sh $(REVB_ECO_DIR) $(BUILD_DIR) $(REVB_SRC)/design.json

# Hand-off views of both rounds
$(eval $(call hand_off_views,revision-b-views,$(REVB_BASE_DIR),841.75,$(REVB_BASE_DIR)/keys/final.key))
$(eval $(call hand_off_views,revision-b-eco-views,$(REVB_ECO_DIR),809.39,$(REVB_ECO_DIR)/keys/final.key))
