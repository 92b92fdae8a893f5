IHP placed timing
=================

Both kits were placed with ``make place-all`` at full size, at the specified
clock, with the scan flops swapped in and eight chains stitched after global
placement. The figures are the flow's placed timing report
(``3_place_timing.rpt``) at the slow corner with ideal clocks.

ASAP7
-----

ASAP7 met setup at every placement. The worst paths are the vertex fill bus
from the vertex input register to the queue slots of the rows and the shower
input ports.

::

   Placed setup timing at the slow corner: WNS 35.165 ps, TNS 0.0 ps
   u_vertex_input.u_beat...value[0] -> u_row[0]...g_slot[0]...value[33]   35.2 ps

Global route of run P4 has no overflow, with M2 and M3 at 43% and 42% of
their resources. Utilization is 58.1% against the floorplan's 58%. SLVT cells
are 7.4% of the placed cells, counted from the cell names.

IHP
---

Run P1 missed by 1.38 ns on the counters. The 32-bit add of the PROTOCOL_ERRORS
counter was mapped as one ripple chain behind the fan-out of ``advance``:

::

   u_tag_output.advance -> u_config.u_counters.g_counter[5].value[31]   -1.38 ns
     ... 20 alternating sg13g2_nand2_2 and sg13g2_nor2b_2 stages ...

A carry-select of the upper bytes (P2) was folded back into one adder by
synthesis (-1.80 ns), and the same select written as toggles (P3) was mapped
into a chain again (-2.07 ns). The counters now carry into each upper nibble
from registered all-ones flags, so no chain is longer than the low nibble's
add, and the counters left the list of worst paths in P4.

P1 also showed the match array: each z0 and t0 bit of a lane drove all 32 rows
through 2.2 ns of ``sg13g2_buf_1`` chains. Each lane now has four gated copies
of z0 and t0, each serving eight rows, and the path left the worst ten.

The held APB address into the core's read multiplexer missed a one-period
bound by 0.75 ns. The address is stable for at least two ``clk`` periods before
the read-data register loads, so the constraint now bounds it by two periods
(reason in the constraints).

.. list-table::
   :header-rows: 1

   * - Run
     - Worst path
     - WNS
   * - P1
     - ``advance`` through the counter add
     - -1.383 ns
   * - P2
     - same, carry-select folded back
     - -1.804 ns
   * - P3
     - same, toggles chained again
     - -2.075 ns
   * - P4
     - vertex fill bus into the rows
     - -1.101 ns

P4's worst path is the vertex fill bus. After the bound add and saturation
(2.4 ns), one ``sg13g2_nor2_1`` drives 0.16 pF across the core height:

::

   u_vertex_input.u_beat...value[9] -> u_row[24]...g_slot[1]...value[6]   -1.10 ns
     _48049_/Y (sg13g2_nor2_1)   fanout 5   0.16 pF   slew 2.05 ns   1.55 ns

The flow's placement runs only electrical repair, so such a driver is sized up
only by the timing repair after the clock tree. A setup repair run on the P4
database in a scratch session (P4-R) reached -0.48 ns. Its remaining paths
are logic depth: the untagged count's 16-bit saturating add into the output
register (-0.48 ns), the low nibble of the counters behind ``advance``
(-0.42 ns) and the 32-bit match count of the encoders (-0.29 ns).

ABC's speed script (P4-S) gave 88,063 cells and 1,026,196 um2 of cell area,
37% more than the area script, and no better slack (-1.165 ns), so the area
script stays.

Run P5 took the three logic-depth paths out in the RTL (commit d883aaa): the
match count is a tree of pairwise sums, the untagged count carries into its
upper nibbles from registered all-ones flags like the counters, and the
counters take ``advance`` at their clock gate rather than through the
protocol-error sum. The placement stage now ends with a setup repair
(``flow/scripts/place_repair.tcl``). Its first version strung 61 rebuffer
cells along some paths, 20 in a row on the fill bus:

::

   Placed setup timing at the slow corner: WNS -0.453 ns, TNS -10.7 ns
     _47415_/Y (sg13g2_nor2_2)           1.45
     rebuffer30888/X ... rebuffer30869/X  (20 x sg13g2_buf_1)   3.76

The hook now removes the rebuffer cells and sizes again without buffering.

.. list-table::
   :header-rows: 1

   * - Run
     - ASAP7 WNS
     - IHP WNS
     - IHP TNS
   * - P4 (electrical repair only)
     - +35.2 ps
     - -1.101 ns
     - -121.2 ns
   * - P5, repair with rebuffer chains
     - +71.0 ps
     - -0.453 ns
     - -10.7 ns
   * - P5, rebuffer chains removed
     - +71.0 ps
     - -0.048 ns
     - -1.4 ns

IHP's worst path in P5 is still the fill bus, from the vertex beat register
through the bound adder to the queue slots of rows 3 and 7 (-0.05 ns). Both
kits are within the 5% of the period that this stage allows (-46 ps on ASAP7,
-0.25 ns on IHP). Hold was not judged at placement.
