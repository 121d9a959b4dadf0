R11: first make signoff from a clean export
===========================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean export of commit
83f3a47, with an empty build folder. Against R10 it carries the layer
capacitances fitted to OpenRCX and a clock tree without dummy loads. It
reached GDS and a whole sign-off report in both modes in 2 h 13 min.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - failing
     - hold slow / fast (ns)
     - note
   * - placement
     - -0.218
     - -8.631
     - 93
     - -0.489 / -0.200
     -
   * - clock tree
     - -0.170
     - -2.200
     - 19
     - +0.052 / +0.039
     - ``clk_core`` spread 0.479
   * - global route
     - -3.303
     - -88.9
     - 291
     - -0.164 / -0.255
     - overflow 0, spread 0.794
   * - detailed route, extracted
     - -5.69
     - -311.5
     -
     - -0.32
     - 0 router violations, 25 antenna nets
   * - finish, nominal RC
     - -4.117
     - -19.6
     - 29
     - +0.099 / +0.011
     - 0 antenna nets

With the heavier Metal5 the estimates at global route now show what R10 only
found after extraction, and the tree without dummy loads kept its spread at
the tree (0.48 ns).

Diagnosis
---------

The worst paths were the transmit port's outputs, which leave the message
interface's read mux without a register. Global routing had no overflow, but
the transmit channel could not carry its horizontal nets, so it routed them
around the column. One net of 359 um half-perimeter had guides of::

   Metal2 151, Metal3 533, Metal4 497, Metal5 1202 um

and its ``nand4_1`` driver took 4.6 ns. The ECO could not buffer it (RSZ-0075,
``makeBufferedNet failed``) and ended at -5.04 ns.

The sign-off run also found:

* 157 ports that meet logic with no buffer,
* the ``scan_en`` paths into other domains unbounded in shift, because the SDC
  made them false (check ``constrained``),
* the Gray read pointer's top bit, which synthesis keeps as ``read_bin[1]``,
  unlisted as a crossing,
* 88 of 715 port registers of ``clk_core`` over the 0.5 ns port skew window,
  and two clock pins at 286 ps against 150 ps at the typical corner,
* 2,035 registers whose next state the ``rtl`` check could not match to the
  RTL, with 318 RTL registers and 191 netlist registers without a partner.

Fixes for R12
-------------

* The channels are 32 rows high instead of 21, and the gap between the pairs
  12 rows instead of 16.
* ``buffer_ports`` runs ahead of global placement.
* The crossing bounds start at the launching domain's registers, and only the
  flow takes the cross-domain ``scan_en`` paths out.
* ``read_bin[1]`` is listed as a synchronized crossing.
