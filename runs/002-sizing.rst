Finger count
============

With 14,000 cells a finger and about 33,700 for the rest, the count nearest the
planned 90,000 cells is four fingers (commit ``7988926``).

.. list-table::
   :header-rows: 1

   * - NUM_FINGERS
     - cells
     - placed WNS (ns)
     - die (um)
   * - 3
     - 75,956
     - +0.253
     - 2,971 x 2,130
   * - 4
     - 89,701
     - +0.410
     - 3,034 x 2,176
   * - 6
     - 119,207
     - +0.100
     - 3,171 x 2,274

At four fingers the placed design meets setup at ss_100C_1v60 (WNS +0.410 ns,
TNS 0, worst path a finger's sample register into its 16 x 8 product register)
and hold at ff_n40C_1v95 (+0.113 ns), with scan flops, clock gates, 5% derates and
0.29 ns uncertainty, before any clock tree. Utilization is 55.9% on a
3,034 x 2,176 um die. Every model case gives the same beats at three to seven
fingers, since none assigns more than three.

Not yet run at four fingers: clock tree, routing, parasitic extraction and the
whole sign-off.
