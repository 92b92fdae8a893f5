Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below is a fault
that such a case showed, with the change made and the test or run that covers
it. A later review of the plan added the rows R2-1 to R2-3, and a review of
the records of run F3 the rows R3-1 to R3-5. The records of release 1.0 gave
R4-1 and R4-2, and a review of the release 1.1 change (the requirements, the
specification change and the ECO plan only) gave R5-1 to R5-7. The last column
names testbench runs by their plusargs and flow runs by their name in the runs
table. Every testbench run named here passes on the RTL of both levels (CI).

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 26 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - The sorter holds ready low when ``rst_n`` falls. Registers gated by
       ``advance`` alone get no clock edge in reset, so valid flags, claims,
       window, table and counters keep stale values. A counter read while
       ``advance`` is 0 returns stale data.
     - serious
     - Every clock gate also opens on its domain's synchronized reset. Read
       strobes open the read-data and snapshot registers.
     - ``test=core_reset`` (reset with ready low in mid-traffic),
       ``test=apb`` (counter read with ready low), four-state reset
       simulation (next piece of work)
   * - DR-2
     - With two queue slots, 8-beat lists back to back and events of 12 and
       4 beats alternating stall two cycles in every four events.
     - serious
     - Three queue slots. The interface specification derives the exact
       no-stall condition.
     - ``test=workload`` (FIGURE showers_per_cycle), ``test=mixed``
   * - DR-3
     - A register added between S5 and the comparators makes the last beat of
       an event compare against the next event's list.
     - serious
     - The copy happens on the advance that loads an event's first beat into
       the register that drives the comparators. At most two spare stages go
       ahead of the compare.
     - ``test=mixed`` (back-to-back one-beat events with different lists)
   * - DR-4
     - A core reset in mid-event clears the queue while the sources keep
       running, so every later event pairs with the wrong list.
     - serious
     - Pairing restarts at the first beat of each stream after a core reset.
       The sources must restart with it. The outcome without a restart is
       stated in the interface specification.
     - ``test=core_reset``
   * - DR-5
     - A core reset lands while the acknowledge of an APB read crosses. The
       read ends with zeroed data or with ``pslverr``, depending on phase.
     - minor
     - The core's read-data register has no reset. Such a read ends with the
       right data or with ``pslverr``.
     - ``test=reset_apb_cycle``
   * - DR-6
     - ``m_tag_keep`` and ``m_tag_last`` come from unreset flops and are
       unknown after reset.
     - minor
     - The output keep and last bits are reset.
     - ``test=core_reset``, four-state reset simulation (next piece of work)
   * - DR-7
     - With LANES entries per vertex beat, vertices 24 to 31 of a full list
       would be dropped.
     - minor
     - LANES counts shower records. A vertex beat always carries four
       entries.
     - ``test=lists`` (full 32-entry lists)
   * - DR-8
     - ``m_tag_valid`` rises in cycle 9, not 8, after the handshake.
     - minor
     - The latency is 9 cycles in that count.
     - ``test=workload`` (FIGURE latency_cycles)
   * - DR-9
     - ICGx1 driving 16 to 64 flops gives clock slew and gate-delay spread
       beyond the ASAP7 limits. An IHP gate over eight loads breaks the
       fan-out limit on clock nets.
     - serious
     - ASAP7 uses ICGx8DC. A gate with more than 20 flops, or with flops
       spread over more than 30 um, is copied, and each copy drives at most
       16 flops within 30 um from their centre. On IHP each gate is copied
       for every group of at most 8 flops, with one sg13g2_buf_8 below it.
     - signoff's clocks check and the skew and insertion script on the
       final layout (ASAP7 clock-pin slew 24.9 ps in run G2)
   * - DR-10
     - With the queue below the active list, 1,568 to 3,136 copy nets cross
       into the centre, beyond the vertical tracks.
     - serious
     - The centre is arranged by vertex row, so only the four-entry fill bus
       runs its height.
     - Global-route overflow and congestion map at placement of both kits:
       no overflow in run P4 (ASAP7 M2 43%, IHP Metal2 58% used)
   * - DR-11
     - At 58%, the first outline holds less cell area than the cells need.
     - serious
     - The outline is sized from the measured scan-netlist area with each
       kit's growth.
     - The placed-design check's utilization at placement: 58.1% (ASAP7) and
       57.7% (IHP) in run P4. After routing: not run yet
   * - R2-1
     - After a core reset the window and table are zero. Three lists fill the
       queue before software can restore them, and keep zero-width bounds.
       Their showers are reported untagged with no error.
     - serious
     - CTRL.ENABLE, cleared by a core reset, holds both ``tready`` low until
       software has written the configuration.
     - ``test=core_reset``, ``test=apb``
   * - R2-2
     - A core reset opens the clock gate of the unreset read-data register,
       which then loads zero while the acknowledge of a read crosses. The read
       ends with wrong data and ``pslverr`` low.
     - serious
     - The read-data register's gate opens only on its read strobe, with no
       reset term.
     - ``test=reset_apb_cycle``
   * - R2-3
     - A core reset in mid-event drops the rest of the open event. The sorter
       never sees its ``m_tag_last`` and joins it to the next event.
     - serious
     - The restart rule covers the sorter too: it discards its open event at
       a core reset. The first output beat after a core reset opens an event.
     - ``test=core_reset``
   * - R3-1
     - The ASAP7 figures come from a database reused from run F2 up to global
       routing, so no ASAP7 figure shows the flow from synthesis.
     - moderate
     - Every run since F3 starts from synthesis, and the closing figures
       come from one commit built from synthesis on both kits.
     - Runs G1, G2, H1 and the closing build J1, both kits from synthesis in
       a clean clone (J1 reran both kits from detailed routing at b9f0bd5,
       the rest at a310d79 with the same content stamps)
   * - R3-2
     - The timing ECO reads a sign-off run's parasitics, so the routed
       database cannot be built without a sign-off run in between.
     - moderate
     - The ECO extracts the layout itself with sign-off's rules and corners,
       as a stage of the flow with its own database and digest.
     - ECO probe on a copy of F3: its start slack equals sign-off's
       (-0.4286 ns). Run H1: the IHP ECO's last round read +0.0019 ns, and
       sign-off read the same; run J1: +0.0088 ns and +0.0089 ns
   * - R3-3
     - The ASAP7 die is 1.19 tall to 1 wide, while the outline is 1.2 to 1.
     - moderate
     - The die keeps the core and takes its shape (109.134 x 130.96 um).
     - Runs G1, G2, H1 and J1, sign-off goal ``die_aspect`` 1.200
   * - R3-4
     - 12% of the ASAP7 cells are hold buffers on scan hops between flops of
       different clock gates.
     - moderate
     - Chains keep each clock net's flops together in location order.
     - Run G2: 1,667 hold buffers at the tree stage, against 4,288 with the
       old order on the same scripts
   * - R3-5
     - ``scan_out`` after reset is unspecified and differs between the kits.
     - minor
     - The specification states 0 after reset on both kits, and an inverter
       presents the ASAP7 tail flop's true output.
     - Four-state reset simulation of the final netlists of G2, H1 and J1
       (16 of 16), scan shift test on G2, H1 and J1 (33 of 33)
   * - R4-1
     - A detailed route of the routed ASAP7 database in a new session adds
       markers with nothing changed and loses a scan-enable pin's access
       point (DRT-1231, trial H1-N), so no ASAP7 ECO that routes can close.
     - serious
     - Two causes. First, a route started again in the session of a route
       that stopped on DRT-1231 keeps that route's state and runs no worker
       (K1-E5: 370 markers at the stop, 370 in iterations 4 to 20). The ECO
       route names the net of a pin without access point and stops, and the
       stage routes again in a new session with that net stripped. Second,
       a net without guides is a fixed obstacle, so the ECO route keeps every
       net's guides and the router may move neighbours.
     - ``make route-check-asap7`` on K1's released database: 25 nets, among
       them both nets of the flop that lost its access point, stripped and
       routed in a new session, no marker. ASAP7 ECO route of K1-E6: DRT-1231
       in the first session, no marker after iteration 3 of the second
       (runs record, Release 1.1 ECO)
   * - R4-2
     - The detailed-route digest of IHP holds the ASAP7-only V1 keep-out
       scripts, so an edit of them reruns IHP's routing.
     - minor
     - Each kit's detailed-route digest holds only the scripts that its route
       reads (``DETAIL_ROUTE_SCRIPTS_asap7``, ``DETAIL_ROUTE_SCRIPTS_ihp``).
     - A changed line in ``flow/scripts/v1_keepout.tcl`` changes
       ``stamps/detail.sum`` of ASAP7 and leaves IHP's as it was (runs
       record, Release 1.1 ECO)
   * - R5-1
     - A shower with rounded z0 of 2050 (r = 0) against a vertex at 2000
       with hz = 100 was tagged by 1.0 (count 1) and is untagged by 1.1,
       although it lies inside the window before saturation.
     - moderate
     - Intended by the change. The specification states the dropped band
       (at most hz or ht beyond the range) with this example.
     - ``test=saturated`` (slots whose bound saturated at 2047 or -2048)
   * - R5-2
     - The saturation flag could be read on the exact or the rounded value,
       which differ at 2047.5, 2047.4995 and -2048.5, and from 1.1 the flag
       decides the tag.
     - moderate
     - The specification defines the flag on the rounded value before
       saturation, in integers.
     - ``test=saturated`` (2047.5 saturates, 2047.4995 and -2048.5 do not,
       for z0 and t0), model unit tests
   * - R5-3
     - An EVENTS read in flight when ``presetn`` falls may or may not take the
       snapshot, which 1.0 already did, and the specification covered only
       writes.
     - minor
     - The specification states it and tells software to read EVENTS again
       after an APB reset. No RTL change.
     - ``test=apb_reset`` (1.0 bench, unchanged)
   * - R5-4
     - The final database holds filler cells in every free site, so locking
       every start cell leaves no room for the patch.
     - moderate
     - The patch stage removes the fillers first and fills again after the
       route.
     - ECO runs of both kits (runs record, Release 1.1 ECO)
   * - R5-5
     - Random simulation reads a wide NOR of the match vector (the no-vertex
       term) as constant 0, so a cut at an unrelated net can pass.
     - moderate
     - The cone copy uses biased as well as even random values, skips
       nearly constant nets as cuts, checks the patched layout on a second
       set of values and chooses again on a miss. Sign-off's equivalence
       compares the final netlist with the synthesized patched RTL.
     - ``equiv`` of both ECO levels; the cone copy's check lines in the ECO
       logs (runs record, Release 1.1 ECO)
   * - R5-6
     - The plan gives no count of cells removed or nets rerouted, and names
       buffers that the sizing-only repair cannot add.
     - minor
     - The ECO configurations bound cells added, cells removed and nets
       rerouted, derived in the runs record from the cones copied.
     - ``goals`` of both ECO levels
   * - R5-7
     - The no-vertex flag is defined on the count alone, which an absent
       record with saturating data would also meet, and the unchanged fields
       of a saturated record are listed only in part.
     - minor
     - The flag is defined for present records, and every unchanged field is
       named.
     - ``test=saturated`` (absent positions carry saturated data)
