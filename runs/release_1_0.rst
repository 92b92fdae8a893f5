Release 1.0
===========

Release 1.0 hands off two macros, ``vtx_tagger_asap7`` and
``vtx_tagger_ihp``, each with its GDS, LEF, Liberty at the slow, typical and
fast corners, netlists, SPEF, the SDC of both modes and the backpressure run
on its final netlist. The LEF and Liberty files are committed under
``views/``. Both levels pass the sign-off command with the release bars, and
every own check passes.

An earlier cut of the release, d19fd44, came from run H1 and was not signed
off: ASAP7 had 6 router markers with one short and one V1.S.2 marker, and IHP
missed the own utilization check at 59.1%. This record replaces it.

Build
-----

The release comes from the closing build J1 (runs record, Closure runs): both
kits from synthesis in a clean clone, on six cores each, side by side. Its
flow is that of b9f0bd5. ASAP7 was rerun from detailed routing after the V1
keep-out fix, and IHP from detailed routing because the same fix changed its
digest, so the build is not one make run at one commit. The release commit
adds the views, the pending list, the ASAP7 record rows and documents. No
whole build was run at the release commit itself.

.. list-table::
   :header-rows: 1

   * - Step on this machine
     - ASAP7
     - IHP
   * - Synthesis to global routing
     - about 33 minutes
     - about 25 minutes
   * - Detailed routing
     - 38 minutes to iteration 6 (17.3 GB)
     - about 31 minutes
   * - ECO
     - about 5 minutes (nothing to repair)
     - about 35 minutes, 2 rounds
   * - Final stage, GDS and views
     - about 15 minutes
     - about 15 minutes
   * - Sign-off command, release run
     - 19 minutes (four jobs)
     - about 20 minutes (four jobs)

Verdicts
--------

``signoff run signoff/NAME.toml --release``, from the release checkout with
the build of J1::

   SIGNOFF PASS vtx_tagger_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS vtx_tagger_ihp: 30 passed; not applicable: frozen, macros, levels, faults

The project's own checks (``scripts/signoff.sh`` in ``make -k signoff`` at
b9f0bd5) passed, 21 of them. Its two failures were the sign-off command's
whole runs in the build clone, which failed only on the views and pending
rows that the release commit then brought up to date.

Both release runs passed ``lock``, ``rebuilt`` (the committed LEF and
Liberty equal the rebuilt ones) and ``record`` (the figures lie within the
record's tolerance of ``runs/signoff.csv``).

Open items
----------

``signoff/pending`` is empty. The known weaknesses are in the README.

Figures against the closing run
-------------------------------

The release is the closing build J1, so every figure equals that of J1.

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP
   * - Setup at slow, hold at fast
     - +14.9 ps, +7.1 ps
     - +0.0089 ns, +0.050 ns
   * - Clock skew and insertion delay at slow (own check)
     - 22.8 ps, 262.9 ps
     - 0.511 ns, 2.379 ns
   * - Static IR drop, power
     - 1.311%, 14.50 mW
     - 0.067%, 79.62 mW
   * - Utilization (own check)
     - 58.0%
     - 58.6%
   * - Router markers, DRC markers
     - 0, 0
     - 0, 0
   * - Backpressure run, 10 seeds
     - 0 lost, duplicated or altered
     - 0 lost, duplicated or altered
