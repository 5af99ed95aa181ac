# Genkwa-ITP hand-off views

RUN ?= flow/scripts/run_stage.sh
HANDOFF := build/handoff
HANDOFF_CORES := 4
HANDOFF_OPENROAD := openroad -exit -no_init -threads $(HANDOFF_CORES)
HANDOFF_SOURCES := flow/scripts/handoff.tcl flow/scripts/common.tcl flow/scripts/libraries.tcl \
	$(sort $(wildcard flow/constraints/*.sdc grade/*/*.sdc))
HANDOFF_VIEWS := genkwa_itp_ss.lib genkwa_itp_ff.lib genkwa_itp_func.sdc genkwa_itp_shift.sdc genkwa_itp.lef \
	genkwa_itp.v genkwa_itp.spef genkwa_itp.gds genkwa_itp.odb
A0_BUILD ?= build/flow
A1_BUILD ?= build/a1
A1_HANDOFF ?= a1
XOR ?= build/xor
ECO_FILES = $(sort $(wildcard eco/*.tcl eco/*.patch))

.PHONY: handoff handoff-a0 handoff-a1 handoff-grade handoff-compact

# Check that A1 is built
# A1 is made elsewhere (build/a1, or build/compact/a1), so its absence stops the target before anything runs.
define handoff_a1_inputs
	@missing=""; \
	for file in $(A1_BUILD)/final.odb $(A1_BUILD)/final.spef $(A1_BUILD)/final.gds; do \
		[ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: A1 is not built, missing$$missing" >&2; exit 1; fi
	@[ -n "$(ECO_FILES)" ] || { echo "handoff: no ECO scripts (eco/*.tcl, eco/*.patch)" >&2; exit 1; }
endef

# Views of one revision: BUILD_DIR of the revision, its name
# Each Liberty corner and the layout views are written in sessions of their own (see handoff.tcl).
# The stage logs and stamps go to build/handoff, and no flow stage is started from here, because a
# rerun would rewrite the signed-off A0.
define handoff_views
	@mkdir -p $(HANDOFF)/$(2)
	@BUILD_DIR=$(HANDOFF) $(RUN) handoff_$(2)_layout $(HANDOFF)/$(2)/genkwa_itp.odb \
		$(1)/final.odb $(1)/final.spef $(1)/final.gds $(HANDOFF_SOURCES) -- \
		env BUILD_DIR=$(1) HANDOFF_DIR=$(HANDOFF)/$(2) VIEWS=layout CORNER=SS NUM_CORES=$(HANDOFF_CORES) \
		$(HANDOFF_OPENROAD) flow/scripts/handoff.tcl
	@BUILD_DIR=$(HANDOFF) $(RUN) handoff_$(2)_ss $(HANDOFF)/$(2)/genkwa_itp_ss.lib \
		$(1)/final.odb $(1)/final.spef $(HANDOFF_SOURCES) -- \
		env BUILD_DIR=$(1) HANDOFF_DIR=$(HANDOFF)/$(2) VIEWS=liberty CORNER=SS NUM_CORES=$(HANDOFF_CORES) \
		$(HANDOFF_OPENROAD) flow/scripts/handoff.tcl
	@BUILD_DIR=$(HANDOFF) $(RUN) handoff_$(2)_ff $(HANDOFF)/$(2)/genkwa_itp_ff.lib \
		$(1)/final.odb $(1)/final.spef $(HANDOFF_SOURCES) -- \
		env BUILD_DIR=$(1) HANDOFF_DIR=$(HANDOFF)/$(2) VIEWS=liberty CORNER=FF NUM_CORES=$(HANDOFF_CORES) \
		$(HANDOFF_OPENROAD) flow/scripts/handoff.tcl
	@grep -h "^handoff:" $(HANDOFF)/logs/handoff_$(2)_layout.log $(HANDOFF)/logs/handoff_$(2)_ss.log \
		$(HANDOFF)/logs/handoff_$(2)_ff.log
endef

# Fail on a missing or empty view
define handoff_complete
	@missing=""; \
	for view in $(2); do [ -s $(HANDOFF)/$(1)/$$view ] || missing="$$missing $$view"; done; \
	if [ -n "$$missing" ]; then echo "handoff: $(1) lacks$$missing" >&2; exit 1; fi; \
	echo "handoff: $(1) complete in $(HANDOFF)/$(1), $(words $(2)) files"
endef

# A1 with its XOR report and ECO scripts, in build/handoff/a1, or for the compact's A1 in compact_a1
define handoff_a1
	$(if $(value xor_a1),,$(error the A1 hand-off needs xor.mk for the XOR report))
	$(handoff_a1_inputs)
	$(xor_a1)
	$(call handoff_views,$(A1_BUILD),$(A1_HANDOFF))
	@rm -rf $(HANDOFF)/$(A1_HANDOFF)/eco
	@mkdir -p $(HANDOFF)/$(A1_HANDOFF)/eco
	@cp $(ECO_FILES) $(HANDOFF)/$(A1_HANDOFF)/eco/
	@cp $(XOR)/a1_xor.txt $(HANDOFF)/$(A1_HANDOFF)/a1_xor.txt
	$(call handoff_complete,$(A1_HANDOFF),$(HANDOFF_VIEWS) a1_xor.txt $(ECO_FILES))
endef

handoff:
	$(handoff_a1_inputs)
	$(call handoff_views,$(A0_BUILD),a0)
	$(call handoff_complete,a0,$(HANDOFF_VIEWS))
	$(handoff_a1)

handoff-a0:
	$(call handoff_views,$(A0_BUILD),a0)
	$(call handoff_complete,a0,$(HANDOFF_VIEWS))

handoff-a1:
	$(handoff_a1)

# Views of a speed grade, made with GRADE set so that its mode SDCs are read
handoff-grade:
	$(if $(GRADE),,$(error handoff-grade needs GRADE))
	$(call handoff_views,$(BUILD),g$(GRADE))
	$(call handoff_complete,g$(GRADE),$(HANDOFF_VIEWS))

# Views of the compact derivative, made with OUTLINE=compact
handoff-compact:
	$(if $(filter compact,$(OUTLINE)),,$(error handoff-compact needs OUTLINE=compact))
	$(call handoff_views,$(BUILD),compact)
	$(call handoff_complete,compact,$(HANDOFF_VIEWS))
