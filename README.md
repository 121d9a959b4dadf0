# sse_top: SPDM secure-session engine

`sse_top` does the session cryptography of an SPDM 1.2 responder for a
root-of-trust chip: the SHA-384 transcript hash, the HMAC and HKDF key
schedule, AES-256-GCM secured messages, the accelerator link for ECDHE and
signatures, and IDE key programming. It is a flat hardened block on IHP
SG13G2 at 117.6 MHz, with six SRAM macros, taken from RTL to GDS by our own
Yosys and OpenROAD Tcl flow.

![Layout by unit](runs/route.png)

Release 1.2's finished layout (run R24), drawn from its database by
flow/unit_picture.py with each standard cell coloured by its top-level unit:
the receive and transmit banks in the west column with the message
interface, the SHA-384 and HKDF lane under the context store in the north,
the buffer hub across the middle, AES-GCM in the south, the accelerator link
on the east edge under the notch, and the key FIFO and port beside the key
store in the south-east. The notch in the north-east is empty.

Release 1.1 is **signed off**. Run R24 rebuilt it from an empty build folder,
byte for byte equal to R19, the first signed-off build, and its `make
signoff` read `SIGNOFF PASS` for level `sse` with the locked limits in both
modes, with every own check passing. Release 1.2, a functional ECO on
release 1.1's layout that lets the key port send a beat in every cycle, is
**not signed off**. In the same `make signoff` its level `sse_eco1` read
`SIGNOFF OPEN`: every sign-off check passes, setup and the frozen comparison
included, and the one open item is the request port's beat-rate goal, which
the request's sources hold at 3.7 cycles a beat. Two own checks miss on it
(utilization 53.1% with one long scan chain, and Metal4's capacitance
correlation at 0.916). Each stands in signoff/pending with its cause. The
RTL was frozen at 4878c92 and changed after the freeze for the faults found
on R12's layout, each with its reason in doc/design_review.rst and in its
commit. Release 1.2's change is a patch in eco/, and rtl/ is release 1.1's.

## Targets and results

Both columns are R24's: `make views` of commit 4f7afd6 from an empty build
folder, then `make signoff` of commit a21bb52 in that folder, whose release
1.1 build files equal 4f7afd6's. Release 1.1's figures equal R19's and R21's.
The README's figures come from that run.
Records are in runs/.

| target | limit | R24, release 1.2 | R24, release 1.1 |
| --- | --- | --- | --- |
| SHA-384 block on an idle engine | 84 cycles | 84 cycles | 84 cycles |
| GCM block | 36 cycles planned at 8 S-boxes | 70 cycles at NSBOX 4 | 70 |
| key port, cycles a beat with `key_ready` held (own goal of release 1.2) | at most 1.0 | 1.000 | 1.900 |
| request port, cycles a beat with `pka_req_ready` held (own goal of release 1.2) | at most 1.0 | 3.714 (miss, listed) | 3.714 |
| bench runs | all pass | 12 of 12, also on the synthesized and final netlists | same |
| RTL coverage, lines and branches | 90% | 99.1% and 98.8% | 99.0% and 98.7% |
| mutants, all modules and control logic | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 | 26 of 30 and 18 of 20 |
| setup at 8.5 ns, slow corner, extracted, func | no miss | +0.084 ns, release 1.1's path; the worst `pka_req_ready` path +0.21 ns (OpenSTA on the sign-off's slow-corner parasitics) | +0.084 ns (`u_hkdf.u_sha.feed_select[14]` into `g_state[7].value[57]`) |
| setup in shift (25 MHz), slow corner | no miss | +0.986 ns | +0.986 ns |
| hold, every corner and mode | no miss | +0.048 ns (fast corner, the same SRAM data pin) | +0.048 ns (fast corner, into an SRAM data pin) |
| slew, capacitance and fanout | within limits | 0 pins over | 0 pins over |
| clock-pin slew, typical corner | 150 ps | 95.6 ps (`u_ide.key_skid_data[15]`) | 76.9 ps |
| port register skew | 2% of the period or 300 ps of the mean, 500 ps with macros | `clk_core` 0.339 ns of 0.5, `clk_key` 0.139 ns (`u_ide.key_skid_stream[4]`) | `clk_core` 0.341 ns of 0.5, `clk_key` 0.012 ns |
| frozen against release 1.1 (ports, pins, outline, placement, clock tree) | only the listed cells change | pass: 658 cells listed (515 removed, 112 flops and 31 clock buffers added); 0 resized, 0 moved | not applicable |
| router violations, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 |
| antenna | none | 0 nets | 0 nets |
| static IR drop | 3% per rail | 0.081% (0.97 mV on VDD) | 0.081% (0.97 mV on VDD) |
| RTL against the final netlist (`rtl`), final against synthesized (`equiv`) | every register shown equal | pass, pass | pass, pass |
| power, workload at the typical corner | (none set) | 75.4 mW, 25.1 mW in the trees | 74.6 mW, 24.7 mW in the trees |
| placed cells | planned 66,513 logic cells at R01; 31,000 was the first estimate | 96,516 placed; 73,437 logic cells in synthesis | 95,871 placed; 72,570 logic cells in synthesis |
| utilization over the L-shaped core | 52% | 53.1% at the finish (miss, listed: over the one-point allowance) | 52.8% at the finish; 50.9% after placement |
| die (bounding box 1.4:1, north-east notch) | at most 5,305,700 um2 | 2,725.44 x 1,946.70 um, 5,305,614 um2 | same |
| layer RC, median estimated over extracted capacitance, Metal2 to Metal5 | within 8% | 0.916 (Metal4, miss, listed) to 0.991 (Metal5) | 0.925 (Metal4) to 0.994 (Metal5), pass |
| layer RC, 100 worst path delays | within 5% | worst -2.3% under the placement estimate and +2.7% under the global route estimate, pass | worst -2.2% and +2.8%, pass |
| stage margins against their gaps | each margin covers its gap | release 1.1's stages (the ECO's rounds have no check of their own) | pass: synthesis 2.4 against 0.914, placement 0.3 against -0.138, tree 0.3 against -0.179, global route 0.1 against -0.431 ns |
| every sign-off check | SIGNOFF PASS | SIGNOFF OPEN, 29 passed; open: goals | SIGNOFF PASS, 29 checks |

## What is closed and what is open

Closed:

* Specification, interface, review tables (R1 to R30, and E1 to E14 for
  release 1.2) and integration notes in doc/. The RTL was frozen at 4878c92
  and changed after the freeze only for the faults found on R12's layout
  (doc/design_review.rst, R17 to R25), and for assertions that synthesis
  leaves out.
* Reference model with its tests, the generated cases, and Murphi models of
  the secured-message protocol and the command pipeline (`make model`).
* Full RTL of every unit, with unit benches in tb/unit, and the top-level
  testbench, whose twelve runs pass on the RTL and the netlists.
* The flow from synthesis to GDS: floorplan, power grid, placement with scan
  stitching, registers held at their pins and tie cells shared up to the
  fanout limit, clock trees sized to their loads with no register on a trunk
  net, global routing with repair, detailed routing, a two-round ECO on the
  routed and extracted database that moves only the cells it changes and
  removes no buffers, finish, GDS and the hand-off views (`make views`).
  Every stage writes a checkpoint and runs again only when the content of its
  inputs changes.
* The functional ECO flow (`make eco1`, `make eco1-views`): a patch in eco/
  applied to a copy of the RTL and bench, the copy synthesized, its changed
  cones found by simulated values and copied into release 1.1's finished
  database, and only the changed nets repaired and routed again, then a
  second round on the extracted ECO with only the ECO's cells free
  (doc/plan.rst, Release 1.2).
* Release 1.2's setup: the second round took the request ready paths from
  -0.066 ns (R22) to +0.21 ns, and the level's worst path is release 1.1's
  own at +0.084 ns (R24). The frozen comparison passes with no release 1.1
  cell resized or moved.
* One `make signoff` run of both releases in one build folder that began
  empty (R24, with release 1.1 built by `make views` of the commit before).
* Stage margins in flow/margins.tcl, used as each stage's repair target and
  checked against the measured gaps.
* Hand-off views of both releases: GDS, netlist, SPEF and Liberty per corner
  (Liberty for both modes, with the scan arcs in the shift models), an
  abstract of the L that leaves the notch free, and a stand-alone SDC per
  mode.
* `make signoff`, which runs the sign-off command and the project's own
  checks (below) on both releases, and coverage and mutants in CI.
* Release 1.1 signed off (R19, rebuilt as R21 and R24 byte for byte).
* The cause of the first ECO round finding no wires in R18 and R19:
  `repair_timing` on a routed database estimates from the incremental global
  route and destroys the wires of the nets it touches (flow/eco.tcl, review
  item E9).
* The crossing list's qualified buses and the shift mode's steady resets are
  checked, by assertions in every bench run and by the scan shift
  simulation (review item E10).

Open:

* Release 1.2's floorplan check fails twice (signoff/pending): utilization
  53.1% of the L, over the one point allowed above 52%, and the 66 new
  request flops all joined `clk_core` chain 5, which now holds 2,084 flops
  against 2,017 or 2,018. Balancing the chains across their boundaries left
  a 560 um scan net across the key store that the router could not route
  (R23), so it was dropped.
* Release 1.2's layer RC correlation misses on Metal4: the median of
  estimated over extracted capacitance is 0.916 against at least 0.92
  (release 1.1: 0.925); the path delays stay within 5%. The layer values
  were fitted on release 1.1's routes and not fitted again.
* Release 1.2 is not signed off and not tagged: its level reads `SIGNOFF
  OPEN` with the request beat-rate goal open (below), and its `--release`
  run fails on that item.
* Release 1.2's request beat rate: 3.714 cycles a beat against the goal of
  1.0, the same as release 1.1's. The port pair sends a beat in every cycle
  that one is queued, but the request's sources deliver about one beat in
  three cycles. The key port reads 1.000 (release 1.1: 1.900).
* The scan shift simulation fills the key registers by shifting ones into
  every chain before the test entry, not by a key frame, because it does not
  drive the command flow that pushes a key.
* Mutant survivors. Release 1.1 (26 of 30, 18 of 20): 21 and 24 are
  equivalent by construction; 28 and 98 change only timing that the
  interface leaves free; 31 changes a digest only past about 1.8e16 bytes in
  one context; 106 by reasoning changes no port. Release 1.2's copy draws
  another set (27 of 30, 18 of 20): 21, 24 and 28 again, 99 (the accelerator
  link's key-store skid flag inverted) and 107 (the keystream wipe stuck
  off, the case of 106). None has a catching bench run. All twelve runs on
  the sign-off's mutated model, with every output compared cycle by cycle
  against the unmutated one, showed no value change for any of the five:
  21 drives a gate whose other input the RTL ties low, 24 is equivalent
  (111 is odd), 28 moves one key frame by one `clk_key` cycle, and 99 and
  107 change no output. A check at the ports would need a latency bound
  that the interface does not give.
* Metal and active density: the sign-off notes that it did not check
  density, and the flow draws no metal or active fill, only filler cells. The
  chip's fill must cover the block (doc/integration.rst).
* The `clk_core` spread at the slow corner after the tree stage is 0.553 ns
  (R16 0.412) since the ties were shared and the roots made smaller. Which of
  the two changes moved it was not tried apart.
* CI: a trial from a fresh clone of 6254b8d with an empty HOME passed in
  26.7 min on 4 cores beside a sign-off run (25.9 min for 8373ddc); the
  ECO's bench and mutants run after release 1.1's in the same branch. It
  was not timed on a quiet machine, so whether it keeps the 20-minute aim is
  not known.

## Own checks

The sign-off command does not trace scan chains, measure TopMetal2 spacing,
check the cells of the clock trees, read the abstract's outline or correlate
the flow's estimates. These scripts do, and `make signoff` runs them after it.
Each has been seen to fail, most of them on a damaged copy of their input.

| script | checks | input seen to fail it | R24, release 1.1 | R24, release 1.2 |
| --- | --- | --- | --- | --- |
| checks/scan_shift.sh | a Verilator simulation of the netlist shifts through all 8 chains, with capture, `scan_out` low while `scan_mode` is low, the key FIFO cleared on entry to test, no reset pin changing while shifting, and every key register unloading zero after the entry | a broken link, two swapped links, a clock gate's test enable tied low, the storage reset cut, a reset pulsed in mid-shift, an entry with `rst_key_n` left high | pass | pass, 755 key flops cleared |
| checks/four_state.sh | no control output is unknown after reset, in Icarus | copies without the reset of `rx_full` or `rx_ready` | pass (it failed to compile in R21's run, before commit 8373ddc left the assertions out) | pass, on the patched RTL |
| checks/floorplan.py | utilization, keep-outs, pin sides, macro orientation, chains through the scan output buffers and their balance, routing layers | R12's finished design, at 54.1%, and R16's at 53.6% | pass: 52.8% utilization | fail: 53.1% utilization, `clk_core` chain 5 at 2,084 flops (listed) |
| checks/topmetal2.py | no shape on TopMetal2, and the kit's TM2.bR spacing if any | a pin in a child cell, two 6 um lines 3 um apart | pass, no shape | pass |
| checks/cell_use.py | no don't-use cell at any checkpoint, only listed clock cells in the trees | a `buf_1` and a `nand2_1` in a clock path, a don't-use clock gate | pass | pass |
| checks/lef_notch.py | no obstruction or pin of the abstract on the notch, `SIZE` equal to the die, the L on `OVERLAP` | R12's abstract, which blocked the notch on six layers | pass | pass |
| checks/liberty_arcs.py | `scan_in`, `scan_out` and `scan_en` arcs in each shift model | R12's functional slow model | pass | pass |
| checks/layer_rc.tcl, .py | estimated against extracted capacitance per layer within 8%, and the 100 worst path delays within 5%, at the slow corner | a damaged path table (+20% on one endpoint) | pass | fail: Metal4 at 0.916 (listed); paths within 5% |
| checks/stage_margins.py | each stage's margin in flow/margins.tcl against its gap to the sign-off slack | R12's reports with the old placement margin of 0.2 ns | pass | not run: the ECO's rounds have no stage report for it |

The SDC sets no slew limit on clock paths, so no clock-slew script of our own
is needed. The sign-off command judges clock-pin slew.

## Release 1.2

Release 1.2 is release 1.1 with a functional ECO on two port stages: the
accelerator request port and the IDE key port each get a second register,
so that the key port sends a beat in every cycle while `key_ready` is held
(doc/interface.rst, doc/plan.rst "Release 1.2"). Release 1.1's RTL,
testbench, constraints and scripts are unchanged, and `make` still builds
and signs off its database. The change is the patch eco/sse_eco1.patch
(the two modules, the bench and the unit benches), which make applies to a
copy. `make eco1-views` runs the ECO on release 1.1's finished database and
writes release 1.2's hand-off views into build/eco1/views, of the same kinds
as release 1.1's; doc/integration.rst says what changed at the ports.

The ECO changes 123 register pins and adds 112 scan flops, 31 clock buffers
and 14 scan enable buffers. It copies the new cones (1,029 cells in all),
removes 516 cells of the old cones and adds 121 repair buffers. Its first
round, on placement estimates, routes the 691 nets that it changed again; its
second round, on the routed and extracted database, resizes 21 of the ECO's
own cells and routes 52 nets again. The frozen comparison counts 2,882 nets
whose wires differ from release 1.1's; the others were not listed one by one,
and the router's search and repair, which changed 197 untouched nets in
R19's ECO, is the likely cause (runs/r24_both_releases.rst).

R24 ran `make signoff THREADS=4 SIGNOFF_ARGS=--record` of commit a21bb52 in
the build folder where `make views` of 4f7afd6 had just built release 1.1
from nothing. Release 1.1's stages were up to date, so the run built the
ECO and signed off both levels, 2 h 4 min in all. It read:

    SIGNOFF PASS sse: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN sse_eco1 (not signed off): 29 passed; open: goals; not applicable: lock, levels, faults, record

`make signoff` itself ends with an error, since two own checks of release
1.2 fail (floorplan and layer RC, both listed). `signoff run
signoff/sse_eco1.toml --release`, with an output folder of its own, on the same
database, after runs/signoff.csv was written, read:

    SIGNOFF FAIL sse_eco1 (not signed off): 30 passed; failed: goals; not applicable: lock, levels, faults

since a release run allows no open item, and the request beat-rate goal is
one.

Release 1.2 is therefore not tagged. R22 (commit 218bc77, the first round
alone) had failed setup by 0.066 ns, and R23's trials found the second
round's margin, the scan enable loading and the chain balance's routing
fault (runs/r23_eco_second_round.rst).

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. Its RTL, testbench, constraints,
flow, checks and sign-off configuration are those of commit f97f4f2, which
run R19 built and signed off; only documents, run records, the layout
picture, runs/signoff.csv and the open list changed after it. Against
release 1.0 the RTL, testbench and constraints are unchanged. Placement
shares tie cells, the tree roots are `sg13g2_buf_8`, and the ECO's setup
repair removes no buffers (review items R28 to R30), which brings
utilization within the project's target. It hands to chip integration the
same set as release 1.0 below, built from R19's finished database. R21
rebuilt it from an empty build folder in this release's tree, whose RTL
differs only by assertions that synthesis leaves out: the synthesized
netlist and the finished database came out byte for byte equal to R19's,
and `make signoff` read `SIGNOFF PASS sse: 29 passed` again with every
figure equal. Its four-state check then failed to compile the new
assertions in Icarus and passed once the script left them out (commit
8373ddc); every other own check passed. R24 rebuilt it once more from an
empty build folder (`make views` of 4f7afd6), again byte for byte equal, and
its `make signoff` read `SIGNOFF PASS sse: 29 passed` with every own check
passing.

`make signoff THREADS=4 SIGNOFF_ARGS=--record` in a clean export of f97f4f2,
run once without a stop (R19, 2 h 37 min), read:

    SIGNOFF PASS sse: 29 passed; not applicable: lock, frozen, levels, faults, record

and `signoff run signoff/sse.toml --release --out build/signoff-release` on the
same database, after runs/signoff.csv was written, read:

    SIGNOFF PASS sse: 30 passed; not applicable: lock, frozen, levels, faults

Its `record` check found all 17 figures within 2% of the file that R19 had
just written. R18, the same build from commit 87a7cbd with its ECO stages run
again under f97f4f2's script, gave a GDS, netlist and abstract byte for byte
equal to R19's.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its RTL, testbench, constraints,
flow, checks and sign-off configuration are those of commit b35fc16, which
run R16 built and signed off; only documents, run records, the layout picture,
runs/signoff.csv and the open list changed after it. It hands to chip
integration:

* the RTL and its testbench, the constraints of both modes, and the flow that
  rebuilds the block with `make`;
* the views that `make views` writes from the finished database: GDS, the
  final netlist, SPEF and Liberty per corner (Liberty for both modes), the
  abstract LEF of the L and a stand-alone SDC per mode;
* doc/integration.rst, with pins, supply straps and feed points, the notch,
  clocks, resets, test entry, the scan chains and the SRAM ties.

`make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean export of b35fc16,
run once without a stop (R16, 2 h 31 min), read:

    SIGNOFF PASS sse: 29 passed; not applicable: lock, frozen, levels, faults, record

and `signoff run signoff/sse.toml --release --out build/signoff-release` on the
same database, after runs/signoff.csv was written, read:

    SIGNOFF PASS sse: 30 passed; not applicable: lock, frozen, levels, faults

The tagged commit itself was then rebuilt the same way (R17, `make signoff`
without `--record`): `SIGNOFF PASS sse: 30 passed`, with every recorded
figure equal to R16's and the GDS, netlist and abstract byte for byte equal.

`lock` does not apply in an export, which has no copy of the locked limits
beside it; in this repository `signoff run signoff/sse.toml --only lock`
passes. At release 1.0 the project's own utilization target (53.6% against
52%) and the mutant survivors stayed open.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog of release 1.1, one module per file |
| eco/ | the patch of release 1.2 (RTL and tests) |
| tb/ | top-level testbench; tb/unit holds unit benches |
| model/ | Python reference model, case generator, Murphi models |
| tests/cases/ | generated bench scripts (by model/gen_cases.py) |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | technology set-up, margins and one script per stage |
| checks/ | the project's own checks |
| signoff/ | sign-off configurations of both levels, locked limits, generated power sources and frozen cells, open items |
| runs/ | table of runs, a record of each run that decided something, the layout pictures, the sign-off figures |
| doc/ | plan, interface, review table and integration notes |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog 13, GNU patch, KLayout with its Python module
(`PYTHON_EXE`), the IHP SG13G2 kit (`PDK_ROOT`), Python 3.11 with
`cryptography` and `pytest`, and rumur for `make model`.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, then side by side `signoff run --only lock,design,bench,mutants,coverage` on release 1.1 and `--only lock,design,bench,mutants` on release 1.2's copy with the four-state check, and the flow through placement with its checks and `signoff run --early` (26.7 min on 4 cores in a trial from a fresh clone of 6254b8d with an empty HOME, beside a sign-off run) |
| `make` | every stage of release 1.1 to the hand-off views in build/views |
| `make eco1`, `make eco1-views` | the functional ECO of release 1.2 on release 1.1's finished database, and its views in build/eco1/views |
| `make signoff` | both releases side by side: `signoff run signoff/sse.toml` and the own checks (`signoff-sse`), and `signoff run signoff/sse_eco1.toml` and the own checks (`signoff-eco1`); hours, outside CI |
| `make place`, `cts`, `global_route`, `route`, `eco`, `finish`, `gds`, `views` | release 1.1's flow up to that stage |
| `make four-state` | the Icarus check alone |
| `make route-picture` | runs/route.png from release 1.2's finished database |
| `make model` | the Murphi models and their counterexamples |

The detailed router and the ECO run on 8 threads, fixed in the Makefile,
because their results depend on the thread count. CI runs `.ci/run`, which
installs the Python packages and calls `make ci`.
