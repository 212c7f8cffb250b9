# Revision C: revision B's RTL in a compact outline, at both clocks
# C runs the base's stage rules in a make of its own, on the patched copy of
# revision B and with its own block settings and build folders.

C_DIR := build/$(DESIGN)_c
C_ECO_DIR := build/$(DESIGN)_c_eco
C_CONFIG := flow/$(DESIGN)_c/config.tcl
C_EXTRA := flow/$(DESIGN)/config.tcl flow/$(DESIGN)/cts.tcl
C_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(C_DIR) ECO_DIR=$(C_ECO_DIR) \
	BLOCK_CONFIG=$(C_CONFIG) BLOCK_EXTRA="$(C_EXTRA)" ECO_ROUND=eco/revision_c_round.tcl \
	RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVB_SRC)/design.json)"

.PHONY: revision-c-place revision-c revision-c-eco revision-c-views revision-c-eco-views \
	revision-c-checks revision-c-eco-checks release-c release-c-eco signoff-c

revision-c-place: revision-b-source
	$(C_MAKE) place

revision-c: revision-b-source
	$(C_MAKE) final

revision-c-eco: revision-c
	$(C_MAKE) eco

revision-c-views: revision-c
	$(C_MAKE) views

revision-c-eco-views: revision-c-eco
	$(C_MAKE) eco-views

# Own checks
# The reset simulation runs on revision B's RTL, which C implements.
revision-c-checks: revision-c
	@failed=""; \
	ODB=$(C_DIR)/final.odb BLOCK_CONFIG=$(C_CONFIG) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
		| tee $(C_DIR)/check_final.log || failed="$$failed floorplan"; \
	SIMS_DIR=$(C_DIR)/sims BUILD_DIR=$(C_DIR) ODB=$(C_DIR)/final.odb scripts/scan_shift.sh || failed="$$failed scan-shift"; \
	SIMS_DIR=$(C_DIR)/sims DESIGN_JSON=$(REVB_SRC)/design.json scripts/reset_xcheck.sh || failed="$$failed reset-xcheck"; \
	ODB=$(C_DIR)/final.odb $(OPENROAD) scripts/hold_buffers.tcl 2>&1 | tee $(C_DIR)/hold_buffers.txt || failed="$$failed hold-buffers"; \
	$(MAKE) --no-print-directory c-worst-paths PATHS_DIR=$(C_DIR) PATHS_PERIOD=$(CORE_PERIOD) || failed="$$failed worst-paths"; \
	echo "revision C own checks failed:$${failed:- none}"; \
	test -z "$$failed"

revision-c-eco-checks: revision-c-eco
	@failed=""; \
	$(C_MAKE) eco-checks || failed="$$failed eco-checks"; \
	SIMS_DIR=$(C_ECO_DIR)/sims BUILD_DIR=$(C_ECO_DIR) ODB=$(C_ECO_DIR)/final.odb scripts/scan_shift.sh || failed="$$failed scan-shift"; \
	SIMS_DIR=$(C_ECO_DIR)/sims DESIGN_JSON=$(REVB_SRC)/design.json scripts/reset_xcheck.sh || failed="$$failed reset-xcheck"; \
	ODB=$(C_ECO_DIR)/final.odb $(OPENROAD) scripts/hold_buffers.tcl 2>&1 | tee $(C_ECO_DIR)/hold_buffers.txt || failed="$$failed hold-buffers"; \
	$(MAKE) --no-print-directory c-worst-paths PATHS_DIR=$(C_ECO_DIR) PATHS_PERIOD=$(ECO_PERIOD) \
		PATHS_SDC=eco/$(DESIGN)_func.sdc || failed="$$failed worst-paths"; \
	echo "revision C at 1.2355 GHz own checks failed:$${failed:- none}"; \
	test -z "$$failed"

# Worst setup paths at SS and hold paths at FF of one revision
PATHS_SDC ?= constraints/$(DESIGN)_func.sdc
.PHONY: c-worst-paths
c-worst-paths:
	@for corner in SS FF; do \
		env BLOCK_CONFIG=$(C_CONFIG) PATHS_PERIOD=$(PATHS_PERIOD) PATHS_ODB=$(PATHS_DIR)/final.odb \
			PATHS_SPEF=$(PATHS_DIR)/final.spef PATHS_SDC=$(PATHS_SDC) PATHS_CORNER=$$corner \
			PATHS_REPORT=$(PATHS_DIR)/worst_paths_$$corner.txt \
			$(OPENROAD) scripts/worst_paths.tcl > $(PATHS_DIR)/worst_paths_$$corner.log 2>&1 \
			|| { tail -5 $(PATHS_DIR)/worst_paths_$$corner.log; exit 1; }; \
		echo "worst paths at $$corner in $(PATHS_DIR)/worst_paths_$$corner.txt"; \
	done

# Whole revision C: its flow, round, checks, sign-off and views
release-c: revision-c revision-c-views
	@failed=""; \
	$(MAKE) --no-print-directory revision-c-checks || failed="$$failed checks"; \
	signoff run signoff/$(DESIGN)_c.toml $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	echo "revision C at 1.188 GHz failed:$${failed:- none}"; \
	test -z "$$failed"

release-c-eco: revision-c-eco revision-c-eco-views
	@failed=""; \
	$(MAKE) --no-print-directory revision-c-eco-checks || failed="$$failed checks"; \
	signoff run signoff/$(DESIGN)_c_eco.toml $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	echo "revision C at 1.2355 GHz failed:$${failed:- none}"; \
	test -z "$$failed"

signoff-c: revision-b-source
	$(MAKE) --no-print-directory -k -j 2 release-c release-c-eco

# Outline and arrangement trials
# A trial is a settings file in flow/hyrrokkin_mc_c/trials that changes C's
# settings. It runs C's synthesis with those settings through the clock tree
# in a folder of its own, then global routing reports usage by region.
TRIAL ?= arrangement
TRIAL_DIR := build/$(DESIGN)_c_trial_$(TRIAL)
.PHONY: c-trial
c-trial: revision-b-source
	@mkdir -p $(TRIAL_DIR)
	env BUILD_DIR=$(TRIAL_DIR) BLOCK_CONFIG=flow/$(DESIGN)_c/trials/$(TRIAL).tcl \
		RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVB_SRC)/design.json)" \
		yosys -c flow/synth.tcl > $(TRIAL_DIR)/synth.log 2>&1
	env BUILD_DIR=$(TRIAL_DIR) BLOCK_CONFIG=flow/$(DESIGN)_c/trials/$(TRIAL).tcl sh -c '\
		$(OPENROAD) flow/floorplan.tcl > $(TRIAL_DIR)/floorplan.log 2>&1 && \
		ODB=$(TRIAL_DIR)/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl > $(TRIAL_DIR)/check_floorplan.log 2>&1 && \
		$(OPENROAD) flow/place.tcl > $(TRIAL_DIR)/place.log 2>&1 && \
		$(OPENROAD_WIDE) flow/cts.tcl > $(TRIAL_DIR)/cts.log 2>&1'
	env BUILD_DIR=$(TRIAL_DIR) BLOCK_CONFIG=flow/$(DESIGN)_c/trials/$(TRIAL).tcl CONGESTION_ODB=$(TRIAL_DIR)/cts.odb \
		CONGESTION_DIR=$(TRIAL_DIR)/congestion QT_QPA_PLATFORM=offscreen \
		openroad -gui -no_init scripts/congestion_regions.tcl > $(TRIAL_DIR)/congestion.log 2>&1
	python3 scripts/congestion_image.py $(TRIAL_DIR)/congestion/usage_All.csv $(TRIAL_DIR)/congestion.png
	klayout -b -r flow/image.py -rd def_file=$(TRIAL_DIR)/place.def -rd image=$(TRIAL_DIR)/place.png -rd lefs="$(IMAGE_LEFS)"
	tail -14 $(TRIAL_DIR)/congestion.log
