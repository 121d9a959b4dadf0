# sse_top: SPDM secure-session engine

`sse_top` does the session cryptography of an SPDM 1.2 responder for a
root-of-trust chip: the SHA-384 transcript hash, the HMAC and HKDF key
schedule, AES-256-GCM secured messages, the accelerator link for ECDHE and
signatures, and IDE key programming. It is a flat hardened block on IHP
SG13G2 at 117.6 MHz, with six SRAM macros, taken from RTL to GDS by our own
Yosys and OpenROAD Tcl flow.

![Layout by unit](runs/route.png)

Release 2.0's finished layout (run R29), drawn from its database by
flow/unit_picture.py with each standard cell coloured by its top-level unit:
the receive and transmit banks in the west column with the message
interface, the SHA-384 and HKDF lane under the context store in the north,
the buffer hub across the middle, AES-GCM in the south, the accelerator link
on the east edge under the notch, and the key FIFO and port beside the key
store in the south-east. The notch in the north-east is empty. Its clock
trees are drawn in runs/clock_tree.png by flow/tree_picture.py.

Release 2.0 is a full new implementation of release 1.2's function on the
same outline and locked limits, with clock trees planned from their sinks
and power recovery after the trees. Seven faults found after its first
layout (*Design review*, F1 to F7) are repaired in the RTL, the constraints
and the flow, each with a unit-bench test that fails on the old RTL. Run
R29, one uninterrupted `make signoff` of commit 3d8f793 from an empty build
folder, read:

    SIGNOFF FAIL sse (not signed off): 27 passed; failed: mutants, slack; open: electrical; not applicable: frozen, levels, faults, record

All three items stand in signoff/pending from commit d9260ba on, and an
`--only` run of them with that list reads each `OPEN`. Setup misses by
0.074 ns at one endpoint, six SRAM address pins are over their slew limit,
and the locked bench catches 25 of 30 mutants. Two own checks fail: the
`clk_core` spread and the layer correlation of path delays. Release 2.0 is
**not signed off**. Release 1.1 is **signed off** (R19, rebuilt byte for
byte in R21 and R24) and tagged `v1.1`. Release 1.2, a functional ECO on
release 1.1's layout, read `SIGNOFF OPEN` in R24 with its request beat-rate
goal as its one open item, and is not signed off.

## Targets and results

Release 2.0's column is R29's: `make signoff THREADS=4 SIGNOFF_ARGS=--record`
in a clean clone of 3d8f793 with an empty build folder, uninterrupted
(runs/r29_repairs_signoff.rst). Later commits change only documents, run
records, the open list and a unit bench, none of which the build reads. R28,
the first layout of release 2.0 before
the repairs, is in runs/r28_release20_signoff.rst. The columns of releases
1.1 and 1.2 are R24's. Records are in runs/.

| target | limit | R29, release 2.0 | R24, release 1.2 | R24, release 1.1 |
| --- | --- | --- | --- | --- |
| SHA-384 block on an idle engine | 84 cycles | 84 cycles | 84 cycles | 84 cycles |
| GCM block | 36 cycles planned at 8 S-boxes | 70 cycles at NSBOX 4 | 70 cycles at NSBOX 4 | 70 |
| key port, cycles a beat with `key_ready` held (own goal of releases 1.2 and 2.0) | at most 1.0 | 1.000 | 1.000 | 1.900 |
| request port, cycles a beat with `pka_req_ready` held | at most 1.0 in release 1.2, recorded without a bound in release 2.0 | 3.714 | 3.714 (miss, listed) | 3.714 |
| bench runs | all pass | 12 of 12, also on the synthesized and final netlists | 12 of 12, also on the synthesized and final netlists | same |
| RTL coverage, lines and branches | 90% | 99.1% and 98.8% | 99.1% and 98.8% | 99.0% and 98.7% |
| mutants, all modules and control logic | 26 of 30 and 14 of 20 | 25 of 30 (miss, listed) and 16 of 20 | 27 of 30 and 18 of 20 | 26 of 30 and 18 of 20 |
| setup at 8.5 ns, slow corner, extracted, func | no miss | -0.074 ns at 1 of 25,526 endpoints (miss, listed) | +0.084 ns | +0.084 ns |
| setup in shift (25 MHz), slow corner | no miss | +0.261 ns | +0.986 ns | +0.986 ns |
| hold, every corner and mode | no miss | +0.003 ns, across the clocks in shift too | +0.048 ns | +0.048 ns |
| slew, capacitance and fanout | within limits | 6 SRAM address pins over the macro's slew limit at the slow corner, worst 0.705 ns against 0.595 ns (miss, listed); capacitance and fanout within | 0 pins over | 0 pins over |
| clock-pin slew, typical corner | 150 ps | 139.0 ps | 95.6 ps | 76.9 ps |
| port register skew | 2% of the period or 300 ps of the mean, 500 ps with macros | pass: `clk_core` 0.151 ns of 0.5, `clk_key` 0.045 ns, `clk_reg` 0.030 ns of 0.6 (slow corner, func) | `clk_core` 0.339 ns of 0.5 | `clk_core` 0.341 ns of 0.5 |
| `clk_core` levels, pin to register (own target) | at most 14 | 12 | 21 (release 1.1's tree) | 21 |
| `clk_core` mean insertion and register spread, slow corner (own target) | at most 2.3 ns and 0.40 ns | 1.919 ns and 0.529 ns (spread missed, listed) | 3.24 ns and 1.13 ns | 3.241 ns and 1.133 ns |
| `clk_core` tree drivers (own target) | at most 2,100 | 1,845 | release 1.1's tree and 31 leaves of the ECO | 3,163 |
| tree power, workload at the typical corner (own target) | at most 17 mW | 17.00 mW | 25.07 mW | 24.69 mW |
| power, workload at the typical corner (own goal of release 2.0) | at most 68 mW | 67.53 mW | 75.40 mW | 74.56 mW |
| router violations, DRC, LVS | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| antenna | none | 0 nets | 0 nets | 0 nets |
| static IR drop | 3% per rail | 0.105% (1.26 mV) | 0.081% (0.97 mV on VDD) | 0.081% (0.97 mV on VDD) |
| RTL against the final netlist (`rtl`), final against synthesized (`equiv`) | every register shown equal | pass, pass | pass, pass | pass, pass |
| placed cells | planned 66,513 logic cells at R01; 31,000 was the first estimate | 95,230 placed; 73,680 logic cells in synthesis | 96,516 placed; 73,437 logic cells in synthesis | 95,871 placed; 72,570 logic cells in synthesis |
| utilization over the L-shaped core | 52%, release 2.0 at most 52.5% | 52.2% at the finish | 53.1% at the finish (miss, listed) | 52.8% at the finish; 50.9% after placement |
| die (bounding box 1.4:1, north-east notch) | at most 5,305,700 um2 | 2,725.44 x 1,946.70 um, 5,305,614 um2 | same | same |
| layer RC, median ratio of extracted to estimated capacitance, Metal2 to Metal5 | within 8% | 0.985 (Metal5) to 1.078 (Metal4), pass, with R10's layer values | 0.916 (Metal4, miss, listed) to 0.991 (Metal5) | 0.925 (Metal4) to 0.994 (Metal5), pass |
| layer RC, 100 worst path delays | within 5% | worst +6.0% under the placement estimate and +6.8% under the global route estimate (miss, listed) | worst -2.3% and +2.7%, pass | worst -2.2% and +2.8%, pass |
| stage margins against their gaps | each margin covers its gap | pass: synthesis 2.4 against 1.380, placement 0.3 against 0.049, tree 0.3 against 0.102, global route 0.1 against -0.117 ns | release 1.1's stages | pass: synthesis 2.4 against 0.914, placement 0.3 against -0.138, tree 0.3 against -0.179, global route 0.1 against -0.431 ns |
| every sign-off check | SIGNOFF PASS | SIGNOFF FAIL, 27 passed; failed: mutants, slack; open: electrical (all three listed in signoff/pending) | SIGNOFF OPEN, 29 passed; open: goals | SIGNOFF PASS, 29 checks |

## What is closed and what is open

Closed:

* Specification, interface, review tables (R1 to R30, E1 to E14 for release
  1.2, S1 to S5 for the plan of release 2.0 and F1 to F7 for its faults) and
  integration notes in doc/.
* Reference model with its tests, the generated cases, and Murphi models of
  the secured-message protocol and the command pipeline (`make model`).
* Release 2.0's RTL, which is release 1.1's with release 1.2's port stages
  folded in (commit e836186). The top-level bench equals the locked one. The
  RTL was frozen at 4878c92 and changed after the freeze only for the faults
  found on R12's layout (*Design review*, R17 to R25), for assertions that
  synthesis leaves out, for release 1.2's port stages, and for release
  2.0's faults F1 to F6 (commits fd94f3d to 3d8f793).
* The repairs F1 to F7 (*Design review*, section Faults of release 2.0). Each
  of F1 to F6 has a unit-bench test that fails on R28's RTL and passes now,
  and the locked bench passes 17 of 17 on the repaired RTL. F7 is met in
  R29: hold across the clocks is timed in `shift` and passes.
* Unit benches: `make unit` (tb/unit/run.sh) builds and runs all ten with
  Verilator and fails on a missing verdict, a failed build or a time-out
  (seen to fail on six bad inputs). CI runs them. All pass at d9260ba.
* Clock trees planned from their sinks (flow/clock_tree.tcl, the plan's
  section Clock trees): 12 levels and 1,845 drivers in `clk_core` in R29
  against 21 and 3,163 in release 1.1 (R24).
* The flow from synthesis to GDS and the hand-off views (`make views`), with
  a checkpoint per stage that runs again only when the content of its inputs
  changes, and stage margins in flow/margins.tcl checked against the
  measured gaps. The functional ECO (flow/eco_functional.tcl,
  flow/eco_patch.py) stays in flow/ for a next change.
* The mutant survivors 99 and 107 of the top-level bench are caught by the
  unit benches: `run_key_stall` in tb/unit/sse_pka_link_tb.sv fails on a copy
  of the RTL with 99 applied by hand, and the keystream wipe check in
  tb/unit/sse_aes_gcm_tb.sv on one with 107 (commit 859abb4, Verilator 5).
  Survivor 22 of R29's draw is caught by `run_request_across_reset` in
  tb/unit/sse_reg_if_tb.sv, on a copy with the mutant applied by hand.

Open:

* Release 2.0 is not signed off. R29's misses, each in signoff/pending with
  its cause:
  * setup at the slow corner in func, -0.074 ns at `sha_cs_wdata[41]`, one
    endpoint. A `nand4_1` and an `a221oi_1`, which have no larger size, drive
    77 and 88 fF on nets that the second ECO round routed again, and the
    ECO's setup repair only sizes and swaps pins;
  * six SRAM address pins over the macro's 0.595 ns slew limit, worst
    0.705 ns at `u_hub.u_tx0.u_macro/A_ADDR[3]`, each driven by an
    `a21oi_1`, which the ECO's `repair_design` left as it was;
  * mutants, 25 of 30 caught by the locked bench. 21, 24 and 28 are R28's
    survivors (below). 22 is caught by a unit bench (above), and 11
    (`u_ide.push_slot` never reset) changes `ks_addr` only while `ks_req`
    is low, where the key store ignores it.
  The next step for the first two is a scripted ECO round that buffers the
  two nets and sizes the drivers to `a21oi_2`. It was not run.
* Own checks failed in R29 (listed in signoff/pending under `own:`): the
  `clk_core` spread is 0.529 ns against the target of 0.40 ns (0.375 ns at
  the tree stage, cause not traced), and the layer correlation's path delays
  are off by up to +6.8% against 5%, with the layer medians passing.
* `reg_ack` can still rise in the first two `clk_reg` edges of a core reset,
  for an access that the core finished before the reset, because its
  acknowledge is then already in the synchronizer. The interface page says
  so.
* The register reset's least length with a `clk_core` slower than rated
  (interface page, section Resets) rests on the RTL's cycle count. No
  committed bench runs a slower `clk_core`, and the register bridge's unit
  bench raises `core_done` at most six core cycles after the request, where
  the longest window read takes nine.
* The four-state check passes on its verdict line while its run prints two
  assertion messages of the hub at the first `clk_core` edge (4.25 ns),
  where the reset synchronizers are still unknown. It does not count them.
* The hold slack is +0.003 ns at the fast corner, with little to spare.
* The trunk nets carry double width and spacing only up to the first ECO
  round. The second round takes the rule off and routes them again at the
  default width, because its detailed route failed on 51 of them.
* The layer RC values are still those fitted on R10. The fit of R29's
  routes, which checks/layer_rc.py prints, was not taken in.
* Power recovery runs in the tree stage on the 5% of paths with the most
  slack and resized 36 cells in R29. On the global route's estimate, where the plan
  first put it, it made no progress in about 25 minutes (R26).
* The tree power is 17.00 mW against 17 mW, with nothing to spare.
* Mutant survivors of the locked top-level bench, the same as release 1.2's
  in R24: 21 drives a gate whose other input the RTL ties low, 24 is
  equivalent (111 is odd), and 28 moves one key frame by one `clk_key`
  cycle, which the interface leaves free. 99 (the accelerator link's
  key-store skid flag inverted) and 107 (the keystream wipe stuck off)
  change no output of the top level, and the unit benches catch both (see
  above). The control draw of R29 also leaves 103 (`u_hkdf.copy_waiting`
  never reset) and 109 (`u_aes.slot_ahead` never reset), which were not
  studied; the draw still passes with 16 of 20.
* Metal and active density: the sign-off does not check density, and the
  flow draws no metal or active fill, only filler cells. The chip's fill
  must cover the block (*Integration notes*, section Fill).
* The scan shift check fills the key registers by shifting ones into every
  chain before the test entry, not by a key frame, because it does not drive
  the command flow that pushes a key.

## Own checks

The sign-off command does not trace scan chains, measure TopMetal2 spacing,
check the cells of the clock trees, read the abstract's outline, correlate
the flow's estimates or judge the trees against release 2.0's targets. These
scripts do, and `make signoff` runs them after the sign-off command. Each
has been seen to fail, most of them on a damaged copy of their input. In R29
all passed but `checks/clock_tree.tcl` and `checks/layer_rc.py`.

| script | checks | input seen to fail it | R29, release 2.0 | R24, release 1.1 | R24, release 1.2 |
| --- | --- | --- | --- | --- | --- |
| checks/scan_shift.sh | a Verilator simulation of the netlist shifts through all 8 chains, with capture, `scan_out` low while `scan_mode` is low, the key FIFO cleared on entry to test, no reset pin changing while shifting, and every key register unloading zero after the entry | a broken link, two swapped links, a clock gate's test enable tied low, the storage reset cut, a reset pulsed in mid-shift, an entry with `rst_key_n` left high | pass, 755 key flops cleared | pass | pass, 755 key flops cleared |
| checks/four_state.sh | no control output is unknown after reset, in Icarus | copies without the reset of `rx_full` or `rx_ready` | pass | pass (it failed to compile in R21's run, before commit 8373ddc left the assertions out) | pass, on the patched RTL |
| checks/floorplan.py | utilization, keep-outs, pin sides, macro orientation, chains through the scan output buffers and their balance, routing layers | R12's finished design, at 54.1%, and R16's at 53.6% | pass: 52.2% utilization, chains of 2,033 and 2,034 flops in `clk_core` | pass: 52.8% utilization | fail: 53.1% utilization, `clk_core` chain 5 at 2,084 flops (listed) |
| checks/topmetal2.py | no shape on TopMetal2, and the kit's TM2.bR spacing if any | a pin in a child cell, two 6 um lines 3 um apart | pass, no shape | pass, no shape | pass |
| checks/cell_use.py | no don't-use cell at any checkpoint, only listed clock cells in the trees | a `buf_1` and a `nand2_1` in a clock path, a don't-use clock gate | pass | pass | pass |
| checks/lef_notch.py | no obstruction or pin of the abstract on the notch, `SIZE` equal to the die, the L on `OVERLAP` | R12's abstract, which blocked the notch on six layers | pass | pass | pass |
| checks/liberty_arcs.py | `scan_in`, `scan_out` and `scan_en` arcs in each shift model | R12's functional slow model | pass | pass | pass |
| checks/layer_rc.tcl, .py | estimated against extracted capacitance per layer within 8%, and the 100 worst path delays within 5%, at the slow corner | a damaged path table (+20% on one endpoint) | fail: medians 0.985 to 1.078 pass, paths +6.0% and +6.8% (listed) | pass | fail: Metal4 at 0.916 (listed); paths within 5% |
| checks/stage_margins.py | each stage's margin in flow/margins.tcl against its gap to the sign-off slack | R12's reports with the old placement margin of 0.2 ns | pass: gaps 1.380, 0.049, 0.102 and -0.117 ns | pass | not run: the ECO's rounds have no stage report for it |
| checks/clock_tree.tcl | release 2.0's tree targets on the finished database with the sign-off's slow-corner SPEF: `clk_core` at most 14 levels and 2,100 drivers, mean insertion delay at most 2.3 ns and spread at most 0.40 ns at the slow corner, tree power at most 17 mW; a table of the `clk_core` branches | R24's release 1.1 database, read after that run: 21 levels, 3,163 drivers, mean insertion delay 3.241 ns, spread 1.133 ns, tree power 24.69 mW; a missing SPEF or report | fail: 12 levels, 1,845 drivers, mean 1.919 ns, spread 0.529 ns (listed), 17.00 mW | not in the run | not in the run |
| checks/power_table.py | power on the workload at the typical corner by unit and by group (clock trees, registers, logic, macros), from the sign-off's instance power and the clock nets of its database, with the table's total equal to the instances' | a missing file, a line that does not parse | 67.53 mW: trees 17.00, registers 44.43, logic 5.95, macros 0.16 | not in the run; on its instance power afterwards: trees 24.69, registers 43.94, logic 5.78, macros 0.14, total 74.56 mW, equal to the sign-off's figures | not in the run |

The SDC sets no slew limit on clock paths, so no clock-slew script of our own
is needed. The sign-off command judges clock-pin slew.

## Earlier releases

Each earlier release is rebuilt in a clean export of its own commit. In an
export `lock` does not apply, because no copy of the locked limits is beside
it. Judged against the present lock, which holds release 1.2's bench, a
rebuild of release 1.1 or 1.2 fails `lock` on tb/sse_tb.sv alone, since their
tb/sse_tb.sv is release 1.1's.

### Release 1.2

Release 1.2 is release 1.1 with a functional ECO on two port stages: the
accelerator request port and the IDE key port each get a second register,
so that the key port sends a beat in every cycle while `key_ready` is held.
Its rtl/ is release 1.1's, and the change is the patch eco/sse_eco1.patch,
which make applies to a copy. Its last commit is 6935f2c, and `make signoff`
in an export of that commit builds release 1.1, runs the ECO on its finished
database (`make eco1-views`, which needs GNU patch) and judges both levels.
The ECO changes 123 register pins and adds 112 scan flops, 31 clock buffers
and 14 scan enable buffers.

R24 ran `make signoff THREADS=4 SIGNOFF_ARGS=--record` of commit a21bb52,
whose build files are 6935f2c's but for the picture target and the open
list, in the build folder where `make views` of 4f7afd6 had just built
release 1.1 from nothing (2 h 4 min in all). It read:

    SIGNOFF PASS sse: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF OPEN sse_eco1 (not signed off): 29 passed; open: goals; not applicable: lock, levels, faults, record

and `signoff run signoff/sse_eco1.toml --release` on the same database read:

    SIGNOFF FAIL sse_eco1 (not signed off): 30 passed; failed: goals; not applicable: lock, levels, faults

since a release run allows no open item. Release 1.2 is therefore not tagged.
Its open items stay in the record of R24:

* The request beat rate is 3.714 cycles a beat against the goal of 1.0. The
  request's sources set it, not the port (*Design review*, E6).
* Utilization is 53.1%, over the one point allowed above 52%, and `clk_core`
  chain 5 holds 2,084 flops against 2,017 or 2,018 (E14).
* Metal4's capacitance correlation is 0.916 against at least 0.92, with the
  path delays within 5%.
* Its mutant survivors are those listed above for release 2.0.

### Release 1.1

Release 1.1 is the commit tagged `v1.1`. Its RTL, testbench, constraints,
flow, checks and sign-off configuration are those of commit f97f4f2, from
which it is rebuilt. Against release 1.0 the RTL, testbench and constraints
are unchanged. Placement shares tie cells, the tree roots are
`sg13g2_buf_8`, and the ECO's setup repair removes no buffers (*Design
review*, R28 to R30), which brings utilization within the project's target.
`make signoff THREADS=4 SIGNOFF_ARGS=--record` in a clean export of f97f4f2
(R19, 2 h 37 min) read:

    SIGNOFF PASS sse: 29 passed; not applicable: lock, frozen, levels, faults, record

and `signoff run signoff/sse.toml --release --out build/signoff-release` on the
same database read `SIGNOFF PASS sse: 30 passed`, its `record` check finding
all 17 figures within 2% of R19's. R21 and R24 rebuilt it from empty build
folders with the synthesized netlist and the finished database byte for byte
equal to R19's, and both read `SIGNOFF PASS sse: 29 passed` with every own
check passing (in R21 once the four-state check left out the new assertions,
commit 8373ddc). Its mutant survivors (26 of 30, 18 of 20) are 21 and 24,
equivalent by construction, 28 and 98, which change only timing that the
interface leaves free, 31, which changes a digest only past about 1.8e16
bytes in one context, and 106, which by reasoning changes no port. Its
`clk_core` spread at the slow corner after the tree stage is 0.553 ns (R16
0.412) since the ties were shared and the roots made smaller, and which of
the two moved it was not tried apart.

### Release 1.0

Release 1.0 is the commit tagged `v1.0`, whose build files are those of
commit b35fc16. It hands to chip integration the RTL and its testbench, the
constraints of both modes, the flow, and the views that `make views` writes
(GDS, the final netlist, SPEF and Liberty per corner for both modes, the
abstract LEF of the L and a stand-alone SDC per mode), with the integration
notes. `make signoff THREADS=8 SIGNOFF_ARGS=--record` in a clean export of
b35fc16 (R16, 2 h 31 min) read `SIGNOFF PASS sse: 29 passed`, and its
`--release` run `SIGNOFF PASS sse: 30 passed`. The tagged commit was rebuilt
the same way in R17 with every recorded figure equal and the GDS, netlist
and abstract byte for byte equal. At release 1.0 the project's own
utilization target (53.6% against 52%) and the mutant survivors stayed open.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog of release 2.0, one module per file |
| tb/ | top-level testbench (locked); tb/unit holds unit benches |
| model/ | Python reference model, case generator, Murphi models |
| tests/cases/ | generated bench scripts (by model/gen_cases.py) |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | technology set-up, margins, one script per stage, and the functional ECO kept for a next change |
| checks/ | the project's own checks |
| signoff/ | sign-off configuration of level `sse`, locked limits, generated power sources, open items |
| runs/ | table of runs, a record of each run that decided something, the layout pictures, the sign-off figures |
| doc/ | plan, interface, review table and integration notes |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog 13, KLayout with its Python module
(`PYTHON_EXE`), the IHP SG13G2 kit (`PDK_ROOT`), Python 3.11 with
`cryptography` and `pytest`, and rumur for `make model`. GNU patch is needed
only to rebuild release 1.2.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, then side by side `signoff run signoff/sse.toml --only lock,design,bench,mutants,coverage` with the four-state check and the unit benches, and the flow through placement with its checks and `signoff run --early` (18.4 min on 8 threads in a trial from a fresh clone of d9260ba with an empty HOME and a copy of the lock beside it, while a sign-off ran on the same machine; passing, with `mutants` open) |
| `make unit` | the unit benches in tb/unit, built and run by tb/unit/run.sh (about 80 s) |
| `make` | every stage to the hand-off views in build/views |
| `make signoff` | builds the views and judges release 2.0 alone as level `sse`: `signoff run signoff/sse.toml`, then the own checks (`make own-checks`), failing at the end if either failed; hours, outside CI |
| `make place`, `cts`, `global_route`, `route`, `eco`, `finish`, `gds`, `views` | the flow up to that stage |
| `make four-state` | the Icarus check alone |
| `make route-picture`, `make tree-picture` | runs/route.png and runs/clock_tree.png from the finished database |
| `make model` | the Murphi models and their counterexamples |

The detailed router and the ECO run on 8 threads, fixed in the Makefile,
because their results depend on the thread count. CI runs `.ci/run`, which
installs the Python packages, checks for the tools and calls `make ci`.
