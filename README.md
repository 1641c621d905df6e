# Kinver-EC

Kinver-EC is the on-channel echo canceller of a DVB-T/T2 gap-filler chip, built as one hard macro on IHP SG13G2 at
117.5 MHz. Each received sample has a FIR estimate of the repeater's own coupled output subtracted from it, is scaled by
a real gain and is sent on. The FIR runs over four complex multiply-accumulate lanes of 12 taps each, fed from two banks
of tap memories. Its taps are refined from the carriers that the transform engine returns, through a slicer, a divider
and 512 accumulation bins held in two more memories.

![Finished layout of run r43, coloured by unit](runs/layout.png)

The picture is the finished layout of run r43 (commit e02cf84), drawn by `scripts/layout_picture.py`
from its DEF. The four lanes fill the two strips between the tap memory columns (B and A of each bank), with the loop
delay and the lane sums of the cancellation path beside them in the first strip. The rest of the cancellation path lies
in the south-west, the tap update at the foot of the columns, the estimation path round the bin memories in the east,
and APB with the clock crossings by the west edge. The stream pins run along the south edge.

## Status

The design on main is **signed off**: run r43, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a fresh clone of
commit e02cf84, 19:17 to 20:24 UTC on 2026-12-22, gave `SIGNOFF PASS kinver_ec: 28 passed; not applicable: lock,
frozen, rebuilt, levels, faults, record`, and every project check passed (`make -k checks check-views-selftest
SCAN_STAGE=8_final` in the same run). `.ci/run` passed on e02cf84 and again on 586172a, each in a fresh clone with an
empty HOME (13 passed, 0 failed). Release 1.4 is the tag `v1.4` on e02cf84. Record: run record "r41 Placement sizing that may rebuffer"
(trials r41a to r41c, runs r42 and r43, trial t43); excerpt `runs/r43_signoff.txt`; r43's `runs/signoff.csv` is
committed after it.

The RTL (commit f8f3544) carries the last mend of the tap port: a `tap_tlast` taken with `UPDATE_EN` 1 ends its packet
even when a copy that clears `UPDATE_EN` lands at the same `clk` edge, and the clear then discards the update without
`TAP_PACKET`. The bench sequence `tlast_clear_same_edge` (host run `ownership`) fails on the RTL before it and passes
after it; r43 ran the bench with it. Placement sizing may rebuffer, with a 0.6 ns margin (bc2ea56), and the ECO puts
each memory output buffer on the nearest free row site above the foot of the tap memory columns (e02cf84); the run
record gives the runs r40 and r42 that called for them.

The bench of b5301e1 adds two sequences, each written against a one-line fault of the RTL that every earlier run
passed (the verification notes, section "Mutants and coverage"). `reset_cut_packet` (host run `core_reset`) cuts a tap
packet with `rst_n` and checks that the next good packet stops the stream at its `tap_tlast`. `copy_latency` (host run
`registers`) times 48 `CTRL` writes at `tap_tready` against the copy bound of 3 `pclk` cycles, and the largest delay
on the RTL is 54.01 ns against 68.51 ns. Each fails on its fault and passes on the RTL, which is unchanged.
`.ci/run` passed on b5301e1 in a fresh clone with an empty HOME (13 passed, 0 failed), with the own mutant draw at 26
of 30 and 20 of 20 in control logic, lines 99.76% and branches 98.92%, as on r43. Run r45, `make signoff THREADS=8
SIGNOFF_FLAGS=--record` in a fresh clone of b5301e1, 14:43 to 16:54 UTC on 2026-12-23, gave `SIGNOFF PASS kinver_ec: 28
passed` with both sequences in its bench, gate-level and mutant runs, and every project check passed. Its sign-off
figures equal r43's (setup +0.416 ns, hold +0.116 ns, 45.1 mW, 40,478 cells), its `runs/signoff.csv` is the one
committed, and its own mutant draw caught 26 of 30 and 20 of 20 (excerpt `runs/r45_signoff.txt`). The table below
stays r43's.

Run r44, `make signoff THREADS=8` in a fresh clone of f862f7a, repeated r43: every stage database and the finished DEF
identical (md5), `SIGNOFF PASS kinver_ec: 29 passed`, record check 20 of 20, every project check passing.

Run r38 (release 1.3, commit 7489afc) is kept in the table for comparison. Its RTL carries the mends of four defects
at the tap and sample ports (commit 53830eb), each with a bench sequence that fails on the RTL of release 1.2 (run
record "r34 Port defects mended and laid out again").

- **Closed:** bench sequences for the two faults of the tap port's beat count reset and the configuration copy start, each failing on its fault (r45, b5301e1, run record "r45 Bench sequences for two port-visible faults"); the tap packet end at a clear of `UPDATE_EN`, laid out and signed off (r43); the placed stage balance
  (1.098 ns on r43, from 1.340 ns on r40); the refresh wait while a packet stages, given in the interface specification
  (54a2b24); the four port defects (r38); the specification's repairs (interface specification and plan); release 1.3
  (r38, tag `v1.3`), release 1.2 (runs r32 and r33, tag `v1.2`), release 1.1 (run r26, tag `v1.1`) and release 1.0 (run
  r23, tag `v1.0`, not signed off) stay buildable from their tags. On r43, setup before the ECO is +0.30 ns
  (release 1.2's target -0.10 ns), and the ECO moves no clock.
- **Open:** seed-2 mutant 18 survives the bench (wait states only); reads split at the memory pin for 114 of 192 outputs; and the smaller
  items under Open items.

The tree is described in the plan (section "Clock tree") and the run records "r27 clock tree from the floorplan" (runs
r27 to r30) and "r31 read register steps in the tree" (runs r31 to r33). The tree clocks the gates of memory read
register groups later by a stated useful-skew step (cells `clk_step_*`) where their slacks call for it, which the clock
report lists with each register's offset (on r43 two groups: the bin word and the tap read data, 56 registers), and
places the memories 0.2 to 0.4 ns ahead of the lane registers.

**RTL freeze** is declared at commit `b3525cd`. Four RTL changes have followed, each with its reason. The tap update
has a bank select register of its own (`ae8c606`, trial r14), the tap port register holds on the registered APB term
of `tap_tready` (`c01cc7b`, design review row D1), which the bench run `tap_race` fails on the old RTL and passes on the
new, the four port defects are mended (`53830eb`), each with a bench sequence that fails on the old RTL, and a
`tap_tlast` taken with `UPDATE_EN` 1 ends its packet at a clear that lands at its edge (`f8f3544`, bench sequence
`tlast_clear_same_edge`). The outline is fixed in `flow/settings.tcl` at 1759.20 x 1111.32 um (1.955 mm2, 1.58:1), from 658,859 um2 of cells
after scan and 361,396 um2 of memories at 54% starting utilization (run r13, commit 1ee1d59).

| target | specification | run r43 (commit e02cf84, release 1.4) | run r38 (commit 7489afc, release 1.3) | source |
|---|---|---|---|---|
| throughput, received samples | at most 12 cycles a sample | 12.00 | 12.00 | `signoff` bench |
| throughput, carriers | at most 12 cycles a carrier | 12.00 | 12.00 | `signoff` bench |
| cancellation latency | at most 7 cycles, constant | 3, spread 0 | 3, spread 0 | `signoff` goals |
| output sample to completed FIR sum | at most 18 cycles | 15 at loop delays 2 and 17 | 15 at loop delays 2 and 17 | `make check-latency` |
| core clock, slow corner, setup | 8.51 ns with 0.25 ns uncertainty and 5% derates | +0.416 ns; typical +2.10 ns, fast +2.89 ns | +0.453 ns; typical +2.00 ns, fast +2.73 ns | `signoff` slack |
| hold, every corner | 50 ps uncertainty | +0.116 ns (fast), +0.192 ns (typical), +0.292 ns (slow) | +0.094 ns (fast), +0.169 ns (typical), +0.317 ns (slow) | `signoff` slack |
| shift mode | 25 MHz | setup +2.46 ns, hold +0.116 ns | setup +2.21 ns, hold +0.094 ns | `signoff` slack |
| port register skew | within 0.5 ns of the mean | 0.110 ns (`clk`), 0.153 ns (`pclk`, limit 0.6 ns), slow | 0.181 ns | `signoff` clocks |
| clock slew at register pins | at most 150 ps at typical | 99 ps | 113 ps | `signoff` clocks |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | met; every port buffered | met; every port buffered | `signoff` electrical |
| memory clock pins | within 0.5 ns of the lane registers' mean | 0.20 to 0.41 ns ahead (slow), by the tree; the ECO moves no clock | 0.23 to 0.42 ns ahead (slow), by the tree; the ECO moves no clock | `make check-clock-tree` |
| `clk` insertion delay | at most 2.5 ns mean at the registers (release 1.2) | 1.86 ns (own report), 1.81 ns (sign-off) | 1.89 ns (own report), 1.83 ns (sign-off) | `make check-clock-tree`, `signoff` clocks |
| `clk` register skew | within 0.5 ns, less stated useful-skew steps (release 1.2) | 0.26 ns over 4,391 registers; 56 behind the read register steps listed (+0.44 to +0.53 ns, by the tree alone) | 0.24 ns over 4,199 registers; 248 behind the read register steps listed (+0.43 to +0.79 ns, by the tree alone) | `make check-clock-tree` |
| clock net detours | none over twice the half-perimeter plus 100 um (release 1.2) | none of 996 (highest ratio 1.84) | none of 1,008 (highest ratio 1.95); the ECO adds no clock buffer | `make check-clock-tree` |
| setup before the ECO | at least -0.10 ns, extracted (release 1.2) | +0.30 ns | +0.27 ns | ECO log |
| lane reads | none through the foot band; split at the pin (release 1.2) | none through the band; 114 of 192 outputs split at the pin | none through the band; 129 of 192 outputs split at the pin | `make check-clock-tree` |
| stage balance | worst stage slacks within 1.3 ns | 0.798 ns finished, 1.098 ns placed | 0.599 ns finished, 1.239 ns placed | project check |
| fanout | at most 48 sinks per register | 44 placed and finished | 44 placed and finished | project check |
| clock gating | at least 80% of flip-flops | 92.3% | 92.3% | project check |
| cells | about 32,000, the customer's estimate (limit file: 64,000) | 40,478 at four lanes | 40,027 at four lanes | `signoff` size |
| outline | about 1.6:1, 54% starting utilization | 1759.20 x 1111.32 um, 53.8%; 59.7% finished with the memories | 1759.20 x 1111.32 um, 53.8%; 59.5% finished with the memories | `signoff` |
| routing | Metal1 to Metal5, no overflow before detailed routing | Metal2 to Metal5, overflow 0, no router violation, DRC and LVS clean, no antenna violation | Metal2 to Metal5, overflow 0, no router violation, DRC and LVS clean, no antenna violation | `signoff` |
| static IR drop | 3% per rail at the workload's power | 0.066% (0.79 mV) at 45.1 mW | 0.052% (0.63 mV) at 44.9 mW | `signoff` ir |
| latency and throughput goals of the limits file | as locked | pass | pass | `signoff` goals |

The figures of r43 come from its sign-off and project checks (`make -k checks SCAN_STAGE=8_final`) and, for setup
before the ECO, from its ECO log (`7_eco_before.txt`). The excerpts are `runs/r43_signoff.txt` and
`runs/r38_signoff.txt`. Sign-off setup at the slow corner is 37 ps less than r38's (+0.416 ns against +0.453 ns); hold
at the fast corner is 22 ps more (+0.116 ns against +0.094 ns). The cell count grew by 451 with the mend of f8f3544
(r40: 40,478).

## Open items

- **Reads split at the memory pin.** On r43, 114 of 192 tap memory outputs read by a lane and the tap update are split
  at the pin on the finished layout (r38: 129). The ECO's memory output buffers take every load of the outputs that
  they serve. No lane read passes the foot band. Longest routed read into lanes 0 to 3 in r43: 744, 1,523, 481 and
  1,805 um (r38: 736, 1,675, 579, 1,315 um).
- **Memory output buffers on free sites.** The ECO and its last round put each memory output buffer on the nearest
  free row site within 100 um of the point beside its pin, above the foot for a tap memory (e02cf84); with no such site
  the stage stops with an error. On r43 the last round's buffer for `g_tap_ram[1].u_tap_ram_a` `A_DOUT[0]` sits 29 um
  from its pin, since the rows beside the pin are full. The split buffers that placement inserts beside the pins are
  still left to legalization.
- **Setup before the ECO** is +0.30 ns on r43 (r38: +0.27 ns, r32: -0.15 ns). The cause of r32's miss (a hold delay
  cell on the read-back D pin behind the tree's step, and a drive-1 placement buffer on a long read net) was not removed
  by a change aimed at it, so it can return on another netlist.
- **Placement sizing** leaves the placed stage balance at 1.098 ns on r43, 0.2 ns inside the limit, with buffering
  allowed and a 0.6 ns margin. Its cause on r40, synthesis upsizing inverters that a single-drive gate then drives, is
  not changed in synthesis.
- The bench sequence `tlast_clear_same_edge` judges `TAP_PACKET` only where an output sample shows which side of the
  `tap_tlast` edge the copy landed on: 18 of its 60 rounds, of which 4 fail on the RTL before f8f3544 (4 and 6 lanes,
  seeds 1 to 3). The own mutant draw ran with it in r43 (26 of 30, 20 of 20 in control logic).
- Each pin still in antenna violation after the diode rounds gets a diode placed from the pin. The three
  `repair_antennas` rounds before that step left r35's violation as it was, and each costs a detailed route.
- The bench's new sequences: cases 1 and 2 depend on a one-cycle window, so only one offset of each sweep hits it on
  the old RTL; case 2 has no `presetn` version of its first input and no 512-beat version of its third; the case 3
  bounds rest on the full sample rate and the nominal clocks, and only a `TAP` read is timed at a single drop; case 4
  changes `SYMBOL_LEN` only while the samples pause. The bench's reference takes the defaults at once after `presetn`,
  where the core takes them four `clk` edges later. `duplicates --change` lists a 17-line repeat inside
  `held_beat_state` (the race of a `TAP` write and the beats), not refactored.
- **ECO order.** Sizing setup paths before any clock moves (run r30, commit de8b768 on a branch that was not merged and
  did not move to the present machine) cut the read-data gate's ECO chain from 11 buffers to 2, but the ECO's first
  `repair_design` then stopped with RSZ-0074 on a resized cell's net.
- In the last setup round's session the wires of the nets on resized cells are already gone when it comes to clear
  them, and the detailed router routes them again from the new global routes (DRC clean in r26, r29, r32, r38 and r43);
  what removes them was not found.
- **Seed-2 mutant 18** survives the bench on e02cf84 (`signoff run --only design,bench,mutants --seed 2`: 27 of 30
  caught, 1 proved equivalent, 19 of 20 in control logic). Traced in the tool's mutated netlist, it loads a command
  that enables no memory in every step in which the write-back or refresh waits for an active word, so a `TAP` or
  `SWAP` access during a write-back ends with `apb_pslverr` about 12 `clk` cycles later, as seed-2 mutant 17 did. A
  bench sequence that bounds those wait states catches a hand copy of it on one seed, but it is not on main, because
  the interface does not fix the wait states of a core access (the verification notes, section "Mutants and coverage").
- Seed-2 mutant 17 (draw on 4e9b777) survives the bench, since the specification fixes neither the APB wait states during a write-back nor
  the order against a configuration copy (the verification notes, section "Mutants and coverage").
- `duplicates --change` listed small repeats in earlier changes (the ladder query in `flow/clock_tree.tcl` and
  `flow/place.tcl`, the memory-read loops in `flow/place.tcl`); they were not refactored.

## Release

Release 1.4 is the annotated tag `v1.4` on commit e02cf84, the commit that run r43 was cloned from: the RTL with the
tap packet end mended (f8f3544), the bench with `tlast_clear_same_edge`, placement sizing that may rebuffer and the
ECO's memory output buffers on free sites above the foot. r43's `runs/signoff.csv` is committed after it.
Release 1.3 is the annotated tag `v1.3` on commit 7489afc, the commit that run r38 was cloned from: the mended RTL,
the new bench sequences, placement sizing, pin diodes and the abstract that clears the pins alone. r38's
`runs/signoff.csv` is committed after it. Release 1.2 is the tag `v1.2` on commit c77843d, the commit that run B
(r33) was cloned from: run A's flow (748edec) with its `runs/signoff.csv`. Release 1.1 is the tag `v1.1` on commit 4cdb934 (run r26, signed off), and
release 1.0 the tag `v1.0` on commit 631a6a1 (run r23, not signed off).

The hand-off views come from `make views` on the finished database and are not committed: GDS with the kit's memory
layouts, an abstract LEF, Liberty models at the slow and fast corners, the netlist with and without supply pins, SPEF at
the slow and fast extraction corners, the SDC of both modes and the pin-order file. The integration notes (Kinver-EC
integration notes) describe them. `make compare-models` on the views of run r43 gave the database's worst slacks again
from the views' netlist, SPEF and SDC at both corners (within 1 ps), and Liberty models within -0.10 to +0.24 ns of the
flat block's port slacks (r38: within 1 ps, -0.09 to +0.22 ns).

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
| `make compare-models` | time each Liberty view against the flat block (run r43, release 1.4) |
| `make model-cases` | regenerate the vectors in `tests/cases/` from the reference model |
| `make pin-table` | rewrite the pin table of the integration notes from the floorplan database |

The design is flat, signed off as the single level `kinver_ec`, so no cross-level timing script is needed. `THREADS`
sets the thread count (default 8). Runs r43, r38 and release 1.2's runs A and B use `THREADS=8`; trial r31b ran the flow from the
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
