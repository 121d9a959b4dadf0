R15: the release run
====================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean export of commit
57f3e09, with an empty build folder. The ECO stage failed twice on the way,
and each time the ECO script (and once the Makefile, for the second ECO
round) was replaced in the export and ``make signoff`` started again, which
reran only the stages whose inputs had changed. The run finished on the build
files of commit c92af20, to which the export was then equal but for the
documents and the open list.

* With one ECO round, as R14 showed, a rerouted net can come out slower than
  its estimate, so the Makefile got a second round, which starts from the
  first round's routed and extracted database.
* That second round stopped in ``repair_design``::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin '_146798_/Y' and net '_065639_' at grid (1710000, 1170000): found route to 2 pins, expected 3

  The ECO now estimates the nets that it changes from placement, under the
  extracted parasitics of every other net.
* The finish stage then refused the database::

     Error: finish.tcl, 20 5 signal nets have no wire, for example net67772 net67771 net67770 net67767 net67766

  The incremental route had been opened after the repair, so the nets that
  the repair added had no global route and were not routed. It is now opened
  before it, and both ECO rounds ran again.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold slow / fast (ns)
     - utilization
     - note
   * - synthesis (no wires)
     - +0.998
     - 0
     -
     -
     - 12,256 flops
   * - placement
     - -0.054
     - -0.054
     - -0.484 / -0.215
     - 51.5%
     - 384 SRAM read and 360 port registers held at their pins
   * - clock tree
     - -0.230
     - -0.358
     - +0.125 / +0.043
     - 53.3%
     - ``clk_core`` 3,160 drivers, 68,109 um2
   * - global route, before and after repair
     - -2.26, -0.017
     - -177.3, -0.017
     - +0.150 / +0.051
     - 53.5%
     - 41 slew, 31 fanout, 4 load misses and 709 setup endpoints repaired, overflow 0
   * - detailed route, extracted
     - -0.74
     - -6.18
     - -0.06
     -
     - no router violation, 45 antenna nets
   * - ECO round 1, routed again and extracted
     - -0.30
     - -1.25
     - +0.03
     -
     - 50 setup endpoints, 29 hold buffers, 151 cells changed, 277 nets routed again
   * - ECO round 2, resizer's figure
     - +0.017
     - 0
     - +0.030
     -
     - 22 setup endpoints, 6 hold buffers, 55 cells changed, 109 nets routed again
   * - finish, extracted at 1.12 and 0.88
     - -0.290
     - -0.491
     - +0.077 / +0.030
     - 53.6%
     - 0 antenna nets

The two endpoints left at the finish are in the SHA-384 round loop, the
block's hardest path::

   u_hkdf.u_sha.e[32]   u_hkdf.u_sha.a[36]   -0.29
   u_hkdf.u_sha.e[32]   u_hkdf.u_sha.a[44]   -0.20

The second ECO round repaired them on its estimate, and the nets it rerouted
came out slower once extracted, as the first round's had in R14. Each round
takes about 20 minutes, and a third was not run.

Sign-off
--------

::

   OPEN  slack        setup/func/slow_1p08V_125C: -0.035297 ns, u_hkdf.u_sha.e[32]$_DFF_PN0_/Q to u_hkdf.u_sha.a[36]$_DFF_PN0_/D; 1 of 25244 endpoints miss
   FAIL  clocks       slew/func/typ_1p20V_25C: 261.74 ps (at most 150), u_msg_if.queue_data[0][19]$_DFFE_PP_/CLK; 3 of 12256 pins over
   FAIL  electrical   nothing fails under the pending row sse:electrical: remove the row

Every other check passed: DRC (590 rules, 0 markers), LVS (297,171
instances, 98,848 nets, 437 ports), routing, antenna, IR drop, crossings,
constrained, exceptions, sdc, equiv, gatesim, coverage, mutants and ``rtl``,
which now proves 12,248 of 12,249 registers' next states and all 1,700 macro
inputs equal to the RTL (one on 64 random runs of 20,000 cycles).

The electrical row was put on the open list of the export before the
sign-off started, from our own reading of the finished database, which
counted an antenna diode as a fanout load (``fanout67767/X`` with 9 loads).
The sign-off counts diodes as capacitance only, and every slew, capacitance
and fanout item passed, so the check failed only on the stale row. The
repository's open list no longer has it.

The setup miss is the round loop that the plan names as the block's hardest
path, 35 ps short on one bit. The clock-pin slew misses are new: R14's tree,
built the same way, passed. Three of the transmit queue's register clock pins
see 262 ps at the typical corner. R15's ECO legalized around 206 changed
cells in two rounds and routed their nets again, and a moved register takes
its leaf clock net with it; that is the first suspect and was not checked. The
fix that follows from both is to lock the cells that an ECO round does not
change while it legalizes, and to run a third round.

Worst paths by clock
--------------------

The 20 worst setup endpoints of each clock at the slow corner, read with
sign-off's own database, parasitics and SDC, R12 against R15:

.. list-table::
   :header-rows: 1

   * - clock
     - R12: worst, 20th (ns)
     - R12: paths from a port among the 20
     - R15: worst, 20th (ns)
     - R15: paths from a port among the 20
   * - ``clk_core``
     - -0.374, -0.253
     - 17, all from ``rx_keep[1]``
     - -0.035, +0.328
     - none
   * - ``clk_reg``
     - +7.312, +7.785
     - 20, from ``reg_req`` (10 ns budget)
     - +6.734, +7.487
     - 20, from ``reg_req``
   * - ``clk_key``
     - +3.817, +5.191
     - 20, from ``key_ready``
     - +6.086, +7.059
     - 11 to key-port outputs, none from an input

The receive ports now land in their port registers, and ``key_ready`` only
enables the key port's valid flop. ``reg_req`` still enables 45 hold flops
through one gate, with 6.7 ns to spare.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R12
     - R14
     - R15
   * - setup, func, slow (ns)
     - -0.374, 31 endpoints
     - -0.401, 1 endpoint
     - -0.035, 1 endpoint
   * - setup, shift, slow (ns)
     - +0.336
     - +0.422
     - +1.157
   * - hold, worst corner and mode (ns)
     - +0.034
     - +0.058
     - +0.045
   * - slew, capacitance and fanout misses
     - 71, 1 and 0 pins
     - 1, 0 and 0 pins
     - 0, 0 and 0 pins
   * - clock-pin slew, typical (ps)
     - 91
     - 143
     - 262 (3 pins over 150)
   * - power (workload, typical)
     - 97.8 mW, 48.8 in the trees
     - 75.8 mW, 25.6 in the trees
     - 75.1 mW, 25.2 in the trees
   * - static IR drop
     - 0.13%
     - 0.07%
     - 0.08%
   * - flops, placed cells, cell area
     - 11,983, 97,636, 1.647 mm2
     - 12,365, 100,009, 1.624 mm2
     - 12,256, 99,487, 1.623 mm2
   * - utilization of the L at the finish
     - 54.1%
     - 53.6%
     - 53.6%
   * - mutants, all and control
     - 24 of 30, 16 of 20
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20

Release run
-----------

``signoff run signoff/sse.toml --release --out build/signoff-release`` on the
same database, started once the views were written, read::

   SIGNOFF FAIL sse (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, levels, faults

The release bars admit nothing open, so slack and clocks fail there as they
are open here. ``record`` failed because runs/signoff.csv still held R12's
figures when the release run read it (power 75.1 against 97.8 mW, setup
-0.035 against -0.374 ns); ``make signoff --record`` renewed the file at the
end of the run.

Own checks
----------

The scan shift simulation (chains of 2,017, 2,018, 88 and 63 flops, no
mismatch after shift or capture), the four-state check, TopMetal2 (no shape),
cell use, the abstract's notch (507 pin and 13 obstruction shapes, none on
the notch), the shift models' scan arcs, the layer correlation and the stage
margins pass. The floorplan check fails on utilization::

   utilization over the L-shaped core: 53.6% (1622661 um2 cells, 786771 um2 macros)
   FAIL utilization 53.6% is over 52%

The layer correlation at the slow corner, estimates and extraction both at
the 1.12 scaling::

   layer     nets    layer_rc   median     mean  placement   global   fit_pf_um
   Metal2     234  1.4773e-04    1.018    1.002      1.036    0.935  1.3849e-04
   Metal3    3423  1.9690e-04    1.037    1.023      1.051    0.994  1.9927e-04
   Metal4    1395  1.6565e-04    1.069    1.075      1.201    1.038  1.7887e-04
   Metal5    1401  1.8827e-04    0.999    0.994      0.966    0.979  1.9194e-04

   arrival placement/extracted over 100 endpoints: median 0.989, min 0.971, max 1.014; worst error -2.9% at u_hub.channel_wmask[1][2]$_DFF_P_/SCE
   arrival global_routing/extracted over 100 endpoints: median 1.013, min 0.995, max 1.025; worst error +2.5% at u_hub.u_write1.carry[19]$_DFFE_PP_/SCE

Every layer's median estimated over extracted capacitance is within 8% (the
farthest is Metal4 at 0.935), and every one of the 100 worst path delays is
within 5% under both estimates, so requirement 5 holds on this database. In
R14 the same check read +5.0% and +6.2%.

The stage margins against the sign-off slack of -0.035 ns::

   stage             wns_ns  signoff_ns    gap_ns  margin_ns
   synthesis          0.998      -0.035     1.033      2.400
   place             -0.054      -0.035    -0.019      0.300
   cts               -0.230      -0.035    -0.195      0.300
   global_route      -0.017      -0.035     0.018      0.100
   finish            -0.290      -0.035    -0.255
   STAGE MARGINS PASS
