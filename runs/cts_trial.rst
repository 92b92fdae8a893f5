Trial clock tree on ASAP7
=========================

The stock clock-tree stage of the flow (``do-cts``) was run once on the P5
placed database of ASAP7, with the platform's tree settings and the flow's
repair after the tree, to see what the next stage must handle. It is not part
of the flow yet.

The tree builder put the 394 clock-gate inputs on a tree of their own, which
it treats as a macro tree, and the 60 ungated registers on a second one. Each
gate's output got its own small tree (for example 31 to 33 sinks below each
gate of the vertex input register).

The repair after the tree then stopped:

::

   [INFO RSZ-0032] Inserted 8909 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   final | ... | -280.337 | -3011.498 | u_shower_input.u_beat.g_group[0].value[6]$_DFF_P_/D

The worst hold path is a shower input port into its port register. The flow's
copy of the constraints still gives the port delays against the ideal clock,
so every input path sees the whole insertion delay (about 280 ps) as a hold
miss. The next stage must read the constraints again once the tree is built
(``set ::clock_tree_built 1``, then the SDC), so that the port budgets count
from the mean clock arrival, and only then repair, as the sign-off tool's
notes on closing describe. The gate tree and the register tree also need to be
balanced against each other by the project's own clock script.

Not run: routing, and the same trial on IHP.
