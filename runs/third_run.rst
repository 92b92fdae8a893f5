Third full run
==============

Run F3 repeats both kits at the frozen outline. IHP runs from synthesis at
commit 0267713 with the changes below to the tree step and the repair after
it. ASAP7 reuses its F2 database up to global routing and repeats detailed
routing at commit 214e978.

IHP setup after the tree
------------------------

In F2 the tree stage ended at -0.444 ns, global routing at -0.61 ns and
sign-off at -0.658 ns. The global-route step had found 261 nets over the
fan-out limit of 8 and mended them with chains of up to six sg13g2_buf_1::

   [INFO RSZ-0035] Found 261 fanout violations.
   [INFO RSZ-0038] Inserted 523 buffers in 261 nets.
      4    0.128    0.653    0.584    6.220 v fanout33401/X (sg13g2_buf_1)
      6    0.086    0.444    0.609    6.830 v fanout33400/X (sg13g2_buf_1)
                    0.444    0.007    6.836 v clock_gate_copy_818/GATE (sg13g2_slgcp_1)

These were the enables and test enables that each gate shares with its
copies. The repair of the design ran only after the last setup repair, so
nothing sized those buffers. Each trial below started from the F2 placement
and ran the tree stage with its repair, with placement parasitics at the slow
corner.

.. list-table::
   :header-rows: 1

   * - Trial
     - Gate copies
     - Setup WNS
     - Setup TNS
     - Worst paths
   * - F2 tree and repair
     - 943
     - -0.444 ns
     - -35.1 ns
     - fill bus, lanes; the enables follow at global route
   * - A: enable trees (262 nets, 623 sg13g2_buf_4), repair of the design
       before setup repair, ``pclk`` root split
     - 943
     - -0.450 ns
     - -36.7 ns
     - fill bus into the vertex rows (260 endpoints), lanes into the z0 and
       t0 copies; no enable
   * - B: as A with one copy for each 32 flops
     - 157
     - -0.519 ns
     - -66.3 ns
     - lanes, fill bus
   * - A with useful skew, before repair
     - 943
     - -0.271 ns
     - -3.3 ns
     - ``s_shower_tvalid`` into ``shower_ok``

In A the enables leave the worst paths, and the repair of the design after the
tree adds a single buffer. Fewer copies (B) lengthen each gate's branch and
cost more than they save. What remains in A is the clock: the worst fill-bus
path launches at 2.16 ns and captures at 1.83 ns, because the tree step
balances the copies' clock pins only to within a buffer level (path depth 6
to 7). ``flow/scripts/clock_skew.tcl`` delays each gate whose flops miss
setup while the paths they launch keep 0.2 ns, by up to two sg13g2_buf_4
(0.13 ns each). Delaying by up to four, and delaying ungated registers as
well, reached -0.257 ns and -0.76 ns in a further trial. That was not taken,
because the worst path did not move. The flow takes A with useful skew at two
buffers.

IHP result
----------

F3 reached -0.274 ns after the tree and -0.30 ns at global routing, where the
repair of the design found one fan-out miss. Detailed routing ended with no
marker, and the whole sign-off run (drc included) passed everything but setup:

::

   OPEN  slack  fail setup/func/slow_1p08V_125C: -0.42856 ns (at least 0),
                g_lane[1].u_lane.g_copy[3].u_copy.q[3]$_DFF_P_/Q to
                g_encoder[1].u_encoder.u_stage6.g_group[2].value[62]$_DFF_P_/D;
                52 of 20197 endpoints miss, by 4.324 ns in all

The clock-slew and ``pclk`` fan-out misses of F2 are gone, so their pending
rows were removed (the run failed ``clocks`` and ``electrical`` only because
those rows were still listed).

.. list-table::
   :header-rows: 1

   * - Figure
     - F2
     - F3
   * - Setup, slow corner (sign-off)
     - -0.658 ns, 536 endpoints
     - -0.429 ns, 52 endpoints
   * - Hold, fast corner
     - +0.034 ns
     - +0.025 ns
   * - Worst clock-pin slew, typical
     - 250.6 ps
     - 130.4 ps
   * - Skew and insertion, slow (own check)
     - 0.291 ns, 2.210 ns
     - 0.513 ns, 2.426 ns
   * - Utilization (own check)
     - 57.9%
     - 58.6%
   * - Power, IR drop
     - 72.81 mW, 0.0645%
     - 76.43 mW, 0.068%

The useful skew costs 0.22 ns of skew and insertion delay, within both
targets. The worst path left is set by weak cells on long wires: two
sg13g2_buf_1 placement buffers after the copy register take 0.96 ns, and the
last sg13g2_a221oi_1 drives 53 fF with a 1.12 ns edge. The flow's repair did
not see it, because the platform's extraction reads this layout at -0.147 ns
where sign-off reads -0.429 ns.

A timing ECO on the routed database (``flow/scripts/eco_repair.tcl``,
``make eco-ihp``) reads the sign-off run's parasitics, repairs setup and hold,
and routes the touched nets again. On a copy of F3 it resized 46 cells, added
12 hold buffers and routed 222 nets with no marker. Sign-off's ``slack``
check alone then read setup -0.052 ns on 11 endpoints (the fill bus into the
vertex rows) and hold +0.047 ns. The flow's own F3 database has not been
through the ECO, and no whole sign-off run covers it.

ASAP7 detailed routing
----------------------

F2 and F3 route the same database to the same 35 markers by iteration 4. Of
these, 29 are M3 spacing between a net and the grid, nearly all at the SE pin
of a scan flop under an M7 strap. pdngen builds each M2-M7 stack with an M3
bar 0.52 um wide and 34 nm tall across the strap at every rail, so each strap
column blocks three M3 tracks in every row:

::

   VSS wire M3 26.199 58.303 26.721 58.337
   VSS via VIA34_1_10_58_52 M3-M4 bbox 26.206 58.303 26.714 58.337
   VSS via VIA23_1_15_36_36 M2-M3 bbox 26.194 58.306 26.726 58.334
   marker (Metal Spacing, net4567 and VSS) 26.424 58.289 26.442 58.303 on M3

The stubborn-tile iteration that follows grew past 45 GB and was killed by
the kernel twice, so the flow now stops after iteration 5. Removing the
stacks' M2-M3 and M3-M4 vias beside the markers and routing again left the M3
bars in place and doubled the spacing markers (58), with no wire changed, so
that step is off for ASAP7. The likely fix is a stack with fewer cut columns
(``add_pdn_connect -max_columns``), which changes the floorplan and reruns
every stage. It has not been tried.

ASAP7 result
------------

The first whole ASAP7 sign-off run met setup at every corner and passed
equivalence, gate simulation, electrical, IR drop, power, placement, grid and
crossings. It failed:

::

   FAIL  routing  rules/Metal_Spacing/M3: 29; rules/Short/M2: 1 (_03033_ and _03080_)
   FAIL  lvs      shorts: _03033_ to _03080_
   FAIL  drc      rule/V6.S.1-2-3: 7447 of 'Min. spacing between V6 : 45nm'
   FAIL  slack    hold/func/FF: -0.001685 ns, s_shower_tlast to u_shower_input.u_beat.g_group[0].value[0]$_DFF_P_/D
   FAIL  clocks   slew/func/TT: 65.758 ps (at most 60); 19 of 9432 pins over

The V6 misses are in the M2-M7 stacks, whose V6 arrays the M6-M7 connection's
``-cut_pitch`` does not reach. The own checks passed utilization (58.0%), the
SLVT share (14.5%), skew (27.8 and 25.0 ps), insertion delay (269.9 and
181.8 ps) and scan shift (33 of 33), and failed the four-state reset
simulation on one output of 16. On the final ASAP7 netlist ``scan_out`` reads
11111111 after reset, where the test expects 0. ASAP7's SDFHx1 has only QN,
so the tail flop of each chain, reset to 0, drives its output high. IHP's
scan flops have Q, and IHP passes 16 of 16.
