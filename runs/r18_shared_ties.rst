R18: shared tie cells, smaller tree roots, and an ECO stop
==========================================================

``make signoff THREADS=4`` in a clean export of commit 87a7cbd, with an empty
build folder, started at 18:18 UTC. It was meant to bring R16's utilization
(53.6%) under the 52% target's one-point allowance without touching the RTL.

Cause
-----

The finished design of R16 was read cell by cell. Two groups of cells did no
work that a smaller set could not do:

* 4,400 ``sg13g2_tiehi`` and 850 ``sg13g2_tielo``, 38,100 um2 or 0.85 points.
  ``repair_tie_fanout`` gives every load its own tie, and most of the
  ``sg13g2_tiehi`` sat on the reset pins of registers without reset.
* 375 ``sg13g2_buf_16`` in the trees, 288 of them driving four registers,
  because the tree builder uses its root buffer for the roots of gated nets
  and for delay buffers.

Placement now merges ties within 80 um squares until a tie drives 8 inputs,
the Liberty fanout limit, and keeps the ties on macro pins single. The
builder's root buffer is ``sg13g2_buf_8`` (review items R28 and R29). A
trial on R16's placement counted the ties that squares of 40 and 80 um would
keep: 1,050 and 702. The run kept 820 ``sg13g2_tiehi`` of 4,400, since a
square's last group is often short, and all 850 ``sg13g2_tielo``.

The ECO stop
------------

The first ECO round stopped on its first setup move::

   [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout47964/X' and net 'net47964' at grid (1393200, 1234800): found route to 1 pins, expected 5
   Error: eco.tcl, 70 RSZ-0074

Two trials on R18's routed database told the cause. Estimating from
placement once more after the incremental route was opened stopped the same
way. Leaving out the buffer-removal move (``-skip_buffer_removal``) let the
round run to the end, at +0.065 ns on its estimate. The ECO's setup repair
now removes no buffers (commit f97f4f2, review item R30). The ECO stages of
this build were then run again with that script; every earlier stage is the
same in both commits, and so its checkpoints stood.

In the first round the script found no wire left on the nets of the 97
changed cells (``0 nets lose their wires``), and the detailed router routed
them in 3 min 41 s with no violation left. Why the wires were already gone
was not found. The second round removed the wires of 66 nets itself, as R16's
rounds did.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
     - utilization
     - R16
   * - placement
     - -0.054
     - -0.054
     - -0.484 / -0.215
     - 50.9%
     - -0.054 ns, 51.5%
   * - clock tree
     - -0.095
     - -0.127
     - +0.152 / +0.043
     - 52.6%
     - -0.184 ns, 53.3%
   * - global route, before and after repair
     - -2.94, -0.347
     - -168.6, -0.490
     - +0.138 / +0.050
     - 52.8%
     - -0.320 ns, 53.5%
   * - detailed route, extracted
     - -0.665
     - -12.24
     - -0.08
     -
     - -0.85 ns
   * - ECO round 1, resizer's figure
     - +0.065
     - 0
     - +0.031
     -
     - +0.110 ns
   * - ECO round 2, extracted before and resizer's figure after
     - -0.08, +0.089
     - -0.11, 0
     - +0.03
     -
     - -0.27, +0.062 ns
   * - finish, extracted at 1.12 and 0.88
     - -0.103
     - -0.113
     - +0.069 / +0.031
     - 52.8%
     - -0.091 ns, 53.6%

The tree stage moved 55 registers off trunk nets and gave 7 a leaf buffer of
their own. The ``clk_core`` trees have 3,163 drivers and 60,026 um2 (R16:
3,167 and 68,211 um2) and 671 hold buffers went in after them. The
``clk_core`` spread at the slow corner rose from 0.412 to 0.553 ns. The
latest registers are the receive port's, west of the buffer column, whose
leaf is fed over 860 um of wire across ``u_rx1`` (3.559 ns, against 3.436 ns
for R16's latest on a similar 833 um feed). The first ECO round resized 74
cells, swapped pins on 52, added 26 hold buffers and 38 diodes; the second
resized 7, added 11 buffers and 1 diode.

Sign-off
--------

The run had no ``--record``, so its ``record`` check compared it with R16's
figures in runs/signoff.csv::

   FAIL  record       15 of 17 items passed, 0 s
   SIGNOFF FAIL sse (not signed off): 29 passed; failed: record; not applicable: lock, frozen, levels, faults

The two figures out of their 2% were the intended ones: cell area 1.5885e+06
um2 against R16's 1.6223e+06, and 40,965 excepted endpoints against 40,971.
Every other check passed, with setup +0.084 ns (func, slow corner), hold
+0.048 ns (fast corner), clock-pin slew 76.9 ps and port register skew
0.341 ns of 0.5 at ``clk_core``. Every own check passed, the floorplan check
at 52.8% utilization. R19 is the same build from a clean export of f97f4f2
with the record written.
