R21: release 1.1 rebuilt, and the first whole run of the ECO
============================================================

R21 built release 1.1 from an empty build folder and then ran ``make signoff``
on it for both levels.

* ``make views THREADS=4`` in a clean export of commit 9f6fe4f, 03:18 to
  04:53 UTC, beside other runs on 15 cores. The re-synthesized netlist, with
  the new crossing assertions in the RTL, and the finished database, DEF and
  netlist are byte for byte equal to R19's.
* ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a clean export of
  commit 0c43911, whose release 1.1 build files equal 9f6fe4f's, in the same
  build folder, from 04:54. Release 1.1's stages were up to date by their
  content stamps, so its sign-off started at once, while the ECO was built.

Release 1.1
-----------

::

   SIGNOFF PASS sse: 29 passed; not applicable: lock, frozen, levels, faults, record

Every figure equals R19's: setup +0.084 ns (func, slow), +0.986 ns in shift,
hold +0.048 ns, clock-pin slew 76.9 ps, IR drop 0.081%, 74.56 mW, 95,871
placed cells, mutants 26 of 30 and 18 of 20, DRC with 0 markers in 50 min.
The own checks of release 1.1 ran after it (see the README).

The ECO
-------

The ECO stages ran as in R20's last trial, with a full global route ahead of
the incremental one, and reached a finished database with no unrouted net and
no antenna violation. Its sign-off was stopped after its first checks, since
two of them had failed:

::

   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -1.5729 ns (at least 0), pka_req_ready to pka_req_valid$_DFFE_PN0P_/D; 127 of 25467 endpoints miss, by 116.2 ns in all
   FAIL  gatesim      19 of 24 items passed
           fail final/test=reset_key,stall=30,seed=7: fails from seed1, seed2, seed3, ones: ... key beat 1 data 675e554c stream 33 slot 3, expected 675e554c 40 0

Before it was stopped, rebuilt, design, bench, placement, size, structure,
antenna, grid, parasitics, electrical, corners, macros, mutants, crossings,
frozen and coverage had passed, and the synthesized netlist passed every
gate-level run.

Setup: the path runs from ``pka_req_ready`` through release 1.1's hold
buffer on that input (0.62 ns), the input buffer, three gates of the new load
enable (2.28 ns) and three ``sg13g2_buf_1`` of the repair's fanout tree
(1.78 ns) into the 64 data selects. The ECO's repair had read it at about
0 ns: release 1.1's SPEF, read over the placement estimate, left every net
that it does not name, the patch's new nets among them, without parasitics.
The repair now works on placement estimates of every net with the placement
stage's margin of 0.3 ns.

Gate-level simulation: R21's patch judged ``u_ide.read_gray[0]/D``
unchanged. Its new function differs from the old one only when a frame's
last beat loads while the second register is full, and none of the 1,024
patterns hit that case. The final netlist therefore kept the old read pointer
logic for bit 0 and lost frames. A second set of 1,024 patterns with another
seed, run by hand on R21's finished database, found exactly that pin. The
matcher now uses 4,096 patterns, which find 123 changed pins with
``read_gray[0]`` among them, and the patch step checks every register, macro
and clock-gate input of the patched database against the new netlist over a
second, independent set, and stops if one differs.

Both fixes went into commit 218bc77, and R22 ran the ECO again.
