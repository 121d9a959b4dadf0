Design review
=============

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it. Each finding below held
for the plan, and the plan was changed. The last column names the test, model
or run that covers it. Bench runs are named by their plusargs, and tests named
"scan shift" and "floorplan check" are the project's own scripts.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - KEY_EXCHANGE_RSP under SPDM 1.2: the accelerator was given the bare
       transcript digest, but 1.2 signs the digest of the combined prefix and
       the transcript digest, so every requester rejects the signature.
     - ``SIGN_DIGEST`` forms SHA-384 of the combined prefix, the context string
       and ``TH`` in a fresh context (two blocks). The prefix and the context
       strings are a constant table.
     - bench ``test=session``: the digest on ``pka_req`` equals the model's
       signing digest
   * - R2
     - high
     - IDE_KM KEY_PROG: the decrypted key stayed in the receive bank, and
       nothing could move it into the key store, so the key port never had a
       key.
     - A decrypt names a 40-byte plaintext range and a key-store slot. The
       bytes go to the slot and zeros to the bank, and the slot is valid only
       after a tag match.
     - bench ``test=key_prog``: key frame equals the model's; a bad tag leaves
       the slot invalid and the bank unchanged
   * - R3
     - medium
     - KEY_EXCHANGE_RSP needs ResponderVerifyData and FINISH needs a check of
       RequesterVerifyData, but no engine result reached a transmit bank, there
       was no compare, and the SHA engine was not allowed to read keys.
     - ``VERIFY_WRITE`` writes the HMAC into a transmit bank at a byte offset.
       ``VERIFY_CHECK`` compares 48 bytes in constant time and reports pass or
       fail. The SHA engine reads finished keys.
     - bench ``test=session``: both verify data values equal the model's, and
       a corrupted RequesterVerifyData gives ``MISMATCH``
   * - R4
     - medium
     - ``reg_irq`` was driven from core-domain logic with a ``clk_reg`` budget
       and no synchronizer.
     - The interrupt is a core level, cleared by a register write, synchronized
       into ``clk_reg`` and driven from a ``clk_reg`` flop.
     - sign-off crossings; bench ``test=session`` raises, reads and clears
       interrupts through the register port
   * - R5
     - high
     - Key FIFO: ``rst_core_n`` alone in mid-frame reset the Gray write pointer
       by several bits, so the key side could see a phantom entry or cut a
       frame, and the consumer joined two keys. ``rst_key_n`` alone was the
       mirror case.
     - Whole-frame FIFO. The pointer is published after a frame's last word, a
       frame starts only when complete and is always finished, the storage has
       no functional reset, and a one-sided reset realigns the pointers only
       when both sides are idle.
     - bench ``test=reset_key`` and ``test=reset_core``: each reset alone in
       every cycle of a key frame, and an access in the first cycle after it
   * - R6
     - high
     - A core reset while the accelerator computes an ECDHE secret: the next
       signature request took the stale response and wrote the secret into the
       transmit bank.
     - The first beat carries an operation code and a request number, echoed
       back. One request is outstanding. Mismatched responses are discarded,
       beat counts checked, responses staged, and only ECDHE secrets reach the
       key store.
     - bench ``test=errors``: a mismatched number, a wrong operation and a
       short response are discarded and nothing is written
   * - R7
     - high
     - Scan during a live session shifted out the AES key, the GHASH subkey and
       the SHA state, and one capture cycle loaded any key-store word into its
       read register.
     - In ``scan_mode`` the stores' ``A_MEN`` is held off and their read
       registers load zero. The stores are swept after every core reset. The
       integration notes require resets around every change of
       ``scan_mode``.
     - bench ``test=errors``: commands after a core reset are refused with
       ``NOT_READY`` until the sweep ends; the scan shift simulation that reads
       the stores in ``scan_mode`` is not built yet
   * - R8
     - medium
     - ``rst_reg_n`` alone after the core had sampled ``reg_req``: the cleared
       address and data gave the core a phantom read of word 0 or a write of
       mixed data. ``rst_core_n`` alone gave a read of zeros acknowledged from
       a core in reset.
     - Only the handshake levels and their synchronizers take the resets. The
       held fields have no reset and load only while idle. The core copies the
       request when it accepts it. A cut access is done whole or not at all.
     - bench ``test=reset_reg`` and ``test=reset_core``: each reset alone in
       every cycle of a read and a write, and an access in the first cycle
       after each reset
   * - R9
     - medium
     - A key update accepted while a 4 KB encrypt on that direction ran: the
       encrypt's write-back stored the old key's sequence number over the new
       key.
     - A busy bit for each session and direction. Conflicting commands are
       refused with ``BUSY``. Key, IV and sequence number 0 are written as one
       group.
     - command-pipeline model; bench ``test=key_update``: a key update during
       an encrypt is refused, then accepted after it
   * - R10
     - medium
     - ``u_ctx`` along the north edge east of the buffer column ran 232 um into
       the notch.
     - ``u_ctx`` lies against the north edge at about x = 640 to 1,425 um, pins
       down, with its read registers and the register file below it.
     - floorplan check in CI: macros inside the L, none on the notch, pins
       facing the logic
   * - R11
     - medium
     - The ``clk_reg`` chain's scan pins on the south edge were over 1,000 um
       from every ``clk_reg`` flop.
     - That chain's ``scan_in`` and ``scan_out`` are on the west edge by the
       register port.
     - floorplan check (pin sides and chain clocks); the scan shift simulation
       of every chain is not built yet

The budget part of the review recomputed the round loop at about 6.8 ns of
8.5 at the slow corner, the farthest message word at about 6.6 ns, the 512x64
read path with about 0.9 ns of slack, and the macros' input hold as met with
about 0.4 ns of delay at the slow corner. Pin counts, area and IR drop held.

Second review
-------------

A second reading of the plan worked five more cases through it. All five held
for the plan, and each is fixed in the design as built.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R12
     - high
     - With ``scan_mode`` low and a live session, raising ``scan_en`` alone
       opened every clock gate and shifted the AES key, the SHA state and the
       store read registers out of the core chains. Every scan protection
       depended on ``scan_mode``, which never changed.
     - Every scan enable and clock-gate test input is driven by ``scan_en AND
       scan_mode``, and ``scan_out`` is held low while ``scan_mode`` is low.
     - bench stalled runs toggle ``scan_en`` at random with ``scan_mode`` low,
       and check ``scan_out`` low and every result (a copy with ``scan_en``
       driving the gates alone fails four runs); the scan shift simulation of
       the chains is not built yet
   * - R13
     - high
     - A KEY_PROG decrypt into a valid slot overwrote it with plaintext before
       the tag was known. The tag then failed but the old valid bit stayed, so
       a later push sent the altered key. A push during the decrypt read a mix
       of old and new words.
     - The tag is checked before anything is written. The slot's valid bit is
       cleared before its first write and set after its last. A decrypt into a
       slot being pushed, and a push of a slot being written or not valid, are
       refused.
     - bench ``test=key_prog``: a bad-tag KEY_PROG into a valid slot leaves the
       old key, which is then pushed whole
   * - R14
     - high
     - Link keys left in the key FIFO's storage flops survived the resets held
       before scan, because the storage has no reset, and full scan shifted
       them out.
     - The FIFO storage is cleared while ``scan_mode`` is high and
       ``rst_core_n`` is low. A core reset in functional mode still lets a
       started frame finish.
     - key-port unit bench: after a push, raising ``scan_mode`` with
       ``rst_core_n`` low clears every storage word; the scan shift simulation
       of the chains is not built yet
   * - R15
     - high
     - An ECDHE response from before a core reset arrived after the first
       request after it. The cleared request counter had repeated the number,
       so the old session's secret was taken for the new one.
     - The request number has no reset and advances with every request, so a
       number does not repeat within 65,536 requests.
     - bench ``test=errors``: a response from before a core reset is discarded
       and the true response after it is taken
   * - R16
     - high
     - KEY_UPDATE overwrote the old receive key. When the acknowledgement was
       late the requester retried under the old key, the tag failed and the
       session was lost. A failed first attempt also overwrote the ciphertext.
     - The previous key, IV and sequence number are kept after a key update
       until a record verifies under the new key. Decryption checks the tag
       before it writes, so the other key can be tried on the same ciphertext.
     - secured-message model; bench ``test=key_update``: a retry under the old
       key and then a record under the new key are both accepted

Review of the first full layout
-------------------------------

The reports, runs and scripts of R12, the first run to reach a whole sign-off,
were read against the plan, and each fault was shown on R12's figures. The
fixes changed the RTL after its freeze, each for the reason given here.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R17
     - high
     - ``rx_keep[1]``, with 3.4 ns of input budget, reached the receive frame
       lengths through 8 to 11 levels of logic, and setup failed by 0.374 ns
       at the slow corner. The plan lands every input in a flop.
     - Every stream, accelerator and key port is registered at its pin, and the
       flow places each port register 22 um in from its pin. The accelerator
       request and key ports send at most one beat every second cycle.
     - bench, all runs; ``sse_msg_if`` unit bench (held frame); sign-off
       setup from R14
   * - R18
     - high
     - No vertical layer crosses a buffer macro. The placer put much of the
       round engine north of the column, and 110 nets between it and the
       channels detoured by 700 um on average. They were 71 slew misses at
       sign-off and most of the ECO's 780 changes.
     - Placement north of the column is held to 20% density during global
       placement. The global route stage repairs slew, load and timing on the
       routed estimate.
     - sign-off electrical and slack from R14; runs/r14 record
   * - R19
     - medium
     - The context store's ``A_DOUT[16]`` drove 68.5 fF against the macro's
       64 fF, because its read register sat far from the pin.
     - Every SRAM read register is placed at its ``A_DOUT`` pin before global
       placement.
     - sign-off electrical from R14
   * - R20
     - medium
     - 3,022 of 3,051 clock tree drivers were ``sg13g2_buf_16``, 135,425 um2
       and 48.8 of 97.8 mW.
     - Leaves are ``sg13g2_buf_4`` and trunk buffers ``sg13g2_buf_8``.
     - tree report of the clock tree stage; sign-off power from R14
   * - R21
     - medium
     - The RTL comparison could not pair 2,035 registers: synthesis widened
       small register arrays into word 0 and merged equal flops.
     - Synthesis runs without memory widening and leaves flops out of the
       merge. Registers that only repeated another one were removed from the
       RTL.
     - sign-off ``rtl``
   * - R22
     - low
     - The hub's skid register and the receive-channel write paths of the SHA
       lane and the accelerator link were reached by no command.
     - Removed. An assertion in every bench run checks that no such request is
       made.
     - bench, all runs
   * - R23
     - low
     - The eight scan outputs had no port buffer.
     - A buffer is inserted at each scan output pin after stitching.
     - sign-off electrical from R14
   * - R24
     - medium
     - The flow's repair margins were not tied to the measured stage gaps:
       placement repaired to 0.2 ns and read 0.235 ns better than sign-off, and
       there was no synthesis row.
     - One margin file for synthesis, placement, tree and global route, and
       a check that fails when a margin is below its gap.
     - ``checks/stage_margins.py`` in ``make signoff``
   * - R25
     - medium
     - The abstract LEF blocked the notch, where the chip places its noise
       source.
     - Obstructions are cut to the L and its outline is given on the
       ``OVERLAP`` layer.
     - ``checks/lef_notch.py``, which fails on R12's abstract

Review of the release run
-------------------------

R15's sign-off missed two items. Each cause was read off R15's own databases.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R26
     - medium
     - The tree builder hung 61 registers that it left out of every cluster
       on trunk nets, up to 800 um from the trunk buffer, and three of their
       clock pins read up to 262 ps at the typical corner against 150 ps. The
       registers sat on the same trunks in the routed database before the ECO,
       so the ECO's legalization, first suspected, was not the cause.
     - The tree stage moves each such register to the nearest leaf net of its
       root with a free load within 100 um, or gives it a ``sg13g2_buf_4`` of
       its own, and stops if any is left on a trunk.
     - tree stage check; sign-off ``clocks``
   * - R27
     - medium
     - The second ECO round repaired the SHA-384 round loop to +0.017 ns on
       its estimate, and it came out at -0.035 ns once rerouted and extracted.
     - The ECO repairs to 0.1 ns and locks every unchanged cell while it
       legalizes, so that only the changed cells' nets are routed again.
     - sign-off ``slack``

Review of the utilization miss
------------------------------

R16 signed off, but its finished design filled 53.6% of the L against the
52% that the core was sized for. The cells behind the excess were counted on
R16's own databases, and the ECO fault below was met on the next run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R28
     - medium
     - Placement gave every tie-driven input a tie cell of its own: 4,400
       ``sg13g2_tiehi``, most of them on the reset pins of registers without
       reset, and 850 ``sg13g2_tielo`` on SRAM pins, 38,100 um2 or 0.85
       points of utilization, where one tie can serve 8 inputs.
     - Ties within one 80 um square merge until each drives 8 inputs, the
       Liberty fanout limit. Ties on macro pins stay single, because the
       routing stage puts no antenna diode on a tie-driven net.
     - own floorplan check; sign-off ``electrical`` (fanout)
   * - R29
     - low
     - The tree builder took ``sg13g2_buf_16``, its root buffer, for 375
       drivers of R16's trees, 288 of them driving four registers, where
       ``sg13g2_buf_8`` drives a whole trunk.
     - The root buffer is ``sg13g2_buf_8``.
     - sign-off ``clocks``; own floorplan check
   * - R30
     - high
     - With R28 and R29, the first ECO round stopped on its first setup move
       (RSZ-0074): taking out a fanout buffer, the resizer could not build
       the merged net's tree from its global route.
     - The ECO's setup repair removes no buffers. It sizes, swaps pins and
       adds buffers.
     - ``make signoff``; sign-off ``slack``

Review of release 1.2
---------------------

Release 1.2 adds a second register to two port stages as a functional ECO on
release 1.1's finished layout. The plan of the change was reviewed before its
RTL (E1 to E5), and the change itself was reviewed afterwards from the
specification and the patch alone (E6 to E8). Release 1.1's records were read
for what the ECO builds on (E9 to E11). E12 to E14 were found on the ECO's own
runs (R22 and R23).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - high
     - The pair's select and enable nets drive 65 (request) and 45 (key)
       loads, and the new flops join the reset and scan-enable nets. Cones
       copied from synthesis carry no repair buffers, so the routed ECO
       fails the fanout limit of 8 and slew.
     - The ECO repairs fanout, slew, setup and hold on the changed nets,
       with every unchanged cell held. The ready path is budgeted at about
       2.3 ns of 4.45.
     - ``sse_eco1`` sign-off ``electrical`` and ``slack``; the ECO record's
       repair counts
   * - E2
     - high
     - A new clock leaf hung on the root is three buffer stages above the
       port registers' leaves, about 0.3 ns early at the fast corner. A new
       flop stitched ahead of an old one, or feeding the output select, then
       fails hold by about 0.2 ns.
     - New flops join the port registers' leaf nets, or a new leaf on the
       same parent (or a copy of it), at the same depth.
     - ``sse_eco1`` sign-off ``slack`` (hold, both modes) and ``clocks``; the
       ECO record lists the new leaves and their depth
   * - E3
     - medium
     - The finished database is filled, so a held database has no free
       site, and a refill of the whole L counts every filler as moved in the
       frozen placement comparison.
     - Fillers are taken out only round each new cell, and the ECO lists
       them with the new cells and the removed ones.
     - ``sse_eco1`` sign-off ``frozen``
   * - E4
     - medium
     - Two key frames back to back with ready held: the whole-frame FIFO
       leaves idle key cycles between them, so a figure over the run reads
       about 1.5 cycles a beat. The request port has the same gap between
       requests.
     - Each figure is taken within one frame or request, first beat to last
       plus one, over its beats, as the worst of the run.
     - bench: the held-ready phase of ``reset_core`` prints both figures
   * - E5
     - high (claimed)
     - The key FIFO storage has no reset, so after a key frame and the test
       entry a shift of its chain puts key words on ``scan_out``.
     - Not a fault of release 1.1: its storage clears while ``scan_mode`` is
       high and ``rst_core_n`` is low. The key port's second register takes
       ``rst_key_n``, so the entry procedure clears it too.
     - scan shift simulation on the ECO's netlist: ones shifted in, test mode
       left, entry repeated, storage and both key-port registers unload zero
   * - E6
     - high
     - The request figure cannot reach 1.0: with ``pka_req_ready`` held the
       pair sends a beat in every cycle that one is queued, but the sources
       deliver about one beat in three cycles (first operand 9 cycles after
       the header, the receive bank two beats in six cycles, the digest one
       context-store read a word). R20's bench reads 3.714 on both releases.
     - None in the port stages. The goal stays at 1.0 and is a listed miss;
       reaching it needs the request sources changed.
     - ``sse_eco1`` sign-off ``goals``; signoff/pending
   * - E7
     - low
     - The reset text said that a core reset clears both request registers,
       but their data flops have no reset, as release 1.1's port data
       register has none.
     - The interface page and the plan now say that the request port is
       emptied (valid low) and that only the key port's registers clear in
       every bit.
     - interface page, Resets
   * - E8
     - low
     - The ECO checked a clock parent's load once for all the new leaves it
       was given, so nine or more new flops beside a full leaf under a parent
       of 7 loads would give that parent more than 8.
     - The parent's load is checked before each new leaf, and the parent is
       copied when it reaches 8.
     - ``sse_eco1`` sign-off ``electrical`` (fanout, clocks too)
   * - E9
     - medium
     - In R18 and R19 the first ECO round found no wire left on the nets it
       changed. ``repair_timing`` on a routed database takes its estimate
       from the incremental global route, and each of its updates destroys
       the wires of the nets it touches (294 nets in R19's first round, six
       of them with no change after a move that was undone).
     - The cause is written in ``flow/eco.tcl``. The functional ECO's
       repair runs with the new nets unrouted, so it estimates from
       placement, and the ECO destroys the wires of exactly its changed nets.
     - R20's ECO log (nets that lose their wires)
   * - E10
     - medium
     - The crossing list's qualified buses (77 bits in the register bridge,
       664 in the key FIFO) rely on data that holds until its qualifier has
       crossed, and the shift mode relies on resets that hold while
       shifting. Nothing checked either.
     - Assertions in ``sse_reg_if`` and ``sse_ide_port`` on both sides of
       each crossing, and a check in the scan shift simulation that no flop's
       reset pin changes while ``scan_en`` is high.
     - every bench run; scan shift simulation. Each was seen to fail on a
       copy that loads late or pulses a reset in mid-shift.
   * - E11
     - low
     - The README's picture was drawn from the GDS, where the power grid
       covers the cells, so the units' places could not be seen.
     - ``flow/unit_picture.py`` draws it from the finished database, cells
       coloured by unit, with the macros and the notch.
     - runs/route.png
   * - E12
     - high
     - The ECO's repair read the request ready path at 0.00 ns on placement
       estimates, and the routed and extracted ECO missed by 0.066 ns on four
       endpoints (R22). The repair's fanout tree on the ready's load enable
       had three ``sg13g2_buf_1`` in series, and an ``sg13g2_o21ai_1`` drove
       a 42 fF wire into the data pin.
     - A second round times the routed ECO on its extracted parasitics and
       repairs with only the ECO's cells free, 0.2 ns above the period, then
       routes only the nets it touched.
     - ``sse_eco1`` sign-off ``slack``
   * - E13
     - low
     - Each new flop took the nearest copy of the scan enable, which put up
       to four more loads on release 1.1's ``sg13g2_buf_1`` and ``buf_2``
       leaves of the enable tree. Their other loads' enable arrived 0.49 ns
       later, and ``u_aes.cipher_key[214]`` went from +0.23 to -0.25 ns in
       the flow's timing, which times the enable at the core period. The
       sign-off holds ``scan_en`` constant in both modes and does not time it.
     - The new flops take the enable in groups of up to 8 from new
       ``sg13g2_buf_2`` buffers, one load on the tree for each group.
     - the ECO's finish report (worst path back to release 1.1's -0.103 ns)
   * - E14
     - low
     - All 66 new ``clk_core`` flops join chain 5, which then holds 2,084
       flops against 2,017 or 2,018. Balancing by moving flops across chain
       boundaries (R23) made chain 4 end in a 560 um net across the key
       store to its ``scan_out`` buffer, which the router could not route
       over the macro (two shorts with the Metal5 straps).
     - Not fixed. The chains stay as the nearest insertion leaves them, and
       the floorplan check's balance item is a listed miss.
     - checks/floorplan.py; signoff/pending

Review of the release 2.0 plan
------------------------------

Release 2.0 implements release 1.2's function anew on the same outline and
locked limits, with the clock trees built again from their sinks and power
recovery after the trees. Its plan was reviewed before the first release 2.0
run, and each case below changed it. Run R28, the ``make signoff`` of release
2.0 from an empty build folder, covers the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - The synthesis margin was to be lowered to the measured gap plus an
       allowance. ABC maps the flattened design once, against 8.5 ns less the
       margin, and sees only gate delay, so the margin also carries the
       uncertainty, derate and scan flop terms (about 1.35 ns). At 1.4 ns the
       synthesis slack would be about -0.05 ns and the sign-off slack about
       -0.97 ns, and the stage-margin check would still pass, since a gap of
       0.91 ns lies under 1.4.
     - The synthesis margin stays at 2.4 ns. Area and power are taken from
       the trees and from power recovery on paths with slack. The margin's
       terms are given in the plan, section Stage margins.
     - sign-off ``slack`` and ``checks/stage_margins.py`` on run R28
   * - S2
     - high
     - The floorplan check divides cell and macro area by the L's core of
       4,497,847 um2. The tree's saving of about 28,000 um2 is then 0.63
       point of utilization, not 0.9, and release 1.2's 53.07% (R24) falls
       only to about 52.44%. Reaching 52.0% would take about 20,000 um2 more.
     - The target is at most 52.5%. The rest comes from power recovery and
       fewer hold buffers, and every ``sg13g2_buf_16`` on a trunk is counted
       at 21.8 um2 more than a ``sg13g2_buf_8``.
     - floorplan check on run R28; area table of run R28 against run R24
   * - S3
     - medium
     - The tree's power was estimated at 10.6 uW for each ``sg13g2_buf_8``
       taken out. On the project's own tree changes that rule reads 1.45 to
       1.56 times too high (R12 to R14, and R12 to R16). Taking out 1,200
       buffers then saves 8 to 9 mW, and the total lands at 66.5 to 67.3 mW
       against a goal of 67 mW.
     - The trees are held to 17 mW and ``power_mw`` to 68 mW, and both are
       confirmed from instance power on the first routed database.
     - sign-off power and its ``power_mw`` goal; the power table by group and
       unit (``checks/power_table.py``) on run R28's routed and finished databases
   * - S4
     - medium
     - An ``sg13g2_slgcp_1`` driving eight leaves takes about 0.42 ns, with
       0.40 ns of slew, at the slow corner, where an ``sg13g2_buf_8`` takes
       0.17 ns. Its slow edge also takes its leaves from 0.20 to 0.34 ns.
       About 2,000 gated SHA flops then arrive about 0.39 ns after ungated
       ones at the same depth, which is the whole spread target, and hold
       sees the same skew.
     - Each gate drives one ``sg13g2_buf_8`` and is fed one level higher in
       the tree.
     - ``checks/clock_tree.tcl`` (levels, mean insertion delay, spread) on
       the finished database, and hold in both modes, on run R28
   * - S5
     - medium
     - A plain H from the centroid at about x = 1,200 um puts its west arm
       over the buffer column (x = 90 to 874 um), where Metal4 is blocked and
       no repeater can sit on a macro. That costs about 770 um of detour and
       two stages over the stream-port registers, and the north-east branch
       falls in the notch.
     - The west arm ends at x = 895 um or east of it. The channels, the gap
       and the area north of the column are fed by horizontal branches, on
       Metal5 over the macros or on Metal3 in the channels. The east arm's
       north branch stays below y = 1,157 um. Branches are balanced by
       computed delay.
     - the per-branch table of ``checks/clock_tree.tcl``, the port register
       skew of sign-off ``clocks``, and a picture of the trees, on run R28

The request beat rate (E6) is recorded in release 2.0 without a bound.
Streaming the request's sources would take about 400 flops in the hub's
read places and the request queue, 0.6 to 0.7 point of utilization, for
requests of 7 to 19 beats that go ahead of a P-384 operation lasting far
longer. Release 1.2 keeps its goal of 1.0, and its record keeps the listed
miss.

Faults of release 2.0
---------------------

Seven faults were found in release 2.0 after R28, each as an input sequence
against a rule of the interface page or the integration notes. Each was
mended at its cause, and each has a test in the project's own benches that
fails on the R28 RTL and passes on the mended one. The repaired design was
laid out once more, in run R29.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - ``KEY_UPDATE`` of a direction without a traffic key was accepted. It
       set the previous key over the swept zeros, which ``DECRYPT`` then
       tried, so a record sealed under a zero key was opened and its slot
       bytes were written to a link-key slot.
     - ``NO_KEY`` covers ``KEY_UPDATE`` (check 5).
     - ``tb/unit/sse_regs_tb.sv``, key update of a direction without a key,
       and the locked bench's ``reset_core``
   * - F2
     - high
     - A ``DECRYPT`` into a slot wrote the whole plaintext into the bank and
       zeroed the slot bytes after the pass, so a core reset in between left
       the IDE key readable through ``RX_WIN``.
     - The slot bytes go from the keystream into ``capture``, and their blocks
       are written with zeros over them.
     - ``tb/unit/sse_aes_gcm_tb.sv``, the slot write guard and
       ``run_reset_sweep``
   * - F3
     - high
     - A core reset cleared ``reg_ack`` between ``clk_reg`` edges with
       ``reg_req`` high, and after the reset the core took the answered
       access again and acknowledged it for the master's next access.
     - A handshake in ``clk_reg`` that drops the request level as ``reg_ack``
       rises and clears nothing on the core reset.
     - ``tb/unit/sse_reg_if_tb.sv``, ``run_core_reset_after_ack`` and the
       edge checks, and the locked bench's ``reset_core`` and ``reset_all``
   * - F4
     - medium
     - A second accelerator answer in the cycle after the good one matched
       the request still outstanding and overwrote the staging words during
       their copy.
     - The good answer's last beat ends the request, and no header matches
       before the request has left the port.
     - ``tb/unit/sse_pka_link_tb.sv``, ``run_second_answer`` and
       ``run_early_answer``
   * - F5
     - low
     - An index beyond its table gave ``BUSY`` while its lane ran, and a slot
       conflict compared two bits of the index.
     - ``BAD_ARG`` for the index is judged with the opcode, and the whole
       index is compared.
     - ``tb/unit/sse_regs_tb.sv``, index beyond its table with the lane busy
   * - F6
     - low
     - ``reg_rdata`` took the addressed register's value on a write's
       acknowledge.
     - ``reg_rdata`` loads only for a read.
     - ``tb/unit/sse_reg_if_tb.sv``, ``run_read_then_write``
   * - F7
     - medium
     - The hold cuts between the clocks applied in ``shift`` too, where the
       three clocks are one tester clock, so hold across the domains was
       checked nowhere.
     - The cuts move into the functional SDC, and the flow times and repairs
       hold across the domains.
     - sign-off ``slack`` in ``shift`` on run R29
