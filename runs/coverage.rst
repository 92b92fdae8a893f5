Coverage
========

The coverage check of the sign-off command builds the RTL with Verilator line
coverage, runs the eleven bench runs listed in each level's design file, and
counts the lines and the branches (both arms of every ``if`` and ``?:``, every
case item) that all runs together reach. A module's instances count as one.
The bar is 90% of each on both levels.

Both levels were run from commit 64b0d1e, one job on one core:

.. code-block:: sh

   signoff run signoff/vtx_tagger_asap7.toml --only coverage -j 1 --out build/verif/coverage_asap7
   signoff run signoff/vtx_tagger_ihp.toml --only coverage -j 1 --out build/verif/coverage_ihp

::

   PASS  coverage     3 of 3 items passed, 70 s
           note: 6 points in constant functions, or in code that constants switch off, are not counted

   lines     100 % (at least 90), 256 of 256 covered
   branches  100 % (at least 90), 110 of 110 covered

``coverage/uncovered.txt`` was empty on both levels. No test was added and no
``[[coverage.exclude]]`` entry was needed, and the check refuses an exclusion
that matches nothing. The kit define only selects the clock-gate cell in
``vtx_clock_gate``, so the arm that the other kit uses is never compiled and
is not counted.

The check was repeated with the design and the bench, as CI now runs it
(``--only design,bench,coverage -j 1``, in ``build/verif/cov_check_asap7`` and
``build/verif/cov_check_ihp``). Every bench run passed on both levels, and the
figures were unchanged. The RTL, bench and design files are the same at
e4fb97c, the commit current when that run ended.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - ASAP7
     - 100% (256 of 256)
     - 100% (110 of 110)
     - 100% (256 of 256)
     - 100% (110 of 110)
   * - IHP SG13G2
     - 100% (256 of 256)
     - 100% (110 of 110)
     - 100% (256 of 256)
     - 100% (110 of 110)

Points that are not counted
---------------------------

When the ASAP7 run's data files are annotated with ``verilator_coverage``, the
only RTL lines without a count are the three arms of ``saturate12`` in
``vtx_lane`` and in ``vtx_vertex_input``. Both functions are called from
continuous assignments, and Verilator records no hits in them, so the check
leaves the six points out of its figures. The arms are still exercised. The
``+test=arith`` run includes vectors that saturate z0 and t0 at both ends of
the range and checks both flags, and ``+test=bounds`` sets vertices at both
range ends so that their bounds saturate. The figures above do not show this.

CI
--

``scripts/test.sh`` now runs ``--only lock,design,bench,coverage,mutants`` on
both levels, so CI fails when either level falls below 90% of lines or
branches. Alone on one core the coverage check took 70 s on ASAP7 and 58 s on
IHP.

Not run
-------

The mutants check was not run, because the bench was not changed. Nothing
here was run on a netlist.
