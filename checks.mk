# Genkwa-ITP tests and checks

SIGNOFF_CONFIG := signoff/genkwa_itp$(if $(VARIANT),_$(VARIANT)).toml
SIGNOFF_TAG := $(if $(VARIANT),-$(VARIANT))
SIGNOFF := signoff run $(SIGNOFF_CONFIG)
# Revision A1 of A0, or of the compact derivative with OUTLINE=compact
SIGNOFF_A1 := signoff run signoff/genkwa_itp$(if $(OUTLINE),_$(OUTLINE))_a1.toml
CHECK_DB ?= $(BUILD)/9_place.odb
CHECK_OPENROAD := openroad -exit -no_init -threads 3

.PHONY: ci bench mutants early signoff signoff-run signoff-record checks check-floorplan check-scan check-spares check-slvt check-x-reset \
	check-scan-shift check-port-clocks check-cases checks-a1 signoff-run-a1 signoff-record-a1 check-a1-metal check-a1-metal-bad a1-metal-trial prove prove-bad prove-reach

# Test command of the README
ci:
	mkdir -p build
	scripts/ci.sh

# Sign-off checks on the sources
bench:
	$(SIGNOFF) --only lock,design,bench -j 4 --out build/signoff/bench$(SIGNOFF_TAG)

mutants:
	$(SIGNOFF) --only coverage,mutants -j 4 --out build/signoff/mutants$(SIGNOFF_TAG)

# Whole sign-off of the five builds: A0 and its A1, the 900 MHz grade, the compact and its A1
# Two halves that can each run alone (signoff-blocks, signoff-compacts); here they go side by side, the
# compacts first, and the blocks start once the compact's route has begun, so that the compact's A1 is cut
# while A0 and the grade route. Detailed routes and A1 stages take turns (ROUTE_LOCK). The own checks run
# even when the command fails, and make fails if any did. Each half's output goes to its log in build/,
# printed when both have ended.
.PHONY: signoff-blocks signoff-compacts
signoff:
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory signoff-compacts OUTLINE=compact GRADE= > build/signoff_compacts.log 2>&1 & compacts=$$!; \
	while [ ! -e build/compact/flow/logs/route.log ] && kill -0 $$compacts 2>/dev/null; do sleep 10; done; \
	$(MAKE) --no-print-directory signoff-blocks GRADE= OUTLINE= > build/signoff_blocks.log 2>&1 & blocks=$$!; \
	wait $$compacts || status=1; \
	wait $$blocks || status=1; \
	cat build/signoff_compacts.log build/signoff_blocks.log; \
	exit $$status

# A0, A1 and the 900 MHz grade: builds, the three command runs side by side, then the own checks
signoff-blocks:
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory release-blocks || status=1; \
	$(MAKE) --no-print-directory signoff-run > build/signoff_a0.log 2>&1 & a0=$$!; \
	$(MAKE) --no-print-directory signoff-run-a1 > build/signoff_a1.log 2>&1 & a1=$$!; \
	$(MAKE) --no-print-directory signoff-run GRADE=900 > build/signoff_900.log 2>&1 & g900=$$!; \
	wait $$a0 || status=1; \
	wait $$a1 || status=1; \
	wait $$g900 || status=1; \
	cat build/signoff_a0.log build/signoff_a1.log build/signoff_900.log; \
	$(MAKE) --no-print-directory checks CHECK_DB=build/flow/final.odb || status=1; \
	$(MAKE) --no-print-directory check-port-clocks CTS_DB=build/flow/final.odb || status=1; \
	$(MAKE) --no-print-directory checks-a1 || status=1; \
	$(MAKE) --no-print-directory checks-grade GRADE=900 CHECK_DB=build/g900/flow/final.odb || status=1; \
	exit $$status

# The compact and its A1: builds, the two command runs side by side, then the own checks
# The a1_metal check reads the compact's base as A0's; its figure is listed and does not gate the
# compact's A1, whose XOR does (doc/design_review.rst, K1).
signoff-compacts:
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory compact-builds OUTLINE=compact GRADE= > build/build_compact.log 2>&1 || status=1; \
	cat build/build_compact.log; \
	$(MAKE) --no-print-directory signoff-run OUTLINE=compact > build/signoff_compact.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory signoff-run-a1 OUTLINE=compact > build/signoff_compact_a1.log 2>&1 & compact_a1=$$!; \
	wait $$compact || status=1; \
	wait $$compact_a1 || status=1; \
	cat build/signoff_compact.log build/signoff_compact_a1.log; \
	$(MAKE) --no-print-directory checks-compact OUTLINE=compact CHECK_DB=build/compact/flow/final.odb || status=1; \
	$(MAKE) --no-print-directory checks-a1 OUTLINE=compact || status=1; \
	$(MAKE) --no-print-directory check-a1-metal OUTLINE=compact CHECK_DB=build/compact/flow/final.odb \
		|| echo "signoff: the compact's a1_metal figure is listed and does not gate its A1"; \
	exit $$status

# Builds of A0 with A1 beside the 900 MHz grade, in their own build folders; each build's output goes to
# its log in build/, printed at the end
.PHONY: release-blocks block-builds grade-builds compact-builds checks-grade checks-compact
release-blocks:
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory block-builds GRADE= OUTLINE= > build/build_block.log 2>&1 & block=$$!; \
	$(MAKE) --no-print-directory grade-builds GRADE=900 OUTLINE= > build/build_900.log 2>&1 & g900=$$!; \
	wait $$block || status=1; \
	wait $$g900 || status=1; \
	cat build/build_block.log build/build_900.log; \
	exit $$status

block-builds: gds timing_final clocks_final reserve picture_final manifest a1 a1-manifest xor handoff

grade-builds: gds timing_final clocks_final picture_final manifest handoff-grade

# The compact, then its A1 cut from the compact's final database, with the views of both
compact-builds: gds timing_final clocks_final reserve picture_final manifest handoff-compact a1 a1-manifest handoff-a1

# Own checks of a speed grade's final database
checks-grade:
	@status=0; \
	for check in check-floorplan check-scan check-spares check-slvt check-scan-shift; do \
		$(MAKE) --no-print-directory $$check CHECK_DB=$(CHECK_DB) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-port-clocks CTS_DB=$(CHECK_DB) || status=1; \
	$(MAKE) --no-print-directory check-clock-tree CLOCK_TREE_DB=$(CHECK_DB) CLOCK_TREE_SPEF=$(BUILD)/final.spef || status=1; \
	exit $$status

# Own checks of the compact derivative's final database, the A1 reserve included
checks-compact:
	@status=0; \
	for check in check-floorplan check-scan check-spares check-slvt check-x-reset check-scan-shift; do \
		$(MAKE) --no-print-directory $$check CHECK_DB=$(CHECK_DB) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-port-clocks CTS_DB=$(CHECK_DB) || status=1; \
	$(MAKE) --no-print-directory check-clock-tree CLOCK_TREE_DB=$(CHECK_DB) CLOCK_TREE_SPEF=$(BUILD)/final.spef || status=1; \
	$(MAKE) --no-print-directory check-reserve check-reserve-bad check-spares-bad || status=1; \
	exit $$status

# RELEASE=1 applies the release bars, so that one clean `make signoff RELEASE=1` is the release run of
# both revisions. The command compares a release's figures with runs/signoff.csv and refuses to write
# that record in the same run, so the record comes first (signoff-record, signoff-record-a1).
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release,)

signoff-run:
	$(SIGNOFF) -j 8 $(SIGNOFF_FLAGS)

signoff-run-a1:
	$(SIGNOFF_A1) -j 8 $(SIGNOFF_FLAGS)

# After a change that moves the main figures: renew runs/signoff.csv, then commit it
signoff-record:
	$(SIGNOFF) -j 8 --record

signoff-record-a1:
	$(SIGNOFF_A1) -j 8 --record

# Own checks of the A1 database, on A0 or with OUTLINE=compact on the compact
# The reset check runs on the patched sources. The A1 metal check judges the base's reserves before they
# are used, so for A1 the GDS XOR against its base stands in for it. The compact's A1 also takes the
# compact's clock tree check, on its own extracted wires.
# An A1 made by release 1.3's repair (A1_METHOD=repair, the compact's in release 1.4) misses the locality
# check by its method: the check runs and its miss is printed and listed in the README, without gating, and
# its bad copy, which needs the rounds' released-net list, is shown on A0's A1 and in tests/cases.
A1_REPAIR := $(findstring A1_METHOD=repair,$(A1_ENV))
checks-a1:
	@status=0; \
	for check in check-floorplan check-scan check-spares check-slvt check-x-reset-a1 check-scan-shift xor xor-bad \
			$(if $(A1_REPAIR),,check-a1-locality check-a1-locality-bad); do \
		$(MAKE) --no-print-directory $$check CHECK_DB=$(A1)/final.odb || status=1; \
	done; \
	$(if $(A1_REPAIR),$(MAKE) --no-print-directory check-a1-locality \
		|| echo "checks-a1: MISS a1_locality (listed): this A1 keeps release 1.3's repair route (A1_METHOD=repair)";) \
	$(MAKE) --no-print-directory check-port-clocks CTS_DB=$(A1)/final.odb || status=1; \
	$(if $(OUTLINE),$(MAKE) --no-print-directory check-clock-tree CLOCK_TREE_DB=$(A1)/final.odb \
		CLOCK_TREE_SPEF=$(A1)/final.spef CLOCK_TREE_OUT=$(A1)/clock_tree || status=1;) \
	exit $$status

# The reset check on the A1 sources, patched into a copy of its own so that no build's sources change
.PHONY: check-x-reset-a1
check-x-reset-a1:
	scripts/a1_source.sh build/checks/x_reset_a1$(SIGNOFF_TAG)/src eco/a1_change1.patch eco/a1_change2.patch > /dev/null
	scripts/sim_x_reset.sh build/checks/x_reset_a1$(SIGNOFF_TAG)/src/rtl build/checks/x_reset_a1$(SIGNOFF_TAG)

# Constraints and taps on the placed database
early: place
	$(SIGNOFF) --early $(BUILD)/9_place.odb -j 4 --out build/signoff/early$(SIGNOFF_TAG)

# Own checks
checks: check-floorplan check-scan check-spares check-slvt check-x-reset check-scan-shift check-a1-metal

# A grade's pins and macros are compared with the 800 MHz block's placed database, and the compact's pins
# by name, edge and order.
check-floorplan: place $(if $(VARIANT),reference-place)
	env CHECK_DB=$(CHECK_DB) CHECK_PLACED_DB=$(BUILD)/9_place.odb $(if $(VARIANT),CHECK_REFERENCE_DB=build/flow/9_place.odb) \
		$(if $(OUTLINE),CHECK_OUTLINE=$(OUTLINE)) $(CHECK_OPENROAD) scripts/check_floorplan.tcl

.PHONY: reference-place
reference-place:
	$(MAKE) --no-print-directory place GRADE= OUTLINE=

check-scan: place
	env CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_scan.tcl

check-spares: place
	env CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_spares.tcl

# The spares check on a copy without the groups beside the macro row, as if those row segments were too
# narrow for a group; the target succeeds only when the check fails on a site beside the macro row.
.PHONY: check-spares-bad
check-spares-bad: place
	mkdir -p build/checks/spares_bad$(SIGNOFF_TAG)
	env BAD_SOURCE_DB=$(CHECK_DB) BAD_DB=build/checks/spares_bad$(SIGNOFF_TAG)/bad_spares.odb \
		$(CHECK_OPENROAD) scripts/make_bad_spares.tcl > build/checks/spares_bad$(SIGNOFF_TAG)/make.log 2>&1
	grep "^removed [0-9]* groups" build/checks/spares_bad$(SIGNOFF_TAG)/make.log
	@status=0; \
	env CHECK_DB=build/checks/spares_bad$(SIGNOFF_TAG)/bad_spares.odb $(CHECK_OPENROAD) scripts/check_spares.tcl \
		> build/checks/spares_bad$(SIGNOFF_TAG)/check.log 2>&1 || status=$$?; \
	grep -E "^(CHECK|reach:)" build/checks/spares_bad$(SIGNOFF_TAG)/check.log; \
	if [ $$status -ne 0 ] && grep -q "^CHECK spares FAIL: .*more than 15.0 um from every spare group" build/checks/spares_bad$(SIGNOFF_TAG)/check.log; then \
		echo "CHECK spares_bad PASS: the check fails on the copy without the groups beside the macro row"; \
	else \
		echo "CHECK spares_bad FAIL: the check did not report the unserved sites (exit $$status)"; \
		exit 1; \
	fi

check-slvt: place
	env CHECK_DB=$(CHECK_DB) $(CHECK_OPENROAD) scripts/check_slvt.tcl

# The A1 metal check reads a routed database, final.odb unless CHECK_DB is given
A1_CHECK_DB = $(if $(filter command line environment,$(origin CHECK_DB)),$(CHECK_DB),$(BUILD)/final.odb)

check-a1-metal: final
	env CHECK_DB=$(A1_CHECK_DB) $(CHECK_OPENROAD) scripts/check_a1_metal.tcl

# The A1 metal check on a copy with one spare input joined to its neighbour by M1
# The target succeeds only when the check fails and names that join.
check-a1-metal-bad: final
	mkdir -p build/a1check
	env BAD_SOURCE_DB=$(A1_CHECK_DB) BAD_DB=build/a1check/bad_a1_metal.odb $(CHECK_OPENROAD) scripts/make_bad_a1_metal.tcl
	@status=0; \
	env CHECK_DB=build/a1check/bad_a1_metal.odb $(CHECK_OPENROAD) scripts/check_a1_metal.tcl \
		> build/a1check/bad_a1_metal.log 2>&1 || status=$$?; \
	grep -E "^(CHECK|spare input:)|joined by M1 to" build/a1check/bad_a1_metal.log; \
	if [ $$status -ne 0 ] && grep -q "spare_0_nand2_1/A is joined by M1 to spare_0_nand2_1/B" build/a1check/bad_a1_metal.log; then \
		echo "CHECK a1_metal_bad PASS: the check fails on the joined copy"; \
	else \
		echo "CHECK a1_metal_bad FAIL: the check did not report the join (exit $$status)"; \
		exit 1; \
	fi

# A1 locality: no clock net differs from the base, every other net that differs is a changed net or a
# neighbour that a marker of the A1 stage released, within 2 um of a changed net's wire, and the XOR
# has no area farther than 2 um (scripts/check_a1_locality.py)
A1_LOCALITY := build/checks/a1_locality$(SIGNOFF_TAG)
.PHONY: check-a1-locality check-a1-locality-bad
check-a1-locality: xor
	@mkdir -p $(A1_LOCALITY)
	$(PYTHON_EXE) scripts/check_a1_locality.py $(BUILD)/final.def $(A1)/final.def $(A1)/reports $(XOR)/a1_xor.txt \
		> $(A1_LOCALITY)/check.log 2>&1 || { cat $(A1_LOCALITY)/check.log; exit 1; }
	@grep -E "^(a1_locality|CHECK)" $(A1_LOCALITY)/check.log

# The locality check on a copy of A1's final.def with one clock segment drawn without its rule (TAPER)
# and one untouched signal net moved by 36 nm. The target succeeds only when the check fails and names both.
check-a1-locality-bad: a1-record
	@mkdir -p $(A1_LOCALITY)
	$(PYTHON_EXE) scripts/make_bad_locality.py $(A1)/final.def $(A1)/reports $(A1_LOCALITY)/bad.def \
		| tee $(A1_LOCALITY)/bad_make.log
	@status=0; \
	$(PYTHON_EXE) scripts/check_a1_locality.py $(BUILD)/final.def $(A1_LOCALITY)/bad.def $(A1)/reports \
		> $(A1_LOCALITY)/bad_check.log 2>&1 || status=$$?; \
	grep "^CHECK" $(A1_LOCALITY)/bad_check.log; \
	clock=$$(sed -n 's/^make_bad_locality: clock net \(\S*\) .*/\1/p' $(A1_LOCALITY)/bad_make.log); \
	signal=$$(sed -n 's/.* signal net \(\S*\) is moved.*/\1/p' $(A1_LOCALITY)/bad_make.log); \
	if [ $$status -ne 0 ] && grep -qxF "clock net that differs: $$clock" $(A1_LOCALITY)/bad_check.log \
			&& grep -qF "neighbour $$signal: " $(A1_LOCALITY)/bad_check.log \
			&& grep -q "^CHECK a1_locality FAIL: .*clock nets differ.*that no marker released" $(A1_LOCALITY)/bad_check.log; then \
		echo "CHECK a1_locality_bad PASS: the check fails on the copy and names $$clock and $$signal"; \
	else \
		echo "CHECK a1_locality_bad FAIL: the check did not report both broken nets (exit $$status)"; \
		exit 1; \
	fi

# Pad fit trial on a copy of A0's final database
# A0's scripts stay as they were frozen for A1, so the fit is tried on a copy, and the A1 metal check
# then judges the copy.
a1-metal-trial: final
	mkdir -p build/a1check
	env TRIAL_SOURCE_DB=$(A1_CHECK_DB) TRIAL_DB=build/a1check/pad_trial.odb $(CHECK_OPENROAD) scripts/trial_pad_fit.tcl
	env CHECK_DB=build/a1check/pad_trial.odb $(CHECK_OPENROAD) scripts/check_a1_metal.tcl

# Each configuration's checks write to folders of their own, since the two halves of make signoff can
# run their checks at the same time
check-x-reset:
	scripts/sim_x_reset.sh rtl build/checks/x_reset$(SIGNOFF_TAG)

# A1 reserve: both second_valid registers keep 180 ps of setup slack at SS in the final timing
.PHONY: check-reserve check-reserve-bad
check-reserve: timing_final
	scripts/check_reserve.sh $(BUILD)/logs/timing_final_ss.log

# The reserve check on a copy of the log with one register at 179.9 ps; succeeds only when the check fails
check-reserve-bad: timing_final
	mkdir -p build/checks/reserve_bad$(SIGNOFF_TAG)
	sed -E '0,/^(timing: second_valid register .* setup slack )-?[0-9.]+ ps$$/s//\1179.9 ps/' $(BUILD)/logs/timing_final_ss.log \
		> build/checks/reserve_bad$(SIGNOFF_TAG)/timing_final_ss.log
	@status=0; scripts/check_reserve.sh build/checks/reserve_bad$(SIGNOFF_TAG)/timing_final_ss.log || status=$$?; \
	if [ $$status -ne 0 ]; then echo "CHECK reserve_bad PASS: the check fails on the copy at 179.9 ps"; \
	else echo "CHECK reserve_bad FAIL: the check passed the copy at 179.9 ps"; exit 1; fi

check-scan-shift: place
	scripts/sim_scan_shift.sh $(CHECK_DB) build/checks/scan_shift$(SIGNOFF_TAG)

check-port-clocks:
	scripts/report_port_clocks.sh $(CTS_DB) build/checks/port_clocks$(SIGNOFF_TAG)

check-cases: place
	tests/cases/run_cases.sh

# Table invariant proof behind the two surviving lookup port mutants
prove:
	formal/prove.sh

# The proof on RTL copies with one broken line each; succeeds only when every copy fails
prove-bad:
	formal/prove_bad.sh

# Cover run of the proof's model past initialization, about half an hour
prove-reach:
	env PROVE_TASKS=reach formal/prove.sh rtl build/formal/reach

# IR feed points of the sign-off configuration, from the power grid
# Track use in the pin channels and over the macros of a routed database, A0's final.odb unless CHECK_DB is given
# The compact's channel width is derived from these figures (doc/floorplan.rst, Compact derivative).
.PHONY: channel-tracks
channel-tracks:
	mkdir -p build/checks
	env CHECK_DB=$(if $(filter command line environment,$(origin CHECK_DB)),$(CHECK_DB),build/flow/final.odb) \
		openroad -exit -no_init -threads 4 scripts/channel_tracks.tcl > build/checks/channel_tracks.log 2>&1; \
	status=$$?; grep "^channel_tracks: .*\(summary\|M[3567]:\)\|^CHECK" build/checks/channel_tracks.log; exit $$status

# Each outline has its own file: signoff/genkwa_itp_feed.toml for A0's, _compact_feed.toml for the compact.
FEED_FILE := signoff/genkwa_itp$(if $(OUTLINE),_$(OUTLINE))_feed.toml
.PHONY: feed-points
feed-points: pdn
	env FEED_DB=$(BUILD)/4_pdn.odb openroad -exit -no_init scripts/feed_points.tcl > $(BUILD)/logs/feed_points.log 2>&1
	grep "^feed_points:" $(BUILD)/logs/feed_points.log
	{ echo "# Genkwa-ITP IR feed points of the $(or $(OUTLINE),A0) outline"; \
	  echo "# The chip grid's landing points on the M9 straps, 50 um apart on each rail."; \
	  echo "# Generated by scripts/feed_points.tcl from the power grid stage (make feed-points$(if $(OUTLINE), OUTLINE=$(OUTLINE))); do not edit by hand."; \
	  echo "[power]"; grep "^sources\." $(BUILD)/logs/feed_points.log; } > $(FEED_FILE).new
	test $$(grep -c "^sources\." $(FEED_FILE).new) -eq 2
	mv $(FEED_FILE).new $(FEED_FILE)
	git diff --stat -- $(FEED_FILE)

# Core clock skew and insertion delay at SS and FF, on 10_cts.odb unless CLOCK_TREE_DB names a database
# CLOCK_TREE_SPEF gives its parasitics (estimated from the placement without one), CLOCK_TREE_OFFSET_GROUPS
# the groups skewed on purpose, and CLOCK_TREE_MAX_SKEW, CLOCK_TREE_MAX_LATENCY_SS and _FF the bars.
.PHONY: check-clock-tree
check-clock-tree:
	env CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) scripts/report_clock_tree.sh $(or $(CLOCK_TREE_DB),$(BUILD)/10_cts.odb) \
		$(CURDIR)/$(or $(CLOCK_TREE_OUT),$(BUILD)/clock_tree)
