Release 1.0
===========

Release 1.0 hands off two macros, ``vtx_tagger_asap7`` and
``vtx_tagger_ihp``, each with its GDS, LEF, Liberty at the slow, typical and
fast corners, netlists, SPEF, the SDC of both modes and the backpressure run
on its final netlist. The LEF and Liberty files are committed under
``views/``. IHP passes the sign-off command with the release bars. ASAP7 does
not, and neither level meets every own check, so the release is not signed
off.

Build
-----

The release is commit d19fd44. It comes from the closing build H1 (runs
record, Closure runs): both kits from synthesis in a clean clone, on six cores
each, side by side. The release commit changes no input of any stage of H1,
only documents, the committed views, the sign-off configurations'
``[[rebuilt]]`` entries, the pending list and ``runs/signoff.csv``. No whole
build was run at the release commit itself.

.. list-table::
   :header-rows: 1

   * - Step on this machine
     - ASAP7
     - IHP
   * - Synthesis to the end of detailed routing
     - 67 minutes (36 in detailed routing, 16.9 GB)
     - 61 minutes (31 in detailed routing, 4.2 GB)
   * - ECO of the build (fec8b1c)
     - failed on routing markers after round 1 (87), stopped in round 2
     - 2 rounds, about 25 minutes
   * - Final stage and GDS
     - about 5 minutes, on the routed database
     - about 5 minutes
   * - Views
     - about 5 minutes
     - about 8 minutes
   * - Sign-off command, whole run
     - 21 minutes (four jobs, beside the IHP runs)
     - 18 minutes (release run, four jobs; drc 16 minutes)

Verdicts
--------

``signoff run signoff/NAME.toml --release``, from the release checkout with
the build of H1::

   SIGNOFF PASS vtx_tagger_ihp: 30 passed; not applicable: frozen, macros, levels, faults
   SIGNOFF FAIL vtx_tagger_asap7 (not signed off): 26 passed; failed: routing, drc, lvs;
     not applicable: frozen, macros, antenna, levels, faults

The project's own checks (``scripts/signoff.sh``)::

   ihp:   signoff: 9 passed, 1 failed      (utilization 59.1%, target 58% within 1 point)
   asap7: signoff: 11 passed, 1 failed    (the one failure is the sign-off command's verdict;
                                           every own check passes)

Both release runs passed ``lock``, ``rebuilt`` (the committed LEF and
Liberty equal the rebuilt ones) and ``record`` (the figures lie within 2% of
``runs/signoff.csv``).

Open items
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Item
     - Figure
     - Cause
   * - ``vtx_tagger_asap7``
     - routing, lvs
     - 6 router markers, one M2 short between ``_29645_`` and ``_29649_``
     - Whole route stood at 6 markers from iteration 4, and every ECO
       route left more (66, 66 and 87), among them markers on untouched clock
       root nets. The cause is not found.
   * - ``vtx_tagger_asap7``
     - drc
     - One V1.S.2 marker (corner-to-corner V1 spacing) at (51.79, 111.07) um, in the 36 of 154 windows that the deck ran on
     - The router does not know this rule. Run G2 had one marker of it elsewhere.
   * - ``vtx_tagger_ihp``
     - own utilization check
     - 59.1%
     - The 10% slew and capacitance margins before routing, which closed
       G2's slew and capacitance misses, added cells; F3 had 58.6%.

Figures against the closing run
-------------------------------

The release is the closing build, so every figure equals that of H1 (runs
record, Closure runs, Sign-off of H1). The IHP record in ``runs/signoff.csv``
was written on the database of the c10aab8 ECO, which the fec8b1c ECO
repeated, and the release run compared its figures with it and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP
   * - Setup at slow, hold at fast
     - +15.0 ps, +7.2 ps
     - +0.0019 ns, +0.050 ns
   * - Clock skew and insertion delay at slow (own check)
     - 22.7 ps, 262.9 ps
     - 0.509 ns, 2.383 ns
   * - Static IR drop, power
     - 1.311%, 14.50 mW
     - 0.066%, 79.85 mW
   * - Utilization (own check)
     - 58.0%
     - 59.1%
   * - Backpressure run, 10 seeds
     - 0 lost, duplicated or altered
     - 0 lost, duplicated or altered
