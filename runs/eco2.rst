Release 3.2: the H_SAT fix in metal
===================================

Release 3.2 adds ``STATUS.H_SAT`` to both grades as a metal-only ECO on the
routed 3.1 layouts (specification, Release 3.2, section The fix in metal). This
record covers the ECO stage on main's 3.1 layouts (``rpu`` DEF md5
``2a6f8fa9``, ``rpu_fast`` ``4e67d8a9``), the sign-off of the two ECO
configurations and their own checks. The function itself and its bench are in
the run record "Release 3.2: the H_SAT patch on the bench".

The stage
---------

``make GRADE=rpu_eco2 final`` and ``make GRADE=rpu_fast_eco2 final`` each ran
the stage in about 4 minutes at 4 threads (8 for the router), after the base
was up to date. Both grades found the same 12 added registers and one changed
one, ``u_cfg.rdata_q[3]``, the read path of ``STATUS`` bit 3 (review row I2)::

    find patch: 12 registers added, 1 changed, 0 output ports differ
    find patch: 26 gates of the new netlist, 41 nets of the routed one, 12 outputs of added registers
    assign spares: 61 spares used (12 flops), 175 connections, 41 nets of the layout read
    eco: 25 nets lost their wires, 100 kept them
    eco route: 70248 nets held as 1339850 special shapes, 125 nets to route
    eco route: 0 faults in the wiring
    layer diff: 7 layers changed: M1 V1 M2 V2 M3 V3 M4

(``rpu``; ``rpu_fast`` read 40 nets with 24 gates, used 59 spares and routed
123 nets.)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rpu_eco2``
     - ``rpu_fast_eco2``
   * - Spare gates used
     - 49: ``NAND2xp5`` 16, ``INVx1`` 10, ``NOR2xp33`` 9, ``OAI21xp5`` 5,
       ``AOI21xp5`` 4, ``OAI22xp5`` 3, ``HB1xp67`` 2
     - 47: ``INVx1`` 13, ``NOR2xp33`` 12, ``NAND2xp5`` 10, ``OAI21xp5`` 6,
       ``AOI21xp5`` 3, ``OAI22xp5`` 2, ``AOI22xp5`` 1
   * - Spare flops used
     - 12: 3 in ``u_solve``'s groups, 9 in ``u_cfg``'s (4 on ``hclk``)
     - 12: the same split
   * - Spares left
     - 3,709 of 3,770
     - 3,711 of 3,770
   * - Layers changed (shapes removed / added)
     - M1 315/363, M2 1,157/1,555, M3 437/1,148, M4 16/360 and V1 to V3;
       V4 to M9 unchanged
     - M1 334/380, M2 1,150/1,533, M3 424/1,099, M4 15/346 and V1 to V3;
       V4 to M9 unchanged
   * - Worst setup at SS / hold at FF, the layout's own timing
     - +0.7 / +7.2 ps (base +17.1 / +7.2)
     - +16.3 / +8.6 ps (base +16.3 / +8.6)

``spares_used.txt`` in each ECO folder lists the spares with the register that
each flop holds, and ``make spares-report`` gives them by unit and type.

Cause and fixes during the work
-------------------------------

- The first routing ran the router on the whole design: it moved neighbours
  and clock trunks, and 13 masks changed, M1 to M7 and V1 to V6. Routing the
  touched nets in a scratch design with all other nets held as special
  shapes, on M2 to M4, cut that to seven. Nets routed above M4 are no longer
  read where their logic can be rebuilt, because a branch off them changed M5
  to M7 even when they kept their wires.
- A pin of ``u_solve.u_seq`` on the queue's enable path (18 ps of setup slack
  in 3.1) is read by the H_SAT cone. Its branch cost 16 to 18 ps on that path
  at first. Reading it through a spare delay cell next to its driver, whose
  input is the smallest of the spares', left +0.7 ps in the layout's own
  timing; rebuilding the logic behind it instead took the branch onto other
  nets of the same path and lost 44 ps.
- ``rpu_fast``'s h_sat cone, once the nets above M4 were passed over, was a
  chain of eight weak spare gates and missed by 64 ps. Mapping the cone with
  an SDC that gives each input its arrival in the layout, and keeping a chain
  of gates together, met it (+16.3 ps).
- A first sign-off run of ``rpu_eco2`` failed ``crossings``: the crossing list
  names registers, and the spare flops that hold the new request and
  acknowledge keep their spare names. Each configuration now includes an
  entry for them, which the stage writes and compares.
- The first ``rpu_fast_eco2`` run stopped on its power workload, which named
  main's bench run instead of the patched copy's.

Sign-off
--------

``make GRADE=rpu_eco2 signoff-command SIGNOFF_FLAGS=--record`` and the same for
``rpu_fast_eco2`` ran side by side at ``-j 6`` each, on the layouts of commit
``fd79340`` (ECO DEF md5 ``15e8d8df`` and ``134ecae4``), and took about 55
minutes. Both gave SIGNOFF PASS with 29 checks, and wrote 16 figures each into
``runs/signoff.csv``::

    SIGNOFF PASS rpu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rpu_fast_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rpu`` 3.1
     - ``rpu_eco2``
     - ``rpu_fast`` 3.1
     - ``rpu_fast_eco2``
   * - Setup at SS
     - +25.7 ps
     - +19.9 ps
     - +22.4 ps
     - +22.4 ps
   * - Hold at FF
     - +6.4 ps
     - +6.4 ps
     - +9.3 ps
     - +8.0 ps
   * - Power on the workload
     - 64.43 mW
     - 64.43 mW
     - 71.25 mW
     - 71.25 mW
   * - Placed cells, cell area
     - 68,615, 9,621.9 um2
     - the same
     - 69,418, 9,643.4 um2
     - the same
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 125
     -
     - 123
   * - IR drop
     - 0.73%
     - 0.73%
     - 0.53%
     - 0.53%
   * - Clock skew (sign-off's figure)
     - 21.5 ps
     - 21.5 ps
     - 15.5 ps
     - 15.5 ps
   * - Crossings found
     - 167
     - 169
     - 167
     - 169

The frozen check passed 13 of 13 items in both: base layers, pins, outline and
every layer from V4 to M9 unchanged, with no entry under ``except``.
Equivalence with the patched copy's synthesis passed, with the spare flops
paired to the RTL's registers by the check itself; the register-level check
with the RTL rests on random runs for 758 of 35,058 compare points in
``rpu_eco2`` (769 in ``rpu_fast_eco2``), as the sign-off command notes. The
bench, gate-level runs, coverage and mutants ran on the patched copy
(mutants 93.3%).

Own checks
----------

``make -k GRADE=rpu_eco2 own-checks`` and the same for ``rpu_fast_eco2`` ran
beside the sign-off runs and ended with exit 0: every check passed, and every
bad case failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - ``rpu_eco2``
     - ``rpu_fast_eco2``
   * - Scan shift
     - 16 chains, 11,502 flops (the spare flops among them)
     - the same
   * - Four-state reset, RTL (patched copy) and netlist
     - pass
     - pass
   * - Idle ratio, TT and SS
     - 5.49%, 7.77%
     - 5.88%, 10.35%
   * - SLVT share, register skew at SS
     - 0%, 23.7 ps
     - 16.2%, 19.2 ps
   * - Hold buffers by class
     - 1,006, as 3.1
     - 1,744, as 3.1
   * - Spare check with the used list
     - 0 failed
     - 0 failed
   * - Spare report
     - 61 used, 3,709 free, 0 failed
     - 59 used, 3,711 free, 0 failed
   * - Hand-off views, reads and comparison
     - 0 failed; flat setup at SS +0.69 ps
     - 0 failed
   * - Abstract against the 3.1 abstract (``eco-handoff-pins``)
     - 453 pins, 0 differences
     - 453 pins, 0 differences

Not run or not checked
----------------------

- The release run from a clean checkout, which rebuilds both 3.1 bases,
  applies both ECOs and runs ``--release`` on all four configurations, has
  not been made.
- The patch is found by random simulation and SAT proofs of each net it
  reads; the sign-off command's equivalence check is the proof of the whole
  layout, and no check of the project's own compares the ECO netlist with the
  patched copy.
- The clock trim stage's case belongs to the base flow and is not run on the
  ECO grades.
