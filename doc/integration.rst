Integration notes
=================

``rpu`` is one flat hard block with two clock domains. The chip carries two
copies, one per eye. These notes are for the team that places it at the top
level. The ports, registers and reset behaviour are in the interface document.

Hand-off views
--------------

``make handoff`` builds these from a clean checkout into ``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - Layout
     - ``rpu.gds``
     - cells and macros merged; the SRAMs are black boxes with their pins
   * - Abstract
     - ``rpu.lef``
     - pins on the block's edges, power pins on M9
   * - Timing
     - ``rpu_slow.lib``, ``rpu_fast.lib``
     - each written in a session with one corner loaded, with the routed
       parasitics and no driving cells at the ports
   * - Netlist
     - ``rpu.v``
     - with scan inserted
   * - Parasitics
     - ``rpu.spef``
     - extracted from the routed block; ASAP7 has one set of RC rules
   * - Constraints
     - ``rpu.sdc``, ``rpu_shift.sdc``
     - functional mode as read by the timing model, and scan shift

Clocks and resets
-----------------

``core_clk`` (1.0625 GHz) and ``hclk`` (400 MHz) are asynchronous, and the
block synchronizes everything between them. Each reset must be held for at
least 32 core cycles and 8 fabric cycles with both clocks running, because the
reset synchronizers sample their pins on the clock.

The texel fabric must be reset together with ``core_rst_n``. A texel read in
flight can't be abandoned, since AXI has no abort, and beats that return after
a core reset would otherwise land in the wrong blocks. For a reset under
software control, clear ``CTRL.ENABLE``, wait for ``STATUS.BUSY`` to read 0,
then assert the reset.

Streams
-------

The depth and pose sources must keep to the ordering rules of the interface
document. In particular, a pose packet for a row must not be sent before the
first depth beat of its frame, which any late-latching pose source does. The
pixel stream leaves in tile order with ``pix_tlast`` at the end of each tile
row; the compositor reorders it.

Power
-----

Static IR drop is held to 2% per rail inside the block, with each SRAM taken at
2.0 mW. The top level's own drop adds to it, so the chip's budget must leave
the block its 2%. Idle standard-cell power, with clocks running and no stream
traffic, is held to 15% of full load; the idle-ratio script measures it on
the final netlist.
