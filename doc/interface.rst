Vertex tagger interface
=======================

The vertex tagger (``vtx_tagger``) tags each shower record of an event with the
first compatible vertex of that event's vertex list. It has two AXI4-Stream
inputs, one valid/ready output and an APB3 slave for configuration. Everything
you see at the ports and registers is given here. The plan explains how it is
built.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.0835 GHz on ASAP7 and 197.0 MHz on IHP SG13G2
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous at the port
   * - ``pclk``
     - in
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous at the port

Every input and output other than the APB signals is timed to ``clk``. The APB
signals are timed to ``pclk``.

``pclk`` may stop between transfers, but not while a reset is held.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``s_shower_tdata``
     - 192
     - in
     - Three shower records, record i in bits [64i+63:64i]
   * - ``s_shower_tkeep``
     - 24
     - in
     - One bit per byte of ``s_shower_tdata``
   * - ``s_shower_tlast``
     - 1
     - in
     - Last beat of an event
   * - ``s_shower_tvalid``
     - 1
     - in
     - Beat valid
   * - ``s_shower_tready``
     - 1
     - out
     - Beat accepted when high with ``s_shower_tvalid``
   * - ``s_vertex_tdata``
     - 96
     - in
     - Four vertex entries, entry j in bits [24j+23:24j]
   * - ``s_vertex_tkeep``
     - 12
     - in
     - One bit per byte of ``s_vertex_tdata``
   * - ``s_vertex_tlast``
     - 1
     - in
     - Last beat of a vertex list
   * - ``s_vertex_tvalid``
     - 1
     - in
     - Beat valid
   * - ``s_vertex_tready``
     - 1
     - out
     - Beat accepted when high with ``s_vertex_tvalid``
   * - ``m_tag_data``
     - 144
     - out
     - Three tag records, record i in bits [48i+47:48i]
   * - ``m_tag_keep``
     - 3
     - out
     - Bit i is set when record i is present
   * - ``m_tag_last``
     - 1
     - out
     - Last beat of an event
   * - ``m_tag_untagged``
     - 16
     - out
     - Untagged showers of the event so far
   * - ``m_tag_valid``
     - 1
     - out
     - Beat valid
   * - ``m_tag_ready``
     - 1
     - in
     - Sorter ready, registered at the port
   * - ``paddr``
     - 12
     - in
     - APB byte address
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - in
     - APB control
   * - ``pwdata``
     - 32
     - in
     - APB write data
   * - ``prdata``
     - 32
     - out
     - APB read data
   * - ``pready``
     - 1
     - out
     - APB transfer done
   * - ``pslverr``
     - 1
     - out
     - APB transfer failed
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable
   * - ``scan_in``
     - 8
     - in
     - Scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - Scan chain outputs, tied low in the RTL and connected when the chains are stitched

Hold ``scan_en`` low in functional operation. The scan inputs are not read in
the RTL.

Every ``scan_out`` bit is 0 after reset on both kits. Each chain ends on a
register that resets to 0, and ``scan_out`` presents that register's true
value. ASAP7's scan flop has only an inverted output, so on ASAP7 the chain's
last flop drives ``scan_out`` through an inverter, and the data inverts at each
stage along the chain.

For scan shift, hold ``scan_en`` high and run ``clk`` and ``pclk`` on one
waveform, at 100 MHz on ASAP7 or 25 MHz on IHP. Chain i runs from
``scan_in[i]`` to ``scan_out[i]`` in the order of the stitched layout, and
starts and ends on ``clk`` registers. Where it changes clock it passes a
lockup latch, which adds no shift cycle, so a bit reaches ``scan_out`` after
as many cycles as the chain has flops.

Shift overwrites every register, so apply both resets before functional
operation.

Records
-------

Shower record (64 bits)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [12:0]
     - z
     - unsigned, 1 mm
   * - [24:13]
     - r
     - unsigned, 1 mm
   * - [40:25]
     - s = dz/dr
     - signed Q5.11
   * - [54:41]
     - t
     - signed, 10 ps
   * - [63:55]
     - cluster ID
     - 9 bits

Record i is present when all eight keep bits [8i+7:8i] are set and absent when
none is set. A record with some but not all of its keep bits set is treated as
absent and counted as a protocol error.

Vertex entry (24 bits)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [11:0]
     - z
     - signed, 1 mm
   * - [23:12]
     - t
     - signed, 10 ps

Entry j of beat b of a list is stored in vertex slot 4b+j, so the vertex index
of a tag is always the slot number. An entry is valid when all three keep bits
[3j+2:3j] are set. An entry with no keep bit set leaves its slot invalid. An
entry with some but not all keep bits set also leaves its slot invalid and is
counted as a protocol error. A list holds at most eight beats (32 slots). Slots
of beats that the list does not send stay invalid.

Tag record (48 bits)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [8:0]
     - cluster ID
     - Copied from the shower record
   * - [13:9]
     - vertex index
     - Lowest compatible slot, 0 when there is none
   * - [19:14]
     - count
     - Number of compatible slots, 0 to 32
   * - [20]
     - no vertex
     - Set for a present record whose count is 0. From release 1.1 the count
       is 0 whenever z0 or t0 saturated.
   * - [32:21]
     - z0
     - signed, 1 mm
   * - [44:33]
     - t0
     - signed, 10 ps
   * - [45]
     - z0 saturated
     - Set when z0 was clipped to its range
   * - [46]
     - t0 saturated
     - Set when t0 was clipped to its range
   * - [47]
     - truncated list
     - Set when the event's vertex list lost beats after its eighth

Bit i of ``m_tag_keep`` is set when shower record i of the input beat was
present. All 48 bits of an absent record are zero.

Arithmetic
----------

Each present shower record is extrapolated to the beam line.

- z0 = z - r*s. The product keeps its 11 fraction bits. The difference is
  rounded half up to 1 mm (add one half, then take the floor) and saturated to
  the signed 12-bit range [-2048, 2047]. In integers,
  z0 = sat12(floor((z*2048 - r*s + 1024) / 2048)).
- t0 = t - r*g. The path-length factor g (unsigned Q3.9) is entry \|s\|[14:10] of
  the path-length table. \|s\| saturates at 32767, so s = -32768 reads entry 31.
  In integers, t0 = sat12(floor((t*512 - r*g + 256) / 512)).

A saturation flag is set when the rounded value, before saturation, lies
outside [-2048, 2047]. For z0 that is floor((z*2048 - r*s + 1024) / 2048), so
an exact value of 2047.5 sets the flag and -2048.5 does not. The same holds for
t0 with floor((t*512 - r*g + 256) / 512).

Each valid vertex entry is turned into bounds when its beat is accepted, with
the half-widths hz and ht of the WINDOW register as they stand in that cycle:

- zlo = sat12(z - hz), zhi = sat12(z + hz)
- tlo = sat12(t - ht), thi = sat12(t + ht)

Slot v is compatible with a shower when it is valid, neither z0 nor t0
saturated, zlo <= z0 <= zhi and tlo <= t0 <= thi. Both bounds are inclusive.

Saturated extrapolations
~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.1, a present shower whose z0 or t0 saturated is compatible with
no slot. Its tag record carries vertex index 0, count 0 and the no-vertex flag,
and it counts in ``m_tag_untagged`` and in the UNTAGGED counter like any other
record with the no-vertex flag. Its cluster ID, z0, t0, both saturation flags
and the truncated-list flag are reported as before. Ports, registers, latency,
throughput and flow control are the same in both releases.

Release 1.0 compared the clipped value. A clipped z0 of 2047 then lies inside
every slot whose zhi saturated at 2047, so a shower that points far outside the
range was tagged with a vertex near the edge. For example, a vertex at z = 2000
with hz = 100 has zhi = sat12(2100) = 2047, and a shower whose unsaturated z0
is 3000 reads 2047 and was tagged with that slot. The same holds at -2048 and
for t0. An extrapolation that left the range says only that the shower does
not point at the beam line within the range, so it is tagged with no vertex.

Note that this also drops a shower whose rounded value lies just outside the
range but within the window of a slot at the edge. With hz = 100, a vertex at
z = 2000 and a shower at z = 2050 with r = 0, 1.0 gave vertex 0 with count 1,
and 1.1 gives no vertex. Such a shower lies at most hz (255 mm) or ht
(2.55 ns) beyond the range.

A shower whose rounded z0 or t0 is exactly 2047 or -2048 did not saturate, and
still matches a slot whose bound saturated at that end. An absent record is all
zero whatever its data would give. A list swap, a hold of advance or a reset
acts on a saturated shower as on any other.

No register tells the two releases apart. Within a record, the saturation
flags tell a saturated shower from one that found no compatible slot.

Tag output and flow control
---------------------------

The tagger registers ``m_tag_ready`` at the port into its advance register.
Every register that carries data or state of the streams moves only in a cycle
in which advance is high. In cycle n, advance equals ``m_tag_ready`` of cycle
n-1, so:

- A beat leaves the output in a cycle in which ``m_tag_valid`` and advance are
  both high. The sorter must take every beat offered in a cycle that follows a
  cycle in which it held ``m_tag_ready`` high. ``m_tag_ready`` in the current
  cycle does not decide the transfer.
- When ``m_tag_ready`` is low in cycle n-1, the whole pipeline holds in cycle
  n, and the output beat stays unchanged.
- Both ``tready`` outputs are low in any cycle in which advance is low.

``m_tag_data`` and ``m_tag_untagged`` are undefined while ``m_tag_valid`` is
low. ``m_tag_keep`` and ``m_tag_last`` are zero whenever ``m_tag_valid`` is
low.

Every accepted shower beat gives exactly one output beat, in order, including
beats with no present record. ``m_tag_last`` copies ``s_shower_tlast``.
``m_tag_untagged`` is the number of present records of the event, up to and
including this beat, whose no-vertex flag is set. On the beat with
``m_tag_last`` it is the event's total. It saturates at 65535.

Latency
~~~~~~~

A shower beat accepted in cycle 0 is offered with ``m_tag_valid`` high in cycle
9, when advance stays high. This is the latency of 9 cycles that the testbench
measures (limit 12 cycles).

Events and lists
----------------

An event is the sequence of shower beats up to and including a beat with
``s_shower_tlast``. A list is the sequence of vertex beats up to and including
a beat with ``s_vertex_tlast``. A beat with all keep bits clear and ``tlast``
set carries an empty list. Events and lists pair by order from reset: the k-th
event after a core reset is tagged against the k-th list after it. Neither
stream carries an event number.

The tagger holds one active list and a queue of three lists. The first beat of
an event claims the oldest complete list in the queue that no earlier event has
claimed. A complete list is one whose last beat has been accepted.

The shower input accepts a beat when all of these hold:

- CTRL.ENABLE is set and advance is high.
- The beat continues an event, or a complete and unclaimed list is waiting in
  the queue.

The vertex input accepts a beat when CTRL.ENABLE is set, advance is high and
the beat's list has a queue slot. A list takes a slot with its first beat and
keeps it until its event's first beat reaches the comparators, when the list
is copied into the active list and the slot becomes free. Beats after the
eighth of a list are accepted and dropped. Each one is counted in
DROPPED_BEATS, and the list's tag records carry the truncated-list flag.

The cycle counts that follow hold while advance stays high.

- A vertex list whose last beat is accepted in cycle c can be claimed by a
  shower beat accepted in cycle c+2 or later.
- An event whose first beat is accepted in cycle E frees its list's slot at the
  end of cycle E+5. A new list can take that slot with a beat accepted in
  cycle E+6.

Throughput guarantee
~~~~~~~~~~~~~~~~~~~~

Let list k start in cycle L(k) and event k start in cycle E(k), with event k
m(k) beats long. Lists of at most eight beats arrive with their first beats at
least eight cycles apart, and the shower source always has a beat ready. The
lag D(k) = E(k) - L(k) then follows

  D(0) = 9, D(k+1) = max(D(k) + m(k) - 8, 9)

for lists eight cycles apart, where 9 is the earliest start after an 8-beat
list. The tagger stalls neither stream as long as both of these hold:

- D(k) <= 18 for every k. List k+3 needs the slot of list k, which is free
  from cycle E(k)+6 = L(k)+D(k)+6, and list k+3 starts at L(k)+24. In terms of
  lengths: over any run of consecutive events the beats exceed eight per event
  by at most nine.
- D(k) + m(k) - 8 >= 9 for every k. Otherwise event k+1 waits for its list to
  complete. A run of short events after a long one uses up the lag that the
  long one built. Each event that starts at the least lag of 9 must be at
  least eight beats long.

With 8-beat lists and 8-beat events back to back, D(k) stays 9 and both streams
run at one beat per cycle, which is three showers per cycle. Events of 12 and 4
beats alternating give lags of 9 and 13, and do not stall. The shortest events
that the guarantee allows follow a 17-beat event (lag 18): a 1-beat event
(lag 11 after it), then a 6-beat event (lag 9 after it).

Restart after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the queue, the active list and the pipeline, and the
tagger starts pairing again at the first beat of each stream after it. The
shower source, the vertex source and the sorter must restart with every core
reset: the sources send from the start of an event and of a list, and the
sorter discards the event it had open, because the beats it has seen of it will
never get their ``m_tag_last``. The first output beat after a core reset always
opens an event.

If the sources are not restarted, events and lists after the reset pair by
their order from the reset, so every later event is tagged against the wrong
list, without any error flag, until the next core reset.

Configuration
-------------

Set the window and the path-length table, then set CTRL.ENABLE. A core reset
clears CTRL.ENABLE, so neither stream accepts a beat before the configuration
is written again. Clearing CTRL.ENABLE takes both ``tready`` outputs low
within two core cycles, also in the middle of an event or a list, and changes
nothing else. It is not a reset, and both streams go on where they stopped
once CTRL.ENABLE is set again.

APB3 slave
----------

The slave has 32-bit registers at word addresses. ``paddr[1:0]`` is ignored.
Each transfer completes with ``pready`` high for one cycle in the access phase.
The bridge crosses each access into the core clock by a four-phase request and
acknowledge handshake, so a transfer to a core register takes 5 to 7 ``pclk``
cycles, the setup phase included. Address, write data and read data are held
stable while they cross.

A transfer ends without wait states with ``pslverr`` high, and has no effect,
when:

- the address is not mapped,
- it is a write to a read-only register, or
- the core is in reset, as the bridge sees it through its synchronizer.

The bridge can still see a core reset for up to 2 ``pclk`` cycles after it
ends, so a transfer that starts then may end with ``pslverr``.

A core reset that starts while a transfer waits for the core ends it with
``pslverr`` high, or with ``pslverr`` low when the core's acknowledge was
already on its way. Such a read returns the right data, because the core's
read-data register holds through a core reset. Such a write took effect before
the reset, which then clears the register again. A write that ends with
``pslverr`` may also have taken effect before the reset cleared it. For 4
``clk`` cycles after a core reset of at least its minimum length ends, the core
ignores requests, so a transfer that the reset aborted is never carried out
afterwards.

``prdata`` changes only when a read ends without ``pslverr``. After a write, an
error or an APB reset (which clears it to 0) it keeps its value.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] ENABLE, accept stream beats
   * - 0x004
     - WINDOW
     - RW
     - 0
     - [7:0] HZ, z half-width in mm; [15:8] HT, t half-width in 10 ps
   * - 0x008
     - COUNT_CLEAR
     - W, reads 0
     - 
     - Any write clears all six counters
   * - 0x010
     - EVENTS
     - RO
     - 0
     - Shower events tagged. A read takes the counter snapshot.
   * - 0x014
     - SHOWERS
     - RO
     - 0
     - Present shower records tagged, from the snapshot
   * - 0x018
     - UNTAGGED
     - RO
     - 0
     - Tagged records with no compatible vertex, from the snapshot
   * - 0x01C
     - LISTS
     - RO
     - 0
     - Vertex lists received, from the snapshot
   * - 0x020
     - DROPPED_BEATS
     - RO
     - 0
     - Vertex beats dropped after the eighth of a list, from the snapshot
   * - 0x024
     - PROTOCOL_ERRORS
     - RO
     - 0
     - Partly kept shower records and vertex entries, from the snapshot
   * - 0x080 + 4i
     - PATH_LENGTH[i], i = 0 to 31
     - RW
     - 0
     - [11:0] g, unsigned Q3.9

Unused bits read as zero and ignore writes.

Counters
~~~~~~~~

The counters are 32 bits wide and wrap. Read EVENTS first: that read returns
the EVENTS counter and, in the same core cycle, copies the other five counters
into the snapshot. Reads of the other five counters return the snapshot, so
all six values come from one cycle. COUNT_CLEAR clears the counters but not
the snapshot.
The counters advance as follows.

.. list-table::
   :header-rows: 1

   * - Counter
     - Adds
     - When
   * - EVENTS
     - 1 for a beat with ``m_tag_last``
     - The beat is loaded into the output register
   * - SHOWERS
     - Its present records
     - The beat is loaded into the output register
   * - UNTAGGED
     - Its present records with the no-vertex flag, saturated ones
       included from release 1.1
     - The beat is loaded into the output register
   * - LISTS
     - 1 for a vertex beat with ``s_vertex_tlast``, also when that beat is
       dropped
     - The beat is written into its queue slot
   * - DROPPED_BEATS
     - 1 for each vertex beat after the eighth of its list
     - The beat is written into its queue slot
   * - PROTOCOL_ERRORS
     - Each partly kept shower record or vertex entry, also in a dropped beat
     - The beat leaves its input register

Requests that meet
~~~~~~~~~~~~~~~~~~

An APB write takes effect at the end of one core cycle. Where it meets other
work in that cycle, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests in one core cycle
     - Outcome
   * - PATH_LENGTH write and a lane's table read
     - The lane reads the old value
   * - WINDOW write and a vertex beat accepted
     - The beat's bounds use the old half-widths
   * - EVENTS read and a counter increment
     - The snapshot holds the value before the increment, and the counter
       keeps the increment
   * - COUNT_CLEAR write and a counter increment
     - The counter is zero afterwards, and the increment is lost
   * - CTRL write and a stream handshake
     - The handshake completes. ``tready`` follows the new ENABLE within
       two core cycles
   * - Any access and a core reset
     - See the APB3 slave above

Resets
------

Each reset is synchronized by two flip-flops in its own clock domain and then
acts synchronously. The core reset acts from the third rising edge of ``clk``
after ``rst_n`` falls, and ends at the third rising edge after ``rst_n`` rises.
The APB reset behaves alike in ``pclk`` cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Ports while in reset
     - Minimum length
   * - ``rst_n``
     - Pipeline valid flags, advance, the queue, the active list, the list
       claims, the event and list positions, CTRL, WINDOW, the path-length
       table, the counters and the snapshot
     - Pipeline data, the core's read-data register, the APB bridge
     - ``s_shower_tready``, ``s_vertex_tready``, ``m_tag_valid``,
       ``m_tag_keep`` and ``m_tag_last`` low. APB transfers end with
       ``pslverr``
     - 3 ``pclk`` cycles, which is 66 ``clk`` cycles on ASAP7 and 12 on IHP
   * - ``presetn``
     - The bridge: any transfer in flight, ``pready``, ``pslverr`` and
       ``prdata``
     - All core state, the streams keep running
     - ``pready`` and ``pslverr`` low
     - 3 ``pclk`` cycles

The core reset's minimum length lets the bridge see the reset and abort a
transfer that waits for the core. A shorter core reset still clears the core,
but a transfer in flight may then be carried out after the reset, whether it
ends with ``pslverr`` or not.

A write, or an EVENTS read with its snapshot, in flight when ``presetn`` falls
may or may not take effect in the core. After an APB reset, read EVENTS again
before the other counters. Until the APB reset acts, on the third ``pclk`` edge after ``presetn``
falls, a transfer that was waiting for the core can still end, so ``pready``
may rise and ``prdata`` change in those cycles.

A stream port accepts a beat again from the first cycle after its reset ends,
once advance and CTRL.ENABLE are high. An APB transfer may start in the first
``pclk`` cycle after ``presetn`` ends.
