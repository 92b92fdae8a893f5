Closure runs
============

Run F3 left IHP open on setup and ASAP7 open on its grid, one port hold path,
clock slew and the scan_out reset value. The runs below take each class at its
cause. Every run starts from synthesis with no database of an earlier run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Kits
     - What changed
   * - G1
     - af42b17
     - ASAP7, IHP
     - ASAP7 die of the core's shape, narrow grid stacks, clock gates split
       by halving and centred on their flops
   * - G2
     - ae428be (ASAP7), 33122eb (IHP)
     - ASAP7, IHP
     - scan chains by clock net, ``scan_out`` through an inverter on ASAP7,
       synchronizer stages paired in the chains; IHP with the fitted wire RC
   * - H1
     - ab91e67 to fec8b1c (below)
     - ASAP7, IHP
     - the closing build: 10% slew and capacitance margins before routing,
       the ECO in rounds with useful skew (IHP) and marker cells moved apart

ASAP7 power grid
----------------

pdngen built each M2-M7 stack under an M7 strap with a 0.52 um M3 bar across
the strap at every rail, and its V6 arrays kept the default cut pitch. The bar
blocked three M3 tracks a row and covered the SE pins of scan flops, and the
V6 cuts stood 34 nm apart where the deck wants 45. The stack connection now
has two cut columns and a 78 nm cut pitch on every via layer::

   add_pdn_connect -grid core -layers {M2 M7} -max_columns 2 -cut_pitch {0.078 0.078}

``make grid-check-asap7`` streams the floorplan's grid alone (the unplaced
cells removed from a copy of the database) and runs the deck on it with
``signoff run --only drc``. It fails on F3's floorplan and passes on G1's::

   F3:  fail rule/V6.S.1-2-3: 7303 of 'Min. spacing between V6 : 45nm'
   G1:  PASS  drc          3 of 3 items passed, 146 s

The deck ran on 36 of the die's 154 windows in both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - F3
     - G1
     - G2
   * - Router markers at the end
     - 29 M3 spacing, 1 M2 short
     - 2 M3 spacing, 1 M3 short, each to a supply net
     - 0
   * - DRC deck, judged markers
     - 7,447 (V6.S.1-2-3)
     - 1 (V1.S.2)
     - 1 (V1.S.2)
   * - Static IR drop
     - 0.742%
     - 1.287%
     - 1.305%

IR drop rose with the narrower stacks and stays within the specification's
2%.

ASAP7 clocks and hold
---------------------

In F3 19 clock pins broke the 60 ps slew limit at typical, worst at
``u_row[26]...value[41]``. Its gate drove 25 flops over 28 um from one corner
of their box, since the trunk script split a gate only above 40 flops or
40 um and left an unsplit gate where placement had put it. Another copy held
6 shower-input flops 160 um apart, because groups were sliced along one side
of the box. Gates are now split by halving at 20 flops or 30 um, and every
gate sits at the centre of its flops. G1 had 411 to 415 gate copies and a
clock-pin slew of 25.6 ps (F3 65.8 ps). Skew and insertion delay at slow were
47.1 ps and 262.8 ps (own check, G1).

Scan hops between flops of different clock gates need hold delay, since the
gates' arrivals differ. The stitcher now keeps each clock net's flops
together in location order. The counts come from the tree stage of probes on
F3's placement and of G2.

.. list-table::
   :header-rows: 1

   * - Figure
     - F3
     - Old stitcher, G1 scripts
     - New stitcher
   * - Hops across clock nets, at stitching (of 9,418)
     - 7,429
     - 7,429
     - 398
   * - Hold buffers at the tree stage
     - 5,187 (and 550 at global route)
     - 4,288 (G1: 4,215)
     - 1,667 (G2: 1,667)
   * - Hold buffer area
     - 378.1 um2
     - 312.6 um2
     - 121.5 um2
   * - Hold buffer power, slow and fast
     - 0.377, 0.626 mW
     - 0.293, 0.486 mW
     - 0.105, 0.174 mW
   * - Lockup latches
     - 6
     - 6
     - 2 to 4

The buffer power is a placement estimate with default activity and
``scan_en`` low. The scan hops' wire grew by 39% (16,314 to 22,756 um).

G1 failed the crossing check, which F3 passed::

   fail synchroniser/u_apb_bridge.req$*: ... stage 1 of 2 (u_config.u_req_sync.stage1)
        must feed one flip-flop of its own clock and nothing else, and feeds
        scan_lockup_6_580, u_config.u_req_sync.q

The old stitcher put a synchronizer's first stage anywhere in a chain, and F3
passed by the order that placement happened to give. The stitcher now moves
each first stage right ahead of its own second stage. In G2 four stages moved.

The F3 hold miss (-1.7 ps at the fast corner, ``s_shower_tlast`` into the
shower beat register) did not recur in G1, which passed hold at +5.6 ps.

scan_out after reset
--------------------

ASAP7's scan flop has only QN, so each chain's tail flop, reset to 0, drove
``scan_out`` high. The specification now states that every ``scan_out`` is 0
after reset on both kits (Interface, Ports), and the stitcher puts an
inverter between the tail's QN and the port. The scan shift test follows the
traced polarity. It fails on F3's database, which has no inverter (32 of 33
items), and on a copy with a second inverter (4 of 33). The four-state reset
test passed 16 of 16 on a netlist written from the probe's tree-stage
database. G1 was built before the change and still failed it (15 of 16).

IHP setup
---------

F3 missed setup at the slow corner by 0.429 ns on 52 endpoints. The ten worst
paths all ran from a lane's z0 or t0 copy into stage 6 of the tag encoder,
with 12 to 15 cells, mostly sg13g2_buf_1 and two-input gates of drive 1. The
lengths are the half perimeter of each net on the path, from
``flow/scripts/worst_paths.tcl`` with sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
     - Start
     - Cells
     - Net half perimeter
   * - 1
     - -0.429 ns
     - ``g_lane[1]...g_copy[3].q[3]``
     - 14
     - 1,064 um
   * - 2
     - -0.384 ns
     - ``g_lane[1]...g_copy[1].q[9]``
     - 12
     - 1,522 um
   * - 3
     - -0.232 ns
     - ``g_lane[1]...g_copy[3].q[14]``
     - 15
     - 1,313 um
   * - 4 to 10
     - -0.225 to -0.173 ns
     - copies of lanes 1 and 2
     - 12 to 16
     - 1,100 to 1,600 um

The flow's repair stopped short because its estimates read the layout
better than sign-off. Three fixes went in, each judged before routing.

*Data-flow placement.* ``flow/scripts/place_dataflow.tcl`` moved each copy to
the centre of the rows it serves and each match register beside its
comparators. On a copy of F3 placed setup at slow fell from -0.139 ns to
-1.276 ns, and -1.380 ns after the tree. Each copy's driving net then spans
the die from the lane, and the match registers of one row band land in one
spot, which moves the distance onto the encoder paths. The stages around the
compare had +0.101 ns (into the copies) and +0.048 ns (encoder) at F3's
sign-off, so moving registers cannot recover 0.429 ns. The script is kept but
not hooked into the flow. The pictures show the copies (green) and match
registers (yellow) before and after.

.. image:: images/vtx_tagger_ihp_f3_registers.png
   :width: 45%

.. image:: images/vtx_tagger_ihp_dataflow_trial.png
   :width: 45%

*Wire RC fitted to sign-off's extraction.* The platform's ``setRC.tcl`` gives
the cuts 2 ohms where the technology LEF gives 20, and Metal2 2.5 ohm/um where
the extraction rules give 0.44. ``flow/scripts/fit_wire_rc.py`` extracts F3's
final database as sign-off does (IHP capacitance x1.12 at slow) and fits the
placement and global-route estimates of the same nets to it. The result is
``flow/ihp/wire_rc.tcl``, used by every stage. ASAP7 keeps the platform's
figures, which were already close.

.. list-table::
   :header-rows: 1

   * - Kit, estimate
     - Capacitance before
     - Capacitance after
     - Wire delay before
     - Wire delay after
   * - IHP, global route
     - 1.01 (1.34)
     - 1.00 (1.30)
     - 0.80 (1.47)
     - 1.00 (1.37)
   * - IHP, placement
     - 0.93 (1.18)
     - 1.00 (1.27)
     - 0.71 (1.77)
     - 1.00 (1.93)
   * - ASAP7, global route
     - 1.02 (1.32)
     - 1.00 (1.30)
     - 1.06 (1.62)
     - 1.00 (1.58)

The figures are the estimate over the extraction, median and 90th percentile,
on signal nets over 50 um (IHP) or 10 um (ASAP7) and the nets of the 200
worst paths. On F3's global-routed database the fitted values read setup at
-0.399 ns against -0.429 ns extracted, where the platform's read -0.305 ns.
The clock scripts' own layer figure on IHP read 1.64 of the extracted clock
wire delay, so IHP now takes the fitted clock values too.

*Timing ECO with sign-off's extraction.* The ECO extracts the routed database
itself, with sign-off's rules and capacitance scales at each corner, repairs
setup and then hold, and routes the touched nets again. On a copy of F3 its
own start figures equal sign-off's (setup -0.4286 ns at slow). It ended at
-0.0224 ns on 6 endpoints, and a sign-off slack run on the result read the
same -0.0224 ns. The worst paths then run from the vertex input's beat
register into the vertex rows (33 cells, 1,900 to 2,500 um), and the copies
pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree stage
     - Global route
     - Sign-off, slow
   * - F3
     - -0.274 ns
     - 
     - -0.429 ns, 52 endpoints
   * - G1
     - -0.386 ns
     - -0.32 ns, TNS -47.0 ns
     - -0.355 ns, 80 endpoints (slack run only)
   * - G2, fitted wire RC
     - -0.491 ns
     - -0.40 ns, TNS -4.5 ns
     - -0.099 ns, 5 endpoints (the ECO's own extraction of the routed
       layout, before repair)
   * - ECO on a copy of F3
     - 
     - 
     - -0.022 ns, 6 endpoints (slack run only)

*A register on the broadcast, prepared and not taken.* The plan leaves room
for one register on the z0 and t0 broadcast. A trial on the branch
``broadcast-stage`` (e195ef5) replaces the four copies of each lane with eight
group registers, one for each four vertex rows, and moves the list copy to the
advance that loads them. Latency becomes 10 cycles. Every testbench run passes
on both kits, a list copy one cycle early or late fails all 11 runs, and IHP
coverage and mutants stay as before. In a placement and global-route trial the
compare path had +0.084 ns at global route, but IHP synthesis grew by 399
flops and 3.2% of area, and utilization after global route was 60.6%, outside
the specification's 58% within 1 point. It has had no review of the changed
plan. It stays out of the design while the fitted wire RC and the ECO close
the miss at the frozen outline.

With the fitted values the tree and global-route stages read close to
sign-off, and the misses fall from 80 endpoints to a few. The ECO is now a
stage of the flow (``6_1_fill.odb`` from ``5_route.odb``, with its own digest),
and G2 went through it later (The ECO stage on G2). On a copy of F3's ASAP7 database, whose grid
predates the narrow stacks, the ECO ended with its timing met (setup
+27.8 ps, hold +9.7 ps) but stopped on 151 routing markers after 2 h 39 min
and 19.7 GB, most of it in two pin-access retries after DRT-1231.

ASAP7 in run G2
---------------

G2 ran from synthesis to GDS at ae428be without the ECO, and then through a
whole sign-off run and the own checks (``scripts/signoff.sh asap7``). The
verdict line, with the pending list of that commit::

   SIGNOFF FAIL vtx_tagger_asap7 (not signed off): 20 passed; failed: routing,
   lvs, slack, clocks, electrical, goals; open: drc, record

Routing, LVS, slack, clocks and goals fail only because their pending rows
had nothing left to cover, and those rows are now removed. What remains:

.. code-block:: text

   fail slew/func/SS: 5 pins over; worst u_row[23].u_vertex_row.g_slot[2].u_slot.
        g_group[0].value[0]$_DFF_P_/SE 0.3214 ns (at most 0.32)
   fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1
        instances-both with a 5 nm M2 end-cap : 23nm' at (63.29, 3.41)

.. list-table::
   :header-rows: 1

   * - Figure
     - F3
     - G2
   * - Setup at slow, hold at fast (sign-off)
     - +27.7 ps, -1.7 ps
     - +18.2 ps, +5.1 ps
   * - Clock-pin slew at typical
     - 65.8 ps
     - 24.9 ps
   * - Skew and insertion delay at slow (own check)
     - 27.8 ps, 269.9 ps
     - 49.7 ps, 264.6 ps
   * - Utilization (own check), cells
     - 58.0%, 46,795
     - 58.0%, 43,275
   * - Die, aspect
     - 109.134 x 130.14 um, 1.192
     - 109.134 x 130.96 um, 1.200
   * - Power at sign-off's corner, of which clock
     - 11.50 mW, 4.56 mW
     - 14.50 mW, 7.64 mW
   * - Scan shift, four-state reset (own checks)
     - 33 of 33, 15 of 16
     - 33 of 33, 16 of 16

Clock power rose by 3.1 mW. G2 has 411 gate copies where F3 had 24, and each
copy's clock pin is a sink of the tree. The split at 20 flops or 30 um is
finer than the slew limit needs, since centring a gate on its flops alone
takes away the long branch of F3's worst gate. A coarser split with centring
has not been tried.

.. image:: images/vtx_tagger_asap7_g2_final.png
   :width: 300

The routed ASAP7 layout of G2, with the flops of each unit coloured: vertex
rows green, lanes yellow, configuration cyan, tag encoders magenta, shower
input red, tag output blue, vertex input purple.

The ECO stage on G2
-------------------

The first ECO rounds on G2's routed databases both failed, each for a cause
that is now mended in the stage:

- IHP started at -0.099 ns on 5 endpoints and ended at -1.741 ns on 544. A
  repair of slew, capacitance and fan-out ahead of the setup repair had
  buffered 33 nets over the fan-out limit of 8 (``RSZ-0038 Inserted 46
  buffers in 33 nets``). That step now runs on ASAP7 only.
- ASAP7 started at +18.2 ps setup and +5.0 ps hold, ended with setup met and
  port hold at +10.2 ps, and left 36 routing markers after the 24 rerouted
  nets, with the whole route's limit of 5 detailed-route iterations and one
  DRT-1231 retry. The ECO's route now takes up to 20 iterations on ASAP7.

Without that step the IHP setup repair stopped on a buffering move
(``RSZ-0074 Failed to build tree from global routes for pin '_88233_/X'``),
so on IHP it now sizes cells and swaps pins only (cd4ada3). That round
resized 8 cells, added 1 hold buffer and routed 32 nets again with no marker.
By the ECO's own extraction it ended at -0.146 ns on a single endpoint
(``u_shower_input.shower_ok``, from the shower input port), with hold
+0.053 ns at fast. The repair itself had reached -0.018 ns on that endpoint
before the nets were routed again. This is the fourth attempt on IHP setup,
and the miss is now one port path of the shower input, not the broadcast. A
sign-off run of slack and electrical on the result (cd4ada3 scripts on G2's
routed database) read the same figure, and one pin over the capacitance
limit, which the sizing-only ECO does not repair::

   fail setup/func/slow_1p08V_125C: -0.14607 ns (at least 0), s_shower_tvalid to
        u_shower_input.shower_ok$_SDFF_PN0_/D; 1 of 20367 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_row[4].u_vertex_row.
        u_active.g_group[1].value[48]$_DFF_P_/Q 309.8 fF (at most 300)

A second ASAP7 round with 20 detailed-route iterations stood at the same 36
markers from its first iteration on and failed the stage again. G2's ASAP7
figures are therefore without the ECO.

The closing build H1
--------------------

H1 is one build of both kits from synthesis in a clean clone of the
repository, with no database of an earlier run. It started as
``make -k signoff NUM_CORES=6 CPUS_asap7=0-5 CPUS_ihp=6-11`` at ab91e67,
which added the 10% slew and capacitance margins to the design repair before
routing. Synthesis to the end of detailed routing took 67 minutes on ASAP7
(36 of them in detailed routing) and 61 on IHP (31), side by side on six
cores each. The build did not end in one make run:

- At the detailed-route stage the flow's make started filler placement beside
  detailed routing on both kits, because it ran the stage's goals under the
  jobserver of the parallel make. Filler placement stopped at once on the
  missing routed database::

     [ERROR ORD-0007] .../5_2_route.odb does not exist.

  Detailed routing itself ran to its end on both kits. The flow's make now
  runs a stage's goals one after another (6605dd0), and the rest of that
  stage's recipe (filler placement, ``5_route.odb`` and its SDC) was run by
  hand with the recipe's own command line.
- The ECO ran three times on the same routed databases, each time with the
  scripts of a later commit, and the last one is the build's (below).

From ab91e67 to the commit of the last ECO, no input of the stages up to
detailed routing changed: their content stamps stayed the same, so make
rebuilt nothing before the ECO. The only change to a flow file of those
stages is a comment in ``flow/asap7/pdn.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure after detailed routing
     - ASAP7
     - IHP
   * - Global route, setup WNS (flow's estimate)
     - +5.4 ps
     - -0.45 ns, TNS -2.39 ns
   * - Routed, setup WNS by the ECO's extraction
     - +15.0 ps
     - -0.143 ns on 7 endpoints
   * - Routed, hold WNS
     - +7.3 ps (fast)
     - +0.050 ns (fast)
   * - Router markers
     - 6 (1 M2 short, 1 M3 spacing, 4 end-of-line)
     - 0
   * - Utilization at global route
     - 58%
     - 59%

The ECO
~~~~~~~

The ECO ran four times on the same routed databases, each with the scripts of
a later commit. The last IHP round is the build's. ASAP7 has no ECO result.

.. list-table::
   :header-rows: 1

   * - Scripts
     - IHP
     - ASAP7
   * - 6605dd0, sizing rounds
     - -0.143 ns on 7 endpoints, then -0.060 ns and -0.039 ns on one, the
       shower input's claim register (``shower_ok``); stopped in round 3
     - stopped with IHP
   * - c10aab8, useful skew
     - one buffer ahead of ``shower_ok``'s clock pin; round 1 -0.0019 ns,
       round 2 +0.0019 ns, met
     - 18 hold buffers for the flow's 10 ps margin, 36 nets routed again,
       66 markers from iteration 4 to 20; every net routed again, 66 markers
       (16 shorts) in 43 minutes; the stage failed
   * - 51592ee, cells under markers moved apart
     - stopped on an unset variable in a round without markers
     - stopped with IHP
   * - fec8b1c
     - the same as c10aab8: +0.0019 ns, and the views equal those of
       c10aab8 byte for byte
     - hold repaired to the 5 ps floor, so no buffer; 3 of the 6 cells under
       the routed database's markers moved, 13 nets routed again, 87
       markers; round 2 moved 56 of 79 cells (187 nets) and was stopped for
       time

``shower_ok`` is loaded from ``s_shower_tvalid`` through eight cells (the
handshake, the claim, the 2-bit count of complete lists and its compare), and
its clock arrived 0.21 ns ahead of the registers' mean arrival, from which
the 50% input budget counts. One sg13g2_buf_4 ahead of its clock pin closed
the path, and the paths that it launches had room.

Every ECO route of ASAP7 in H1 left markers that the whole route did not
have, among them metal spacing between the clock root nets
(``clknet_0_clock_trunk_end_regs``, ``clknet_0_pclk``) and the supply rails
beside the balance buffers, nets that the ECO did not touch. Each route also
started with DRT-1231 on the scan enable pin of
``u_config.g_path[28].entry[6]`` and went on after that net's wires were
stripped. The cause was not found. ASAP7's final stage therefore ran on the
routed database itself, copied by hand to ``6_1_fill.odb``, which carries the
whole route's 6 markers.

Sign-off of H1
~~~~~~~~~~~~~~

IHP passes the sign-off command, with the release bars, from the main
checkout (the clone has no lock to compare)::

   PASS  slack        30 of 30 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS vtx_tagger_ihp: 30 passed; not applicable: frozen, macros, levels, faults

Its own checks pass but one (``scripts/signoff.sh --own ihp``)::

   FAIL  utilization 59.1% (1109232 um2 of cells in a core of 1876425 um2), target 58.0% within 1.0 points
   signoff: 9 passed, 1 failed

ASAP7's whole run (``scripts/signoff.sh asap7``)::

   fail rules/Short/M2: 1 in .../routing/violations.txt: _29645_ and _29649_ at 43.380 27.927 um
   fail shorts: 1 shorts: _29645_ to _29649_
   fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances' at (51.79, 111.07)
   fail pending/*: nothing fails under the pending row vtx_tagger_asap7:electrical: remove the row
   SIGNOFF FAIL vtx_tagger_asap7 (not signed off): 22 passed; failed: routing, lvs, electrical;
     open: drc, record; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

Electrical failed only because its pending row from G2 had nothing left to
cover: no pin is over a slew or capacitance limit. The run was made in the
clone, which has no lock to compare and had no ASAP7 views committed yet.

ASAP7's own checks: utilization 58.0%, SLVT share 16.9%, skew 22.7 ps and
18.5 ps, insertion delay 262.9 ps and 176.4 ps (slow and fast).

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7 G2
     - ASAP7 H1
     - IHP F3
     - IHP H1
   * - Setup at slow, sign-off
     - +18.2 ps
     - +15.0 ps
     - -0.429 ns
     - +0.0019 ns
   * - Hold at fast, sign-off
     - +5.1 ps
     - +7.2 ps
     - +0.025 ns
     - +0.050 ns
   * - Electrical
     - 5 SE pins at 0.3214 ns
     - pass
     - pass
     - pass
   * - Router markers
     - 0
     - 6
     - 0
     - 0
   * - Clock-pin slew at typical
     - 24.9 ps
     - 23.5 ps
     - 130.4 ps
     - 85.7 ps
   * - Static IR drop
     - 1.305%
     - 1.311%
     - 0.068%
     - 0.066%
   * - Power
     - 14.50 mW
     - 14.50 mW
     - 76.43 mW
     - 79.85 mW
   * - Utilization (own check)
     - 58.0%
     - 58.0%
     - 58.6%
     - 59.1%

The IHP record (``runs/signoff.csv``) was written by two ``--record --only``
runs on the database of the c10aab8 ECO, whose final database the fec8b1c ECO
repeated (the same slack to the ps, and views equal byte for byte). The
release run compared its figures with it and passed.

.. image:: images/vtx_tagger_asap7_h1_final.png
   :width: 300

.. image:: images/vtx_tagger_ihp_h1_final.png
   :width: 300

The final layouts of H1, ASAP7 above and IHP below, with the flops of each
unit coloured: vertex rows green, lanes yellow, configuration cyan, tag
encoders magenta, shower input red. The tag output, vertex input and APB
bridge hold few flops, along the east and south edges.

Trials on the H1 databases
--------------------------

Each trial below restarts one stage of H1 from H1's own database, in a scratch
clone at 0cc624f with the script named, so that its result is what the next
build gives at that stage. The trials ran side by side on up to six threads
each.

.. list-table::
   :header-rows: 1

   * - Trial
     - Start
     - Change
     - Result
   * - H1-N
     - ASAP7 ``5_route.odb``
     - a detailed route in a new session, with nothing changed and iteration
       0 only
     - 46 markers at 90% of iteration 0, then DRT-1231 on the scan enable
       pin of ``u_config.g_path[28].entry[6]``, the same pin as in every ECO
       route; stopped
   * - H1-R
     - ASAP7 ``5_1_grt.odb``
     - detailed route up to iteration 20 (H1: 5)
     - 6 markers after iterations 4 and 5, as in H1, and 0 after iteration 6
       (stubborn tiles); 43 minutes, 16.8 GB
   * - H1-K
     - ASAP7 ``5_1_grt.odb``
     - H1-R with V1 keep-outs beside the own cuts of every cell that has
       them (65,281 on signal pins)
     - 17,087 markers after iteration 0 (H1: 16,019), 2,495 after
       iteration 3 (H1: 57); stopped
   * - H1-KI
     - ASAP7 ``5_1_grt.odb``
     - H1-R with keep-outs on the clock gates (``ICG*``) only, 12,512,
       on tracks counted at one pitch
     - 0 markers after iteration 6 (62 minutes on three cores), but H1's
       V1.S.2 pair stayed, since no keep-out stood at its place (see J1)
   * - H1-A
     - IHP ``5_route.odb``
     - ECO with area recovery to 58.5%, at 0.25 ns of setup room
     - 1,860 cells downsized (58.54%), 3,143 nets routed again; round 1
       -0.111 ns on 19 endpoints, every one of the ten worst through a
       downsized buffer; stopped
   * - H1-B
     - IHP ``5_route.odb``
     - ECO with area recovery to 58.6%, at 1.0 ns of room, loads taken
       before and after the change
     - 1,303 cells downsized (58.60%), 2,160 nets routed again; round 1
       -0.0201 ns on 2 endpoints, round 2 +0.0088 ns, met

H1-N settles the question that H1 left open. A detailed route of the routed
ASAP7 database in a new session adds markers and loses the access point of one
scan-enable pin even when nothing has changed, so no ECO route can be clean on
this layout, whatever the ECO does. The main route therefore has to end clean
in its own session. H1-R shows that it does, one iteration after the point
where H1 stopped: the iteration-5 limit dates from runs F2 and F3, whose
markers stood still in the grid's via stacks and whose next iteration grew
past 45 GB, and the grid has been redesigned since. With no marker and timing
met (setup +15.0 ps, hold +7.3 ps at the ECO's extraction), ASAP7's ECO
changes nothing and routes nothing.

The rest of a whole sign-off run of H1-R, in the scratch clone without a lock,
passed but for the pending rows of routing and LVS, which had nothing left to
cover, and one V1.S.2 marker::

   fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (51.79, 111.07)
   SIGNOFF FAIL vtx_tagger_asap7 (not signed off): 25 passed; failed: routing, lvs; open: drc

The marker is the same one as in H1, and the only one on the whole die: a
router cut on a pin of an ICGx8DC clock gate, 10 nm to the side of and 18 nm
below the cell's own internal V1 cut, so 20.6 nm corner to corner against
23 nm. The router checks only the technology LEF's 18 nm. A keep-out on V1
over the places where a router cut would stand that close to a cell's own cut
tells the router, and ``flow/scripts/v1_release.tcl`` removes the keep-outs
after the route. On every cell with internal cuts (H1-K) the keep-outs took
too many access points of the scan flops, and the route did not converge. The
build keeps them on the clock gates only. The pair of run G2 at (63.29, 3.41) um was not
traced to its cell, and a pair beside a scan flop's own cut would still go
through.

IHP's utilization is recovered in the ECO, since the slew and capacitance
margins that added the area serve the electrical checks. The recovery takes
the cells that have a smaller drive of the same function, largest saving
first, outside the clock network, and keeps a change only if every path
through the cell keeps the setup room and every driver on its nets keeps 10%
of its capacitance limit. In H1-A, with 0.25 ns of room, every one of the ten worst
paths after routing ran through downsized cells, up to four on one path,
whose nets had been routed again. The recovery had judged them on the
extracted parasitics of the old wires, which a resized cell keeps (checked on
one buf_16 output: 0.24 pF of wire before and after), so the loss came from
the new wires and the legalized places. H1-B keeps 1 ns of room and met setup
after its second round.

The closing build J1
--------------------

J1 builds both kits from synthesis in a clean clone, with no database of an
earlier run, as ``make -k signoff NUM_CORES=6 CPUS_asap7=0-5 CPUS_ihp=6-11``.
It started at a310d79. Every stage up to detailed routing gave the same
databases as H1 (the flow's checksums of ``1_synth.odb``, ``4_1_cts.odb``,
ASAP7's ``5_1_grt.odb`` and IHP's ``5_2_route.odb`` are equal), so the trials
above predicted its later stages.

The V1 keep-outs of a310d79 counted the M2 tracks at one pitch, while the
tracks stand 36 and 45 nm apart within a row. Trial H1-KI, which used them,
routed clean but kept H1's V1.S.2 pair, because no keep-out stood at its
place. b9f0bd5 places them on the tracks as laid out. ASAP7's detailed route
in J1 was stopped, the clone was brought to b9f0bd5, and ``make -k
final-asap7`` reran ASAP7 from detailed routing, the only stage whose inputs'
content had changed. The content stamps of every other stage of both kits are
the same at a310d79 and b9f0bd5 (the ECO script's change is a comment), and
IHP ran on without a restart. The sign-off and the own checks then ran as
``make -k signoff`` at b9f0bd5, which rebuilt nothing.

The content rule also reran IHP from detailed routing at b9f0bd5: the
detailed-route digest of each kit holds the keep-out scripts, which only
ASAP7 runs, so the keep-out fix changed IHP's digest as well. IHP's stages
from detailed routing on therefore ran twice, at a310d79 and at b9f0bd5, with
the same inputs, and the second run is the build's. A digest of each kit's
own scripts would have spared it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7 H1
     - ASAP7 J1
     - IHP H1
     - IHP J1
   * - Router markers after detailed routing
     - 6
     - 0 (iteration 6)
     - 0
     - 0
   * - V1.S.2 pairs on the whole die (the deck's rule alone, run on the GDS)
     - 1
     - 0
     - not applicable
     - not applicable
   * - Setup at slow, sign-off
     - +15.0 ps
     - +14.9 ps
     - +0.0019 ns
     - +0.0089 ns
   * - Hold at fast, sign-off
     - +7.2 ps
     - +7.1 ps
     - +0.050 ns
     - +0.050 ns
   * - Clock-pin slew at typical
     - 23.5 ps
     - 23.5 ps
     - 85.7 ps
     - 84.7 ps
   * - Static IR drop
     - 1.311%
     - 1.311%
     - 0.066%
     - 0.067%
   * - Power
     - 14.50 mW
     - 14.50 mW
     - 79.85 mW
     - 79.62 mW
   * - Utilization (own check)
     - 58.0%
     - 58.0%
     - 59.1%
     - 58.6%

ASAP7's detailed route left 16,034 markers after iteration 0, 8 after
iterations 4 and 5 and none after iteration 6, in 38 minutes (17.3 GB) with 25,824
keep-outs on the clock gates. Its ECO found nothing to repair and routed
nothing::

   [INFO FLW-0975] ECO round 1: 0 nets to route again.
   [INFO FLW-0980] ECO round 1 changed nothing.
   [INFO FLW-0971] ECO left no routing marker.

IHP's ECO repeated trial H1-B line for line::

   [INFO FLW-0988] Area recovery: 1303 cells downsized, utilization 58.60%.
   [INFO FLW-0975] ECO round 1: 2160 nets to route again.
   [INFO FLW-0973] ECO round 1: setup misses at 2 endpoints, hold at 0, port paths' hold WNS 0.0723 ns.
   [INFO FLW-0982] ECO round 2 meets setup and hold at every corner.

Sign-off of J1
~~~~~~~~~~~~~~

Both levels pass the sign-off command with the release bars, from the main
checkout with ``build`` linked to J1's build folder::

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS vtx_tagger_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS vtx_tagger_ihp: 30 passed; not applicable: frozen, macros, levels, faults

Both release runs passed ``lock``, ``rebuilt`` (with J1's views committed)
and ``record``. The ASAP7 rows of ``runs/signoff.csv`` were written again
from J1 by two ``--record --only`` runs. The IHP rows stay those of H1, which
J1's figures matched within the record's tolerance.

The own checks of ``make -k signoff`` at b9f0bd5 (``scripts/signoff.sh``)
all passed, 21 of them, with each must-fail run failing::

   pass  utilization 58.0% (7650 um2 of cells in a core of 13188 um2), target 58.0% within 1.0 points
   pass  SLVT share 16.9% (7308 of 43288 cells), at most 32%
   pass  utilization 58.6% (1099916 um2 of cells in a core of 1876425 um2), target 58.0% within 1.0 points
   PASS backpressure asap7: 10 of 10 runs passed
   PASS backpressure ihp: 10 of 10 runs passed
   signoff: 21 passed, 2 failed

The two failures are the sign-off command's whole runs in the clone. They
failed only on what the commit after the build changes: the committed views
were still H1's (``rebuilt``), and ASAP7's pending rows for routing, LVS and
DRC had nothing left under them. Skew and insertion delay were 22.8 ps and
262.9 ps (ASAP7, slow), 18.6 ps and 176.4 ps (fast), 0.511 ns and 2.379 ns
(IHP, slow) and 0.210 ns and 1.000 ns (fast). Scan shift passed 33 of 33 and
the four-state reset simulation 16 of 16 on each kit.

.. image:: images/vtx_tagger_asap7_j1_final.png
   :width: 300

.. image:: images/vtx_tagger_ihp_j1_final.png
   :width: 300

The final layouts of J1, ASAP7 above and IHP below, with the flops of each
unit coloured: vertex rows green, lanes yellow, configuration cyan, tag
encoders magenta, shower input red. The tag output, vertex input and APB
bridge hold few flops, along the east and south edges.

What failed or was not run
--------------------------

- G1's ASAP7 whole sign-off run failed crossings (the synchronizer above) and
  left 3 router markers and 1 V1.S.2 marker. The four-state test failed
  15 of 16 (built before the inverter). Its utilization was 59.5% with 4,215
  hold buffers, and G2's stitcher brought it to 58.0%.
- G2's ASAP7 run left 5 scan-enable pins 1.4 ps over the slew limit and one
  V1.S.2 marker, which the router does not check.
- IHP G1 and the ECO probe had slack runs only.
- H1 did not run as one ``make signoff`` at one commit. Its stages up to
  detailed routing ran at ab91e67, the rest of the detailed-route recipe by
  hand, the ECO four times with later scripts, and the ASAP7 final stage on a
  copy of the routed database made by hand. The sign-off runs and own checks
  ran as ``scripts/signoff.sh asap7`` and ``scripts/signoff.sh --own ihp``
  in the clone, and IHP's whole run as its release run from the main
  checkout, rather than as one ``scripts/signoff.sh`` for both kits.
- No whole build was run at the release commit. It changes no input of any
  stage of H1.
- The cause of the markers in every ASAP7 ECO route is not found, and the
  ASAP7 ECO has no result.
- IHP utilization missed the own target by 0.1 point in H1 (59.1%); J1 has
  58.6%.
- J1 is not one make run at one commit. ASAP7's detailed route was stopped at
  a310d79 and rerun at b9f0bd5, and IHP's stages from detailed routing ran
  twice with the same inputs, the second time at b9f0bd5. The release runs
  were made from the main checkout at the commit after the build, with J1's
  views committed and the pending rows removed.
- The IHP record rows were not written again from J1.
- The V1 keep-outs cover the clock gates only. A V1.S.2 pair beside a scan
  flop's own cut would go through to the deck, which checks 36 of 154
  windows of the ASAP7 die. As a diagnosis, not committed, the deck's lines for
  this one rule were run on the whole J1 die and found none.
- The detailed-route digest holds the ASAP7 keep-out scripts for both kits.
