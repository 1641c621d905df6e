# Kinver-EC

Kinver-EC is the on-channel echo canceller of a DVB-T/T2 gap-filler chip, built as one hard macro on IHP SG13G2 at
117.5 MHz. Each received sample has a FIR estimate of the repeater's own coupled output subtracted from it, is scaled by
a real gain and is sent on. The FIR runs over four complex multiply-accumulate lanes of 12 taps each, fed from two banks
of tap memories. Its taps are refined from the carriers that the transform engine returns, through a slicer, a divider
and 512 accumulation bins held in two more memories.

![Finished layout of run r26, coloured by unit](runs/layout.png)

The picture is the finished layout of run r26, the signed-off run, drawn by `scripts/layout_picture.py` from its DEF. The four
lanes fill the two strips between the tap memory columns (B and A of each bank), with the loop delay and the lane sums of
the cancellation path beside them in the first strip. The rest of the cancellation path lies in the south-west, the tap
update at the foot of the columns, the estimation path round the bin memories in the east, and APB with the clock
crossings by the west edge. The stream pins run along the south edge.

## Status

The design is **signed off**. Run r26, `make signoff THREADS=7 SIGNOFF_FLAGS=--record` in a fresh clone of commit
4cdb934, ran from 23:52 UTC on 2026-12-20 to 01:37 UTC on 2026-12-21 and its sign-off ended
`SIGNOFF PASS kinver_ec: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record`. Every project check passed in the same run.

- **Closed:** sign-off (run r26, commit 4cdb934; release 1.1, tag `v1.1`); release 1.0 with its hand-off views,
  integration notes and interface specification (run r23, commit 631a6a1, tag `v1.0`, not signed off).
- **Open:** the weaknesses under Open items below. None of them fails a check, and `signoff/pending` is empty.

Run r26 is the flow of run r24 with the ECO timed as sign-off times and a last setup round after it (the run record "r25
ECO timed as sign-off times"): each corner extracted with sign-off's factors, the SDC read after the parasitics, new nets
estimated from placement, hold repaired first where setup has room, port registers that arrive early clocked into the
window, and a round that sizes cells up on the ECO's own extracted routes. The same flow without the last round (run r25,
commit b5755b3) missed setup by 0.131 ns on a tap memory read into lane 1, with every other check passing; the last round
met that path on r25's own database in trial r25b (+0.240 ns).

**RTL freeze** is declared at commit `b3525cd`. Two RTL changes have followed, each with its reason. The tap update has
a bank select register of its own (`ae8c606`, trial r14), and the tap port register holds on the registered APB term
of `tap_tready` (`c01cc7b`, design review row D1), which the bench run `tap_race` fails on the old RTL and passes on the
new. The outline is fixed in `flow/settings.tcl` at 1759.20 x 1111.32 um (1.955 mm2, 1.58:1), from 658,859 um2 of cells
after scan and 361,396 um2 of memories at 54% starting utilization (run r13, commit 1ee1d59).

| target | specification | measured | run |
|---|---|---|---|
| throughput, received samples | at most 12 cycles a sample | 12.00 | r26 `signoff` bench |
| throughput, carriers | at most 12 cycles a carrier | 12.00 | r26 `signoff` bench |
| cancellation latency | at most 7 cycles, constant | 3, spread 0 | r26 `signoff` goals |
| output sample to completed FIR sum | at most 18 cycles | 15 at loop delays 2 and 17, as in the cycle table (at 17 not counting the wait for 15 more samples, 195 in all) | r26 `make check-latency` |
| core clock, slow corner, setup | 8.51 ns with 0.25 ns uncertainty and 5% derates | +0.214 ns; typical +1.85 ns, fast +2.72 ns | r26 `signoff` slack |
| hold, every corner | 50 ps uncertainty | +0.066 ns (fast), +0.169 ns (typical), +0.201 ns (slow) | r26 `signoff` slack |
| shift mode | 25 MHz | setup +1.91 ns, hold +0.066 ns | r26 `signoff` slack |
| port register skew | within 0.5 ns of the mean | 0.300 ns | r26 `signoff` clocks |
| slew, capacitance, port buffers | Liberty and SDC limits, a buffer at each port | met; every port buffered | r26 `signoff` electrical |
| memory clock pins | within 0.5 ns of the lane registers' mean | 0.25 to 0.44 ns ahead (slow) | r26 `make check-clock-tree` |
| stage balance | worst stage slacks within 1.3 ns | 0.509 ns finished, 1.264 ns placed | r26 project check |
| fanout | at most 48 sinks per register | 44 placed and finished | r26 project check |
| clock gating | at least 80% of flip-flops | 92.1% | r26 project check |
| cells | about 32,000, the customer's estimate (limit file: 64,000) | 40,043 at four lanes | r26 `signoff` size |
| outline | about 1.6:1, 54% starting utilization | 1759.20 x 1111.32 um, 53.8%; 61.0% finished with the memories | r26 |
| routing | Metal1 to Metal5, no overflow before detailed routing | Metal2 to Metal5, overflow 0, no router violation, DRC and LVS clean, no antenna violation | r26 |
| static IR drop | 3% per rail at the workload's power | 0.057% (0.69 mV) at 49.4 mW | r26 `signoff` ir |
| latency and throughput goals of the limits file | as locked | pass | r26 `signoff` goals |

All figures in the table come from run r26 (commit 4cdb934). The project's checks ran with `make -k checks SCAN_STAGE=8_final`
in the same run, and `make check-latency` is one of them. The excerpt of its output is `runs/r26_signoff.txt`.

## Open items

None of these fails a check in run r26; each is a weakness found on the way.

- Some upper clock tree nets that cross a tap memory column are routed round the column's foot (the root net 2,605 um
  for a pin span of 600 um in r18, commit 5254fa0), and the global router's grid shows Metal5 over the memories nearly full even where
  the power grid leaves channels free; the cause is not found. The ECO compensates on the extracted routes (memory
  clocks brought forward within 0.4 ns of the lane registers, read registers' gates clocked later), but the clock skew
  over all registers and memories is 1.44 ns at the slow corner in r26 (commit 4cdb934, own clock report). Moving clock buffers 30 um
  clear of the column faces shortened the detours at global route but did not remove them (trial r20b, the step of branch
  commit d9e3fb1 on r20's clock tree), and is not in the flow.
- One tap memory read into lane 1 (`g_tap_ram[0].u_tap_ram_a` `A_DOUT[44]` into `g_lane[1].u_lane.tap_real_double_q[2]`)
  runs from the top of the column down to an inverter at its foot, which the tap update shares, and back up 620 um to
  the lane. It was the worst path of trials r23d (the ECO of b5755b3 before its 0.2 ns margin) and r23e (b5755b3), both on r23's routes, and of run r25 (b5755b3), and the last setup round meets it by sizing cells. Placement
  does not keep that inverter beside the memory.
- The clock tree's insertion delay is about 3.3 ns at the slow corner (r26 sign-off, commit 4cdb934: 3.32 ns mean register arrival).
  About 0.5 ns of it is the clock port's wire to the root buffer at the centre of the die, driven by the SDC's
  `sg13g2_buf_2`, and much of the rest is the delay buffers that balance the gated subtrees. A root buffer by the clock
  pin and fewer balancing buffers could bring it down, but this has not been tried.
- Placement and clock tree are not exactly repeatable at a fixed thread count. The placed DEFs of r23 (631a6a1, `THREADS=7`), r24
  (ceb5541, 10) and r26 (4cdb934, 7) are identical and r25's (b5755b3, 8) is not, and from the same placement r23, r24 and r26 built three different
  clock trees (-0.80, -0.86 and -0.52 ns of setup on the extracted routes before the ECO). The flow of 4cdb934 met r23's
  tree in trial r23g (4cdb934 on r23's ECO result), r24's in r24e (the flow of b5755b3, whose result read +0.15 ns on the ECO's extraction, above the last round's margin, so that round was not run there) and its own in r26, and r25's placement in
  trial r25b (4cdb934 on r25's ECO result), but the outcome of another run is not guaranteed.
- In the last setup round's session the wires of the nets on resized cells are already gone when it comes to clear
  them, and the detailed router routes them again from the new global routes (DRC clean in r26, commit 4cdb934); what removes them was
  not found.
- Seed-2 mutant 17 survives the bench, since the specification fixes neither the APB wait states during a write-back nor
  the order against a configuration copy (the verification notes, section "Mutants and coverage").

## Release

Release 1.1 is the annotated tag `v1.1` on commit 4cdb934, the commit of the signed-off run r26 (see Status). Release 1.0
is the tag `v1.0` on commit 631a6a1, the commit of run r23, whose sign-off failed on one slew pin and a stale pending
row with timing met.

The hand-off views come from `make views` on the finished database and are not committed: GDS with the kit's memory
layouts, an abstract LEF, Liberty models at the slow and fast corners, the netlist with and without supply pins, SPEF at
the slow and fast extraction corners, the SDC of both modes and the pin-order file. The integration notes (Kinver-EC
integration notes) describe them, and the comparison of the models with the flat block is run r15 (commit 980e251).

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
| `make compare-models` | time each Liberty view against the flat block (run r15, commit 980e251) |
| `make model-cases` | regenerate the vectors in `tests/cases/` from the reference model |
| `make pin-table` | rewrite the pin table of the integration notes from the floorplan database |

The design is flat, signed off as the single level `kinver_ec`, so no cross-level timing script is needed. `THREADS`
sets the thread count (default 8). The signed-off run r26 and the release run r23 used `THREADS=7`.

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
