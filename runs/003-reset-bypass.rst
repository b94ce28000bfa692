Reset bypass and the crossings check
====================================

Sign-off's crossings check, run alone on the placed layout, failed its reset
entry: 344 registers of the sample FIFO's write side saw the raw ``rst_fe_n``
through gates. Synthesis had dissolved the ``test_mode`` bypass of
``reset_sync`` into the logic behind it, so case analysis on ``test_mode`` no
longer cut the raw reset off.

The bypass is now a kit ``mux2`` cell in both wrapper sets (commit ``ae03a62``).
On the placed layout every crossing entry passes; the check's only remaining
complaint in that run was the pending row, which stays because a whole run has
no routed layout to read yet.

.. list-table::
   :header-rows: 1

   * - figure
     - sized-f4
     - reset-bypass
   * - crossings entries passing
     - not run
     - 9 of 9
   * - placed setup WNS, ss_100C_1v60 (ns)
     - +0.410
     - +0.289
   * - placed hold WNS, ff_n40C_1v95 (ns)
     - +0.113
     - +0.120

The setup figure moved with the new placement; the worst path is still in a
finger's multiplier pipeline.
