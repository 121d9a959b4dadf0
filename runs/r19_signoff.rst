R19: the signed-off run of release 1.1
======================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` in a clean export of commit
f97f4f2 (``git archive``), with an empty build folder, run once from start to
end without a stop or an edit: 19:27 to 22:04 UTC, 2 h 37 min on 8 cores.

Changes since R16
-----------------

* Placement merges tie cells within 80 um squares until each drives 8 inputs
  (review item R28). 820 of 4,400 ``sg13g2_tiehi`` are kept, and all 850
  ``sg13g2_tielo``, which drive SRAM pins.
* The tree builder's root buffer is ``sg13g2_buf_8`` (review item R29).
* The ECO's setup repair removes no buffers (review item R30), because R18's
  first ECO round stopped on that move (runs/r18_shared_ties.rst).

Every stage gave R18's figures, and the final netlist, the abstract and the
GDS are byte for byte equal to R18's, whose table by stage stands for this
run too: placement -0.054 ns at 50.9%, tree -0.095 ns at 52.6%, global route
-0.347 ns at 52.8% with overflow 0, the finish -0.103 ns at 52.8%.

Sign-off
--------

::

   SIGNOFF PASS sse: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` does not apply in an export, which has no copy of the locked limits
beside it; in the repository ``signoff run signoff/sse.toml --only lock``
passes. ``record`` does not apply to a run that writes the record.

.. list-table::
   :header-rows: 1

   * - figure
     - R19
     - R16
   * - setup, func, slow corner
     - +0.084 ns, ``u_hkdf.u_sha.feed_select[14]`` into
       ``g_state[7].value[57]``
     - +0.047 ns
   * - setup, shift, slow corner
     - +0.986 ns
     - +1.015 ns
   * - hold, fast corner
     - +0.048 ns, ``rxs_wdata[0]`` into ``u_hub.u_rx1.u_macro/A_DIN[0]``
     - +0.050 ns
   * - clock-pin slew, typical corner
     - 76.9 ps
     - 79.7 ps
   * - port register skew, func, slow, ``clk_core``
     - 0.341 ns of 0.5, ``u_msg_if.port_data[21]``
     - 0.276 ns
   * - static IR drop, VDD and VSS
     - 0.081% and 0.068%
     - 0.082% and 0.087%
   * - power, workload, typical corner
     - 74.56 mW, 24.69 mW in the trees
     - 75.03 mW, 25.18 mW
   * - placed cells, cell area
     - 95,871, 1,588,455 um2
     - 99,449, 1,622,326 um2
   * - LVS
     - 294,441 instances, 95,262 nets, 437 ports, 0 opens, 0 shorts
     - 297,106 instances, 98,840 nets
   * - DRC
     - 862 rules, 0 markers
     - same
   * - mutants
     - 26 of 30 and 18 of 20, survivors 21, 24, 28, 31, 98 and 106
     - same draw and survivors

The ``rtl`` check proved 222 outputs, 12,248 of 12,249 register next states,
every clock and reset and all 1,700 macro inputs equal to the RTL; the one
register left rests on 64 random runs of 20,000 cycles with no difference.
The survivors are the six that R16's record explains one by one.

Release run
-----------

``signoff run signoff/sse.toml --release --out build/signoff-release`` on the
same database, once ``make signoff`` had written runs/signoff.csv (21:58 to
22:22 UTC), read::

   SIGNOFF PASS sse: 30 passed; not applicable: lock, frozen, levels, faults

Its ``record`` check found all 17 figures within 2% of the file that R19 had
just written. Its DRC left out the kit's extra rules, as the sign-off does for a release of
over 10,000 cells; ``make signoff``'s own DRC ran them. Neither run checked
metal density, and both took the SRAMs as black boxes in DRC and LVS.

Own checks
----------

Every own check passes: the scan shift simulation (eight chains of 2,017,
2,018, 88 and 63 flops, no mismatch after shift or capture), the four-state
check, TopMetal2 (no shape), cell use, the abstract's notch (507 pin and 13
obstruction shapes, none on the notch), the shift models' scan arcs, the
layer correlation, the stage margins and the floorplan check::

   utilization over the L-shaped core: 52.8% (1588455 um2 cells, 786771 um2 macros)
   floorplan check: pass

The layer correlation at the slow corner (checks/layer_rc.tcl on the
finished database; the bar is on estimated over extracted capacitance, the
inverse of the median column)::

   layer     nets    layer_rc   median     mean  placement   global   fit_pf_um
   Metal2     243  1.4773e-04    1.019    1.017      1.048    0.951  1.4239e-04
   Metal3    3439  1.9690e-04    1.037    1.025      1.052    0.994  1.9935e-04
   Metal4    1375  1.6565e-04    1.081    1.080      1.210    1.044  1.7972e-04
   Metal5    1372  1.8827e-04    1.006    1.000      0.970    0.985  1.9345e-04

   arrival placement/extracted over 100 endpoints: min 0.978 p10 0.984 median 0.990 p90 0.997 max 1.016; worst error -2.2% at u_aes.u_ghash.u_key_gate.u_cell/SCE
   arrival global_routing/extracted over 100 endpoints: min 1.000 p10 1.002 median 1.008 p90 1.014 max 1.028; worst error +2.8% at aes_wr_data[46]$_DFF_PN0_/SCE
   LAYER RC PASS

Metal4 is the nearest to its bar, at 0.925 estimated over extracted (7.5%
of 8%).

The stage margins against the sign-off slack of +0.084 ns::

   stage             wns_ns  signoff_ns    gap_ns  margin_ns
   synthesis          0.998       0.084     0.914      2.400
   place             -0.054       0.084    -0.138      0.300
   cts               -0.095       0.084    -0.179      0.300
   global_route      -0.347       0.084    -0.431      0.100
   finish            -0.103       0.084    -0.187
   STAGE MARGINS PASS
