# Kinver-EC

Kinver-EC is the on-channel echo canceller of a DVB-T/T2 gap-filler chip, built as one hard macro on IHP SG13G2 at
117.5 MHz. Each received sample has a FIR estimate of the repeater's own coupled output subtracted from it, is scaled by
a real gain and is sent on. The FIR runs over four complex multiply-accumulate lanes of 12 taps each, fed from two banks
of tap memories. Its taps are refined from the carriers that the transform engine returns, through a slicer, a divider
and 512 accumulation bins held in two more memories.

![Finished layout of run r32, coloured by unit](runs/layout.png)

The picture is the finished layout of run r32 (release 1.2, run A, commit 748edec), drawn by `scripts/layout_picture.py`
from its DEF. The four lanes fill the two strips between the tap memory columns (B and A of each bank), with the loop
delay and the lane sums of the cancellation path beside them in the first strip. The rest of the cancellation path lies
in the south-west, the tap update at the foot of the columns, the estimation path round the bin memories in the east,
and APB with the clock crossings by the west edge. The stream pins run along the south edge.

## Status

Release 1.2 is **signed off** (runs r32 and r33, tag `v1.2` on commit c77843d), with a clock tree grown from the
floorplan. Release 1.1 (run r26, tag `v1.1`) stays buildable from its tag. Setup before the ECO, one of release 1.2's
targets, is not met (Open items).

Run A is r32: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone of commit 748edec, 11:23 to 14:27 UTC on
2026-12-21: `SIGNOFF PASS kinver_ec: 28 passed`, and every project check passed. Its `runs/signoff.csv` is committed in
c77843d. Run B is r33: `make signoff THREADS=8` in a fresh clone of c77843d, started 14:29 UTC: `SIGNOFF PASS
kinver_ec: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults` by 17:05 UTC, its `record` check passing
20 of 20 against run A's figures, and every stage database up to the finished `8_final.def` identical (md5) to run
A's. Every project check passed on run B too (run ended 17:14 UTC, exit 0). The table below is run A's, which run B
repeats: identical layout, and sign-off's record check passing on run B's figures. `.ci/run` passed on c77843d with an empty HOME (13 passed).

- **Closed:** release 1.2 (runs r32 and r33, tag `v1.2`); release 1.1 (run r26, tag `v1.1`); release 1.0 (run r23, tag `v1.0`, not signed off). For release 1.2:
  the clock tree grown from the floorplan (`flow/clock_tree.tcl`), insertion delay, register skew with the useful-skew
  steps listed, memory clock pins placed by the tree, no detoured clock net, no lane read through the foot of the
  columns (all on run A), and a build that repeats: two full runs of one commit (r32, r33) from fresh clones at
  `THREADS=8` give an identical finished DEF.
- **Open:** setup before the ECO (-0.15 ns against -0.10 ns);
  reads split at the memory pin for 117 of 192 outputs. Each is under Open items.

The tree is described in the plan (section "Clock tree") and the run records "r27 clock tree from the floorplan" (runs
r27 to r30) and "r31 read register steps in the tree" (runs r31 to r33). Release 1.2's tree clocks the gates of four
groups of memory read registers later by a stated useful-skew step (cells `clk_step_*`), which the clock report lists
with each register's offset, and places the memories 0.3 ns ahead of the lane registers.

**RTL freeze** is declared at commit `b3525cd`. Two RTL changes have followed, each with its reason. The tap update has
a bank select register of its own (`ae8c606`, trial r14), and the tap port register holds on the registered APB term
of `tap_tready` (`c01cc7b`, design review row D1), which the bench run `tap_race` fails on the old RTL and passes on the
new. The outline is fixed in `flow/settings.tcl` at 1759.20 x 1111.32 um (1.955 mm2, 1.58:1), from 658,859 um2 of cells
after scan and 361,396 um2 of memories at 54% starting utilization (run r13, commit 1ee1d59).

| target | specification | release 1.2, run A, r32 (commit 748edec) | release 1.1, run r26 | source |
|---|---|---|---|---|
| throughput, received samples | at most 12 cycles a sample | 12.00 | 12.00 | `signoff` bench |
| throughput, carriers | at most 12 cycles a carrier | 12.00 | 12.00 | `signoff` bench |
| cancellation latency | at most 7 cycles, constant | 3, spread 0 | 3, spread 0 | `signoff` goals |
| output sample to completed FIR sum | at most 18 cycles | 15 at loop delays 2 and 17 | 15 | `make check-latency` |
| core clock, slow corner, setup | 8.51 ns with 0.25 ns uncertainty and 5% derates | +0.385 ns; typical +1.99 ns, fast +2.72 ns | +0.214 ns; +1.85, +2.72 ns | `signoff` slack |
| hold, every corner | 50 ps uncertainty | +0.107 ns (fast), +0.183 ns (typical), +0.322 ns (slow) | +0.066, +0.169, +0.201 ns | `signoff` slack |
| shift mode | 25 MHz | setup +2.40 ns, hold +0.107 ns | +1.91 ns, +0.066 ns | `signoff` slack |
| port register skew | within 0.5 ns of the mean | 0.177 ns | 0.300 ns | `signoff` clocks |
| clock slew at register pins | at most 150 ps at typical | 131 ps | 112 ps | `signoff` clocks |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | met; every port buffered | met | `signoff` electrical |
| memory clock pins | within 0.5 ns of the lane registers' mean | 0.29 to 0.34 ns ahead (slow); 0.29 to 0.33 ns ahead by the tree before the ECO | 0.25 to 0.44 ns ahead | `make check-clock-tree` |
| `clk` insertion delay | at most 2.5 ns mean at the registers (release 1.2) | 1.89 ns (own report), 1.83 ns (sign-off) | 3.37 ns, 3.32 ns | `make check-clock-tree`, `signoff` clocks |
| `clk` register skew | within 0.5 ns, less stated useful-skew steps (release 1.2) | 0.27 ns over 4,197 registers; 248 behind the read register steps listed (224 by the tree alone, 24 by the tree and the ECO) | 1.44 ns over registers and memories | `make check-clock-tree` |
| clock net detours | none over twice the half-perimeter plus 100 um (release 1.2) | none of 1,017 (highest ratio 1.81); none before the ECO | 5 | `make check-clock-tree` |
| setup before the ECO | at least -0.10 ns, extracted (release 1.2) | -0.15 ns: not met | -0.52 ns | ECO log |
| lane reads | none through the foot band; split at the pin (release 1.2) | none through the band; 117 of 192 outputs split at the pin (137 before the ECO) | 14 through the band | `make check-clock-tree` |
| stage balance | worst stage slacks within 1.3 ns | 0.453 ns finished, 1.161 ns placed | 0.509, 1.264 ns | project check |
| fanout | at most 48 sinks per register | 44 placed and finished | 44 | project check |
| clock gating | at least 80% of flip-flops | 92.1% | 92.1% | project check |
| cells | about 32,000, the customer's estimate (limit file: 64,000) | 40,043 at four lanes | 40,043 | `signoff` size |
| outline | about 1.6:1, 54% starting utilization | 1759.20 x 1111.32 um, 53.8%; 59.5% finished with the memories | 61.0% finished | `signoff` |
| routing | Metal1 to Metal5, no overflow before detailed routing | Metal2 to Metal5, overflow 0, no router violation, DRC and LVS clean, no antenna violation | same | `signoff` |
| static IR drop | 3% per rail at the workload's power | 0.051% (0.62 mV) at 45.4 mW | 0.057% at 49.4 mW | `signoff` ir |
| latency and throughput goals of the limits file | as locked | pass | pass | `signoff` goals |

The release 1.2 figures come from run A's sign-off and project checks (`make -k checks SCAN_STAGE=8_final`) and, for
the figures before the ECO, from its ECO log and the clock report run on its `7_route` database. The excerpt is
`runs/r32_signoff.txt`, and r26's is `runs/r26_signoff.txt`. Every figure of
r26 is met in release 1.2, and sign-off setup at the slow corner (+0.385 ns) is no worse than r26's (+0.214 ns).

## Open items

- **Setup before the ECO** (release 1.2 target -0.10 ns). On r32's routes, extracted as sign-off extracts, setup is
  -0.15 ns (r29: -0.85 ns, r26: -0.52 ns), on one path: the APB read-back of `g_tap_ram[0].u_tap_ram_a` into
  `u_tap_update.access_rdata_q[22]`. The tree's read register step clocks that register 1.29 ns later, but the hold
  repair after the tree then puts a delay cell (0.64 ns) on the same D pin, and a placement buffer of drive 1
  (`place9279`) drives 244 fF once routed where the global route estimated 145 fF (1.33 ns with its wire). On the
  global-route parasitics the path has +0.74 ns. The ECO clocks that gate five buffers later and brings no memory
  forward. Attempts: the tree from the floorplan (r27), the reads split at placement (r28), the ECO sizing first (r30),
  the read register steps to 0.8 ns (trial r31a, -0.12 ns) and to 1.2 ns (r31b and r32, -0.15 ns). Not tried: sizing
  drivers of long read nets before routing, keeping hold buffers off the read path, and fanning the read-back out of
  the multiplexer near the registers (run record "r31 read register steps in the tree").
- **Reads split at the memory pin.** The band's read buffer now stands beside the memory pin, so 137 of 192 outputs
  read by a lane and the tap update are split at the pin before the ECO (r29: 3). The ECO's memory output buffers take
  every load of the 23 outputs that they serve, which leaves 117 of 192 split on the finished layout. No lane read
  passes the foot band. Longest routed read into lanes 0 to 3 in r32: 704, 1,549, 548 and 1,435 um (r29: 1,003, 2,151,
  592, 1,613 um).
- The read register steps leave the clock slew at the register pins at 131 ps at typical against 150 ps (r29: 111 ps);
  its worst pin was not examined.
- **ECO order.** Sizing setup paths before any clock moves (run r30, commit de8b768 on a branch that was not merged and
  did not move to the present machine) cut the read-data gate's ECO chain from 11 buffers to 2, but the ECO's first
  `repair_design` then stopped with RSZ-0074 on a resized cell's net.
- In the last setup round's session the wires of the nets on resized cells are already gone when it comes to clear
  them, and the detailed router routes them again from the new global routes (DRC clean in r26, r29 and r32); what
  removes them was not found.
- Seed-2 mutant 17 survives the bench, since the specification fixes neither the APB wait states during a write-back nor
  the order against a configuration copy (the verification notes, section "Mutants and coverage").
- `duplicates --change` listed small repeats in earlier changes (the ladder query in `flow/clock_tree.tcl` and
  `flow/place.tcl`, the memory-read loops in `flow/place.tcl`); they were not refactored.

## Release

Release 1.2 is the annotated tag `v1.2` on commit c77843d, the commit that run B (r33) was cloned from: run A's flow
(748edec) with its `runs/signoff.csv`. Release 1.1 is the tag `v1.1` on commit 4cdb934 (run r26, signed off), and
release 1.0 the tag `v1.0` on commit 631a6a1 (run r23, not signed off).

The hand-off views come from `make views` on the finished database and are not committed: GDS with the kit's memory
layouts, an abstract LEF, Liberty models at the slow and fast corners, the netlist with and without supply pins, SPEF at
the slow and fast extraction corners, the SDC of both modes and the pin-order file. The integration notes (Kinver-EC
integration notes) describe them. `make compare-models` on the views of run r32 (release 1.2, run A) gave the
database's worst slacks again from the views' netlist, SPEF and SDC at both corners (within 2 ps), and Liberty models
within -0.09 to +0.24 ns of the flat block's port slacks.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off. Only `SIGNOFF PASS` counts as signed off. It
also needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, vector check, `signoff` on lock, design, bench, mutants and coverage, the flow through placement, `signoff --early` on the placed database, and the project's checks that need no layout |
| `make place` | synthesis, floorplan, power grid and placement, one saved database a stage under `build/kinver_ec/` |
| `make finish views` | the rest of the flow (clock tree, global route, detailed route, ECO, last setup round, finish) and the hand-off views |
| `make signoff` | everything from a clean build, then `signoff run signoff/kinver_ec.toml` and the project's checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's checks: floorplan, fanout, clock gating, stage balance, clock tree, scan shift, four-state reset, latency, hand-off abstract against the GDS |
| `make selftests` | each of those checks shown to fail on a bad input |
| `make compare-models` | time each Liberty view against the flat block (run r32, release 1.2) |
| `make model-cases` | regenerate the vectors in `tests/cases/` from the reference model |
| `make pin-table` | rewrite the pin table of the integration notes from the floorplan database |

The design is flat, signed off as the single level `kinver_ec`, so no cross-level timing script is needed. `THREADS`
sets the thread count (default 8). Release 1.2's runs A and B use `THREADS=8`; trial r31b ran the flow from the
power grid at `THREADS=6` and gave the same databases and finished DEF as run A. The signed-off run r26 and the
release run r23 used `THREADS=7`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | model tests and the generated vectors (`tests/cases/`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's checks, the hand-off view checks and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `runs/` | the table of runs, a record of each run that decided something, and report excerpts |
