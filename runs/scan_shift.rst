Scan shift on the first routed layout
=====================================

We shifted a pattern through all sixteen chains of the routed netlist
(``make scan-shift`` on ``build/rpu/6_final.v``, RTL at ``061dcda``). Both clocks
ran at 10 ns with ``scan_mode`` and ``scan_en`` at 1 and the resets released.
Every chain got its own 31-bit PRBS for 1,001 shifts (the longest chain and a
margin of 100), and every bit from the chain's length on had to come out of
``scan_out`` as it went in. That is 101 or 102 bits on chains 0 to 14 and 762
on chain 15.

The expected lengths are those of the stitch's chain list. Before simulating,
the check traces each chain in the netlist from ``scan_out`` back to
``scan_in`` through buffers, inverters and SDFH flops and compares the order
with the list. It also follows each flop's clock pin back through the tree's
buffers and clock gates to its port, since both clocks run in phase in the
simulation and a flop of the wrong domain would still shift. The inversion of each chain is derived from that trace, not
measured. Each SDFH inverts once through QN and the hold buffers on the shift
paths are plain buffers, so a chain of odd length comes out inverted. All
flops start unknown, so the first known bit at ``scan_out`` also shows the
length.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Inverted
     - First known output
   * - 0, 2, 4, 5, 7, 9, 10, 12, 14
     - ``core_clk``
     - 901
     - yes
     - after 901 shifts
   * - 1, 3, 6, 8, 11, 13
     - ``core_clk``
     - 900
     - no
     - after 900 shifts
   * - 15
     - ``hclk``
     - 240
     - no
     - after 240 shifts

That makes 13,749 flops, which is every SDFH of the netlist. The four
DFFHQN flops are the reset synchronizers' stages and are on no chain. The
whole run takes about 4 seconds.

The first run stopped at the trace of chain 0, because the chain list keeps
the layout database's escaped brackets::

   scan shift: FAIL: chain 0: netlist has 901 flops, stitch list 901; position 0 is
   u_solve.u_recip.u_first.g_row[2].g_bit[13].g_register.bit_q$_DFF_P_ in the netlist and
   u_solve.u_recip.u_first.g_row\[2\].g_bit\[13\].g_register.bit_q$_DFF_P_ in the list

The check now drops the escapes when it reads the list.

Broken chains
-------------

``make scan-shift-cases`` writes two broken copies of the netlist with
``tests/cases/scan_shift/break_chain.py`` and requires the check to fail on
each with the expected message.

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - Flop 450 of chain 3 and flop 450 of chain 9 trade scan inputs
     - ``chain 3: reaches scan_in[9] after 900 flops from scan_out``, found by the
       trace
   * - Flop 300 of chain 6 has its ``SE`` pin tied low
     - ``scan chain 6: length 900, inverted 0, first known output after 928
       shifts, 62 of 102 bits wrong from shift 900: FAIL``, found only in
       simulation

Not checked
-----------

The cells run without delays or timing checks, so hold on the shift paths is
left to the ``shift`` mode of sign-off. The kit ships RVT models only, and the
LVT cells are simulated as their RVT twins. Capture
(``scan_en`` at 0 in scan mode) is not exercised.
