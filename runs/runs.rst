Runs
====

One row per run that decided something. Timing is at the slow corner with the SDC's uncertainty and 5% derates, on
estimated parasitics (placement or global route), never on extracted ones unless the row says so. Hold is the worst of
the slow and fast corners. Overflow is the global router's total. Area is the standard-cell area that OpenROAD reports
at the stage reached, without the 361,396 um2 of memories. WNS, TNS and hold are taken after the clock tree's repair where
the run reached it.

.. list-table::
   :header-rows: 1
   :widths: 6 18 10 10 10 12 10 10 14

   * - run
     - change
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - r00
     - trial floorplan of the turned tap memories, ports and memories without logic
     - power grid
     - 
     - 
     - 
     - 
     - 
     - 
   * - r01
     - first synthesis, LANES 6 and 4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 587,249 (synthesis)
   * - r02
     - scan port budgets in ``func``
     - placement
     - -0.17
     - -0.54
     - -0.35 (before repair)
     - 
     - 
     - 675,046
   * - r03
     - first clock tree
     - global route stopped (GRT-0228)
     - -0.28
     - -1.14
     - 0.08
     - 
     - 
     - 710,068
   * - r04a
     - tie cells split, scan enable buffered
     - global route
     - -0.24
     - -0.66
     - 0.09
     - 11,403
     - 
     - 743,320
   * - r04b
     - lane placement regions
     - global route
     - -0.01
     - -0.01
     - 0.09
     - 5,048
     - 
     - 779,418
   * - r05
     - scan order by columns
     - global route
     - 0.01
     - 0.00
     - 0.08
     - 5,037
     - 
     - 779,425
   * - r06a
     - loop delay and control copies with their lanes
     - global route
     - -0.22
     - -0.40
     - 0.09
     - 3,368
     - 
     - 782,981
   * - r06b
     - ``u_bin_ram1`` in the corner, estimation pins beside it
     - global route
     - -0.06
     - -0.06
     - 0.07
     - 773
     - 
     - 781,816
   * - r07
     - partial lane sums with their strips
     - global route
     - -0.18
     - -0.34
     - 0.08
     - 227
     - 
     - 780,406
   * - r08
     - estimate stage with lane 0, overflow left to detailed routing
     - global route
     - -0.20
     - -0.60
     - 0.07
     - 108
     - 
     - 785,708
   * - r09
     - no macro extension in global routing
     - global route
     - -6.32 (global routes)
     - -838.91 (global routes)
     - -3.00 (global routes)
     - 3
     - 
     - 785,708
   * - r10
     - detailed route, antenna repair on the routes, finish
     - GDS
     - -4.70 (global-route parasitics)
     - -222.68
     - -2.15
     - 3 (global route)
     - 0 (router)
     - 
   * - r11
     - memory column crossings, clock tree beside its loads, repair on global routes (trials r11a to r11f)
     - global route
     - -0.59 (global routes, r11f)
     - -8.02
     - -0.35
     - 0
     - 
     - 
   * - r12
     - first ``make signoff`` from a clean build
     - ECO stopped (DRT-1010)
     - -1.57 (extracted)
     - -49.06
     - -1.36
     - 0
     - 0 (router)
     - 
   * - r13
     - partial lane sums with the estimate stage, extraction in its own session; ``make signoff`` from a clean build
     - GDS, ``signoff`` run
     - -0.584 (sign-off)
     - -3.83 (sign-off)
     - +0.058 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 805,198 (sign-off)
   * - r14
     - port buffers, slew and capacitance repaired with 20% margin (trial, not landed)
     - GDS, ``signoff`` run
     - -1.429 (sign-off)
     - -50.83 (sign-off)
     - +0.063 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 809,740 (sign-off)
   * - r15
     - the r13 flow rebuilt on commit 980e251 (RTL of b3525cd); hand-off views and model comparison on it
     - GDS, views
     - -0.652 (flow, extracted)
     - -6.24 (flow, extracted)
     - +0.038 (flow, fast)
     - 0
     - not run
     - 
   * - r16
     - IR drop study on the database of r15
     - ``signoff --only ir,power``
     - 
     - 
     - 
     - 
     - 
     - 
   * - r17a
     - tap read register in a placement region (trial)
     - clock tree
     - -0.82 (tree)
     - 
     - 
     - 
     - 
     - 
   * - r17b
     - read register fixed in global placement, memory clock branches (trial)
     - global route
     - -1.40 (global route)
     - -10.54
     - -0.65
     - 0
     - 
     - 
   * - r17c
     - clock gates at their registers, electrical rounds, the tap update fix (trial)
     - GDS, ``signoff`` run
     - -0.263 (sign-off)
     - -1.41 (sign-off)
     - +0.069 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 794,680 (sign-off)
   * - r17d
     - clock nets on Metal4 and Metal5 (trial)
     - global route
     - -0.56 (global route)
     - -15.31
     - -0.36
     - 0
     - 
     - 
   * - r18
     - full run of the closure flow from a fresh clone (commit 5254fa0), stopped twice in the ECO's antenna repair, then
       went on from its routed database on bfc6e8f
     - GDS, ``signoff`` run
     - -0.387 (sign-off)
     - -2.58 (sign-off)
     - -0.088 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 
   * - r18b
     - the ECO of caa19a0 (memory clocks, stronger drivers) on r18's routed database (trial)
     - ECO, extracted
     - -0.90 (extracted)
     - -4.55 (extracted)
     - -0.20 (extracted)
     - 
     - not run
     - 
   * - r19
     - memory clocks set in the ECO, stronger drivers, clock nets back on all signal layers; ``make signoff`` in a fresh
       clone of caa19a0, ``THREADS=8``
     - GDS, ``signoff`` run
     - -0.688 (sign-off)
     - -4.58 (sign-off)
     - -0.064 (sign-off)
     - 0
     - 0 (sign-off DRC)
     -
   * - r20
     - rebuffer chains removed; ``make signoff`` in a fresh clone of 306ff2a, ``THREADS=7``
     - GDS, ``signoff`` run
     - -0.020 (sign-off)
     - -0.023 (sign-off)
     - met (sign-off)
     - 0
     - 0 (sign-off DRC)
     -
   * - r20b
     - clock buffers 30 um clear of the column faces, on r20's clock tree (trial of branch commit d9e3fb1)
     - global route, before repair
     - -2.09 (global route)
     - -130.09
     - -0.31
     - 
     - 
     - 
   * - r21
     - clock buffers clear of the column faces (branch closure-r21); stopped at the clock tree
     - stopped
     -
     -
     -
     -
     -
     -
   * - r22
     - memories bounded, read register gates clocked later, memory outputs buffered; the ECO of 798ab40 on r20's routed
       database, ``THREADS=7``
     - GDS, ``signoff`` run
     - -0.039 (sign-off)
     - -0.116 (sign-off)
     - met (sign-off)
     - 0
     - 0 (sign-off DRC)
     -
   * - r23
     - release run: ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a fresh clone of 631a6a1 (tag ``v1.0``)
     - GDS, ``signoff`` run
     - +0.025 (sign-off)
     - 0 (sign-off)
     - +0.046 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 792,853 (sign-off)
   * - r24
     - drivers of long memory input nets at drive 4, pending emptied; ``make signoff THREADS=10`` in a fresh clone of
       ceb5541, after the release
     - GDS, ``signoff`` run
     - -0.043 (sign-off)
     - -0.074 (sign-off)
     - met (sign-off)
     - 0
     - 0 (sign-off DRC)
     -
   * - r24b to r23g
     - ECO trials on the routed databases of r24 and r23 (hold guard, port registers, estimates for new nets, corner
       factors, SDC after the parasitics, last setup round); the run record "r25 ECO timed as sign-off times"
     - ``signoff`` slack, clocks, electrical
     - -0.027 to +0.206 (sign-off)
     -
     - met (sign-off)
     -
     -
     -
   * - r25
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of b5755b3 (the ECO timed as sign-off times)
     - GDS, ``signoff`` run
     - -0.131 (sign-off)
     - -0.180 (sign-off)
     - +0.042 (sign-off)
     - 0
     - 0 (sign-off DRC)
     -
   * - r25b
     - the last setup round of 4cdb934 on r25's ECO result (trial)
     - ``signoff`` slack, clocks, electrical
     - +0.240 (sign-off)
     - 0
     - +0.042 (sign-off)
     -
     -
     -
   * - r26
     - ``make signoff THREADS=7 SIGNOFF_FLAGS=--record`` in a fresh clone of 4cdb934 (last setup round):
       ``SIGNOFF PASS``, 28 passed, every project check passed (tag ``v1.1``)
     - GDS, ``signoff`` run
     - +0.214 (sign-off)
     - 0 (sign-off)
     - +0.066 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 794,096 (sign-off)
   * - r27
     - clock tree grown from the floorplan (commit 6275194; from the ECO on, 83221c0); record "r27 clock tree from the
       floorplan". Before the ECO, extracted with partial parasitics on the tree's nets: mean register latency 1.51 ns,
       registers within 0.46 ns, setup -0.32 ns. ``signoff --only slack,clocks,electrical``: slack and clocks pass, one
       memory output 75.3 fF against 64 fF
     - GDS, partial ``signoff``
     - +0.235 (sign-off)
     - 0 (sign-off)
     - +0.081 (sign-off)
     - 0
     - 
     - 
   * - r28
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of a9eea16 (memory reads split, mirroring at
       detailed routing): ``SIGNOFF FAIL``, 19 passed; tree nets named like their drivers (netlist unreadable, partial
       parasitics), ``scan_en`` slew 2.761 ns against 2.507 ns
     - GDS, ``signoff`` run
     - -0.03 (global route)
     - -0.03 (global route)
     - +0.01 (global route)
     - 0
     - 0 (sign-off DRC)
     - 765,760 (sign-off)
   * - r29
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of 5611610 (nets named apart, scan repair,
       SPEF guard): ``SIGNOFF PASS``, 28 passed; project clock report fails on one ECO delay-chain net; not signed off
     - GDS, ``signoff`` run
     - +0.381 (sign-off)
     - 0 (sign-off)
     - +0.067 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 765,980 (sign-off)
   * - r30
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of de8b768 (branch, not merged: the ECO sizes
       setup paths before any clock moves): databases identical to r29's through detailed routing; the ECO stopped
       with RSZ-0074 in its first ``repair_design``
     - detailed route, ECO stopped
     - 
     - 
     - 
     - 0
     - 
     - 
   * - r31
     - ``make signoff THREADS=8`` in a fresh clone of fab8077 (r29's flow) on a new machine: the 18 sign-off figures
       and every project check as in r29 (clock report fails on the same net); record check fails against r26's file
     - GDS, ``signoff`` run
     - +0.381 (sign-off)
     - 0 (sign-off)
     - +0.067 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 765,980 (sign-off)
   * - r31a
     - trial, ``THREADS=6``, from r31's power grid: read buffer beside the memory pin, memory lead 0.3 ns, tree read
       steps to 0.8 ns; stopped at the start of the ECO
     - ECO
     - -0.12 (extracted, before the ECO)
     - -0.12
     - -0.03
     - 0
     - 
     - 
   * - r31b
     - trial, ``THREADS=6``, from r31a's placement: tree read steps to 1.2 ns (commit 748edec); finished DEF identical
       to r32's
     - finish
     - -0.15 (extracted, before the ECO)
     - -0.15
     - -0.07
     - 0
     - 
     - 
   * - r32
     - release 1.2, run A: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of 748edec (read register
       steps, memory lead 0.3 ns, read buffer at the pin): ``SIGNOFF PASS``, 28 passed; every project check passes
     - GDS, ``signoff`` run
     - +0.385 (sign-off; -0.15 before the ECO)
     - 0 (sign-off)
     - +0.107 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 764,984 (sign-off)
   * - r33
     - release 1.2, run B: ``make signoff THREADS=8`` in a fresh clone of c77843d (run A's ``runs/signoff.csv``):
       every stage database and the finished DEF identical to r32's; ``SIGNOFF PASS``, 29 passed, record check 20 of 20
     - GDS, ``signoff`` run
     - -0.15 (before the ECO)
     - -0.15
     - -0.07
     - 0
     - 
     - 
   * - r34
     - the mended RTL (four port defects) on the flow of b0ea3bc, ``make finish views THREADS=8`` and ``signoff run``:
       setup +0.21 ns and hold -0.04 ns extracted before the ECO; sign-off fails on one antenna (``net15311``, Metal4
       206 against 200, diodes 90 um from the pin), on ``apb_reset`` with the old bench and on the record
     - GDS, ``signoff`` run
     - +0.253 (sign-off; +0.21 before the ECO)
     - 0 (sign-off)
     - +0.104 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 764,352 (sign-off)
   * - r34b
     - r34 taken on from the ECO with a diode placed from each pin still in violation (commit a3e2ddf): one pin diode,
       no violation; sign-off antenna, slack and routing pass
     - GDS
     - +0.253 (sign-off)
     - 0
     - +0.104 (sign-off)
     - 0
     - 
     - 
   * - r35
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of a33343d: placement and tree identical (md5)
       to r34's; sign-off stops reading the netlist at the pin diode's name ``7_eco_pin_diode_0``; with the diode
       renamed in a copy of its database, the checks that read the netlist pass. Project checks fail on the placed
       stage balance (1.532 ns), scan shift (the same name) and the abstract (a pin's own jog in its spacing)
     - GDS, ``signoff`` run
     - +0.253 (sign-off; +0.21 before the ECO)
     - 0 (sign-off)
     - +0.104 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 764,341 (sign-off)
   * - r37
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of 33f7d8e (pin diodes renamed); stopped in
       detailed routing once r35's balance and abstract faults were known
     - detailed route
     - 
     - 
     - 
     - 0
     - 
     - 
   * - r38
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of 7489afc (placement sizing, the abstract
       clearing the pins alone): ``SIGNOFF PASS``, 28 passed; every project check passes; release 1.3
     - GDS, ``signoff`` run
     - +0.453 (sign-off; +0.27 before the ECO)
     - 0 (sign-off)
     - +0.094 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 764,467 (sign-off)
   * - r39
     - ``make signoff THREADS=8`` in a fresh clone of 1a2a533 (r38's ``runs/signoff.csv``): every stage database and
       the finished DEF identical (md5) to r38's; ``SIGNOFF PASS``, 29 passed, record check 20 of 20; every project
       check passes
     - GDS, ``signoff`` run
     - +0.453 (sign-off)
     - 0 (sign-off)
     - +0.094 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 764,467 (sign-off)
   * - r40
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of f8f3544 (a ``tap_tlast`` taken with
       ``UPDATE_EN`` 1 ends its packet when a clear lands at its edge): ``SIGNOFF PASS``, 28 passed; project check
       balance fails at placement (1.340 ns against 1.3 ns), the others pass
     - GDS, ``signoff`` run
     - +0.355 (sign-off)
     - 0 (sign-off)
     - +0.106 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 769,384 (sign-off)
   * - r41a to r41c
     - trials of placement sizing from r40's power grid (``THREADS=4``): buffering allowed at 0.4 ns (lane products
       +0.275 ns, balance 1.256 ns), sizing down as well (+0.288, 1.244 ns), buffering allowed at 0.6 ns (+0.442,
       1.098 ns, taken in bc2ea56)
     - placement
     - +0.28 (r41c)
     - 0.00
     - -0.32 (ideal clocks)
     - 
     - 
     - 
   * - r42
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of bc2ea56 (placement sizing may rebuffer,
       0.6 ns margin): ``SIGNOFF PASS``, 28 passed; placed balance 1.098 ns; project check clock tree fails (a last-round
       memory output buffer legalized into the foot band on a lane 2 read)
     - GDS, ``signoff`` run
     - +0.416 (sign-off)
     - 0 (sign-off)
     - +0.108 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 769,746 (sign-off)
   * - t43
     - ``make finish`` on r42's ``7_route.odb`` with the memory output buffers put on free sites above the foot
       (e02cf84): no lane read in the band, check clock tree passes
     - finish
     - 
     - 
     - 
     - 
     - 
     - 
   * - r43
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of e02cf84: ``SIGNOFF PASS``, 28 passed;
       every project check passes (placed balance 1.098 ns, finished 0.798 ns); release 1.4
     - GDS, ``signoff`` run
     - +0.416 (sign-off)
     - 0 (sign-off)
     - +0.116 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 769,741 (sign-off)
   * - r44
     - ``make signoff THREADS=8`` in a fresh clone of f862f7a (r43's ``runs/signoff.csv``): every stage database and the
       finished DEF identical (md5) to r43's; ``SIGNOFF PASS``, 29 passed, record check 20 of 20; every project check
       passes
     - GDS, ``signoff`` run
     - +0.416 (sign-off)
     - 0 (sign-off)
     - +0.116 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 769,741 (sign-off)
   * - r45
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of b5301e1 (bench with ``reset_cut_packet``
       and ``copy_latency``): ``SIGNOFF PASS``, 28 passed, sign-off figures equal to r43's; every project check passes
     - GDS, ``signoff`` run
     - +0.416 (sign-off)
     - 0 (sign-off)
     - +0.116 (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 769,741 (sign-off)

Records of each run are in the files beside this one. The layout picture ``layout.png`` is the finished layout of run
r43, drawn by ``scripts/layout_picture.py``, and the report excerpts are ``*.txt``.
``signoff.csv`` holds the main figures of r43, written by ``signoff run --record``.
