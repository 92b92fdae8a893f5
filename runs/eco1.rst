Release 1.1 ECO
===============

Release 1.1 tags a shower whose z0 or t0 saturated with no vertex (interface
specification, Saturated extrapolations). The change is made as an ECO on the
released layouts of 1.0, in the ``eco1`` flow variant (plan, Functional ECO of
release 1.1). This record covers the development runs K1 of this change: the
1.0 levels rebuilt from synthesis, the ECO stages on their final databases, and
the trials on the ASAP7 routed database that found why a route in a new
session failed.

Build K1
--------

``make -k final-all NUM_CORES=6 CPUS_asap7=0-5 CPUS_ihp=6-11`` at f6c030d,
from synthesis in an empty build folder, rebuilt both 1.0 levels. Its flow
differs from 1.0 only in the detailed-route digest (below). The ASAP7 final
database reached the ECO stage at setup +14.92 ps and hold +7.28 ps, the
figures of the closing build J1, and the ECO stage found nothing to repair.

.. list-table::
   :header-rows: 1

   * - Stage reached (wall clock from the start)
     - ASAP7
     - IHP
   * - Synthesis
     - 2 minutes
     - 1 minute
   * - Detailed routing done
     - 70 minutes, no marker
     - 60 minutes, no marker
   * - Final database and GDS
     - 78 minutes
     - 104 minutes (the IHP ECO reroutes 2,160 nets twice)

The patched RTL was synthesized in the ``eco1`` variant with the flow's
settings: 42,065 cells on ASAP7 (1.0: 42,011) and 56,494 on IHP (1.0: 56,606).

Cone copy
---------

``flow/scripts/eco_cones.py`` simulates the two synthesized netlists and the
released layout's netlist with the same random values on ports and register
outputs. It found the 36 S7 tag registers of the three lanes, and no other
register, with a new next state. Each got one gate on its old data net:

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP
   * - Registers with a new next state
     - 36
     - 36
   * - Cells added
     - 57, the gates on the old data nets and the small cones that feed them
     - 63
   * - Nets of the layout reused as inputs
     - 38
     - 38
   * - Cells removed
     - 0 (every old data net still feeds its new gate)
     - 0
   * - Nets to route
     - 128 (57 new, 36 old data nets, 35 inputs that gain a load)
     - 135
   * - Choice rounds (patch checked on a second set of values)
     - 2
     - 3

The minimum is about 15 cells a lane (plan, Functional ECO of release 1.1).
The copied cells come from the cheapest gating term that the search found,
which for the count's top bit and the no-vertex flag was a small cone of the
new netlist rather than a gate on the flags alone. In the first choice round
the check found 2 to 5 registers whose chosen term matched the first set of
values only, each time on a term that a wide AND of the match vector reaches
rarely. The second set then joined the first, and the next choice passed.

Route in a new session (R4-1)
-----------------------------

The trials ran on K1's routed ASAP7 database (``5_route.odb``), with the
flow's detailed-route settings, fillers removed, three threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - K1-A
     - nothing changed, iteration 0 only, as trial H1-N
     - track assignment of every net (204,930 vertical wires, as in the first
       route), 41 markers at 90% of iteration 0, then DRT-1231 on the
       scan-enable pin of ``u_config.g_path[28].entry[6]``: H1-N repeated
   * - K1-B
     - every net's guides cleared
     - DRT-0626, guide loading failed: the router routes nets with guides only
   * - K1-C
     - guides cleared, six wires stripped, incremental global route
     - no guide written: the incremental global route routes only nets whose
       connections changed
   * - K1-D
     - 23 nets stripped (the flop's scan-enable and data nets, and every
       2000th signal net), guides of the other 43,609 nets cleared
     - 101 markers after iteration 0, 28 of them on the flop's stripped data
       net and 20 on its scan-enable net, the rest beside clock nets with the
       tree's non-default rule, the supply rails and other stripped nets. No
       DRT-1231

The routed database keeps the global-route guides of every net, and the
detailed router routes every net that has guides. A route in a new session
is therefore a new route of the whole block from its guides, starting from the
old wires (K1-A), and on ASAP7 it does not land where the first route did. The
ECO route keeps the guides of the touched nets alone (``flow/scripts/eco_route.tcl``).
Two more causes showed once the other nets kept their wires:

- The tree's root nets carry a non-default rule of double spacing. In a new
  session the router checks it against neighbours that the first route placed
  at the normal spacing and cannot move. The ECO route takes the rule off the
  clock nets that keep their wires (10 on ASAP7, 20 on IHP). On the first IHP
  ECO route this took the markers after iteration 1 from 108 to 64.
- Pin access in a new session finds no access point on the scan-enable pin of
  ``u_config.g_path[28].entry[6]`` while its net keeps its wires (K1-A and the
  first ASAP7 ECO route), and finds one when the net is stripped (K1-D). The
  ECO route strips the net of such a pin and routes again.

Markers beside nets that keep their wires are handed on: those nets are
stripped, get their saved guides back and are routed in the next round, up to
three rounds of 8 iterations and a last route of the flow's full count.
