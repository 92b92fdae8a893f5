Vertex tagger plan
==================

The vertex tagger extrapolates each calorimeter shower's axis back to the beam
line in z and in time, and tags the shower with the first compatible vertex of
its event. One SystemVerilog design, ``vtx_tagger``, is hardened twice as a
flat, logic-only macro:

.. list-table::
   :header-rows: 1

   * - Level
     - Kit
     - Core clock
     - Instances in the product
   * - ``vtx_tagger_asap7``
     - ASAP7
     - 1.0835 GHz (922.93 ps), 11 times the 98.5 MHz bunch clock
     - Six, one per time-multiplexed event slot
   * - ``vtx_tagger_ihp``
     - IHP SG13G2
     - 197.0 MHz (5.0761 ns), twice the bunch clock
     - Two

What you see at the ports and registers is specified in the interface
specification (Vertex tagger interface). This plan gives the structure behind
it: the pipeline, the lists, flow control, configuration, resets, test,
floorplan, clocking and the budgets that follow from the targets.

Pipeline
--------

The shower stream carries three records a beat, so the design has three lanes
(``LANES = 3``). Each lane extrapolates one record and compares it with all 32
vertices of the active list in every cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - Input register of the accepted beat, event-start flag
   * - S1
     - \|s\| and table index, r*s partial products reduced to a sum and a
       carry row
   * - S2
     - Path-length table read, r*s rows added, z - r*s
   * - S3
     - r*g partial products reduced to a sum and a carry row
   * - S4
     - r*g rows added, z0 saturated
   * - S5
     - t0 saturated, z0 and t0 registered to drive the match array
   * - S6
     - 32 x 3 bound comparisons, match vectors registered
   * - S7
     - Lowest index, count, no-vertex flag
   * - S8
     - Output register with the untagged accumulation

A beat accepted in cycle 0 is in S0 during cycle 1 and in S8 during cycle 9,
which is the latency of 9 cycles of the interface specification. Three of the
twelve allowed cycles are left. At most two more stages may go ahead of the
compare, because each delays the list copy and so the release of a queue slot
by one cycle.

Every register that carries data or state of the streams moves only when
``advance`` is high. ``advance`` is the port register of ``m_tag_ready``. It
drives the enables of the clock gates of the stream registers, so it reaches a
few hundred gate enables rather than every flop, and it has a full cycle to get
there. There is no skid buffer.

The multipliers are split by hand. Two halves of a plain product took 1,000
to 1,100 ps a stage at the ASAP7 slow corner, so each product is formed as
Booth partial products reduced to a sum and a carry row in one stage, and the
two rows are added in the next. The rounding folds into the product as
z0 = z - floor((r*s + 1023) / 2048) and t0 = t - floor((r*g + 255) / 512), which
equal the interface specification's formulas. The constants sit in spare zero
bits of one partial-product row. The saturation compares the upper bits.

Lists
-----

Every vertex of a list is held in flops as four saturated 12-bit bounds and a
valid bit (49 bits). The tagger holds the active list that the comparators
read and a queue of three lists that fill from the vertex stream, 4 x 32 x 49 =
6,272 flops in all.

The centre of the block is arranged by vertex row. Row v holds the active entry
of vertex v, its three queue entries, the copy multiplexer and the comparators
of vertex v for all three lanes. The copy from a queue slot to the active list
therefore stays inside each row. Only the fill bus (four entries of bounds) and
the lanes' z0 and t0 run across the rows.

The vertex beat is registered at the port together with the window's
half-widths of that cycle, and its bounds are computed and written into its
slot in the next cycle. The first beat of a list clears the valid bits of the
other rows of its slot, so the slots of beats that the list does not send stay
invalid.

A slot is held from the acceptance of its list's first beat until the copy. The
copy happens on the advance that loads the event's first beat into S5, the
register that drives the comparators. The last beat of one event and the first
beat of the next are therefore each compared against their own list. The
throughput guarantee, with its derivation from the queue depth and the copy
stage, is in the interface specification (Events and lists, Throughput
guarantee). One slot would stall back-to-back 8-beat lists at every event, and
two slots stall when event lengths vary. Three slots keep both streams running
under the stated condition.

Flow control
------------

Each ``tready`` output is the AND of ``advance`` and one flop, so it meets its
35% output budget. The flop is computed every cycle from the next state of the
list queue, which uses the current cycle's ``tvalid`` and ``tlast`` through a
few gates. This lets a list that completes in cycle c be claimed in cycle c+2
and a slot that frees at the end of cycle E+5 take a new list in cycle E+6.

Configuration
-------------

The window register, the 32-entry path-length table, CTRL and the counters are
in the core clock domain. The APB bridge runs on ``pclk`` and passes each access
to the core by a four-phase request and acknowledge handshake. Each direction
crosses through a two-flop synchronizer. Address, write data and read data are
held in registers that do not change while the request or acknowledge they
belong to is up, so they cross as qualified data. The bridge also synchronizes
the core's reset indication, so that it can end an access to a core in reset
with ``pslverr``.

The core's read-data register has no reset, and its clock gate opens only on a
read strobe. A core reset therefore never changes it, and a read that meets a
core reset ends with the right data or with ``pslverr``.

Resets and test
---------------

Each reset is synchronized by two flops in its own domain, and every register
that has a reset uses it synchronously. Pipeline data registers have no reset.
The output's valid, keep and last bits do, so no control output is unknown
after reset.

Every clock gate opens on its enable, on its domain's synchronized reset and on
``scan_en``. The synchronous reset then reaches every gated register even when
``m_tag_ready`` is low, and scan shift reaches every flop.

Full scan uses eight chains of equal length, stitched after global placement.
A chain keeps the flops of one clock net (a clock gate's gated clock, or the
free clock) together and in location order, because a hop between two nets
needs hold delay for the difference of their clock arrivals. On ASAP7 this
cut the hops that change clock net from 7,429 to 398 of 9,418 (a probe on the
placement of run F3), and run G2 needed 1,667 hold buffers at the tree stage
against 4,288 for the old order in a probe with the same scripts. Every chain
starts and ends on ``clk`` registers and changes clock domain at most twice,
each time through a lockup latch. Each synchronizer's first stage sits right
ahead of its own second stage, so that it feeds that one flop alone, and no
chain ends on a first stage. The scan ports are declared in the RTL, with
``scan_out`` tied low there, so the RTL, the netlist and the LEF have the same
ports. Each chain ends on a register that resets to 0, and ``scan_out``
presents its true value, so every ``scan_out`` is 0 after reset on both kits.
ASAP7's scan flop (SDFH) has only QN, so there an inverter sits between the
last flop and the port.

Clocking
--------

``clk`` enters at the northeast corner. Most registers sit toward the west
(lanes) and the centre (vertex rows), so the tree starts with a trunk of large
buffers from the corner pin to the centre of the clock loads, one every 120 um
on ASAP7 and 700 um on IHP. From the trunk's end the tree step builds one tree
to the clock gates and the ungated registers, and nothing below the gates. The
clock wires are estimated on M5 on ASAP7, where the trunk and tree run, and
with the fitted wire RC on IHP (Repair and ECO).

.. list-table::
   :header-rows: 1

   * - Part
     - ASAP7
     - IHP
   * - Trunk
     - BUFx16f_ASAP7_75t_SL, 2 stages
     - sg13g2_buf_16, 3 stages
   * - Tree to the gates
     - BUFx8 and BUFx12, SLVT
     - sg13g2_buf_4 and sg13g2_buf_8
   * - Clock gate
     - ICGx8DC_ASAP7_75t_SL, drives its flops
     - sg13g2_slgcp_1, drives one sg13g2_buf_8
   * - Flops below one gate or copy
     - at most 20 within 30 um, or 16 within 30 um where split
     - at most 8

A clock gate of the RTL serves up to 36 flops. On ASAP7 the ICGx8DC drives
them directly, which keeps every gated branch at the same depth. A gate with
more than 20 flops, or with flops spread over more than 30 um (half the
perimeter of their box), is split by halving its flops at the median of the
longer side until each group has at most 16 flops within 30 um. Each group
gets a copy of the gate at its centre, and every other gate is moved to the
centre of its flops. Run F3 split only above 40 flops or 40 um and left the
gates where placement put them. One of its gates drove 25 flops over 28 um
from a corner, and the clock-pin slew reached 65.8 ps at the typical corner
against the 60 ps limit. Run G2, with 411 gate copies, had 24.9 ps, but its
clock power rose to 7.64 mW from F3's 4.56 mW. A coarser split with centred
gates has not been tried.

IHP's fan-out limit of 8 also holds on clock nets, so every gate is split into
groups of at most 8 flops, each group with its own copy of the gate and one
buffer. A gate that drove several buffers arrived up to 0.5 ns later than one
that drove a single buffer, so the copies keep every branch alike. The copies
share their gate's enable and test-enable nets, so each such net with more
than 8 loads gets its own tree of sg13g2_buf_4, built by halving its loads.
A clock net that the tree step leaves with more than 8 loads (the root of the
``pclk`` tree had 16 in run F2) is split over buffers of its driver's kind.

The tree step builds the ungated registers (synchronizers, list control and
the output ready) as a separate, shorter tree. The flow delays its root, one
buffer at a time, until the mean arrival of those registers is within half a
buffer of the median of all registers. On IHP a gate whose flops miss setup,
while the paths that they launch have room, is then delayed by up to two
sg13g2_buf_4 (about 0.13 ns each at the slow corner), and 0.2 ns of slack is
kept on the launching paths. The gates' delay counts in the insertion delay.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Pins on its edge
   * - West band
     - Shower input registers, lanes, path-length table
     - Shower input
   * - Centre
     - 32 vertex rows
     -
   * - South band
     - Vertex input and bound adders, APB bridge, registers and counters
     - Vertex input, APB
   * - East band
     - Encoders, output register, untagged count, ``advance``
     - Tag output and ``m_tag_ready``
   * - North edge
     -
     - ``clk`` at the northeast corner, ``rst_n``, scan

Pins are placed by script in record and bit order. Signals route on M1 to M6
(ASAP7) or Metal1 to Metal5 (IHP). On ASAP7 the power grid is an M6 ring with
M7 straps that carry the pins, because M6 straps across the core leave no room
for the rails' via stacks (PDN-0179). On IHP it is TopMetal1 straps with pins.
M8 and M9, and TopMetal2, are left to the chip.

On ASAP7 each via stack from the M2 rails to an M7 strap has two cut columns
and a cut pitch of 78 nm on every via layer::

   add_pdn_connect -grid core -layers {M2 M7} -max_columns 2 -cut_pitch {0.078 0.078}

pdngen's default stack put a 0.52 um M3 bar across the strap at every rail,
which blocked three M3 tracks a row and covered the SE pins of scan flops, and
its V6 cuts stood 34 nm apart where the rule deck wants 45 nm. Run F3 ended
routing with 29 M3 spacing markers and failed the deck on 7,447 V6 spacings.
Run G2 ended routing with no marker and no V6 error. ``make grid-check-asap7``
runs the deck on the floorplan's grid alone. The narrower stacks raised the
static IR drop from 0.742% (run F3) to 1.305% (run G2), within the 2% limit.
On both kits the drop is computed with the grid fed only where the chip's
straps cross the block's top straps (Integration notes, Power).

Outline
~~~~~~~

The outline is a rectangle 1.2 tall to 1 wide, fixed at RTL freeze so that the
final layout is at 58% utilization. The cell area is taken after global
routing, with the clock tree, hold buffers and repair in, and without fill,
which detailed routing does not change. Core width and height follow from

   core area = cell area / 0.58, width = (core area / 1.2)^(1/2), height = 1.2 width

rounded to whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP
   * - Final cell area (taps in)
     - 7,646 um2
     - 1,088,038 um2
   * - Run
     - C3 ASAP7, global route
     - C3 IHP, global route
   * - Core area at 58%
     - 13,183 um2
     - 1,875,928 um2
   * - Core, sites by rows
     - 1,941 by 466
     - 2,605 by 397
   * - Core width by height
     - 104.814 um by 125.82 um
     - 1,250.40 um by 1,500.66 um
   * - Die, of the core's shape
     - 109.134 um by 130.96 um
     - 1,258.08 um by 1,508.22 um

The die has the core's shape, 1.2 tall to 1 wide, so the ASAP7 die leaves 2.16
um on three sides and 2.98 um at the top. Up to run F3 the ASAP7 die was 130.14
um tall (1.192 to 1) around the same core. Sign-off holds each die's area and
aspect to the table within 0.5%, as goals. These cores are 9% (ASAP7) and 9%
(IHP) larger than the ones that 58% of the synthesized area gave, because the
clock tree, the gate copies and the hold buffers grow the cell area by that
much after placement.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP
   * - Core period
     - 922.93 ps
     - 5.0761 ns
   * - Setup and hold uncertainty
     - 28 ps, 8 ps
     - 150 ps, 50 ps
   * - Derate, early and late, cells and nets
     - 5%
     - 5%
   * - Shower inputs (50%)
     - 461.5 ps
     - 2.538 ns
   * - Vertex inputs (45%)
     - 415.3 ps
     - 2.284 ns
   * - Tag outputs (40%)
     - 369.2 ps
     - 2.030 ns
   * - ``m_tag_ready`` in, ``tready`` out (35%)
     - 323.0 ps
     - 1.777 ns
   * - APB ports (40% of 20 ns)
     - 8.0 ns
     - 8.0 ns
   * - Scan shift period
     - 10 ns
     - 40 ns
   * - Scan inputs (50%), scan outputs (40%)
     - 5.0 ns, 4.0 ns
     - 20 ns, 16 ns
   * - Clock skew, insertion delay from the corner pin
     - 80 ps, 350 ps
     - 0.6 ns, 2.7 ns
   * - Static IR drop per rail
     - 2%
     - 3%
   * - Port driver and load
     - BUFx4_ASAP7_75t_R, 8 fF
     - sg13g2_buf_4, 30 fF
   * - SLVT share
     - at most 32% of cells
     - none

Port budgets count from the mean clock arrival at the registers. The driver
and load stand for a neighbouring block's buffer, about four gate inputs and 30
um (ASAP7) or 100 um (IHP) of wire.

A shower input leaves 922.93 - 461.5 - 28 = 433 ps for the path to its port
register on ASAP7, less the setup time and the 5% derate. A ``tready`` output
leaves 922.93 - 323.0 - 28 = 572 ps for clock-to-output and one AND gate. The
tightest internal paths are the match array (a 12-bit compare fanned out to 32
rows) and the fan-out of ``advance`` to the gate enables, each within one
cycle.

Repair and ECO
--------------

Each stage repairs the design on its own wire estimates. On IHP every stage,
the clock tree included, uses wire RC fitted to sign-off's extraction of run
F3 (``flow/ihp/wire_rc.tcl``, made by ``flow/scripts/fit_wire_rc.py``). The
platform's figures give the cuts 2 ohms where the technology LEF gives 20,
and read F3's global-routed layout at -0.305 ns of setup slack at the slow
corner, where extraction gives -0.429 ns. The fitted figures read -0.399 ns.
ASAP7 keeps the platform's figures, which were already close to extraction.

.. list-table::
   :header-rows: 1

   * - Repair margin
     - ASAP7
     - IHP
   * - Setup, up to global routing
     - 0
     - 0
   * - Hold, from the tree on
     - 10 ps
     - 0.05 ns
   * - Slew and capacitance, up to global routing
     - 10% of each pin's limit
     - 10% of each pin's limit
   * - Setup, ECO
     - 5 ps
     - 0.05 ns
   * - Slew and capacitance, ECO
     - 5%, first round only
     - not repaired

The design repair at placement, at global routing and, on IHP, after the tree
keeps 10% of each slew and capacitance limit in hand, because extraction reads
the routed nets heavier than the estimates do. Repaired to the limits, run G2
left five ASAP7 scan-enable pins at 0.3214 ns (limit 0.32 ns) and one IHP
register output at 309.8 fF (limit 300 fF). Run H1 used them, and no pin is over a slew or capacitance limit on
either kit (runs record, Closure runs).

ASAP7's detailed route runs up to iteration 20 and must end without a marker
in its own session, because a detailed route of the routed database in a new
session adds markers on this layout even when nothing has changed (trial
H1-N in the runs record). Runs F2 and F3 stopped it after iteration 5, since
their markers stood still in the grid's via stacks and the next iteration grew
past 45 GB. With the redesigned grid, iteration 6 cleared the markers of H1.
Before the route, V1 keep-outs are placed on the clock gates' signal pins
wherever a router cut would stand closer than 23 nm corner to corner to one
of the gate's own V1 cuts (V1.S.2, which the router does not know), and they
are removed after it. On IHP, global routing keeps Metal2 and Metal3 sparser,
a hook removes the grid vias beside a detailed-route marker and routes again,
and fill has no decap cells, which break the Metal1 rules when placed after
routing.

ECO on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

A timing repair on the routed database is a stage of the flow
(``make eco-KIT``). It writes ``6_1_fill.odb`` from ``5_route.odb`` and has
its own digest. It extracts the layout as sign-off does, with sign-off's
rules, the technology LEF's cut resistances and, on IHP, sign-off's
capacitance scale (1.12 at slow, 0.88 at fast), and then reads the
constraints again. The repair works in rounds. Each round repairs setup and
then hold on the parasitics read last. Where VTX_SKEW_BUFFER is set (IHP), a
register that still misses setup by the ECO margin, while the paths that it
launches have room, gets up to two buffers ahead of its clock pin. The round
recovers area on IHP in its first round (below), gives the cells under the
last route's markers a site of room on each side,
legalizes the new, resized and padded cells while the others stay put, routes
the changed nets again, repairs antennas where the new wires break the rule,
and extracts the result. Rounds go on while setup or hold misses at any corner
or markers remain, and the stage keeps the round with no marker, no hold miss
and the best setup slack, because routing the resized cells' nets again can
leave a round worse than the one before it. The stage fails when no round
ends without markers. The final stage extracts the written database again and
writes the parasitics of each corner (``6_final.slow.spef``,
``6_final.typical.spef``, ``6_final.fast.spef``).

.. list-table::
   :header-rows: 1

   * - ECO setting
     - ASAP7
     - IHP
   * - Rounds, at most
     - 3
     - 3
   * - Setup repair
     - sizing and pin swaps only
     - sizing and pin swaps, then useful skew
   * - Hold margin
     - 5 ps
     - 0.05 ns
   * - Slew and capacitance repair
     - first round
     - none
   * - Detailed-route iterations
     - up to 20
     - the router's default
   * - Area recovery, first round
     - none
     - down to 58.6% of the core, on cells with 1 ns of setup room

The area recovery downsizes cells that have a smaller drive of the same
function, largest saving first, outside the clock network. A change stays
only if every path through the cell keeps 1 ns of setup slack, the worst
slack of the design does not fall, and every driver on the cell's nets keeps
10% of its capacitance limit. The room is wide because the changed nets are
routed again: with 0.25 ns, paths through downsized cells missed by 0.11 ns
once routed (trial H1-A). The slew and capacitance margins of the earlier
repairs, which the electrical checks need, had left IHP at 59.1% of the core
in run H1.

On ASAP7 the ECO finds nothing to repair once the route is clean and timing
is met, and then routes nothing. Its routes in run H1 added markers because
the routed database keeps every net's guides, so that the router routed the
whole block again (runs record, Release 1.1 ECO). The functional ECO of
release 1.1 routes with the guides of its touched nets only
(``flow/scripts/eco_route.tcl``). The timing ECO of 1.0 is kept as it was.

The ASAP7 settings that differ from the flow's stand in the Makefile
(``ECO_ROUTE_ARGS_asap7``), so that a change to them reruns the ECO alone.

On IHP the repair of slew, capacitance and fan-out buffered 33 nets over the
fan-out limit of run G2's routed layout, and setup fell from -0.099 ns to
-1.741 ns. Without that step a buffering move stopped the setup repair
(RSZ-0074), and it did so on a small ASAP7 test block too, so the setup repair
only sizes cells and swaps pins on both kits. In the closing build H1 the
sizing rounds left the shower input's claim register at -0.039 ns, with its
clock 0.21 ns ahead of the mean arrival that its port budget counts from, and
one buffer ahead of its clock pin closed it (+0.0019 ns).

On ASAP7 no ECO route has ended without markers. G2's changed nets left 36
markers after 5 and after 20 iterations. In H1 the changed nets left 66, a
route of every net again 66, and moving the cells under the markers apart 87,
among them markers on clock root nets that the ECO did not touch. H1's ASAP7
final stage therefore ran on the routed database itself, with the whole
route's 6 markers (runs record, Closure runs).

Functional ECO of release 1.1
-----------------------------

Release 1.1 tags a shower whose z0 or t0 saturated with no vertex (interface
specification, Saturated extrapolations). It is made as an ECO on each kit's
released layout of 1.0, which stays buildable as it is. The RTL change, and the
testbench and model changes, are patches in ``eco/`` that ``make eco1-source``
applies to a copy under ``build/eco1/src``.

The saturation flags meet the match vector in S7. The S6 register already
holds each lane's match vector beside that shower's z0 and t0 flags, so S7
forces index 0, count 0 and the no-vertex flag when either flag is set. The
comparators, the lists and the flow control are untouched, and the flags move
with the rest of the shower's S6 and S7 state on the one advance enable, so a
hold of advance, a list swap or a reset treats a saturated shower as any other.
The S8 untagged accumulation and the UNTAGGED counter read the no-vertex flag
from the S7 register and need no change. An absent shower's record is zeroed
in S7 after the forcing, so it stays all zero.

Only the 36 S7 tag registers of the three lanes (index, count and no-vertex
flag, 12 bits a lane) get a new next-state function. The ECO stage
(``flow/eco.mk``) works on the final database of 1.0:

#. Synthesize the patched RTL with the flow's synthesis settings.
#. Find the registers whose next state differs between the two synthesized
   netlists. Register names match across synthesis runs, gate and net names
   don't. Both netlists and the layout are simulated with the same random
   values on ports and register outputs, a quarter of them biased towards 0
   or 1 so that wide ANDs and ORs take both values.
#. Give each changed register one gate on its old data net where its new
   function allows (new = old AND x, or old OR x). x is built first from the
   layout's nets of the registers and ports that the register's new cone
   starts from, and from the gates already added for other registers: one such
   net, or two through one AND or OR, with inverters where needed. The old data
   net ends the register's longest path, so it then passes one gate more, and
   x arrives early. Only where no such x exists is x taken from the new
   netlist's cone, or the whole fan-in cone copied down to the nets that the
   layout already has with the same function. Nearly constant nets are never
   taken as such cuts.
#. Check the patched layout against the new netlist on a second set of
   values. On a miss, the second set joins the first and the choice is made
   again. Sign-off's equivalence check then compares the final netlist with
   the synthesized patched RTL.
#. Remove the fillers, add the cells and wire them, move each register's data
   pin to its new net, and remove the gates that no longer drive anything.
#. On IHP, where a buffer alone drives a changed register's old data net,
   the buffer becomes that register's gate: it takes the AND or OR cell of
   no greater width at its own place, with the gating term on its second
   input, and the patch's gate goes. The data then pass no stage more than
   in 1.0.
#. Place each gate that feeds a register beside that register, and each
   other new cell at the centre of the cells it connects to. Legalize with
   every start cell locked and a site of room on each side of each new cell.
#. Strip the touched nets' wires and close the incremental global route that
   was opened before the edit, which gives them guides (5_1_eco_place.odb).
#. Route in a stage of its own with every net's guides kept, so that the
   detailed router may move the neighbours of the new cells, repair antennas,
   fill, and write the routed database. Where a pin has no access point
   (DRT-1231), its net is stripped too and the stage routes again in a new
   session.
#. Repair timing in the ECO's rounds (sizing and pin swaps, as in the
   released flow, without IHP's area recovery or setup margin), extract as
   sign-off does, and stream the GDS.

A lane needs the OR of its two flags, an AND of its inverse with each of the
11 index and count bits, and an OR of the old no-vertex term with the AND of
the present flag and the flags' OR, so at least 15 cells a lane and 45 in all. The cone copy adds a
few more where the cheapest x it finds is not the minimal one. The ECO
sign-off configurations bound the cells added, the cells removed and the nets
rerouted (runs record, Release 1.1 ECO).

Hand-off views
--------------

``make views`` writes each kit's views from its final database into
``build/vtx_tagger_KIT/views`` (``flow/views.mk``).

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Content
   * - Layout
     - ``vtx_tagger_KIT.gds``
     - The final GDS
   * - Abstract
     - ``vtx_tagger_KIT.lef``
     - The pins as in the layout, every strap of the top supply layer (M7,
       TopMetal1) as a supply pin, the used layers blocked, and the layers
       above left free
   * - Timing
     - ``vtx_tagger_KIT_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - One corner a session, from that corner's cells and parasitics
   * - Netlist
     - ``vtx_tagger_KIT.v``, ``vtx_tagger_KIT.pg.v``
     - Without and with supply pins, without fill, decap, tap and antenna
       cells
   * - Parasitics
     - ``vtx_tagger_KIT_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - The final stage's extraction
   * - Constraints
     - ``vtx_tagger_KIT.func.sdc``, ``vtx_tagger_KIT.shift.sdc``
     - Each mode's constraints, resolved on the final layout at the slow
       corner

The timing views hold ``scan_en`` low, as functional sign-off does. They read
the functional constraints without the port driving cell, because the timing
model would otherwise count the clock port's driver into every arc.
``make view-check`` checks every corner: each pin of the abstract has a pin in
the timing view, every port meets its budget, and the view's insertion delay
agrees with the clock check of the final layout within 5%. The views were
built and checked on copies of run F3's final databases, where the check
passed at every corner of both kits. The build's own ``make views`` has not
run.

The backpressure run on each kit's final netlist (``tests/backpressure/run.sh``)
goes with the views. Run F3's netlists passed 10 seeds each, with no record
lost, duplicated or altered.

Size
----

LANES equals the records per beat, so requirements 1, 5 and 7 fix it at 3.

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
     - ASAP7 cells (estimate)
   * - Active list and shadow queue (4 x 32 x 49)
     - 6,272
     - 9,400
   * - Match array (3 x 32 x 4 comparators of 12 bits)
     - 100
     - 15,000
   * - Lanes (two multipliers, table read, rounding)
     - 1,200
     - 9,000
   * - Path-length table, window, counters, bridge
     - 700
     - 3,500
   * - Input, encoders, output, control
     - 900
     - 5,000
   * - Clock gates, hold and repair buffers
     -
     - 7,000
   * - Total
     - 9,200
     - 49,000

The requirements estimate 46,000 cells on ASAP7 and 30,000 on IHP. The first
synthesis of both kits (runs record, First synthesis) gave 42,036 cells on
ASAP7, close to the estimate once the clock tree and repair are added, and
44,483 logic cells on IHP, 48% over its estimate. IHP has no cell like
ASAP7's OA222 or majority gate, so the same logic takes about 35,000 gates and
inverters where ASAP7 takes 29,000.

The planned size is therefore corrected as follows. Both kits hold 9,423 flops
after the timing changes of the first placements (copies of z0 and t0 for the
match array and the counters' carry flags).

.. list-table::
   :header-rows: 1

   * - Figure
     - ASAP7
     - IHP
   * - Cells at synthesis, without synthesis buffers
     - 42,000
     - 45,000
   * - Cells placed, with taps, reset ties and repair buffers
     - 43,000
     - 54,000
   * - Cells after the clock tree and hold repair (estimate)
     - 46,000
     - 60,000

On IHP a flop's unused reset pin needs a tie cell. The flow shares each tie
among up to eight neighbouring flops, which keeps about 1,200 ties in place of
9,400.
