Trial netlist at six fingers
============================

The whole block was synthesized at ``NUM_FINGERS = 6`` and taken through
detailed placement on its designed floorplan (commit ``fece029``). Cells per unit
at this first synthesis, from ``scripts/cell_counts.py``:

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells
     - each
   * - sample_frontend
     - 1
     - 4,429
     - 4,429
   * - chip_buffer
     - 6
     - 1,947
     - 324
   * - searcher
     - 1
     - 10,807
     - 10,807
   * - finger_manager
     - 1
     - 6,308
     - 6,308
   * - finger
     - 6
     - 84,804
     - 14,134
   * - combiner
     - 1
     - 8,985
     - 8,985
   * - apb_bridge
     - 1
     - 358
     - 358
   * - regfile
     - 1
     - 1,553
     - 1,553
   * - total
     -
     - 119,207
     -

The finger is 28% over the plan's 11,000 cells: its 48 taps and 60-sample
window alone are 2,496 flops, and the two filter and two update multipliers per
antenna with the 24-way tap and sample selects make up most of the rest. The
combiner (8,985 against 5,000) runs one Walsh pass of two codes a cycle; a first
version with all 48 accumulators in parallel was 22,500 cells. The searcher's
960 correlator registers and 64 adders put it at 10,807 against 7,000.

Placed timing at the slow corner was met (WNS +0.100 ns, TNS 0), with the worst
path a reset recovery into a finger's estimate register. The floorplan script at
three fingers gave a 2,971 x 2,130 um die at 56.0% and passed the floorplan check
with the six-finger one (review finding R9).
