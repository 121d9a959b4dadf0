# sse_top: SPDM secure-session engine

`sse_top` does the session cryptography of an SPDM 1.2 responder for a
root-of-trust chip: the SHA-384 transcript hash, the HMAC and HKDF key
schedule, AES-256-GCM secured messages, the accelerator link for ECDHE and
signatures, and IDE key programming. It is a flat hardened block on IHP
SG13G2 at 117.6 MHz, with six SRAM macros, taken from RTL to layout by our own
Yosys and OpenROAD Tcl flow.

![Placed layout](runs/place.png)

Placed layout of run R03 (commit 0838687): the receive and transmit banks in
the west column, the context store on the north edge, the key store in the
south-east corner, and the empty notch in the north-east.

The design is **not signed off**. It is placed, but neither routed nor timed
with a clock tree, and placed timing misses the target.

## Targets and results

| target | limit | result | run |
| --- | --- | --- | --- |
| SHA-384 block on an idle engine | 84 cycles | 84 cycles | bench workload on bfb3c06 |
| GCM block | 36 cycles planned at 8 S-boxes | 70 cycles at NSBOX 4 | bench workload on bfb3c06, R01 |
| placed cells | about 31,000 | 80,438 (NSBOX 8, before timing work) | R02 |
| cells in synthesis, buffers and ties aside | 93,000 (1.5 x the locked 62,000) | 66,513 | R01 on 52e7bdc |
| placed WNS at 8.5 ns, slow corner | no worse than -0.43 ns | -11.42 ns | R02 |
| utilization over the L-shaped core | 52% | 49.2% | R02 |
| bench runs | all pass | 12 of 12 | signoff bench on bfb3c06 |

## What is closed and what is open

Closed:

* Specification, interface, review table (R1 to R16) and integration notes in
  doc/.
* Reference model with its tests, and the generated cases in tests/cases.
* Murphi models of the secured-message protocol and the command pipeline
  (`make model`, outside CI).
* Full RTL of every unit, with unit benches in tb/unit.
* Top-level testbench: twelve runs pass under `signoff run --only bench`.
* Technology set-up, constraints of both modes, and the flow through
  placement with scan chains.

Open:

* Placed timing: the RTL is being pipelined at the unit boundaries (R02).
* Cell count: about twice the planned 31,000 (R01).
* Clock trees, routing, GDS, the whole sign-off run, layer-RC correlation and
  stage margins.
* Scan shift simulation through every chain, and the four-state simulation.

The open items with figures are listed in signoff/pending.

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
OpenROAD, Verilator, KLayout, the IHP SG13G2 kit (`PDK_ROOT`), Python 3.11
with `cryptography` and `pytest`, and rumur for `make model`.

## Commands

| command | what it does |
| --- | --- |
| `make ci` | the test command: model tests, `signoff run --only lock,design,bench,mutants`, then the flow through placement with its checks and `signoff run --early` |
| `make place` | synthesis, floorplan, power grid and placement |
| `make model` | the Murphi models and their counterexamples |

CI runs `.ci/run`, which installs the Python packages and calls `make ci`.
