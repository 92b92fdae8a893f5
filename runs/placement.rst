First placement
===============

Both kits were taken from synthesis through detailed placement with
``make place-asap7`` and ``make place-ihp`` (4 threads each, side by side), on
the RTL and constraints of commit 07d4038. Each placed database was then
globally routed once (``make groute-KIT``) for overflow and the congestion map,
and held to the floorplan and scan targets (``make check-KIT``). Timing is at
the slow corner with both corners loaded, ideal clocks, the 5% derates and the
setup uncertainty of the constraints, and parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP SG13G2
   * - Cells at synthesis
     - 42,173
     - 55,941
   * - Cells placed (taps, ties and buffers included)
     - 42,771
     - 53,816
   * - Scan flops, chains
     - 9,423 in 8 chains of 1,177 to 1,178
     - 9,423 in 8 chains of 1,177 to 1,178
   * - Utilization placed (floorplan 58%)
     - 58.1%
     - 57.7%
   * - SLVT share of cells
     - 7.4%
     - (none)
   * - WNS, TNS at the slow corner
     - +35.2 ps, 0
     - -1.101 ns, -121.2 ns
   * - Global route overflow
     - 0 (M2 43%, M3 42% used)
     - 0 (Metal2 58%, Metal3 49% used)
   * - Synthesis, floorplan, placement run time
     - 1.5, 1.6, 7.2 min
     - 0.7, 0.5, 5.6 min

On ASAP7 every setup path meets at placement. The tightest are the vertex
beat register to the queue slots of all 32 rows (+35 ps), the shower input
ports (+62 ps) and the lanes' last stage to the encoders (+99 ps).

On IHP the vertex beat register to the queue slots fails by up to 1.10 ns.
Each bound is added after that register and fans out to three slots in each
of 32 rows across the full height of the core. The encoders' second stage
(-0.45 ns), the lanes' copies to the encoders (-0.29 ns) and the counters
from ``advance`` (-0.27 ns) fail too.

.. code-block:: text

   Worst path of each of the ten worst start points (IHP, ns)
   -1.101  u_vertex_input.u_beat.g_group[0].value[9]/Q -> u_row[24].u_vertex_row.g_slot[1].u_slot.g_group[0].value[6]/D
   -0.546  u_vertex_input.u_beat.g_group[0].value[10]/Q -> u_row[20].u_vertex_row.g_slot[1].u_slot.g_group[0].value[18]/D
   -0.450  g_encoder[0].u_encoder.u_stage6.g_group[2].value[57]/Q -> g_encoder[0].u_encoder.u_stage7.g_group[0].value[17]/D
   -0.346  g_encoder[1].u_encoder.u_stage6.g_group[1].value[37]/Q -> g_encoder[1].u_encoder.u_stage7.g_group[0].value[18]/D
   -0.320  u_vertex_input.u_beat.g_group[3].value[104]/Q -> u_row[3].u_vertex_row.g_slot[2].u_slot.g_group[0].value[1]/D
   -0.293  g_lane[2].u_lane.g_copy[0].u_copy.q[2]/Q -> g_encoder[2].u_encoder.u_stage6.g_group[1].value[44]/D
   -0.268  u_tag_output.advance/Q -> u_config.u_counters.g_counter[5].value[31]/D
   -0.257  u_vertex_input.u_beat.g_group[0].value[21]/Q -> u_row[27].u_vertex_row.g_slot[0].u_slot.g_group[0].u_gate.u_icg/GATE
   -0.220  u_vertex_input.u_beat.g_group[0].value[1]/Q -> u_row[13].u_vertex_row.g_slot[0].u_slot.g_group[1].value[30]/D
   -0.128  g_lane[0].u_lane.u_stage4.g_group[1].value[39]/Q -> g_lane[0].u_lane.g_copy[3].u_copy.q[17]/D

Global routing found no overflow on either kit, so the row arrangement of the
centre (design review DR-10) holds at this stage. The congestion maps are
written to ``3_congestion.png`` in each kit's reports folder. Utilization stays
within 0.3 points of 58% on both kits after placement repair (DR-11), before
the clock tree and hold repair add their cells.

Problems met on the way
-----------------------

The scan swap first ran at the start of the floorplan, after the constraints
had been read. Destroying each flop dropped the pins of every exception that
named them, and ORFS then wrote an empty list into ``2_1_floorplan.sdc``::

   set_max_delay -ignore_clock_latency -from \
       -to [get_clocks {clk}] 5.0761
   [ERROR STA-0562] get_clocks -to is not a known keyword or flag.

The swap now runs on the synthesized database, before the floorplan reads the
constraints onto the scan flops.

The first chains changed clock once, from clk to pclk, so six of them ended in
the pclk domain and drove the clk-timed ``scan_out`` ports across clocks
(-3.26 ns on IHP, -0.42 ns on ASAP7). Each chain now starts and ends on clk
flops, with its pclk flops at the bottom of its turn between two lockup
latches. The placed report reads the constraints again, since ORFS's copy was
written before the chains existed and lacks the bounds on their hops.

On IHP the floorplan gives every unused flop reset pin a tie cell of its own,
and placement then stood at 62.0%. Sharing each tie among up to eight
neighbouring flops after global placement removed 8,252 of 9,431 tie cells and
brought utilization to 57.7%.

The ASAP7 grid was first drawn with M6 straps across the core. pdngen found no
room for the rails' via stacks to M7 under them and stopped::

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (100.2780, 2.7090) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M6 now forms a ring around the core with M7, and the M7 straps carry the pins.

Not run yet
-----------

The clock tree, hold repair, routing, extraction, IR drop, DRC and LVS belong
to later stages. The SLVT share above is a count of cell names in the placed
database; skew and insertion delay wait for the clock tree.
