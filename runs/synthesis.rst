First synthesis
===============

Both kits were synthesized at full size (``LANES = 3``) with ``make synth-asap7``
and ``make synth-ihp``, at the slow corner, from the RTL as of commit 4ec00fe
with the top level and the shower input, tag encoder and tag output units
taken from the working tree ahead of their commit. The counts are Yosys's
``stat`` in ``synth_stat.txt``, before any scan, tie or repair cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP SG13G2
   * - Cells
     - 42,036
     - 55,441
   * - ABC buffers among them
     - 3,606
     - 10,958
   * - Cells without ABC buffers
     - 38,430
     - 44,483
   * - Estimate of the requirements
     - 46,000
     - 30,000
   * - Flops
     - 9,099
     - 9,099
   * - Clock gates
     - 375
     - 375
   * - Cell area
     - 6,272 um2
     - 838,081 um2
   * - Share of the area in flops
     - 42%
     - 53%
   * - Yosys run time
     - 1 min 35 s
     - 48 s

ASAP7 is 9% under its estimate. The estimate includes about 7,000 clock
gates, hold and repair buffers that only the clock tree and the repair steps
add, so the logic itself is close to the plan.

IHP is 48% over its estimate once ABC's buffers are left out (the floorplan
removes them, and placement buffers the nets again to the kit's fanout
limit of 8). The kit has no cell like ASAP7's OA222 or MAJ, so the same logic
takes 35,000 gates and inverters where ASAP7 takes 29,000. Every flop is a
reset flop (``sg13g2_dfrbpq_1``), and the floorplan adds a tie cell for each
unused reset pin (9,099 more cells), which the count above leaves out.

The ASAP7 cells split by threshold as LVT 23.5% (the flops), RVT 51.8% and SLVT
24.6%, against the specification's limit of 32% SLVT.

Scan netlist and outline
------------------------

The flops were then swapped for their scan twins (SDFHx1 on ASAP7,
``sg13g2_sdfrbpq_1`` on IHP) and the floorplan sized the core at 58%
utilization, 1.2 tall to 1 wide, from that area.

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP SG13G2
   * - Cell area with scan flops
     - 6,936 um2
     - 970,272 um2
   * - Core
     - 99.8 x 119.6 um
     - 1,180 x 1,414 um
   * - Die
     - 104.1 x 124.1 um
     - 1,188 x 1,424 um
   * - Estimate of the plan
     - 105 x 125 um
     - 1,120 x 1,340 um

The IHP core came out 5% wider and taller than planned. Its area at sizing
still includes ABC's buffers (83,000 um2), which the floorplan then trades
for the reset ties (66,000 um2), so the floorplan ends at 57%.

Not yet measured: the growth through placement repair, the clock tree and
hold repair, which fixes the outline at RTL freeze.
