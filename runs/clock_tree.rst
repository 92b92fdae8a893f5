Clock tree design
=================

The first full runs (C2, commit e4fb97c) built the tree with the tree step's
own handling of clock gates below a trunk of three LVT buffers. Both reached
detailed routing and were ended there to start the designed tree. Their trees
missed both targets at the slow corner:

::

   ASAP7  Clock clk  511.10 source latency u_core_reset_sync.stage2$_DFF_P_/CLK ^
                    -288.47 target latency u_shower_input.u_beat.g_group[0].u_gate.u_icg/CLK ^
          [INFO RSZ-0032] Inserted 7717 hold buffers.
   IHP    Clock clk    4.15 source latency u_tag_output.advance$_SDFF_PN0_/CLK ^
          [INFO CTS-0102]  Path depth 8 - 9

The tree step treated the 394 gate inputs as a macro tree, put two buffer
levels below every gate for 25 to 36 flops, and balanced the two trees with
chains of delay buffers (88 in a row on IHP with a 300 um buffer distance).
Each level cost about 30 ps on ASAP7 and 0.2 ns on IHP.

Probes
------

Each probe ran the trunk, the tree step and the balance on the placed
database of the C2 run, with placement parasitics at the slow corner and no
repair. The figures are the latest clock arrival at the core registers from
the corner pin, and the spread over all of them.

.. list-table::
   :header-rows: 1

   * - Kit
     - Tree
     - Insertion
     - Spread
     - 1% to 99%
   * - ASAP7
     - C2 tree (after repair)
     - 524 ps
     - 130 ps
     - 
   * - ASAP7
     - LVT trunk, tree to the gates only, ICGx4 drives its flops
     - 487 ps
     - 215 ps
     - 380 to 426 ps
   * - ASAP7
     - as above, SLVT trunk of 2 and SLVT tree
     - 398 ps
     - 204 ps
     - 291 to 334 ps
   * - ASAP7
     - as above, ICGx8DC, ungated tree delayed
     - 373 ps
     - 129 ps
     - 246 to 279 ps
   * - ASAP7
     - gates copied beyond 70 um
     - 314 ps
     - 100 ps
     - 249 to 274 ps
   * - ASAP7
     - gates copied beyond 40 um
     - 279 ps
     - 32 ps
     - 249 to 270 ps
   * - IHP
     - C2 tree (after repair)
     - 4.15 ns
     - 1.9 ns
     - 
   * - IHP
     - one buffer per 8 flops below each gate
     - 3.68 ns
     - 1.84 ns
     - 2.04 to 2.83 ns
   * - IHP
     - gates copied beyond 300 um
     - 2.55 ns
     - 0.74 ns
     - 1.83 to 2.49 ns
   * - IHP
     - one gate copy and one buffer per 8 flops
     - 2.23 ns
     - 0.31 ns
     - 1.94 to 2.13 ns

On ASAP7 the gate drove most of the late edges. An ICGx4 with 25 to 34 flops
gave a 100 to 120 ps edge at the slow corner, and the gate of the first shower
input group, whose 29 flops lie along 174 um of the west edge, gave 193 ps.
On IHP a gate that drove three buffers took 0.54 ns, and one that drove a
single buffer took 0.19 ns. The last row of each kit is the flow's setting
(commits b96b032 and 6e63759).

The tree step skips a net that a buffer of its own list already drives
(CTS-0105), so the IHP trunk uses sg13g2_buf_16, which is not in the list. A
database name with escaped brackets must reach ``-clk_nets`` as a plain
string, not as a Tcl list, or the step stops with CTS-0056.

Not checked in the probes: the fast corner, routed parasitics and the
repair after the tree. The own clock check of the final layouts gives those.
