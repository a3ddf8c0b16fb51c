Sign-off checks on the placed layout
====================================

The flow ends at detailed placement, so sign-off's layout and logic checks,
which read the routed layout, stand open. To find faults early we ran some of
them with the placed DEF given as ``files.def`` in a copy of
``signoff/rpu.toml`` (RTL of ``21d3007`` with the solve pipe and multiplier
edits then in the working tree). The placed netlist has scan flops, stitched
chains, port buffers and setup repair, but no clock tree.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Note
   * - placement, macros, grid
     - pass (4, 7 and 7 items)
     - taps, macro supply pins on the grid, one piece per supply net
   * - structure
     - 4 of 6, then pass
     - 21 constant outputs and 10 unread inputs that the interface fixes or
       ignores; listed under ``[[allow]]`` with their reasons
   * - equiv
     - pass (6 of 6)
     - placed netlist against the synthesized one
   * - rtl
     - pass (7 of 7)
     - 803 of 42,119 compare points rest on 20,000 random cycles; an earlier
       try failed 1,597 registers because the layout was older than the RTL
   * - crossings
     - 5 of 6
     - the reset pins; see the record on reset pins in the crossing check

The power grid's GDS (floorplan, pins, grid and taps) was also streamed out.
The kit's DRC deck had not finished on it after 40 minutes, flat at 5 million
polygons, and was stopped. Its V5 to V8 spacing rules alone, run on their own,
found no marker among the grid's 182,000 vias, so the cut pitches of the
stacked M5 to M8 vias (0.078 um) and of M8 to M9 (0.114 um) hold. The rest of
the deck waits for the routed GDS.
