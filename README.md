# sse_top: SPDM secure-session engine

`sse_top` does the session cryptography of an SPDM 1.2 responder for a
root-of-trust chip: the SHA-384 transcript hash, the HMAC and HKDF key
schedule, AES-256-GCM secured messages, the accelerator link for ECDHE and
signatures, and IDE key programming. It is a flat hardened block on IHP
SG13G2 at 117.6 MHz, with six SRAM macros, taken from RTL to layout by our own
Yosys and OpenROAD Tcl flow.

![Placed layout](runs/place.png)

Placed layout of run R09 (commit 0b7e4a2): the receive and transmit banks in
the west column, the context store on the north edge, the key store in the
south-east corner, and the empty notch in the north-east.

The design is **not signed off**. It is placed with its scan chains and meets
the 8.5 ns period at the slow corner with ideal clocks, but it has no clock
tree, routing or GDS yet, and no whole sign-off run has been made. Figures
below come from the runs named in the last column (records in runs/), on the
commits given there.

## Targets and results

| target | limit | result | run |
| --- | --- | --- | --- |
| SHA-384 block on an idle engine | 84 cycles | 84 cycles | bench workload on 0b7e4a2 |
| GCM block | 36 cycles planned at 8 S-boxes | 70 cycles at NSBOX 4 | bench workload on 0b7e4a2, R01 |
| bench runs | all pass | 12 of 12 | signoff bench on 0b7e4a2 |
| mutants over all modules | 26 of 30 | 24 of 30 (open) | signoff mutants on 0b7e4a2 |
| mutants in control logic | 14 of 20 | passed | signoff mutants on 0b7e4a2 |
| control outputs known after reset (Icarus) | none unknown | none unknown | `make four-state` on 0b7e4a2 |
| placed WNS at 8.5 ns, slow corner, ideal clocks | no worse than -0.43 ns | -0.053 ns, one failing endpoint | R09 on 0b7e4a2 |
| placed cells | about 31,000 | 89,885 (open) | R09 |
| cells in synthesis, buffers and ties aside | at most 93,000 (1.5 x the locked 62,000) | 66,513 at NSBOX 4 | R01 on 52e7bdc |
| utilization over the L-shaped core | 52% | 50.3% after placement | R09 |
| die (bounding box 1.4:1, north-east notch) | sized for 52% | 2,768 x 1,977 um | R04 |
| setup, hold, slew and every other sign-off check | SIGNOFF PASS | not run (open) | |

## What is closed and what is open

Closed:

* Specification, interface, review table (R1 to R16) and integration notes in
  doc/.
* Reference model with its tests, and the generated cases in tests/cases.
* Murphi models of the secured-message protocol and the command pipeline
  (`make model`, outside CI), each also run with its fix taken out to show the
  counterexample.
* Full RTL of every unit, with unit benches in tb/unit.
* Top-level testbench: twelve runs pass under `signoff run --only bench`.
* Technology set-up, constraints of both modes, and the flow through
  placement with scan chains, setup repair and the floorplan check.
* Placed timing at the slow corner within 5% of the period (R07, R09).
* The four-state check: no control output is unknown after reset in Icarus
  (`make four-state`, also in CI).

Open:

* Cell count: the design as built is about three times the planned 31,000
  placed cells, even at the smallest S-box count (R01, R09). The locked
  planned size of 62,000 is itself twice the requirement's figure.
* Mutants: 24 of 30 over all modules, against 26. The six survivors are
  listed with their reasons in signoff/pending.
* Clock trees, routing, GDS, the whole sign-off run in both modes, the
  layer-RC correlation and the stage margins. The clock-tree and routing
  stages exist and were tried once (R08): after the tree WNS was -0.756 ns
  with hold met, and global routing overflowed in the buffer column.
* Scan shift simulation through every chain, and the TopMetal2 and
  clock-slew scripts.
* Coverage in CI, which starts at RTL freeze. RTL freeze is not declared.

The open items with their figures are listed in signoff/pending.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench; tb/unit holds unit benches |
| model/ | Python reference model, case generator, Murphi models |
| tests/cases/ | generated bench scripts (by model/gen_cases.py) |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | technology set-up and one Tcl script per stage |
| checks/ | the floorplan and scan check on the placed design |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | table of runs and a record of each run that decided something |
| doc/ | plan, interface, review table and integration notes |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog 13, KLayout, the IHP SG13G2 kit (`PDK_ROOT`), Python 3.11
with `cryptography` and `pytest`, and rumur for `make model`.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants`, the four-state check, then the flow through placement with its checks and `signoff run --early` |
| `make four-state` | the Icarus check that no control output is unknown after reset |
| `make place` | synthesis, floorplan, power grid and placement |
| `make model` | the Murphi models and their counterexamples |

CI runs `.ci/run`, which installs the Python packages and calls `make ci`.
