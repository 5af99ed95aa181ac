# Genkwa-ITP revision A1: sources and function checks
#
# The A1 sources are the A0 rtl/ and tb/ with the eco patches applied, in
# build/a1/src. The A0 files are never changed.

# Included anywhere in a makefile, these targets leave its default goal alone
A1_SAVED_GOAL := $(.DEFAULT_GOAL)

A1_SRC := build/a1/src
A1_PATCHES := eco/a1_change1.patch eco/a1_change2.patch eco/a1_bench.patch
A1_CONFIG := signoff/genkwa_itp_a1.toml
A1_JOBS := 4

.PHONY: a1-source a1-bench a1-mutants a1-prove

# Fresh copy, then each patch in order; a reject, fuzz or offset stops the build
a1-source:
	scripts/a1_source.sh $(A1_SRC) $(A1_PATCHES)

# Design description and every bench run on the A1 sources
a1-bench: a1-source
	signoff run $(A1_CONFIG) --only design,bench -j $(A1_JOBS) --out build/a1h/bench

# Coverage and mutants of the A1 sources
a1-mutants: a1-source
	signoff run $(A1_CONFIG) --only coverage,mutants -j $(A1_JOBS) --out build/a1h/mutants

# Table invariant proof on the A1 sources
# The patches leave the bank's table alone, so the proof behind the surviving lookup port mutant holds
# there as in A0; this run shows it on the patched copy.
a1-prove: a1-source
	formal/prove.sh $(A1_SRC)/rtl build/formal/a1

.DEFAULT_GOAL := $(A1_SAVED_GOAL)
