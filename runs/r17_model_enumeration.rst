Run r17: the reference model's keyed enumeration, compared lookup by lookup
===========================================================================

Run r17 measures the bench's reference model before and after its
enumeration of update orderings became a keyed search, under both clock sets
of the bench (core 1.25 ns for A0 and A1, 1.111 ns for the 900 MHz grade,
fabric 2.5 ns), and runs the sign-off command's function checks with the
fixed model on release 1.1's databases.

The change
----------

The model (``tb/itp_model.sv``, ``itp_table::reachable``) lists every
configuration of one set that the queued resolutions can reach, in every
interleaving of the two ports, from the floor that a lookup found at
acceptance. Release 1.1 checked each new configuration against the whole
list before appending it, so one enumeration of *n* configurations cost
about *n*\ :sup:`2`/2 comparisons of 556 bits, and it gave up past 3,000.
At the grade's clock ratio, ``random`` seed 2 passed that count at core edge
1981 and failed 26 lookups.

- Commit ``6f24f0c`` adds the digest log alone: with ``+model_digest`` the
  model prints, at every lookup that it enumerates, the lookup's number,
  response edge, set, the number of allowed configurations and a 64-bit
  FNV-1a digest of the allowed answers in enumeration order (each
  configuration's response and its four counts), and it prints each new
  largest enumeration. Without the plusarg nothing changes.
- Commit ``bb9059e`` makes the duplicate search keyed: each configuration is
  packed into one 556-bit key (the four counts and the set's state) and a
  per-enumeration associative array holds the keys already listed. The list
  keeps its order, so the configurations come out in the same order as
  before. The bound is now 100,000 configurations, settable with
  ``+model_order_limit=N``; an exhausted bound still counts in
  ``limit_hits``, which the bench turns into its ``BENCH FAIL: the order
  model hit its enumeration limit`` line. The comparison of two
  configurations is now on their 2-state key; the bench's simulator,
  Verilator, holds the model's variables 2-state, so it is the comparison
  that the old ``==`` made there.

``git diff c4b5082 bb9059e -- tb/itp_model.sv`` (release 1.1 to the fix)
touches only the enumeration (``config_key`` in place of ``same_config``,
``add_unique`` and ``reachable``), the bound and its plusarg, and the digest
log.

Study
-----

``scripts/model_bench.sh study MODEL DIR`` builds the bench with Verilator
(``--binary --timing``, ``-O1``, the project's behavioural models of the two
library cells that the RTL instantiates) with the given model, and runs the
twelve runs of ``design.json`` at each core period with ``+model_digest``.
``scripts/model_compare.py BEFORE AFTER --rst FILE`` compares the two
studies lookup by lookup and wrote the table below (generated; the columns
are the verdict, the largest enumeration and the wall time of each model).
"Before" is the model at ``6f24f0c`` (release 1.1's enumeration with the
digest log), "after" the model at ``bb9059e``. The before study ran alone on
the machine; the after study ran beside the release builds of run r18, so
its wall times carry some load.

.. include:: r17_model_compare.rst

- **Largest enumeration:** 90 configurations at 1.25 ns, 4,759 at 1.111 ns,
  both in ``random`` seed 2. The next largest is 639 (``random`` seed 1 at
  1.111 ns); every other run stays at 18 or fewer. The bound of 100,000 is
  21 times the largest.
- **Allowed answers:** identical at every lookup of all twelve 1.25 ns runs
  (57,570 lookups) and of eleven 1.111 ns runs. In ``random`` seed 2 at
  1.111 ns they are identical up to lookup 793; the old model's enumeration
  for lookup 794 passed its bound, and it logged that lookup with no allowed
  answer, where the new model enumerates 66 configurations and the run passes.
- **Wall time** of the twelve runs together: 4.09 s before and 3.12 s after
  at 1.25 ns, 4.40 s before and 2.91 s after at 1.111 ns. The one run that
  the old search made slow, ``random`` seed 2 at 1.111 ns, took 0.56 s
  before (failing at its bound) and 0.15 s after (passing). Building the
  bench takes 5 to 7 minutes, and the runs themselves are short.

The comparison was seen to fail once: on a copy of the after study with one
digest of the ``updates`` run changed, ``scripts/model_compare.py`` printed
``model_compare: 1.25 test=updates,seed=1: lookup 493 differs`` and
``model_compare: FAIL: 1 runs differ or fail`` and exited with 1.

Bound case
----------

``tests/cases/run_cases.sh model_order_limit`` (part of ``make
check-cases``, so of ``make ci``) builds the bench with the project's model
and runs ``random`` seed 2 at 1.25 ns with ``+model_order_limit=16``. In
this run the bench ended with::

    BENCH FAIL: the order model hit its enumeration limit 13 times
    BENCH FAIL: 26 errors

and the case reported ``CHECK bench_run FAIL`` with the bound's line, as it
requires.

Sign-off's function checks on the grade
---------------------------------------

With the model at ``bb9059e``, ``signoff run signoff/genkwa_itp_900.toml
--only design,bench,gatesim,coverage,mutants -j 4`` on release 1.1's grade
database (``final.def`` ``454aa467…``, the build of runs r15 and r16):

============ ===================================================================
Check        Result
============ ===================================================================
design       14 of 14 items pass
bench        all 12 runs pass at 1.111 ns, ``random`` seed 2 among them
gatesim      all 24 pass: each run on the synthesized and the final netlist,
             from three random starts and from all ones
coverage     100% of lines (369 of 369) and branches (169 of 169)
mutants      29 of 30 caught (one more proved equivalent and replaced), 19 of
             20 in control logic; the survivors are numbers 18 and 96, the two
             of release 1.0 (*Genkwa-ITP project checks*, *Surviving mutants*)
============ ===================================================================

Each of the four checks failed only on its row in ``signoff/pending``
("nothing fails under the pending row ...: remove the row"), so the four
grade rows left that file in the next commit. Release 1.1.1 (run r18) runs
all four on all three configurations again from a clean build.

The same four checks on A0 (``signoff run signoff/genkwa_itp.toml --only
bench,gatesim,coverage,mutants -j 4``, release 1.1's A0 database,
``final.def`` ``146d2619…``) pass with the fixed model: all 12 runs, all 24
gate-level runs, 100% of lines (369 of 369) and branches (169 of 169), and
29 of 30 mutants with 19 of 20 in control logic, the survivors again numbers
18 and 96. These are release 1.0's counts. A1's checks ran in run r18 only.

Continuous integration
----------------------

``.ci/run`` from a clean clone at commit ``139547d``, with an empty home,
beside the builds of run r18: 17 passed, 0 failed, 1,384 s. CI builds the
bound case's bench in the background from its start (about 3 minutes on
four threads, beside the bench step), and check-cases then finds the build
current and ran all twelve cases in 78 s (90 s without the new case in the
run at ``c4b5082``, whose whole run took 1,522 s).
