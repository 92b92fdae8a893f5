Integration notes
=================

The vertex tagger (``vtx_tagger``) is a flat, logic-only hard macro with no
memories. You place six instances of the ASAP7 macro in the back-end trigger
processor, one per event slot, and two instances of the IHP SG13G2 macro in
the forward trigger chip. All instances of one kit are the same macro with the
same views. The ports and registers are specified in the interface
specification (Vertex tagger interface).

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP SG13G2
   * - Level
     - ``vtx_tagger_asap7``
     - ``vtx_tagger_ihp``
   * - Instances
     - 6
     - 2
   * - Core clock ``clk``
     - 1.0835 GHz (922.93 ps)
     - 197.0 MHz (5.0761 ns)
   * - APB clock ``pclk``
     - 50 MHz
     - 50 MHz
   * - Die
     - 109.134 um by 130.96 um
     - 1,258.08 um by 1,508.22 um
   * - Layers the macro blocks
     - M1 to M7
     - Metal1 to TopMetal1
   * - Layers left to you
     - M8, M9
     - TopMetal2

Both macros are signed off at release 1.0, run J1: SIGNOFF PASS with the
release bars, and the project's own checks pass. Sign-off status at the end of
these notes gives the results, what they do not cover and the open items.

Hand-off views
--------------

Build the views of both kits with ``make views``, or of one kit with
``make views-asap7`` or ``make views-ihp``. They are written from the final
database of the build (``6_final.odb``, its GDS and its parasitics at each
corner) into ``build/vtx_tagger_KIT/views/``, where KIT is ``asap7`` or
``ihp``. Make builds the final database first when it is missing or out of
date, which is a whole flow run. To take the final database from another
results folder, set ``VIEWS_SOURCE_asap7`` or ``VIEWS_SOURCE_ihp``, and to
write the views and their logs under another build folder, set
``VIEWS_HOME``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Committed
   * - ``vtx_tagger_KIT.gds``
     - Stream of the final layout
     - no
   * - ``vtx_tagger_KIT.lef``
     - Abstract with the signal pins, VDD and VSS pins on all shapes of the
       top supply layer, and each layer that the macro uses blocked over the
       whole die
     - yes, under ``views/``
   * - ``vtx_tagger_KIT_CORNER.lib``, for the slow, typical and fast corners
     - Timing model of cell ``vtx_tagger`` in library
       ``vtx_tagger_KIT_CORNER``, with VDD and VSS as supply pins at the
       corner's voltage
     - yes, under ``views/``
   * - ``vtx_tagger_KIT.v``, ``vtx_tagger_KIT.pg.v``
     - Netlist without and with supply pins. Fill, decap, tap and antenna
       cells are left out.
     - no
   * - ``vtx_tagger_KIT_CORNER.spef``
     - Parasitics of the final stage's extraction at the corner
     - no
   * - ``vtx_tagger_KIT.func.sdc``, ``vtx_tagger_KIT.shift.sdc``
     - Constraints of each mode, written on the final layout at the slow
       corner with the variables, sourced files and mean clock arrivals
       resolved
     - no (their sources are under ``constraints/``)

The abstract is compared with the layout before it is written. Its size must
equal the die, each signal pin must match the layout and lie on its edge and
that edge's layer, the supply pins must equal the grid's shapes on the top
supply layer, and nothing may be blocked above that layer. If one item
fails, no LEF is written.

Each timing view is written in a separate session that holds only its
corner's cells and parasitics. It takes the functional constraints with
``scan_en`` held low and without ``set_driving_cell``, because
``write_timing_model`` would count the clock port's driver into each arc.
The session stops if a driving cell is left. Apply your drivers in chip
timing. Shift timing is not in the Liberty views, so time shift with the
netlist, the SPEF and the shift SDC. The inputs ``paddr[1:0]`` and
``pwdata[31:16]`` reach no register and have no arc.

The SPEF files come from one extraction with sign-off's rules. On IHP the
slow and fast files scale the capacitance by 1.12 and 0.88, as sign-off does.
The three ASAP7 files hold the same values.

``make view-check`` (or ``view-check-asap7``, ``view-check-ihp``) checks the
views at each corner and ends with ``view_check KIT: pass`` or with the number
of corners that failed. At each corner it places the macro alone in a
wrapper and checks the following:

- Every pin of the abstract is in the timing view, and the other way round.
- With the constraints' port driver and load, and the neighbours clocked at
  the middle of the view's clock tree paths, each port meets its budget
  for setup and hold.
- The view's latest ``clk`` arrival, with the port driver and the 5% late
  derate, lies within 5% of a clock check of the final layout at that corner.

The abstract and the three timing views of each kit are committed under
``views/`` with the names above. They are generated files, so do not edit
them. The sign-off command's rebuilt check compares each committed view with
the one just built, Liberty figures within 1% or 0.5 ps. ``make signoff``
builds the views before it runs the sign-off command, and runs the view check
after it. The netlists, GDS, SPEF and written SDC are not committed. Build
them from the checkout.

The hand-off also includes the backpressure run on each final netlist
(``tests/backpressure/run.sh KIT NETLIST``), which ``make signoff`` runs with
10 seeds and without cell delays (runs record, Backpressure run).

Corners and modes
-----------------

.. list-table::
   :header-rows: 1

   * - Corner
     - ASAP7
     - IHP SG13G2
     - Judged at sign-off
   * - slow
     - SS, 0.63 V, 100 C
     - slow, 1.08 V, 125 C, capacitance x1.12
     - Setup and hold in both modes, maximum RC
   * - typical
     - TT, 0.70 V, 25 C
     - typ, 1.20 V, 25 C
     - Clock-pin slew only (60 ps and 150 ps)
   * - fast
     - FF, 0.77 V, 0 C
     - fast, 1.32 V, -40 C, capacitance x0.88
     - Setup and hold in both modes, minimum RC

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
     - Constraints
   * - ``func``
     - 922.93 ps (ASAP7), 5.0761 ns (IHP)
     - 20 ns, asynchronous to ``clk``
     - held 0
     - ``constraints/func/vtx_tagger_KIT.sdc``
   * - ``shift``
     - 10 ns (ASAP7), 40 ns (IHP)
     - as ``clk``, on the same waveform
     - held 1
     - ``constraints/shift/vtx_tagger_KIT.sdc``

In both modes the setup and hold uncertainty is 28 ps and 8 ps on ASAP7 and
150 ps and 50 ps on IHP, and cells and nets are derated by 5% early and late.

Placement and pins
------------------

Place each instance upright or turned by half a turn, mirrored or not (N, S,
FN, FS). A quarter turn would lay the macro's top straps parallel to yours,
and the power figures below would no longer hold. The abstract blocks all
layers up to the top supply layer over the whole die, so your signals can
cross the macro on M8 and M9 (ASAP7) or TopMetal2 (IHP) only. On IHP that is
the layer of your straps too.

The 598 signal pins are spread evenly along the core's span of each edge, in
record and bit order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer (ASAP7, IHP)
     - Pins, from the south or west end
   * - West
     - M4, Metal3
     - ``s_shower_tdata`` record by record, each record's 64 data bits
       followed by its 8 ``s_shower_tkeep`` bits, then ``s_shower_tlast``,
       ``s_shower_tvalid``, ``s_shower_tready`` (219 pins)
   * - East
     - M4, Metal3
     - ``m_tag_data`` record by record, each record's 48 bits followed by its
       ``m_tag_keep`` bit, then ``m_tag_last``, ``m_tag_untagged``,
       ``m_tag_valid``, ``m_tag_ready`` (166 pins)
   * - South
     - M5, Metal4
     - ``s_vertex_tdata`` entry by entry, each entry's 24 bits followed by its
       3 keep bits, then ``s_vertex_tlast``, ``s_vertex_tvalid``,
       ``s_vertex_tready``, ``pclk``, ``presetn``, ``paddr``, ``psel``,
       ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``,
       ``pslverr`` (194 pins)
   * - North
     - M5, Metal4
     - ``scan_en`` at the west end, ``scan_in[i]`` and ``scan_out[i]`` over
       the stripe of chain i, chains 0 to 7 from west to east, then
       ``rst_n`` and ``clk`` (19 pins)

Clocks
------

Bring ``clk`` to the pin at the northeast corner, on the last M5 (ASAP7) or
Metal4 (IHP) track at the east end of the north edge. ``rst_n`` sits four
tracks west of it. The macro's clock tree starts at that pin with a trunk of
buffers toward the centre of the registers. ``pclk`` enters on the south edge
with the APB pins. It is asynchronous to ``clk``, and the macro crosses
between them itself.

The timing views give the minimum and maximum clock tree path of ``clk`` and
of ``pclk``. Balance your clock to each instance with them. The insertion
delay target counts from the corner pin, with the port driver and the 5% late
derate, and is met when the latest arrival at a ``clk`` register is within it.
Skew is the spread of the late arrivals at the ``clk`` registers, from the
clock check of the final layout of run J1.

.. list-table::
   :header-rows: 1

   * - Corner
     - ASAP7 ``clk`` tree path, min to max
     - ASAP7 skew
     - IHP ``clk`` tree path, min to max
     - IHP skew
   * - slow
     - 205.3 to 239.8 ps
     - 22.8 ps
     - 1.727 to 2.214 ns
     - 0.511 ns
   * - typical
     - 161.5 to 190.0 ps
     - not measured
     - 1.090 to 1.392 ns
     - not measured
   * - fast
     - 138.0 to 163.2 ps
     - 18.6 ps
     - 0.733 to 0.933 ns
     - 0.210 ns
   * - Target
     - insertion at most 350 ps
     - at most 80 ps
     - insertion at most 2.7 ns
     - at most 0.6 ns

The clock check of the final layout of run J1 reads an insertion delay of
262.9 ps (slow) and 176.4 ps (fast) on ASAP7, and 2.379 ns (slow) and 1.000 ns
(fast) on IHP.

Port budgets
------------

Each budget is the share of its clock's period that your side of the port
may use. It counts from the mean clock arrival at the macro's registers,
which is the middle of the clock tree paths in the timing view. Clock the
neighbouring registers at that arrival to keep the budgets as stated. The
minimum external delay is 0 on all ports. Drive each input with at least
BUFx4_ASAP7_75t_R (ASAP7) or sg13g2_buf_4 (IHP), and load each output with
at most 8 fF (ASAP7) or 30 fF (IHP). These stand for a neighbour's buffer
with about four gate inputs and 30 um (ASAP7) or 100 um (IHP) of wire.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Share
     - ASAP7
     - IHP
   * - ``s_shower_tdata``, ``s_shower_tkeep``, ``s_shower_tlast``,
       ``s_shower_tvalid``
     - ``clk``
     - 50% in
     - 461.5 ps
     - 2.538 ns
   * - ``s_vertex_tdata``, ``s_vertex_tkeep``, ``s_vertex_tlast``,
       ``s_vertex_tvalid``
     - ``clk``
     - 45% in
     - 415.3 ps
     - 2.284 ns
   * - ``m_tag_data``, ``m_tag_keep``, ``m_tag_last``, ``m_tag_untagged``,
       ``m_tag_valid``
     - ``clk``
     - 40% out
     - 369.2 ps
     - 2.030 ns
   * - ``m_tag_ready``
     - ``clk``
     - 35% in
     - 323.0 ps
     - 1.777 ns
   * - ``s_shower_tready``, ``s_vertex_tready``
     - ``clk``
     - 35% out
     - 323.0 ps
     - 1.777 ns
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - 40% in
     - 8.0 ns
     - 8.0 ns
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 40% out
     - 8.0 ns
     - 8.0 ns
   * - ``scan_en``, ``scan_in``
     - ``clk`` in shift
     - 50% in
     - 5.0 ns
     - 20 ns
   * - ``scan_out``
     - ``clk`` in shift
     - 40% out
     - 4.0 ns
     - 16 ns
   * - ``rst_n``, ``presetn``
     - none
     - asynchronous
     -
     -

The same shares apply in shift mode, taken of the shift period. Every chain
starts and ends on a ``clk`` register, so the scan ports are timed on ``clk``.

Resets
------

Both resets are asynchronous at the port. Each is synchronized by two flops
in its clock domain and then acts synchronously, so keep both clocks running
while a reset is held. The core reset acts from the third rising edge of
``clk`` after ``rst_n`` falls and ends at the third rising edge after it
rises. ``presetn`` behaves alike on ``pclk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 3 ``pclk`` cycles (60 ns), which is 66 ``clk`` cycles on ASAP7 and 12
       on IHP
     - The pipeline, the lists, CTRL, WINDOW, the path-length table and the
       counters. Both ``tready`` outputs and ``m_tag_valid`` stay low, and
       APB transfers end with ``pslverr``.
   * - ``presetn``
     - 3 ``pclk`` cycles (60 ns)
     - The APB bridge. The core and both streams keep running.

The core reset must be this long so that the bridge sees it and aborts a
transfer that waits for the core. A stream port accepts a beat again from the
first cycle after its reset ends, once CTRL.ENABLE is set. An APB transfer may
start in the first ``pclk`` cycle after ``presetn`` ends.

Restart after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The streams carry no event number, so events and lists pair by their order
from a core reset. Whenever you assert ``rst_n``, you must do the following:

- Restart the shower source at the first beat of an event and the vertex
  source at the first beat of a list.
- Make the sorter discard the event it has open, because it will never get
  that event's ``m_tag_last``. The first output beat after a core reset
  opens an event.
- Write the window and the path-length table again, then set CTRL.ENABLE.
  Neither stream is accepted before that.

If the sources are not restarted, every later event is tagged against the
wrong list, with no error flag, until the next core reset. The APB reset
alone leaves the streams running.

Ready at the tag output
-----------------------

The macro registers ``m_tag_ready``. The sorter must take every beat that is
offered with ``m_tag_valid`` in a cycle after one in which it held
``m_tag_ready`` high, whatever it drives in the current cycle. One cycle
after ready falls, the whole pipeline holds.

Power
-----

The macro's grid ends on its own top supply layer, which leaves the next
layer to you. Run your straps across the macro's straps at right angles, and
the grid is fed wherever they cross.

.. list-table::
   :header-rows: 1

   * - Kit
     - Macro straps
     - Your straps over the macro
     - Pitch of each net
   * - ASAP7
     - M7, upright, 0.544 um wide, each net at a 10.8 um pitch, with an M6
       and M7 ring around the core
     - M8, VDD and VSS alternating
     - 21.6 um
   * - IHP SG13G2
     - TopMetal1, upright, 2.2 um wide, each net at a 37.8 um pitch
     - TopMetal2, VDD and VSS alternating
     - 75.6 um

The VSS straps lie half a pitch from the VDD straps, on the macro and on your
grid. Sign-off computes the static drop of the macro with a feed point at
each crossing, with your first VDD strap a quarter pitch above the lower core
edge (7.56 um above the die's lower edge on ASAP7 and 22.68 um on IHP). A
sparser grid gives a larger drop than the one reported. The feed points
stand in ``signoff/vtx_tagger_KIT.power.toml``, which
``make power-sources-KIT`` writes from the final layout.

The specification's static drop limit per rail is shared by the macro and
your grid, since the two drops add. Your grid, from the supply to the
crossings over each instance, may use what the macro leaves.

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP SG13G2
   * - Limit per rail
     - 2%
     - 3%
   * - Macro drop, worse rail (run J1)
     - 1.311%
     - 0.067%
   * - Left for your grid
     - 2% less the macro drop
     - 3% less the macro drop
   * - Power of one instance on the testbench workload
     - 14.50 mW
     - 79.62 mW

These figures come from run J1. They leave 0.689% for your grid on ASAP7 and
2.933% on IHP.

Scan
----

Full scan uses eight chains of equal length, one for each pair of
``scan_in[i]`` and ``scan_out[i]``, with all flops of both clocks on a
chain. Each chain starts on a ``clk`` register and ends on a ``clk`` register
that resets to 0 (a counter snapshot copy). Each port is buffered into or out
of its chain. Run J1 has 9,426 scan flops on each kit.

.. list-table::
   :header-rows: 1

   * - Kit
     - Flops and lockup latches in each chain
   * - ASAP7
     - 1,179, 1,179, then 1,178 flops in chains 2 to 7; chains 6 and 7 have 2 lockup latches each, the others none
   * - IHP SG13G2
     - 1,179, 1,179, then 1,178 flops in chains 2 to 7; chain 5 has 2 lockup latches, the others none

To shift, hold ``scan_en`` high and run ``clk`` and ``pclk`` together at the
shift frequency (100 MHz on ASAP7, 25 MHz on IHP), from one source. Every
clock gate opens on ``scan_en``, so all flops shift. Sign-off times shift
with both clocks on one waveform. The shift simulation also passes with
``pclk`` a quarter period before or after ``clk``, but that offset is not
timed. Change ``scan_en`` only between shift and capture, at least one shift
period ahead of the next clock edge. Sign-off holds it constant in both modes
and does not time its change. Capture cycles are timed only as functional
mode, in which ``clk`` and ``pclk`` are asynchronous.

A chain that holds ``pclk`` registers passes from ``clk`` to ``pclk`` and back
through a lockup latch each way (``scan_lockup_*``, DLLx1_ASAP7_75t_L or
sg13g2_dllrq_1). A latch takes the clock of the flop ahead of it and is
transparent while that clock is low, which holds the data for half a cycle
against the skew between the trees.

A bit shifted in at ``scan_in[i]`` appears at ``scan_out[i]`` after as many
shift cycles as the chain has flops. On IHP it arrives unchanged. ASAP7's
scan flop has only an inverted output, so the data inverts at each stage, and
an inverter between the last flop and ``scan_out`` presents that flop's true
value. On ASAP7 a bit therefore arrives inverted when its chain has an even
number of flops and unchanged when the number is odd.

After a reset, with ``scan_en`` low, all ``scan_out`` bits are 0 on both kits.
Hold ``scan_en`` low in functional operation.

Sign-off status
---------------

The sign-off command judges each macro alone. It covers the following:

- The testbench on the RTL and both netlists, with coverage and mutants.
- Equivalence and clock-domain crossings.
- Setup, hold and the other timing checks in both modes at the slow and fast
  corners, with extracted parasitics and 5% OCV, the port budgets, slew,
  capacitance and fan-out.
- Placement, routing, antennas, the grid, static IR drop with the feed
  points above, DRC and LVS.

``make signoff`` adds the project's checks of the final layout: utilization
and SLVT share, clock skew and insertion delay at the slow and fast corners,
the view check at each corner, the backpressure run, scan shift through each
chain and a four-state reset simulation of the final netlist.

.. list-table::
   :header-rows: 1

   * - Result of the closing run
     - ASAP7
     - IHP SG13G2
   * - Verdict
     - SIGNOFF PASS with the release bars; own checks pass
     - SIGNOFF PASS with the release bars; own checks pass
   * - Worst setup slack
     - +14.9 ps
     - +0.0089 ns
   * - Worst hold slack
     - +7.1 ps
     - +0.050 ns
   * - Utilization (target 58%)
     - 58.0%
     - 58.6%

These are not covered:

- Your grid down to the crossings, the clock tree above the ``clk`` pin, and
  timing with your real drivers, loads and neighbours.
- Timing at the typical corner, where only clock-pin slew is judged.
- Timing of capture cycles beyond what the functional mode covers.
- Dynamic drop, electromigration and crosstalk, for which the sign-off command
  has no check.
- Gate-level timing of the backpressure run, which simulates the netlist
  without cell delays.

Open items
~~~~~~~~~~

None: ``signoff/pending`` is empty. On ASAP7 the router keeps its V1 cuts off
the places beside the clock gates' own cuts that break V1.S.2, and the deck
checks 36 of the die's 154 windows, so a pair beside a scan flop would only
show in your own run of the deck on the whole GDS.
