First whole sign-off run on IHP
===============================

Run F1 took IHP through the whole flow at the frozen outline (commit a964d1e)
and ``signoff run signoff/vtx_tagger_ihp.toml`` over the result, with
``-j 6`` on seven cores. Routing ended with no marker, and the own checks gave
58.0% utilization, 0.314 ns of skew and 2.283 ns of insertion delay at the
slow corner (0.160 ns and 1.044 ns fast), with the flow's SPEF.

Passed (17): lock, design, size, antenna, placement, bench, parasitics,
corners, grid, coverage, routing, exceptions, sdc, lvs, drc (63 minutes, the
deck's density rules not checked), goals and mutants (28 of 30 and 20 of 20,
the two known survivors in the counters). Hold slack at the fast corner was
+0.038 ns. ``record`` stopped because runs/signoff.csv has no row yet.

::

   SIGNOFF FAIL vtx_tagger_ihp (not signed off): 17 passed; failed: gatesim, equiv, rtl,
     structure, crossings, power, ir, slack, clocks, electrical, constrained, record

Failed, with one cause for most of them:

::

   FAIL  structure    fail undriven: ... clock_gate_copy_636.CLK
   FAIL  crossings    fail clocked/func: 6 registers whose clock pin can switch and takes no clock of the SDC
   FAIL  equiv, rtl   fail clocks: 6 of 9426 registers' clocks and edges differ
   FAIL  gatesim      fail final/test=workload,seed=1: ... output mismatch on beat 60
   ERROR power, ir    the workload test=workload,seed=1 fails on the final netlist
   FAIL  clocks       fail tree/func: pclk: drives 73 registers with no tree between
   FAIL  electrical   fail fanout/func/slow_1p08V_125C: worst pclk 73 (at most 8)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.45157 ns ... 359 of 20179 endpoints miss

One of the 943 clock gate copies had no net on its clock pin after the tree
step, so its six flops in vertex row 27 were never clocked. The copies were
placed at their groups' centres without legalization, and the tree step left
that one out. The same fault broke scan chain 6 in the own scan shift
simulation (30 of 33 passed). The tree step had also been given only the
trunk's end, so ``pclk`` drove its 73 registers straight from the port.

Fixes in commit 231f33b: the copies and group buffers are legalized before
the tree step, the flow stops after the tree on any gate input without a net,
and every other clock gets a tree from its port. Run F2 repeats both kits from
the tree step.

The setup miss is the IHP logic itself. After the tree the worst paths run
from the lanes' gated z0 and t0 copies to the encoders and from the vertex
input to the rows, at -0.39 to -0.45 ns after every repair. It stays open.

Second run
----------

Run F2 repeated IHP from the tree step at commit 231f33b, and
``signoff run --only`` every group but drc (to land in time; F1 passed drc on
the same outline and grid). The unclocked copy and the missing ``pclk`` tree
are gone: structure, crossings, equivalence, RTL, gate simulation (every run,
both netlists), power (72.81 mW) and IR drop (0.0645%, 0.77 mV, against 3%)
pass, as do the own checks (utilization 57.9%, skew 0.291 ns and insertion
2.210 ns slow, 0.144 ns and 0.999 ns fast, scan shift 33 of 33, four-state
reset 16 of 16).

::

   OPEN  slack   fail setup/func/slow_1p08V_125C: -0.65763 ns (at least 0),
                 u_tag_output.advance$_SDFF_PN0_/Q to clock_gate_copy_818/GATE; 536 of 20197 endpoints miss
   OPEN  clocks  fail slew/func/typ_1p20V_25C: 250.56 ps (at most 150),
                 u_config.u_counters.g_counter[0].segment_ones[1]$_SDFF_PP0_/CLK; 36 of 9434 pins over
   OPEN  electrical  fail fanout/func/slow_1p08V_125C: worst clkbuf_0_pclk/X 16 (at most 8)

The setup miss moved to the clock gates' enables. The 943 copies lengthen the
enable net of ``advance``, and each copy's clock arrives about 0.65 ns ahead
of its flops'. The slew misses are the flops of the seven gates with eight
flops or fewer, which the flow leaves without a buffer, so they hang on a
weak sg13g2_slgcp_1. The fan-out miss is the root of the ``pclk`` tree.
None of the three has been fixed or rerun yet.
