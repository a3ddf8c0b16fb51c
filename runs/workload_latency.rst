Workload at a 76-cycle texel round trip
=======================================

The 800 ps speed grade keeps the texel memory's 60.2 ns, which is 76 core
cycles where the 941 ps grade has 64. We ran the workload through
``rpu_latency_tb`` on the RTL of ``a86e111`` with ``make workload-latency``,
in the four-state simulator, about 3 s for both runs::

   pass latency 64 at 0.941 ns: 961.8 pixels per 1,000 cycles (round trip 65 to 65 cycles, 5376 bursts, at most 16 outstanding)
   FAIL latency 76 at 0.800 ns: 849.8 pixels per 1,000 cycles, under 940 (round trip 77 to 77 cycles, 5376 bursts, at most 16 outstanding)
   workload latency: 1 of 2 runs at or above 940

Every frame was exact in both runs. The round trip counts from the address
handshake to the first beat taken, so it is the latency plus the cycle in
which the memory drives the beat. The 64-cycle run gives the same 961.8 as the
locked bench. The clock period does not move the figure: 64 cycles at 0.8 ns
and 76 cycles at 0.941 ns gave 961.8 and 849.8 again. A build of the wrapper
in Verilator, as the sign-off command builds the bench, gave 961.8 and 849.8
with the same round trips.

Cause
-----

The fill is the limit. A burst holds one of the read master's 16 slots for
the latency plus 4 cycles. A trace of the ports, taken with a monitor that we
did not keep, showed burst ``k + 16`` accepted exactly 68 cycles after burst
``k`` at 64 cycles and 80 cycles after it at 76, in more than 4,600 of the
5,360 pairs. The rows whose tiles need 16
bursts then take 32 x 68 = 2,176 and 32 x 80 = 2,560 cycles, and the rows
clamped into one block row (8 bursts a tile) take 2,048 at both latencies.
Eight of the eleven measured rows are of the first kind. The derivation is in
the specification (Fill rate and the round trip).

.. list-table::
   :header-rows: 1

   * - Latency (cycles)
     - Pixels per 1,000 cycles
     - Bench
   * - 64
     - 961.8
     - pass
   * - 65
     - 951.4
     - pass
   * - 66
     - 941.2
     - pass
   * - 67
     - 931.2
     - fails the rate
   * - 76
     - 849.8
     - fails the rate

The analysis gave about 10 pixels per 1,000 cycles for each cycle of latency,
and so 66 cycles as the last to meet 940. The three runs at 65 to 67 (``make
workload-latency LATENCY_RUNS="65:0.800 66:0.800 67:0.800"``) confirm it. The
941 ps grade has 2 cycles (1.9 ns) of margin, and the 800 ps grade is 10
cycles short.

Proposed change
---------------

The RTL was not changed. The smallest change that meets the goal at 76 cycles
is ``MAX_BURSTS`` of ``rpu_axi_read`` at 20 instead of 16, the
``(L + 4) / 4`` of the specification. It costs no register: the burst count
is 5 bits for any limit up to 31, and 20 bursts of whole blocks span at most
four blocks, which the four block records hold (a full set of records only
holds the next block back). Synthesis of ``rpu_axi_read`` alone at SS, with
no constraints, gave 196 registers at 16, 20 and 24, with 449, 447 and 451
cells. We tried the change on a copy of the file in the build folder, passed
through ``RTL_FILES``.

.. list-table::
   :header-rows: 1

   * - Bursts outstanding
     - Latency (cycles)
     - Pixels per 1,000 cycles
   * - 20
     - 64
     - 999.3
   * - 20
     - 76
     - 999.3
   * - 20
     - 83
     - 942.7
   * - 20
     - 84
     - 935.0 (fails)
   * - 24
     - 76
     - 999.0
   * - 24
     - 100
     - 944.3
   * - 24
     - 101
     - 937.5 (fails)

With 20 bursts the 800 ps grade would have 7 cycles (5.6 ns) of margin. The
twelve runs of the top bench passed on the copy with 20 bursts, the workload
at 999.3. The limit of 16 is part of the interface, though. The texel fabric
must then accept 20 reads, the interface document (Texel read master) must
say so, and the cache unit bench must allow them, because its memory fails
the copy with ``17 bursts outstanding`` in its ``smooth`` run.

Checks of the check
-------------------

``make workload-latency-case`` feeds four bad runs, and each fails for its
own reason::

   FAIL latency 128 at 0.800 ns: 560.4 pixels per 1,000 cycles, under 940 (round trip 129 to 129 cycles, 5376 bursts, at most 16 outstanding)
   FAIL latency 0 at 0.800 ns: BENCH FAIL: no +latency= of one cycle or more given
   FAIL latency 76 at 0.800 ns: ERROR 1536000: first beat 65 cycles after its address, latency 76
   FAIL latency 76 at 0.800 ns: ERROR 26295000: fastest texel round trip 82 cycles, latency 76

At 128 cycles the estimate was 564 and every frame was exact, so the run
fails on its rate alone. The last two use copies of the wrapper that leave the
memory at 64 cycles and set 81.

Not run
-------

Only the workload runs at the new latency. The other eleven runs of the bench
keep the memory's 64 cycles, and no gate-level run was made. We made no
constraints, synthesis or layout at 800 ps, so this record covers the rate
alone. ``make workload-latency`` fails on the present RTL and is not among
CI's steps.
