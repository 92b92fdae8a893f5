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

``make route-check-asap7`` shows the fix on K1's released routed database. In
a new session it strips the nets of ``u_config.g_path[28].entry[6]`` (the flop
whose scan-enable pin lost its access point in H1-N and K1-A) and every 2000th
signal net, 25 nets in all, and routes them as the ECO does. It ended with no
marker after 8 iterations, in 24 minutes on three threads at 16.7 GB::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0812] ECO route round 1: no marker after 8 iterations.
   [INFO FLW-0818] Route check: no marker after the new-session route.

It ran before the route learned to strip a net whose pin has no access point,
and needed no such step, since the flop's own nets were among those stripped.

Detailed-route digest (R4-2)
----------------------------

Each kit's ``stamps/detail.sum`` now holds only the scripts that its route
reads. In a scratch clone, a changed line in ``flow/scripts/v1_keepout.tcl``
changed ASAP7's digest (3b2d411f to 73a0e220) and left IHP's as it was
(308c088d before and after).

ECO route attempts
------------------

Each attempt ran the whole patch stage (``make eco1-KIT``) on K1's released
database, six threads.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Route
     - ASAP7
     - IHP
   * - K1-E1
     - guides on the touched nets only
     - DRT-1231 at 90% of iteration 0 on the scan-enable pin of
       ``u_config.g_path[28].entry[6]``, whose net was not touched
     - 108 markers after iteration 1 (56 Metal2 spacing, most beside
       CTS_NDR clock nets, and 52 shorts); 50 after 64 iterations, stopped
   * - K1-E2
     - E1 with the non-default rule off the untouched clock nets, the net of
       a pin without access point stripped, and neighbours of markers handed
       on for up to three rounds of 8 iterations and a last of the full count
     - 241 markers after round 1 (116 shorts, 93 end-of-line keep-outs),
       117 neighbours handed on, 1,377 markers in round 2's iteration 0;
       stopped
     - 32 markers after each round, 32 after 64 iterations, unrouted nets
   * - K1-E3
     - E2 with a site of padding on each side of every new cell
     - not run
     - 36 markers after each round and after 64 iterations, unrouted nets

A look at E3's database showed the cause: all 63 new nets had no guide and no
wire, and all 36 markers lay within 1 um of a new cell, where the touched input
nets reached the new cells' pins while the cells' own output nets stayed
unrouted. The incremental global route routes only the nets that change while
it is open, and the patch made its nets before opening it. The patch stage now
opens it before the edit.

K1-E4, with that change, routed the new nets and still did not converge:

.. list-table::
   :header-rows: 1

   * - K1-E4
     - ASAP7
     - IHP
   * - After iteration 0
     - 931 markers (after the DRT-1231 restart on the same scan-enable pin)
     - 582 markers
   * - After round 1 (8 iterations)
     - 408, unchanged from iteration 1 on (233 shorts, 111 end-of-line
       keep-outs), 185 of them on new nets
     - 215 (197 Metal2 shorts, 18 spacing), 134 of them on new nets; 45
       neighbours handed on
   * - After round 2
     - stopped
     - 215, unchanged in every iteration; stopped

The markers stand still from one iteration to the next. A count of E4's
markers against the list of touched nets showed that every one lies between a
touched or new net and a net that kept its wires: 203 and 165 of ASAP7's 408,
82 and 128 of IHP's 215. A net without guides is a fixed obstacle to the
detailed router, and the new cells stand where the fillers stood, under wires
of such nets. Handing on the neighbours named by markers did not free them
(IHP, 45 nets handed on, 215 markers in every later iteration).

Attempts E5 to E7
-----------------

E5 keeps every net's guides, as the released flow's timing ECO does, so that
the router may move the new cells' neighbours. The route is a stage of its
own (``5_2_eco_route``) that starts from the placed patch
(``5_1_eco_place.odb``), so that it can run again without the cone copy.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - ASAP7
     - IHP
   * - K1-E5
     - every net's guides kept
     - DRT-1231 on the same scan-enable pin at 80% of iteration 0, with 370
       markers; the route started again in the same session stood at 370
       markers from iteration 4 to 20 with no worker run (0 s an
       iteration); stopped
     - no marker after iteration 4 (508, 231, 234, 8, 0), a first route of
       4 minutes; 2 antenna violations repaired and routed again to no
       marker; frozen check passed, 63 cells added, 238 nets rerouted.
       Setup at the timing ECO's start -0.8075 ns at 23 endpoints; stopped
       in its round 2 at -0.190 ns
   * - K1-E6
     - E5, with the route started again in a new session where a pin has
       no access point, and the cone copy of E6 (below)
     - 46 cells, 92 nets routed. DRT-1231 on the same pin in the first
       session; in the second, with ``net4592`` stripped, 212, 46, 41 and 0
       markers after iterations 0 to 3 (15 minutes, 16.6 GB). Frozen check
       passed, 113 nets rerouted. Setup +15.03 ps and hold +6.56 ps at the
       timing ECO's start, which changed nothing
     - 51 cells, 96 nets routed, no marker. Frozen check passed, 159 nets
       rerouted. Setup at the timing ECO's start -0.1730 ns at 9 endpoints;
       sizing and pin swaps reached -0.0341 and -0.0299 ns in rounds 1 and
       2; stopped in round 3
   * - K1-E7
     - IHP: E6 with the released flow's clock delays on single registers
       (useful skew) in the timing ECO
     - (as E6)
     - no clock delay added: sizing reached its aim of 0 on the estimated
       parasitics before the delays are considered, and the extracted
       layout then missed again (-0.0341 ns after round 1); stopped
   * - K1-E8
     - IHP: E6 with the timing ECO aimed at the released margin of 0.05 ns,
       without clock delays
     - (as E6)
     - -0.0328 ns at 3 endpoints after round 1; stopped
   * - K1-E9
     - IHP: E8 with each buffer that alone drove an old data net turned
       into the register's gate (20 of 36)
     - (as E6)
     - 31 cells added, 96 nets routed, no marker. Setup at the timing ECO's
       start -0.1991 ns at 14 endpoints (the and2_1 in a buffer's place
       drives the buffer's wire), -0.0171 ns at 1 endpoint after round 1,
       -0.0295 ns after round 2; stopped. The one miss, lane 1's count bit
       ``value[19]``, passes a nor2 and the patch's and2 (0.162 ns); its
       register's outputs had 3.7 ns to spare
   * - K1-E10
     - IHP: E9 with the released flow's clock delays on single registers,
       which act where sizing cannot reach the 0.05 ns margin
     - (as E6)
     - round 1: 18 cells sized up, one buffer ahead of the clock of
       ``u_shower_input.available[1]`` (a port path of 1.0 at +0.008 ns,
       under the margin), -0.0171 ns at 1 endpoint; round 2: one buffer
       ahead of the clock of lane 1's ``value[19]``, setup +0.0140 ns and
       hold +0.0501 ns, no marker

The route of E5 on ASAP7 shows why the same-session restart of the released
flow's ECO route fails on this database: the count of 370 markers at the
DRT-1231 stop is the count that the restarted route then kept, with no worker
run in 16 iterations. The ECO route names the pin's net in
``5_2_eco_strip.txt`` and stops (FLW-0826), and ``flow/eco.mk`` runs the stage
again in a new session with that net stripped, up to three times. This is
the fix of R4-1 on the ECO itself.

E5's timing showed the cost of the first cone copy. The worst IHP path
(``g_encoder[2]...stage7...value[21]``, the no-vertex flag) passed the old
logic and then five copied gates (and4, buf_4, nand2 with 0.77 ns of slew,
a21oi, or2): the cheapest term that the search found for the flag was a
net deep in the new netlist's cone. From E6 the cone copy builds each
gating term from the layout's nets of the registers and ports that the
register's new cone starts from (the lane's S6 present, z0 and t0 saturation
flags), one of them or two through one AND or OR, and places each gate that
feeds a register beside that register:

.. list-table::
   :header-rows: 1

   * - Cone copy (E6)
     - ASAP7
     - IHP
   * - Registers with a new next state
     - 36
     - 36
   * - Cells added
     - 46: 39 AND2, 4 inverters, 3 OR2
     - 51: 39 and2, 9 inverters, 3 or2
   * - Nets to route
     - 91 (46 new, 36 old data nets, 9 inputs that gain a load), and
       ``net4592``
     - 96
   * - Choice rounds
     - 3
     - 3
   * - Time of the script alone on the same inputs
     - 4 minutes 22 s
     - 4 minutes 21 s

A lane takes 15 to 17 cells, against the minimum of 15 (plan, Functional ECO
of release 1.1). Every one of the 36 registers got one gate on its old data
net; no cone was copied.

Bounds of the ECO
-----------------

The sign-off configurations of the ECO levels bound the frozen check's
figures. They were set before any final ECO database existed, from the first
cone copy. Cells added: that copy's cells (57 on ASAP7, 63 on IHP) with up to
12 hold buffers, one a tag bit of a lane, for the hold repair of the timing
ECO, so 69 and 75. Cells removed: none, since every old data net still feeds
its new gate. Nets rerouted: the touched nets (128 and 135) and at most as
many neighbours again moved by the route, so 256 and 270.

Measured by sign-off's frozen check on the final ECO databases:

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7 (K1-E6), bound
     - IHP (K1-E10), bound
   * - Cells added
     - 46, at most 69
     - 33 (31 patch cells and 2 clock delays), at most 75
   * - Cells removed
     - 0, at most 0
     - 0, at most 0
   * - Cells resized
     - 0
     - 31 (the 20 buffers turned into gates, and cells sized up by the timing ECO)
   * - Cells moved
     - 0
     - 4, one site each, listed as exceptions
   * - Nets rerouted
     - 113, at most 256
     - 221, at most 270

The IHP exceptions of ``[frozen]`` are the two clock delays
(``eco_skew_*``), the two registers behind them and the four cells that the
timing ECO sized up and legalized one site over, each named, with the reason
in the configuration.

Sign-off of the ECO levels
--------------------------

``vtx_tagger_asap7_eco1``, whole run with ``--record`` on K1-E6's final
database::

   SIGNOFF PASS vtx_tagger_asap7_eco1: 29 passed; not applicable: macros, antenna, levels, faults, record

with setup +15.03 ps at SS and hold +6.69 ps at FF, 0 router markers, 0
violations of the deck (36 of 154 windows), IR drop 1.311%, 14.50 mW,
equivalence of the final netlist with the synthesized patched RTL, the gate
simulation (24 items), the 12 bench runs, 100% of lines and branches, and 28
of 30 and 20 of 20 mutants. The 1.0 level at J1 had setup +14.92 ps, hold
+7.1 ps, IR 1.311% and 14.50 mW. The first whole run failed only on the
pending rows written before the final database existed, which were then
removed, and on the missing record row. The own checks of
``scripts/signoff.sh`` on the same database: utilization 58.0%, SLVT 16.9%,
skew 23.6 and 19.2 ps, insertion delay 263.8 and 177.1 ps at slow and fast,
the view check at three corners, the backpressure run (10 of 10 seeds), scan
shift (33 of 33) and the four-state reset simulation (16 of 16) all pass.

After 162e9b9 changed ``eco_patch.tcl`` (the buffer step, which ASAP7 does
not use), make rebuilt the ASAP7 ECO from its patch stage at NUM_CORES=4. The
views written from the rebuilt database equal the committed ones byte for
byte; the whole sign-off run was not repeated on it.

``vtx_tagger_ihp_eco1``, whole run with ``--record`` on K1-E10's final
database, with the pending list empty, ended::

   SIGNOFF FAIL vtx_tagger_ihp_eco1 (not signed off): 29 passed; failed: electrical; not applicable: macros, levels, faults, record

with setup +0.0140 ns at the slow corner and hold +0.0501 ns at the fast one
(1.0 at J1: +0.0089 and +0.050 ns), IR drop 0.067%, 79.65 mW (1.0: 79.62 mW),
0 router markers, 0 deck violations, 59,580 cells placed and 58.6% of the
core. The one failure::

   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 3 pins over; worst eco1_cell_12/X 12 (at most 8), eco1_cell_2/X 12 (at most 8)

Each lane's gating term drove its 11 index and count gates and the
no-vertex term, against the library's fanout limit of 8, and the IHP timing
ECO repairs no fanout. Passed: lock, rebuilt, design, size, structure,
crossings, placement, frozen (with its exceptions), routing, equiv, bench,
lvs, parasitics, corners, slack, antenna, grid, rtl, clocks, exceptions,
sdc, coverage, power, ir, drc, gate simulation (24 items), mutants and
goals. The record row of this level comes from this run. The own
checks of ``scripts/signoff.sh --own ihp_eco1`` passed 7 of 7: utilization
58.6%, skew 0.507 and 0.210 ns, insertion delay 2.379 and 1.000 ns at slow
and fast, the view check, the backpressure run, scan shift (33 of 33) and the
four-state reset simulation (16 of 16).

From K1-E11 the patch splits a new net with more loads than
``VTX_ECO_MAX_FANOUT`` (8 on IHP) among copies of its driver on the same
inputs: 3 copies, 99 nets to route, no marker after iteration 3 and one
antenna repair. Its timing ECO followed E10's course (a clock delay on
``available[1]`` in round 1 and on ``value[19]`` in round 2) to setup
+0.0167 ns and hold +0.0501 ns at the ECO's extraction. A partial sign-off
run on its final database (``--only electrical,slack,frozen,goals,routing,equiv,lvs``,
with the electrical row still pending) gave::

   PASS  equiv        5 of 5 items passed
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row vtx_tagger_ihp_eco1:electrical: remove the row
   PASS  slack        30 of 30 items passed
   PASS  frozen       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          8 of 8 items passed

so the fanout now passes, with setup +0.0167 ns and hold +0.0501 ns at
sign-off, 36 cells added, none removed, 32 resized, the same 4 moved, and
235 nets rerouted (goals' cell and net bounds met; the goals on bench and
die figures measured nothing in a partial run). The pending row was then
removed.

Its views were written by ``make views`` and replace K1-E10's under
``views/eco1``. ``scripts/signoff.sh --own ihp_eco1`` on K1-E11 passed 7 of 7
(utilization 58.6%, the clock tree at slow and fast, the view check at three
corners, the backpressure run with 10 of 10 seeds, scan shift 33 of 33 and
the four-state reset simulation 16 of 16). The whole sign-off run on K1-E11
did not run before this record was written.

Not run or not checked
----------------------

- No ECO level has a final database yet, so sign-off has judged only lock,
  design, bench, coverage and mutants of the ECO levels, and the gate
  simulation of the synthesized patched netlist. A whole run of
  ``vtx_tagger_asap7_eco1`` without the final database failed every other
  check on the missing file, which ``signoff/pending`` lists. With that list,
  a whole run of ``vtx_tagger_ihp_eco1`` at a913bfb gave::

     SIGNOFF OPEN vtx_tagger_ihp_eco1 (not signed off): 6 passed; open: gatesim, equiv, rtl, ...

  with bench (12 runs), coverage and mutants passing, and the gate simulation
  passing on the synthesized patched netlist (12 of its 13 items, the
  missing final netlist being the 13th). The two surviving mutants are in the
  counters' upper segments, as in 1.0.
- Timing, power and markers after the ECO, the own checks on the ECO layouts,
  the 1.1 views and the ``--record`` rows are open.
- The choice of each patch gate rests on random simulation and its check on a
  second set of values. Only sign-off's equivalence check, once there is a
  final ECO netlist, proves the patch.
