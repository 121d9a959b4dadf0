R23: the ECO's second round
===========================

Trials of the functional ECO on copies of R22's build folder, in which
release 1.1's stages were up to date, from 07:55 to 11:00 UTC on 15 cores
shared with R24. They ran the ECO scripts as they stood before commits
9c1e8d3 and a21bb52. The chain balance was tried in a version of
``flow/eco_patch.py`` that was not committed.

Second round on R22's database
------------------------------

R22's ECO repaired on placement estimates and read 0.00 ns there. The routed
and extracted ECO missed by 0.066 ns at sign-off. The flow's own timing of the
same database, on its extraction, read the request ready paths at -0.157 ns.
A second round (``ECO_STEP=timing`` in ``flow/eco_functional.tcl``) was run on
R22's ECO database: every net on its extracted parasitics, only the ECO's
cells free, 0.1 ns of margin.

The first attempt stopped when the filler windows were taken out::

    [ERROR ODB-0362] Attempt to destroy dont_touch instance FILLER_157_5530

since the round had held release 1.1's fillers with its other cells. Fillers
are now left free. The second attempt resized 18 cells and routed 14 nets
again:

.. list-table::
   :header-rows: 1

   * - worst request ready path, slow corner
     - flow timing
   * - R22, extracted
     - -0.157 ns (sign-off -0.066 ns)
   * - after the round's repair, changed nets on the global route
     - +0.12 ns
   * - after routing, extracted
     - +0.009 ns

The estimate lost 0.11 ns to extraction, so the round now aims 0.2 ns above
the period.

Scan enable loading
-------------------

The flow's worst path on R22's database was not an ECO path. The scan enable
into ``u_aes.cipher_key[214]`` read -0.250 ns, against +0.233 ns on release
1.1's database::

    fanout57256/X (sg13g2_buf_1)   release 1.1: 4 loads, 0.361 ns   R22: 8 loads, 0.550 ns
    fanout57255/X (sg13g2_buf_2)   release 1.1: 4 loads, 0.299 ns   R22: 8 loads, 0.460 ns

Each new flop had taken the nearest copy of the enable, four of them on that
buffer and four on the next. The sign-off holds ``scan_en`` constant in both
modes and does not time the enable, so the sign-off did not see it. The new
flops now take the enable in groups of up to 8 from 14 new ``sg13g2_buf_2``
buffers (review item E13).

Chain balance
-------------

All 66 new ``clk_core`` flops join chain 5. A trial moved flops across the
chain boundaries, head of one chain to the tail of the next, with three pins
rewired per boundary::

    ECO patch: chain lengths [2017, 2018, 2017, 2018, 2017, 2084, 88, 109] with the new registers, [2029, 2029, 2029, 2028, 2028, 2028, 88, 109] balanced by 5 boundary moves [-12, -23, -35, -45, -56], 15 nets of at most 567 um (half perimeter), 3530 um in all

Taking each new flop into a shortest chain instead would have added up to
3.5 mm of wire for one flop. The balanced ECO did not route. Its detailed
route ended with two violations, the same in two builds::

    [INFO DRT-0199]   Number of violations = 2.
    violation type: Short
        srcs: net:u_ide.storage_word\[538\] net:VDD
        bbox = (2097.4600, 120.5400) - (2097.6600, 122.1400) on Layer Metal5

The net is chain 4's new tail, from its new last flop at (2233, 204) to its
``scan_out`` buffer at (1804, 76), across the key store. Over a macro only
Metal5 is free, and it runs horizontally between the macro grid's straps, so
the router could not make the net's vertical step there. The balance was
dropped (review item E14), and the ECO now fails when the router leaves a
violation.

The ECO without the balance
---------------------------

The build with the scan enable buffers and the second round at 0.2 ns
(commit 9c1e8d3):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - patch
     - 1,029 cells added (112 flops, 31 clock buffers, 14 scan enable
       buffers), 516 removed, 2,027 fillers taken out
   * - first round
     - 121 buffers on 19 nets, 8 cells resized, 691 nets routed again, 0
       violations; 9 antenna diodes
   * - second round, extracted, before repair
     - WNS -0.26 ns, TNS -1.40 ns, all on the request ready paths
   * - second round's repair
     - 19 and 15 resizes and 9 pin swaps in two passes, no buffer; 5 of
       release 1.1's cells resized in the first pass and set back
       (``input2`` among them)
   * - second round, changed nets on the global route
     - request ready paths +0.22 ns
   * - routing
     - 23 cells changed, 52 nets routed again, 0 violations, no antenna
   * - finish, flow timing
     - WNS -0.103 ns, TNS -0.113 ns, 2 endpoints, which are release 1.1's
       own figures on its SHA path (sign-off +0.084 ns)

Its sign-off ran until LVS and was then stopped by mistake, so DRC and the
own checks did not run on it::

    FAIL  slack        39 of 40 items passed, 298 s
            fail pending/*: nothing fails under the pending row sse_eco1:slack: remove the row
    FAIL  frozen       5 of 6 items passed, 404 s
            fail placement: 1 changes: fanout57082 (was 2547.36 400.68 MX, is 2548.8 404.46 R0)

Setup met at every corner and mode, with +0.084 ns at the slow corner on
release 1.1's SHA path, and the request ready paths are not among the five
worst of ``clk_core`` (+0.214 ns and better). The slack check failed only on
the open list's slack row, which had nothing left under it. The frozen
comparison failed on one of release 1.1's buffers: the second pass of the
repair resized it after the first pass's cells had been set back, so it kept
its new size and moved one row in legalization. Every pass now sets held
cells back, and the stage stops if a held cell still differs (commit
a21bb52). The other checks that ran passed, among them equiv, rtl, gatesim,
clocks, electrical, crossings, IR, LVS and mutants (27 of 30, 18 of 20).

The same build with that fix (commit a21bb52's ECO script) set back five held
cells after the first pass and two after the second, among them
``fanout57082``, and the third pass resized none::

    ECO timing round, pass 1: 5 held cells resized by the repair and set back: fanout57252 fanout57251 fanout57227 fanout57086 input2
    ECO timing round, pass 2: 2 held cells resized by the repair and set back: fanout57226 fanout57082
    ECO timing round, pass 3: 0 held cells resized by the repair and set back:
    ECO timing round: 21 cells new or resized, 421 fillers taken out round them

Its finish read the same -0.103 ns, and ``signoff run --only frozen,slack``
on it passed both::

    PASS  frozen       6 of 6 items passed, 115 s
    PASS  slack        39 of 39 items passed, 156 s
    figures: period_ns=8.5 setup_slack_ns=0.084266 hold_slack_ns=0.047866

R24 then built both releases from an empty build folder with these scripts.

What was not run
----------------

* The trial builds' full sign-off: the first stopped before DRC and the own
  checks, and the second ran only ``frozen`` and ``slack``. R24 ran every
  check.
