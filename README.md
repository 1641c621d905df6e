# Kinver-EC

Kinver-EC is the on-channel echo canceller of a DVB-T/T2 gap-filler chip, built as one hard macro on IHP SG13G2 at
117.5 MHz. Each received sample has a FIR estimate of the repeater's own coupled output subtracted from it, is scaled by
a real gain and is sent on. The FIR runs over four complex multiply-accumulate lanes of 12 taps each, fed from two banks
of tap memories. Its taps are refined from the carriers that the transform engine returns, through a slicer, a divider
and 512 accumulation bins held in two more memories.

![Finished layout of run r29, coloured by unit](runs/layout.png)

The picture is the finished layout of run r29 (commit 5611610), drawn by `scripts/layout_picture.py` from its DEF. The
four lanes fill the two strips between the tap memory columns (B and A of each bank), with the loop delay and the lane
sums of the cancellation path beside them in the first strip. The rest of the cancellation path lies in the south-west,
the tap update at the foot of the columns, the estimation path round the bin memories in the east, and APB with the
clock crossings by the west edge. The stream pins run along the south edge.

## Status

Release 1.1 is **signed off** (run r26, commit 4cdb934, tag `v1.1`). Release 1.2, with a clock tree grown from the
floorplan, is under way and not released: its flow passes sign-off, but one of the project's checks fails.

Run r29, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone of commit 5611610, ran from 06:55 to 08:10 UTC on
2026-12-21. Its sign-off ended `SIGNOFF PASS kinver_ec: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults,
record`, and every project check passed but the clock report, which lists one clock net of the ECO's delay chain routed
218 um for a 38.9 um span (`signoff/pending`, key `check-clock-tree`). By the project's rule the commit is therefore not
signed off, and its `runs/signoff.csv` is not committed; the file still holds r26's figures.

- **Closed:** sign-off of release 1.1 (run r26, tag `v1.1`); release 1.0 (run r23, tag `v1.0`, not signed off). For
  release 1.2: the clock tree grown from the floorplan (`flow/clock_tree.tcl`), insertion delay, register skew, memory
  clock pins placed by the tree, no lane read through the foot of the columns, and the cause of runs parting (below).
- **Open:** the clock report's one detoured ECO net; setup before the ECO; the reads parting at the memory pin; two runs
  of one commit with identical results; the release runs and tag of 1.2. Each is under Open items.

The new tree is described in the plan (section "Clock tree") and the run record "r27 clock tree from the floorplan",
which also gives its trials, runs r27 to r29 and the faults that r28 showed: the tree's nets bore their drivers' names,
which made the netlist unreadable for Yosys and left 821 nets with partial parasitics in SPEF, and a `scan_en` branch
that no repair looked at. Both are mended in r29, and every SPEF that the project reads now stops on any warning of the
reader.

**RTL freeze** is declared at commit `b3525cd`. Two RTL changes have followed, each with its reason. The tap update has
a bank select register of its own (`ae8c606`, trial r14), and the tap port register holds on the registered APB term
of `tap_tready` (`c01cc7b`, design review row D1), which the bench run `tap_race` fails on the old RTL and passes on the
new. The outline is fixed in `flow/settings.tcl` at 1759.20 x 1111.32 um (1.955 mm2, 1.58:1), from 658,859 um2 of cells
after scan and 361,396 um2 of memories at 54% starting utilization (run r13, commit 1ee1d59).

| target | specification | run r29 (commit 5611610) | run r26 (release 1.1) | source |
|---|---|---|---|---|
| throughput, received samples | at most 12 cycles a sample | 12.00 | 12.00 | `signoff` bench |
| throughput, carriers | at most 12 cycles a carrier | 12.00 | 12.00 | `signoff` bench |
| cancellation latency | at most 7 cycles, constant | 3, spread 0 | 3, spread 0 | `signoff` goals |
| output sample to completed FIR sum | at most 18 cycles | 15 at loop delays 2 and 17 | 15 | `make check-latency` |
| core clock, slow corner, setup | 8.51 ns with 0.25 ns uncertainty and 5% derates | +0.381 ns; typical +1.99 ns, fast +2.75 ns | +0.214 ns; +1.85, +2.72 ns | `signoff` slack |
| hold, every corner | 50 ps uncertainty | +0.067 ns (fast), +0.159 ns (typical), +0.286 ns (slow) | +0.066, +0.169, +0.201 ns | `signoff` slack |
| shift mode | 25 MHz | setup +2.26 ns, hold +0.067 ns | +1.91 ns, +0.066 ns | `signoff` slack |
| port register skew | within 0.5 ns of the mean | 0.158 ns | 0.300 ns | `signoff` clocks |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | met; every port buffered | met | `signoff` electrical |
| memory clock pins | within 0.5 ns of the lane registers' mean | 0.21 to 0.35 ns ahead (slow); 0.19 to 0.25 ns ahead by the tree before the ECO | 0.25 to 0.44 ns ahead | `make check-clock-tree` |
| `clk` insertion delay | at most 2.5 ns mean at the registers (release 1.2) | 1.88 ns (own report), 1.82 ns (sign-off) | 3.37 ns, 3.32 ns | `make check-clock-tree`, `signoff` clocks |
| `clk` register skew | within 0.5 ns, less stated useful-skew steps (release 1.2) | 0.30 ns over 4,249 registers, 196 behind the ECO's read-register gates listed; 0.30 ns over all 4,445 before the ECO | 1.44 ns over registers and memories | `make check-clock-tree` |
| clock net detours | none over twice the half-perimeter plus 100 um (release 1.2) | 1 of 998, an ECO delay chain net; none before the ECO | 5 | `make check-clock-tree` |
| stage balance | worst stage slacks within 1.3 ns | 0.563 ns finished, 1.150 ns placed | 0.509, 1.264 ns | project check |
| fanout | at most 48 sinks per register | 44 placed and finished | 44 | project check |
| clock gating | at least 80% of flip-flops | 92.1% | 92.1% | project check |
| cells | about 32,000, the customer's estimate (limit file: 64,000) | 40,043 at four lanes | 40,043 | `signoff` size |
| outline | about 1.6:1, 54% starting utilization | 1759.20 x 1111.32 um, 53.8%; 59.5% finished with the memories | 61.0% finished | `signoff` |
| routing | Metal1 to Metal5, no overflow before detailed routing | Metal2 to Metal5, overflow 0, no router violation, DRC and LVS clean, no antenna violation | same | `signoff` |
| static IR drop | 3% per rail at the workload's power | 0.051% (0.61 mV) at 45.0 mW | 0.057% at 49.4 mW | `signoff` ir |
| latency and throughput goals of the limits file | as locked | pass | pass | `signoff` goals |

The r29 figures come from that run's sign-off, its project checks (`make -k checks SCAN_STAGE=8_final`) and, for the
figures before the ECO, the clock report run on its `7_route` database. The excerpt of its output is
`runs/r29_signoff.txt`, and r26's is `runs/r26_signoff.txt`. Every figure of r26 is met in r29.

## Open items

- **Clock report, one ECO net (pending row `check-clock-tree`).** In r29 (commit 5611610) the net `read_clock_2_2_net15258`, between two
  of the 11 delay buffers that the ECO puts in front of the tap update's read-data gate, is routed 218 um for a 38.9 um
  span in the band under the columns. Every net of the tree itself is within the limit before and after the ECO. Its
  cause was not analysed further, and no fix has been tried.
- **Setup before the ECO** (target -0.10 ns). On r29's routes, extracted as sign-off extracts, setup is -0.85 ns (r26:
  -0.52 ns), on the APB read-back of a tap memory into `u_tap_update.access_rdata_q`: 5.47 ns of clock to output at the
  slow corner, then an `sg13g2_buf_1` from placement (`place9279`) driving 246 fF from the strip beside `A_0` to a
  multiplexer gate under lane strip 1, 1.21 ns. The ECO meets it by clocking that register's gate 1.09 ns later and
  brings four memories 0.1 ns forward. Two attempts: the tree from the floorplan (r27, commit 6275194, whose -0.32 ns was read with
  partial clock parasitics) and the reads split at placement (r28, commit a9eea16, -0.35 ns, likewise). The figures that r29 gives
  are the first read with whole parasitics. Why repair at global route left that buffer at drive 1 was not examined.
- **Reads parting at the memory pin.** Placement splits each tap memory read between the strip and the band (164 reads,
  83 cells copied), and no lane read passes a cell at the columns' foot (r29, commit 5611610). But the repair of long wires then strings
  buffers from a memory's upper pins down the column face that carry both reads, so the clock report counts 3 of 192
  outputs as split at the pin. Longest routed read into each lane in r29 (commit 5611610): lane 0 1,003 um, lane 1 2,151 um, lane 2
  592 um, lane 3 1,613 um.
- **Two runs of one commit.** The runs parted at `optimize_mirroring`, which breaks ties by net addresses; it now runs
  where it repeats (run record r27, section "Runs parting"). Runs r29 (commit 5611610) and r30 (commit de8b768, whose
  only change is in the ECO) gave identical placed, clock tree, global-route and routed databases at `THREADS=8`. Two
  full runs of one commit have not yet been compared, and the ECO, last round and finishing stages were not tested for
  repeating. Release runs A and B of 1.2 and the tag `v1.2` wait for the pending row above.
- **ECO order.** Sizing setup paths before any clock moves (run r30, branch `eco-sizing-first`) cut the read-data gate's
  delay chain from 11 buffers to 2, but the ECO's first `repair_design` then stopped with RSZ-0074 on a resized cell's
  net. The branch is not merged.
- In the last setup round's session the wires of the nets on resized cells are already gone when it comes to clear
  them, and the detailed router routes them again from the new global routes (DRC clean in r26, commit 4cdb934, and r29, commit 5611610); what removes
  them was not found.
- Seed-2 mutant 17 survives the bench, since the specification fixes neither the APB wait states during a write-back nor
  the order against a configuration copy (the verification notes, section "Mutants and coverage").

## Release

Release 1.1 is the annotated tag `v1.1` on commit 4cdb934, the commit of the signed-off run r26. Release 1.0 is the tag
`v1.0` on commit 631a6a1, the commit of run r23, whose sign-off failed on one slew pin and a stale pending row with
timing met. Release 1.2 is not tagged (see Open items).

The hand-off views come from `make views` on the finished database and are not committed: GDS with the kit's memory
layouts, an abstract LEF, Liberty models at the slow and fast corners, the netlist with and without supply pins, SPEF at
the slow and fast extraction corners, the SDC of both modes and the pin-order file. The integration notes (Kinver-EC
integration notes) describe them. `make compare-models` on the views of run r29 (commit 5611610) gave the database's worst slacks again from
the views' netlist, SPEF and SDC at both corners, and Liberty models within -0.09 to +0.24 ns of the flat block's port
slacks.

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
| `make compare-models` | time each Liberty view against the flat block (run r29, commit 5611610) |
| `make model-cases` | regenerate the vectors in `tests/cases/` from the reference model |
| `make pin-table` | rewrite the pin table of the integration notes from the floorplan database |

The design is flat, signed off as the single level `kinver_ec`, so no cross-level timing script is needed. `THREADS`
sets the thread count (default 8). Runs r28 and r29 used `THREADS=8`; the signed-off run r26 and the release run r23 used `THREADS=7`.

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
