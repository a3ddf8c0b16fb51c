Reset from unknown state on the first routed layout
===================================================

We reset the RTL and the routed netlist (``make xprop``, ``build/rpu/6_final.v``
and RTL at ``061dcda``) in the four-state simulator from an unknown state. Both
resets were asserted at time 0 with the clocks running at the design's periods
(``core_clk`` 0.941 ns, ``hclk`` 2.5 ns) and released after their minimum
length, 32 ``core_clk`` and 8 ``hclk`` cycles. Every input but the clocks and
resets was held at an idle value, with ``pix_tready`` and ``tex_arready`` at 0
so that no handshake can flush an unknown out.

From the release of the later reset on, the testbench checks these outputs at
every falling edge of their clock: ``depth_tready``, ``pose_ready``,
``pix_tvalid``, ``pix_tlast``, ``pix_tuser``, ``tex_arvalid`` and
``tex_rready`` on ``core_clk``, and ``hreadyout`` and ``hresp`` on ``hclk``.
After 400 idle core cycles it reads ``ID``, ``GRID`` and ``FX``, whose reset
values are known. A run must also show some of these outputs unknown at the
first falling edge, or it did not start from an unknown state.

.. list-table::
   :header-rows: 1

   * - Design
     - Unknown at the start
     - Cycles checked (core, hclk)
     - Unknown after reset
     - Reads
   * - RTL
     - 7 of 9
     - 523, 197
     - 0
     - 3 of 3 as expected, one wait state each
   * - Routed netlist
     - 8 of 9
     - 523, 197
     - 0
     - 3 of 3 as expected, one wait state each

Both runs together take about 2 seconds.

The first version of the testbench looped ``hreadyout`` back into ``hready``,
and ``hreadyout`` then stayed unknown for the whole run::

   xprop rtl: hreadyout is x at 40000 ps (hclk)
   xprop rtl: read 0x000 returned 00000000 after 16 wait states, expected 52505531: FAIL

The slave's ready register has no reset and loads only while ``hready`` is
high, which is correct for AHB-Lite, where the bus drives ``hready`` high
outside a data phase of the slave. The testbench now models that multiplexer
with its own data-phase register, and ``hreadyout`` is 1 from the first
``hclk`` edge of the reset. A system that ties ``hready`` to this slave's
``hreadyout`` would see the same unknown, so the integration must not do that.

Flop without reset
------------------

``make xprop-cases`` takes the reset away from the register behind
``pix_tvalid`` in two ways and requires each run to fail.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - RTL, ``tests/cases/xprop/pix_tvalid_no_reset.patch`` drops
       ``pix_tvalid <= 1'b0`` from the reset branch of ``rpu_pixel_port``
     - ``pix_tvalid`` unknown in all 523 core cycles
   * - Netlist, ``tests/cases/xprop/cut_reset.py`` ties the reset pin of the
       flop's data gate (``u_warp.u_port._1875_.B``) to its inactive level
     - ``pix_tvalid`` unknown in all 523 core cycles

Not checked
-----------

Data outputs may stay unknown until they are valid and are not checked. Each
reset alone, a reset in the middle of a frame, and any input other than idle
are left to the testbench. The cells run without delays, and the kit's RVT
models stand in for the LVT cells.
