r19 trial: global placement without its timing-driven mode
==========================================================

CI takes about 40 minutes, and global placement about 29 of them. To find where, global placement ran once on r18's
floorplan with the flow of 360146f and without ``-timing_driven`` (4 threads, beside other runs), and the trial was
carried through placement, the tree and global route at 3 threads in its own build folder.

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 1346
   [INFO GPL-1003] Routability mode iteration count: 949
   [INFO GPL-1005] Routability final weighted congestion: 1.2060

Global placement took 3 min 29 s, its eleven routability rounds included, against 29 min for r18's with the
timing-driven mode at 8 threads, and 26 min for a run at 3 threads with the timing-driven mode and without the
routability mode. The time is in the timing-driven mode's two repair rounds (each removes and inserts several
thousand buffers), not in the routability rounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - Trial
   * - Routability's weighted congestion
     - 1.137
     - 1.206
   * - Cells after placement
     - 66,905
     - 70,060
   * - Setup after placement at SS
     - met
     - -5.8 ps, TNS -27.5 ps
   * - Hold endpoints and buffers after the tree
     - 3,924, 7,333
     - 4,121, 7,284
   * - Cells after the tree
     - 75,317
     - 78,420
   * - Global route
     - no overflow after 17 extra iterations (r19)
     - 44 extra iterations and the clock nets' non-default rule given up, still routing when it was stopped at landing

The timing-driven mode stays in the flow. CI's own checks now run side by side after global placement, which saves
about three minutes, but the 20 minutes aimed at are not reached.
