Runs
====

Each row is one run of the flow that decided something. Slack is setup slack at
the slow corner with ideal clocks after detailed placement, both corners
loaded, 5% derates and the setup uncertainty in. Hold is not judged before the
clock tree. Overflow is from a global route of the placed database. Area is
standard-cell area after detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Kit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - Utilization
     - Area
     - Cells
   * - P1
     - 4ec00fe
     - ASAP7
     - placed
     - +57.6 ps
     - 0
     - not judged
     - 0
     - 58.4%
     - 
     - 42,036 at synthesis
   * - P1
     - 4ec00fe
     - IHP
     - placed
     - -1.383 ns
     - -353.4 ns
     - not judged
     - 0
     - 
     - 
     - 55,441 at synthesis
   * - P2
     - 81b2890
     - IHP
     - placed
     - -1.804 ns
     - -469.9 ns
     - not judged
     - 
     - 
     - 
     - 
   * - P3
     - 597f833
     - IHP
     - placed
     - -2.075 ns
     - -163.7 ns
     - not judged
     - 
     - 
     - 
     - 
   * - P4
     - 07d4038
     - ASAP7
     - placed
     - +35.2 ps
     - 0
     - not judged
     - 0
     - 58.1%
     - 7,026 um2
     - 42,771
   * - P4
     - 07d4038
     - IHP
     - placed
     - -1.101 ns
     - -121.2 ns
     - not judged
     - 0
     - 57.7%
     - 988,197 um2
     - 53,816
   * - P4-R
     - 07d4038
     - IHP
     - P4 with setup repair
     - -0.48 ns
     - -5.3 ns
     - not judged
     - 
     - 
     - 
     - 
   * - P4-S
     - 07d4038
     - IHP
     - placed, ABC speed script
     - -1.165 ns
     - -127.0 ns
     - not judged
     - 
     - 46%
     - 1,026,196 um2
     - 88,063 at synthesis

   * - P5
     - bfddaa1
     - ASAP7
     - placed, setup repair
     - +71.0 ps
     - 0
     - not judged
     - 0
     - 58.0%
     - 7,021 um2
     - 42,658
   * - P5
     - bfddaa1
     - IHP
     - placed, setup repair
     - -0.048 ns
     - -1.4 ns
     - not judged
     - 0
     - 57.7%
     - 992,168 um2
     - 54,287

   * - C1
     - bfddaa1
     - ASAP7
     - stock clock tree, stopped
     - 
     - 
     - -280.3 ps
     - 
     - 
     - 
     - 8,909 hold buffers added

   * - C2
     - e4fb97c
     - ASAP7
     - stock tree below a trunk, repaired, ended in detailed routing
     - +3.9 ps
     - 0
     - +9.9 ps
     - 0
     - 
     - 
     - 7,717 hold buffers added
   * - C2
     - e4fb97c
     - IHP
     - stock tree below a trunk, repaired, ended in detailed routing
     - -0.502 ns
     - -102.7 ns
     - +0.050 ns
     - 
     - 
     - 
     - 547 hold buffers added
   * - C3
     - b96b032
     - ASAP7
     - designed tree, global route; ended in detailed routing with 4 M3 spacing markers at iteration 17
     - +30.0 ps at the tree, no violation at global route
     - 0
     - +9.4 ps
     - 0
     - 63.2%
     - 7,646 um2
     - 46,207 before fill; 5,144 and 630 hold buffers
   * - C3
     - b5d9a4a
     - IHP
     - designed tree, 0.35 ns offset of the ungated registers, global route; ended there
     - -0.756 ns at global route (-0.650 ns at the tree)
     - -756.6 ns
     - +0.050 ns
     - 0
     - 63.2%
     - 1,088,038 um2
     - 285 and 43 hold buffers
   * - F1
     - a964d1e
     - IHP
     - frozen outline, to GDS, whole sign-off run
     - -0.452 ns (sign-off)
     - 
     - met
     - 0
     - 58.0%
     - 1,088,364 um2
     - routing 0 markers; one gate copy unclocked
   * - F2
     - 231f33b
     - IHP
     - frozen outline, to GDS, sign-off run without drc
     - -0.658 ns (sign-off)
     - -99.3 ns
     - +0.034 ns
     - 0
     - 57.9%
     - 1,086,722 um2
     - routing 0 markers, IR drop 0.0645%
   * - F3
     - 0267713
     - IHP
     - from synthesis, enable trees and useful skew, whole sign-off run
     - -0.429 ns (sign-off)
     - -4.3 ns
     - +0.025 ns
     - 0
     - 58.6%
     - 1,099,586 um2
     - all else passes, drc included; ECO probe -0.052 ns
   * - F3
     - 214e978
     - ASAP7
     - F2 database to global route, detailed route to iteration 5, whole sign-off run
     - +27.7 ps (sign-off)
     - 0
     - -1.7 ps
     - 0
     - 58.0%
     - 7,647 um2
     - 46,795 cells; 29 M3 spacing markers, 1 short, 7,447 V6 spacing
   * - G1
     - af42b17
     - ASAP7
     - from synthesis, narrow grid stacks, die of the core's shape, whole sign-off run
     - +13.3 ps (sign-off)
     - 0
     - +5.6 ps
     - 0
     - 59.5%
     - 7,844 um2
     - 3 router markers, 1 V1.S.2; crossing fails at a scan hop
   * - G1
     - af42b17
     - IHP
     - from synthesis, gates split by halving, slack run only
     - -0.355 ns (sign-off)
     - -4.3 ns
     - +0.032 ns
     - 0
     - 
     - 
     - 80 endpoints miss
   * - G2
     - ae428be
     - ASAP7
     - from synthesis, chains by clock net, whole sign-off run
     - +18.2 ps (sign-off)
     - 0
     - +5.1 ps
     - 0
     - 58.0%
     - 7,646 um2
     - 43,275 cells; routing and LVS pass; 1 V1.S.2; 5 SE pins 1.4 ps over the slew limit
   * - G2
     - 33122eb
     - IHP
     - from synthesis, fitted wire RC; routed, then one sizing-only ECO round
     - -0.40 ns at global route, -0.099 ns routed, -0.146 ns after the ECO (sign-off slack run)
     - -4.5 ns at global route
     - 
     - 0
     - 
     - 
     - ECO left one endpoint (``s_shower_tvalid`` to ``shower_ok``) and one pin at 309.8 fF
   * - H1
     - ab91e67 to fec8b1c
     - ASAP7
     - closing build from synthesis; ECO failed on markers, final stage on the routed database; whole sign-off run
     - +15.0 ps (sign-off)
     - 0
     - +7.2 ps
     - 0
     - 58.0%
     - 7,596 um2
     - 43,288 cells; 6 router markers, 1 short (LVS); electrical passes
   * - H1
     - ab91e67 to fec8b1c
     - IHP
     - closing build from synthesis with the ECO (useful skew on ``shower_ok``); release run
     - +0.0019 ns (sign-off)
     - 0
     - +0.050 ns
     - 0
     - 59.1%
     - 1,109,232 um2
     - 59,495 cells; SIGNOFF PASS with the release bars; utilization 0.1 point over the own target
   * - H1-R
     - 0cc624f
     - ASAP7
     - H1's global route, detailed route to iteration 20; ECO, final stage and whole sign-off run in a scratch clone
     - +15.0 ps (sign-off)
     - 0
     - +7.2 ps
     - 0
     - 58.0%
     - 7,596 um2
     - 0 router markers after iteration 6; 1 V1.S.2; routing and LVS pass
   * - H1-B
     - 0cc624f
     - IHP
     - H1's routed database, ECO with area recovery to 58.6% at 1 ns of room
     - +0.0088 ns (ECO's extraction)
     - 0
     - +0.050 ns
     - 0
     - 58.6%
     - 
     - 1,303 cells downsized, 2,160 nets routed again, two rounds
   * - J1
     - a310d79, b9f0bd5
     - ASAP7
     - closing build from synthesis, route to iteration 6 with V1 keep-outs on the clock gates; release run
     - +14.9 ps (sign-off)
     - 0
     - +7.1 ps
     - 0
     - 58.0%
     - 7,596 um2
     - 43,288 cells; 0 router markers, 0 DRC; SIGNOFF PASS with the release bars; own checks pass
   * - J1
     - a310d79, b9f0bd5
     - IHP
     - closing build from synthesis with the ECO's area recovery (1,303 cells); release run
     - +0.0089 ns (sign-off)
     - 0
     - +0.050 ns
     - 0
     - 58.6%
     - 1,099,916 um2
     - 59,545 cells; SIGNOFF PASS with the release bars; own checks pass
   * - K1
     - f6c030d
     - ASAP7
     - 1.0 rebuilt from synthesis; ECO stage start, flow's extraction
     - +14.92 ps
     - 0
     - +7.28 ps
     - 
     - 
     - 
     - 0 router markers; the ECO found nothing to repair
   * - K1
     - f6c030d
     - IHP
     - 1.0 rebuilt from synthesis; ECO round 2, flow's extraction
     - +0.0088 ns
     - 0
     - +0.0501 ns
     - 
     - 
     - 
     - 0 router markers; area recovery 1,303 cells to 58.60%
   * - K1-E4
     - 9344403
     - ASAP7
     - release 1.1 ECO patch, route stopped after round 1
     - 
     - 
     - 
     - 
     - 
     - 
     - 57 cells added; 408 router markers; not signed off
   * - K1-E4
     - 9344403
     - IHP
     - release 1.1 ECO patch, route stopped after round 2
     - 
     - 
     - 
     - 
     - 
     - 
     - 63 cells added; 215 router markers; not signed off
   * - K1-E6
     - c197a04
     - ASAP7
     - release 1.1 ECO: cone copy from the registers' support, route with every guide kept, in a new session after DRT-1231; whole sign-off run
     - +15.03 ps (sign-off)
     - 0
     - +6.69 ps
     - 0
     - 58.0%
     - 7,599 um2
     - 46 cells added, 113 nets rerouted; 0 router markers, 0 DRC; SIGNOFF PASS (29 checks)
   * - K1-E10
     - b23f258
     - IHP
     - release 1.1 ECO: E6's patch with 20 buffers turned into gates; timing ECO with the released margin and clock delays; whole sign-off run
     - +0.0140 ns (ECO's extraction)
     - 0
     - +0.0501 ns
     - 0
     - 
     - 
     - 33 cells added, 31 resized, 221 nets rerouted; 0 router markers, 0 DRC; whole run: 29 checks pass, electrical fails (fanout 12 of 8 on 3 pins)
   * - K1-E11
     - 60c6cb2
     - IHP
     - E10 with copies of drivers over the fanout limit; partial sign-off run
     - +0.0167 ns (sign-off)
     - 0
     - +0.0501 ns
     - 0
     - 
     - 
     - 36 cells added, 235 nets rerouted; electrical, slack, equiv, frozen, routing, LVS pass

Empty cells were not measured in that run. DRC counts come only after
routing. The routing column of sign-off stands in the Stage column until the DRC deck has run on a whole layout. The synthesis counts are recorded
in First synthesis. Run records follow.

.. toctree::

   synthesis
   placement
   ihp_placed_timing
   cts_trial
   clock_tree
   signoff_first
   third_run
   backpressure
   closure
   release_1_0
   eco1
