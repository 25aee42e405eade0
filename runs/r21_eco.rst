r21 and r22: the ECO against the route's extraction, early launch, and the router's blind side
================================================================================================

Both runs start from r19's routed database (``runs/r19_routed.rst``: 42 router markers, -60.9 ps setup at SS with
the route stage's SPEF, TNS -11.3 ns at 735 endpoints), hard-linked into build folders of their own, with the ECO of
this record in place of r19's two rounds. Every stage ran at 8 threads.

What was read first
-------------------

Sign-off's routing check on r19's route
  ``signoff run --only routing`` on a finish made straight from ``5_route.odb`` (build folder r19route, ``-j 6``,
  1,237 s) failed 13 of 17 items with about 45 markers, nearly all of them the route's own 42 at the completion
  queue's odd regfile (80.8, 68 to 72 um: shorts and spacing on M4 and M6 against the macro and its read-data nets),
  and a handful elsewhere. r19r1, the same route after the ECO's first round, had 5,385.

The router's blind side
  In a 14 x 14 um window at (94 to 108, 53 to 67) um, the router's own rule check (``drt::check_drc``) found 18
  markers on ``5_route.odb`` and 114 on r19's first-round ECO database (56 corner spacing, 45 end-of-line keep-out, 9
  end-of-line spacing, 4 metal spacing). Of the 106 nets that those markers name, 53 kept the route's wires through
  the ECO and 53 were routed again or new. The ECO's router session holds every unchanged net as a special net, and
  the router checks a special net's shapes as it checks a pin or a blockage: no end-of-line or corner rule applies on
  the held side, so the router reported 62 markers where the check of the saved database, with every net a routed
  net, finds thousands. The whole-die check in one session took more than 35 GB and was stopped by the kernel; in
  eight vertical strips it takes about 13 minutes.

Where the setup paths start
  Of the 400 worst setup paths at SS on ``5_route.odb``, 331 start at ``append_record[82]`` and 40 at
  ``append_record[18]``, both on group 1's leaf ``clkbuf_leaf_18_clk_g1``, whose clock arrives at 387 ps against 309
  to 360 ps at the queue heads of group 0 that they feed. Group 1's path from the clock port has three delay buffers
  ahead of its root gate and six tree buffers after it. Of the worst 2,000 paths, 591 start at ``append_record[82]``.
  Its data input has 38.5 ps of setup room, and taking its clock from its leaf buffer's input is worth 30.2 ps.
  A scratch session that read the same database and SPEF with ideal clocks (the clock tree flag not set) read
  -31.6 ps and 7 failing endpoints, against -60.9 ps and 735 with the propagated tree.

The resizer's own timing
  With the ECO's VT-only passes, the resizer's slack at the end of a pass and the slack after reading the route's
  SPEF again agreed (r21: -38.6 ps both after pass 1). Where a pass also sized cells up or swapped pins, they parted:
  r21's third pass ended at -5.4 ps in its own timing and -33.9 ps after the SPEF was read again. This supports
  r19's inference that the resizer times a net whose pins change without its wires (EST-0027); a swap between
  threshold flavours changes no pin.

Changes (de48f72, 262e6be)
--------------------------

* The ECO runs in one round from the route. Setup repair is ``repair_timing -sequence vt_swap`` over all failing
  endpoints, up to four passes, with the route's SPEF read again after each so that the next pass starts from the
  extraction's timing; the fourth pass may also size up and swap pins.
* Early launch: a register that starts at least 10 of the worst 2,000 failing paths takes its clock from its leaf
  buffer's input, or up to two buffers further up, as far as its data input's setup room and its outputs' hold room
  allow with 5 ps to spare. The pins move after all are chosen.
* Each routing pass saves its database, and ``flow/stages/eco_check.tcl`` checks it in a session of its own, in
  eight strips, with every net as read from the database. The nets that its markers name lose their wires, get a
  global route and go to a second pass; after the last pass the database is the stage.
* In the router session, a net with any wire within one 1 um bin of a changed net's guides stays a routed net of its
  own (262e6be); only nets away from the changes are held.

r21 (de48f72, held router)
--------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - r21
   * - Slew and capacitance
     - 7 nets, 4 buffers
   * - Setup passes, threshold swaps (after each, with the SPEF read again)
     - 673 swaps: -38.6 ps, TNS -3.41 ns; 161: -38.6, -3.02 ns; 7 swaps, 5 up, 19 pin swaps: -33.9, -1.87 ns;
       7 swaps, 32 up, 89 pin swaps: -29.2, -1.20 ns
   * - Skew buffers
     - 171, -14.8 ps in the ECO's own timing
   * - Hold (15 ps margin, both corners)
     - 451 endpoints, 485 buffers
   * - Nets routed again (of them named by the route's markers)
     - 1,387 (32)
   * - Router, pass 1
     - 10,500 markers after iteration 0, 26 after iteration 10, 53 min, peak 41.0 GB
   * - Rule check of the saved database
     - 4,277 markers naming 2,875 nets (r19's first round, checked the same way: 3,380 naming 2,111)

A second routing pass would have routed 2,875 nets again beside held neighbours, more than the first. It was stopped
in its global route, and r21 has no ECO database.

r22 (de48f72 and 262e6be)
-------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - r22
   * - Slew and capacitance
     - 7 nets, 4 buffers
   * - Early launch
     - 3 registers: ``append_record[82]`` by 30.2 ps, ``egress_record[30]`` by 35.4, ``staged_next_key[45]`` by 32.2;
       ``append_record[18]`` left (its data input is 30.7 ps short). -60.9 to -43.6 ps, TNS -11.3 to -9.27 ns
   * - Setup passes (after each, with the SPEF read again)
     - 429 swaps: -27.6 ps, TNS -695 ps; 51 swaps, 2 up, 12 pin swaps: -22.8, -331; 1 swap, 5 up, 24 pin swaps:
       -12.1, -135; 2 pin swaps: -7.4, -49.9
   * - Skew buffers
     - 16, setup met in the ECO's own timing
   * - Hold (15 ps margin, both corners)
     - 406 endpoints, 440 buffers
   * - Nets routed again (of them named by the route's markers)
     - 997 (32)
   * - Router, pass 1
     - 63,545 nets left as routed nets near the changes, 11,423 held; 13,934 markers after iteration 0 (37.5 min,
       peak 32.4 GB), 1,481 after iteration 1 (57 min); 1,301 at 70% of iteration 2 (about 50 min
       into it), where this record was written
   * - Rule check of the saved database
     - not reached when this record was written

The VT-only passes still made a few size-ups and pin swaps, from the repair's last phase, which the move sequence
does not cover; ``-skip_last_gasp`` would keep them out. With 1 um bins around ~1,000 changed nets' guides, most of
the die counts as near, so the router session is close to one with no held net at all.

What the runs show, and what is next
------------------------------------

* The setup miss is mostly one register's clock. Early launch and threshold swaps against the extraction take r19's
  route from -60.9 to -7.4 ps, timed with the route's SPEF read again after each pass (the six clock nets of the early
  launch and the nets of the few sized or pin-swapped cells are timed on their old wires), and 16 skew buffers read as
  closing the rest in the ECO's own timing. Whether the rest holds after routing is open until r22's router ends and its extraction is read.
* The held-net router cannot be trusted for spacing rules: its own markers say nothing about the rules on the held
  side. With the near nets kept as routed nets the router sees them (13,934 markers after iteration 0 where r21's
  held router saw 10,500 for a similar change), and its first three iterations each cover the whole die with most
  nets loaded, about 40 to 60 minutes apiece.
* 440 of r22's 997 rerouted nets come from hold buffers at a 15 ps margin, where the route had 2 endpoints below 0
  ps. A smaller ECO hold margin, or hold repair by threshold swaps where setup allows, would shorten the router's
  work. Slew buffers, pin swaps and size-ups also route nets again.
* The route's own markers at the completion queue's odd regfile (about 45 in the routing check) are routed again in
  the ECO with the other changes; whether the router clears them there is not known yet.
* The stage now resumes at the session that did not end (a91187a): each session's output is a file of its own,
  and the check report is written last. r22's edits ran with the scripts of de48f72 and its router with those of
  262e6be, whose ECO files are the same as a91187a's apart from the check, which had not run yet; its build folder's
  ECO stamp was therefore set to a91187a's content hash, with its old date, so that its saved edits and any saved
  pass are taken up again rather than made anew.

