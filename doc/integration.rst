Integration notes
=================

These notes are for you if you place the vertex tagger macro in a chip. The
ports and registers are specified in the interface specification.

Clocks and resets
-----------------

Bring ``clk`` to the pin at the northeast corner of the macro. The macro's
clock tree starts at that pin, and its insertion delay is given in the
Liberty views. ``pclk`` is asynchronous to ``clk``, and the macro crosses
between them itself. Hold ``scan_en`` low in functional operation.

Both resets are asynchronous at the port and are synchronized inside the macro.
Keep each one low for at least three ``pclk`` cycles (60 ns).

Restart with a core reset
-------------------------

The streams carry no event number, so events and lists pair by their order
from a core reset. Whenever you assert ``rst_n``:

- restart the shower source at the first beat of an event and the vertex
  source at the first beat of a list,
- make the sorter discard the event it has open, and
- write the window and the path-length table again, then set CTRL.ENABLE.
  Neither stream is accepted before that.

The APB reset alone leaves the streams running.

Ready at the tag output
-----------------------

The macro registers ``m_tag_ready``. The sorter must take every beat that is
offered with ``m_tag_valid`` in a cycle after one in which it held
``m_tag_ready`` high, whatever it drives in the current cycle.

Power
-----

The macro's grid ends on its own top supply layer, which leaves the next layer
to the chip. Run the chip's straps across the macro's straps at right angles,
and the grid is fed wherever they cross.

.. list-table::
   :header-rows: 1

   * - Kit
     - Macro straps
     - Chip straps over the macro
     - Pitch of each net
   * - ASAP7
     - M7, upright, 10.8 um apart
     - M8, VDD and VSS alternating
     - 21.6 um
   * - IHP SG13G2
     - TopMetal1, upright, 37.8 um apart
     - TopMetal2, VDD and VSS alternating
     - 75.6 um

The VSS straps lie half a pitch from the VDD straps. The sign-off static drop
of each macro is computed with feed points at exactly these crossings, so a
sparser chip grid gives a larger drop than the one reported.
