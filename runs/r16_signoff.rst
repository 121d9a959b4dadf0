R16: the signed-off run
=======================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a clean export of commit
b35fc16 (``git archive``), with an empty build folder, run once from start to
end without a stop or an edit: 12:19 to 14:50 UTC, 2 h 31 min on 8 cores.

Changes since R15
-----------------

* The tree stage takes every register off the trunk nets (flow/cts.tcl,
  review item R26). R15's tree had left 61 registers on trunk nets, up to
  800 um from the trunk buffer, in the tree stage's database as in the
  routed and finished ones; three of their clock pins failed the clock slew
  limit. In R16 54 moved to the nearest leaf net with a free load and 7 got
  a ``sg13g2_buf_4`` of their own; the stage's own check finds none left.
* The ECO repairs setup to 0.1 ns (was 0.05) and locks every unchanged cell
  while it legalizes (flow/eco.tcl, flow/margins.tcl, review item R27).

The synthesis, floorplan, power grid and placement inputs are unchanged from
R15, and those stages gave the same figures.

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
     - as R15
   * - clock tree
     - -0.184
     - -0.313
     - +0.125 / +0.043
     - 53.3%
     - 61 registers off the trunks; ``clk_core`` spread at the slow corner
       0.412 ns (R15 0.640), 3,167 drivers, 68,211 um2, 633 hold buffers
   * - global route, before and after repair
     - -2.29, -0.320
     - -168.7, -0.599
     - +0.149 / +0.050
     - 53.5%
     - 37 slew, 31 fanout, 3 load misses and 738 setup endpoints repaired,
       overflow 0; 3 endpoints left (``u_hkdf.u_sha.dhkw[52]``,
       ``u_msg_if.tx_data[8]``, ``dhkw[48]``)
   * - detailed route, extracted
     - -0.85
     - -11.07
     - -0.03
     -
     - 0 router violations
   * - ECO round 1, routed again and extracted
     - -0.27
     - -0.64
     - +0.03
     -
     - 113 setup endpoints to +0.110 on the estimate, 40 hold buffers, 88
       cells changed with 99,314 locked, 169 nets routed again, 37 diodes
   * - ECO round 2, resizer's figure
     - +0.062
     - 0
     - +0.030
     -
     - 13 setup endpoints, 2 hold buffers, 12 cells changed, 34 nets routed
       again, 1 diode
   * - finish, extracted at 1.12 and 0.88
     - -0.091
     - -0.134
     - +0.098 / +0.030
     - 53.6%
     - 0 antenna nets
   * - sign-off, func, slow corner
     - +0.047
     - 0
     - +0.050 (fast corner)
     -
     -

The first ECO round's worst path after routing, ``u_hkdf.state_index[2]``
into ``sha_cs_wdata[4]``, came out 0.38 ns slower than its estimate: an
``a221oi_1`` and a ``nand4_1`` drive 82 and 59 fF of wire on it (1.65 and
1.08 ns slews at the slow corner). The second round resized and buffered it.
The finish stage's own timing reads 0.138 ns worse than sign-off's, as R15's
read 0.255 ns worse.

Sign-off
--------

::

   SIGNOFF PASS sse: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` does not apply in an export, which has no copy of the locked limits
beside it; in the repository ``signoff run signoff/sse.toml --only lock``
passes (2 of 2 items). ``record`` does not apply to a run that writes the
record. The 29 checks that ran all passed:

* slack: setup +0.047 ns in func at the slow corner, on
  ``u_hkdf.state_index[2]`` into ``sha_cs_wdata[20]`` (R15: -0.035 ns on the
  SHA-384 round loop, which now has 0.540 ns); shift +1.015 ns
  (recovery); hold +0.050 ns at the fast corner, into an SRAM data pin.
* clocks: clock-pin slew 79.7 ps at the typical corner, worst
  ``u_hkdf.u_sha.b[58]/CLK``, 0 of 12,256 pins over 150 ps (R15: 261.7 ps,
  3 pins over); port register skew within its window for all three clocks.
* electrical: 0 slew, capacitance and fanout misses in both modes at every
  corner; worst slew ``u_hub.u_rx0.u_macro/A_DIN[16]`` 0.474 ns against
  0.595 ns, worst SRAM output load 14.2 fF against 64 fF.
* DRC (862 rules, 0 markers), LVS (297,106 instances, 98,840 nets and 437
  ports, 0 opens, 0 shorts), routing, antenna.
* rtl: 222 outputs, 12,248 of 12,249 register next states, every clock,
  reset and all 1,700 macro inputs proved equal to the RTL; one register
  (``u_pka.ks_skid_addr[3]``) rests on 64 random runs of 20,000 cycles with
  no difference.
* mutants: 26 of 30 over all modules, 18 of 20 on control logic; the
  survivors and their reasons are below.
* static IR drop 0.087% (VSS) and 0.082% (VDD); power 75.03 mW on the
  workload at the typical corner, 25.18 mW of it in the trees.

Release run
-----------

``signoff run signoff/sse.toml --release --out build/signoff-release`` on the
same database, started once ``make signoff`` had written runs/signoff.csv
(14:45 to 15:06 UTC), read::

   SIGNOFF PASS sse: 30 passed; not applicable: lock, frozen, levels, faults

Its ``record`` check found all 17 figures within 2% of the file that R16 had
just written. Its DRC left out the kit's extra rules, as the sign-off does for
a release of over 10,000 cells; ``make signoff``'s own DRC ran them (862
rules, 0 markers). Neither run checked metal density, and both took the SRAMs
as black boxes in DRC and LVS.

Mutant survivors
----------------

The mutant draw caught 26 of 30 over all modules and 18 of 20 on control
logic, and the sign-off proved 2 more equivalent. Of the six survivors, two
are equivalent by construction, though the sign-off did not prove it:

* 21, pin A of ``u_scan.u_scan_out_1`` stuck at 0 (rtl/sse_scan_ctrl.sv:25).
  Pin B is tied low in the RTL until the chain stitcher connects it, so the
  gate's output is 0 either way. On the stitched netlist the scan shift
  check drives every chain through its output gate.
* 24, bit 0 of ``u_hkdf.partial_length`` stuck at 0 in
  ``partial_length <= 7'd111`` (rtl/sse_hkdf.sv:1610). 111 is odd, so clearing
  bit 0 of a 7-bit value never changes the comparison.

Four are not caught by any bench run, and all four survived R15 as well:

* 28, ``u_hkdf.ks_lock`` inverted (rtl/sse_hkdf.sv:1175). The SHA lane's
  key-store group write is then not held, and other lanes' accesses
  interleave with it. The register file's busy bit still keeps them off
  the group, so only timing changes: run with R16's mutated model and a
  monitor on every core-clock output, eleven of the twelve runs were equal
  cycle for cycle, and in ``test=reset_all +seed=8 +stall=20`` ``key_valid``
  rose two core cycles later. The interface sets no latency for the key
  store's other users, so no check from the specification catches it.
* 31, the group-propagate term of bits 38 to 45 in the length adder
  inverted where it feeds bit 53 (rtl/sse_sha_adder.sv:37). Bit 54 of the
  sum flips only when the context length has bits 53 to 46 and 37 to 22
  all ones and the addition carries out of bit 21, first at about 1.8e16
  bytes in one context (about three years of updates). The block accepts
  messages up to 2^61 - 1 bytes, so it is not equivalent, but no bench run
  reaches it.
* 98, ``u_pka.ks_skid_valid`` inverted (rtl/sse_pka_link.sv:432). When the
  link's key-store request waits with no new staging word, the skid bit
  flips instead of holding, and on the grant the link writes its skid
  register once more: the command's last staged word, to the address that
  already holds it. Only the timing of later requests changes, by a cycle
  or more (in ``test=reset_all +seed=8 +stall=20`` a register poll saw the
  old status once more), and no key-store value differs.
* 106, ``u_aes.wipe`` stuck at 0 in the keystream gate's enable
  (rtl/sse_aes_gcm.sv:360). The keystream register then keeps its value
  after FINISH. It is read only while ``keystream_full`` is set, and every
  ``move`` that sets the flag reloads the register, so by this reasoning no
  port changes (all twelve runs gave equal port traces); no proof was run.
  The clear is there so that the last keystream cannot be shifted out
  through scan, which only the stitched netlist shows, and no check of
  ours covers it.

The findings for 28, 31, 98 and 106 come from probe runs of R16's mutated
model with a monitor on every output, and from a model of the adder, all
outside the repository. The interface sets no latency that a check could
hold 28 and 98 to.

Own checks
----------

The scan shift simulation (eight chains of 2,017, 2,018, 88 and 63 flops, no
mismatch after shift or capture, ``scan_out`` low outside test, the key FIFO
cleared), the four-state check, TopMetal2 (no shape), cell use, the
abstract's notch (507 pin and 13 obstruction shapes, none on the notch), the
shift models' scan arcs, the layer correlation and the stage margins pass.
The floorplan check fails on utilization, the one listed miss::

   utilization over the L-shaped core: 53.6% (1622326 um2 cells, 786771 um2 macros)
   FAIL utilization 53.6% is over 52%

The layer correlation at the slow corner, estimates and extraction both at
the 1.12 scaling (checks/layer_rc.tcl on the finished database)::

   layer     nets    layer_rc   median     mean  placement   global   fit_pf_um
   Metal2     236  1.4773e-04    1.005    1.001      1.038    0.934  1.3807e-04
   Metal3    3402  1.9690e-04    1.033    1.021      1.051    0.991  1.9785e-04
   Metal4    1382  1.6565e-04    1.076    1.077      1.211    1.041  1.7922e-04
   Metal5    1393  1.8827e-04    1.013    1.004      0.981    0.990  1.9321e-04

   arrival placement/extracted over 100 endpoints: min 0.975 p10 0.976 median 0.978 p90 0.988 max 1.003; worst error -2.5% at u_hub.macro_rdata[58]$_DFF_P_/SCE
   arrival global_routing/extracted over 100 endpoints: min 0.998 p10 0.999 median 1.002 p90 1.013 max 1.014; worst error +1.4% at u_msg_if.queue_keep[13]$_DFFE_PN0P_/SCE
   LAYER RC PASS

The median is extracted over estimated capacitance; the farthest layer is
Metal2 under the global route estimate (0.934), within 8%. The worst path
delay error is -2.5% under the placement estimate and +1.4% under the global
route estimate, within 5%.

The stage margins against the sign-off slack of +0.047 ns::

   stage             wns_ns  signoff_ns    gap_ns  margin_ns
   synthesis          0.998       0.047     0.951      2.400
   place             -0.054       0.047    -0.101      0.300
   cts               -0.184       0.047    -0.231      0.300
   global_route      -0.320       0.047    -0.367      0.100
   finish            -0.091       0.047    -0.138
   STAGE MARGINS PASS

Every stage after synthesis read worse than sign-off, so each margin covers
its gap.
