R20: trials of the functional ECO
=================================

R20 built release 1.2's functional ECO up on R19's finished database, which is
release 1.1's, with the patch of ``eco/sse_eco1.patch``. Release 1.1's stages
were copied from R19's build folder and were up to date by their content
stamps. The re-synthesis of release 1.1's RTL with the new assertions gave a
netlist byte for byte equal to R19's, so no stage after it ran again. Each
trial below ran the ECO stages only, on 7 cores.

Matching the netlists
---------------------

The first matcher hashed each net's cone by cell type and inputs, down to
registers and ports. A trial RTL change of one line in ``sse_pka_link`` showed
5,374 changed register pins in every unit, because a second synthesis maps
unchanged logic differently::

    ECO patch: 5374 register and macro pins change (u_hkdf 1723, u_hub 1626, u_aes 691, u_pka 265, ...)

The matcher now simulates both the database and the new netlist over 1,024
random patterns on registers, macros, clock gates and ports, in four groups
biased towards 1/2, 31/32, 1/32 and 3/4. The same trial change then showed 70
changed pins, all in the accelerator link, and the release 1.2 patch::

    ECO patch: 122 register and macro pins change (u_pka 67, u_ide 50, key_last 1, key_valid 1, pka_rd_ready 1, pka_req_last 1, pka_req_valid 1), 112 registers are added, 0 removed, 0 output ports change
    ECO patch: 1013 cells added (112 registers), 509 removed, 122 register pins rewired

The patch removes the old cones' 509 cells, of which 89 are repair buffers and
one an antenna diode, so the net change is 504 cells before repair.

Placing the new cells
---------------------

The first trial took the fillers out of 16 um boxes round each new cell
(5,060 fillers) and let the legalizer place the new cells, every other cell
locked. It moved ``u_pka.req_skid_data[1]`` 590 um, and four more flops over
175 um, because neighbouring cells took the gaps first. The script now places
each new cell itself, widest first, at the start of the nearest run of
abutting fillers half as wide again as the cell, and takes out only those
fillers (2,010). The legalizer then moves no new cell::

    ECO: farthest legalization moves (um): {0.0 eco1__289270_} {0.0 eco1__288975_} ...

Routing
-------

With the changed nets' wires left in place, the first route's search and
repair stayed at about 1,300 to 1,800 violations, mostly Metal2 shorts, for
four iterations, and the trial was stopped. The script now destroys the wires
of every net that reaches a new cell or a rewired pin (689, then 746 nets) and
the router reached 0 violations in four iterations, 2,953, 835, 760, then 1
and 0.

Antennas
--------

Eight nets broke the antenna rule after the route. ``repair_antennas`` then
stopped the session twice with a segmentation fault, first in the routing
session and then in a session of its own, on a database with every cell
placed and every box present::

    [INFO GRT-0012] Found 8 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
     3# grt::RepairAntennas::setDiodeLoc(...)

One of the eight was the port net ``scan_in[4]``, which a new flop's chain
link had changed. The script now inserts new flops between two registers only,
so no port net changes, and places an ``sg13g2_antennanp`` beside each gate of
a net that breaks the rule, in fillers taken out round the gate. Without
destroying those nets' wires the diodes stayed unconnected and all eight
violations remained. With the wires destroyed the nets were routed again and
the next check found none.

The frozen comparison
---------------------

``signoff run --only frozen`` on the patched database, with an empty except
list, showed what the comparison counts: 508 cells of release 1.1 removed
(the removed diode and fillers are not counted) and 143 cells added to the
clock trees (112 new flops and 31 new clock buffers)::

    fail placement: 508 changes: _214104_ (removed), _214109_ (removed), ...
    fail clock_tree: 143 changes: eco1_clkbuf_0 (added), eco1_clkbuf_1 (added), ...

A name in the except list that matches no change fails the check, so the
script lists exactly those two sets, with their escaped names.

Timing at the ECO's estimate
----------------------------

Read with release 1.1's extracted parasitics on unchanged nets and placement
estimates on changed ones, at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure
     - before repair
     - after repair
   * - WNS (ns)
     - -0.83
     - -0.10
   * - TNS (ns)
     - -91.15
     - -0.11
   * - hold WNS (ns)
     - +0.01
     - +0.01

The repair inserted 122 buffers on 19 nets (19 fanout and 3 slew misses). The
11 endpoints left are release 1.1's own round-loop paths
(``u_hkdf.u_sha.g_state[7].value[57]``), which the held cells keep; R19's
sign-off times the same path at +0.084 ns with its own extraction. These
figures proved wrong for the new nets: the SPEF read over the estimate left
every net that it does not name without parasitics, and R21's extracted
timing of the request ready path was -1.65 ns (runs/r21_rebuild_and_first_eco.rst).

Not run in R20
--------------

The trials stopped at the routed database, apart from one finish stage, which
stopped on 954 nets without a wire: the incremental global route alone gives
no guide to nets that the patch created in another session. Finish, GDS,
views and sign-off of the ECO ran first in R21.
