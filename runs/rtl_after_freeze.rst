Three RTL changes after freeze
==============================

A review of the frozen design (RTL freeze at ``6b2cb45``) asked for three
changes. Each is its own commit, and each commit message gives the review as
its reason.

Own-last-result addend (``5bebd98``)
------------------------------------

The addend select of a multiply-add offered the pipe's own last result
(``c_sel`` 1), but the schedule never used it, so each pipe carried an idle
24-bit register with its own clock gate. We took it out rather than teach the
scheduler to use it. An addend is never read from the register file, so the
path could not save a read slot, and using it would only let a chain step
wait for its addend while the pipe idles. The select, the register and the
gate are gone from the RTL, the encoder and the instruction-level simulator,
which now stops on selects 1 to 3. The generator wrote byte-identical
microcode and ``doc/solve_schedule.rst``, so II is still 87, 47 and 44 at one,
two and three pipes.

Reads past the end (``f064642``)
--------------------------------

The pixel port's queue and the warp lane's pending list hold 12 entries
behind 4-bit pointers, so their reads had no value for indices 12 to 15 and
equivalence took those as don't-care. We elaborated the whole RTL in Yosys
(slang front end, ``proc`` and ``opt -full``, no mapping) at one, two and
three pipes and listed every cell input that still carried an x constant and
every memory read with a variable address. Before the fix that gave::

   pipes 2:  132 x bits  $bmux  rtl/rpu_pixel_port.sv:108   (queue[read_ptr])
             variable address into pending_q (12 entries), 4 address bits
   pipes 3:  the same, and $bmux with x entries at rtl/rpu_solve_seq.sv:384 to 389

The third one is the solve engine's output queue, which has five entries
behind a 3-bit head with three pipes (four entries and an exact 2-bit head
with two). All three reads now select over the real entries and give zero for
any other index, as the fill queues and the texel cache's burst records
already did. After the fix the elaboration shows no x from an index at any
pipe count. The only x constants left are in the hold paths of the warp
mappers' step registers, which come from how the front end lowers an
``if``/``else if`` without ``else`` and are not array reads. Every other
array read with a variable index in ``rtl/`` has exactly as many entries as
its index can name, or is read through the same select. Among them are the
moment FIFO (4 entries), the accumulator's skid buffer, the warp's tile
bounds and request queue (2 each), the register file (32), the microcode ROM
and seed tables (128 each) and the seam weight table (32).

FRAMES across a core reset (``bb244e2``)
----------------------------------------

The pixel port cleared its frame flag on the core reset, yet the edge at
which the reset takes ``pix_tvalid`` low still transfers the pixel on the
port. The core reset also cleared the count of frames not yet sent and the
request in flight, and the ``hclk`` side ignored the frame channel during a
core reset. With ``pix_tready`` high, a core reset whose first edge came 0
to 3 cycles after the last pixel's edge lost the frame. The flag now has no
reset, and the frame channel's core side is reset by the fabric reset as seen
in the core domain, so only ``hresetn`` clears ``FRAMES``. The interface document
gives the rule under Resets, with the latency of a count and the window after
``hresetn`` rises.

A private testbench (not in the repository) joined the pixel port and the
configuration unit with both reset synchronizers. It moved the fall of
``core_rst_n`` over 29 points around a last pixel, with ``pix_tready`` high,
low and random, and moved ``hresetn`` across a last pixel both ways::

   before:  core reset 2: first reset edge 0 cycles after the last pixel's edge, 0 of 1 counted
            core reset 5: first reset edge 3 cycles after the last pixel's edge, 0 of 1 counted
            core reset 6: first reset edge 4 cycles after the last pixel's edge, 1 of 1 counted
            core reset sweep: 37 last pixels transferred, 1 of them at the edge
            that takes pix_tvalid low, FRAMES 27
            183 checks, 7 in the window either way, 77 errors
   after:   core reset 2: first reset edge 0 cycles after the last pixel's edge, 1 of 1 counted
            core reset sweep: 37 last pixels transferred, 1 of them at the edge
            that takes pix_tvalid low, FRAMES 37
            183 checks, 7 in the window either way, 0 errors

The fabric reset sweep counted every last pixel transferred 5.3 ns or more
after ``hresetn`` rose and none transferred while it was low or up to 4.3 ns
after. That fits the interface's rule, which promises a count only from two
``hclk`` and two ``core_clk`` cycles (6.9 ns) on. The latency of a count
stayed within two ``core_clk`` and three ``hclk`` cycles in 40 trials.

Results
-------

Synthesis is ``make synth`` with each commit's RTL, at two pipes. Its flat
optimization moves by a few hundred cells between runs in units that a
change does not touch (the solve engine's pose port alone moved by 108 cells
on the reads fix), so only the register count follows the changes exactly.

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Clock estimate of synthesis
   * - ``6b2cb45`` (frozen)
     - 67,716
     - 13,753
     - missed by 4 ps
   * - ``5bebd98`` (addend)
     - 67,443
     - 13,705
     - missed by 22 ps
   * - ``f064642`` (reads)
     - 67,746
     - 13,705
     - missed by 12 ps
   * - ``bb244e2`` (FRAMES)
     - 66,872
     - 13,705
     - missed by 7 ps

The clock estimate's worst path is a port path (``pose_ready``) in every run
after the frozen one, which had ``tex_arvalid``. Static timing of the
synthesized netlists without wires gave these worst slacks, at ``6b2cb45``
and ``bb244e2``:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Frozen (ps)
     - After (ps)
   * - Pixel port output and skid registers
     - 215.7
     - 179.0
   * - Warp lane's pending head
     - 356.7
     - 347.3
   * - From the solve queue's head pointer
     - 252.3
     - 214.2
   * - Whole block
     - 41.1
     - 52.8

The solve queue's logic is the same at two pipes, so its 38 ps shows the
spread of synthesis alone. Placement of ``bb244e2`` (through detailed
placement, ideal clock) gave a worst slack of 24.9 ps in the footprint stage
against 31.5 ps for the frozen RTL, with no changed path among the 20 worst
(the 20th at 43.3 ps).

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen
     - ``bb244e2``
   * - Model tests
     - 35 pass
     - 40 pass
   * - Sign-off lock, design, bench, coverage, mutants
     - pass
     - pass: 15 of 15 bench items, lines 96.97%, branches 94.0%, mutants
       29 of 30 and 19 of 20 (control)
   * - Crossings, on the placed layout
     - pass (in the frozen RTL's sign-off)
     - 6 of 6
   * - Equivalence of the scan-stitched netlist with the RTL
     - not rerun
     - equivalent, 1,327 of 1,327 compare points, 36 s
   * - Reset from an unknown state, RTL
     - pass
     - pass, 0 unknown control outputs in 523 core cycles

The unit benches of the solve engine (two and three pipes, with and without
a core reset, and the hand-made schedule) and of the warp lane (five runs,
with stalls, a mid-run reset and the extra vectors) pass.

What failed or was not run
--------------------------

The solve datapath's unit bench fails, because it still models ``c_sel`` 1
as the pipe's last result (``FAIL: 1112 mismatches``). A copy with that one
case deleted from its reference passes. The configuration
unit's bench fails in its last section, ``transfers right after the fabric
reset (0)``, on the frozen RTL as well as on these changes. The sign-off
bench and equivalence ran with the testbench and equivalence scripts of the
working tree, which held other uncommitted work. Nothing was routed, so
timing at SS and FF after the clock tree rests on the next full build. The
FRAMES rule has no directed test in the top-level bench yet.
