# KAHAYAN-SBM

KAHAYAN-SBM is the shared cell buffer of an eight-port gigabit TSN switch. Frames from two port groups
(ports 0-3 and 4-7, each a 32-bit AXI4-Stream at 125 MHz) are cut into 32-byte cells, spread over eight
single-port 512x64 SRAM banks by a hashed bank mapper, linked into 64 queues through two 512x16 link RAMs,
and sent out on the egress scheduler's dequeues, with express frames cut through. The block is built flat in
IHP SG13G2 with the kit's standard cells and ten SRAM macros, with a core clock of 115 MHz.

![Placed layout](doc/images/placed.png)

The picture is the placement density of run 004 (commit 30fe79c, red dense, blue sparse, SRAMs grey): group logic
in the north band, SRAM row N with link RAM 0 at its centre, the spine, SRAM row S with link RAM 1, and the south band.
The MAC row abuts the north edge and the scheduler the south edge.

## Status

The design is **not signed off**. The RTL, the testbench, the protocol models and the flow through placement
exist at full size. The clock tree, routing, GDS and the whole sign-off run have not been run yet, and the core
clock misses timing at placement. The figures below come from commit 32164e2 (bench and mutants from a clean CI run,
flow figures from run 005 in runs/). The picture is from run 004.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, eleven runs on the RTL | all pass | all pass at the listed seeds; resets fails on 10 of 25 other seeds | `make ci`, commit 32164e2 |
| Cells in per 4 core cycles (saturate) | at least 2.0 | 2.05 | bench run saturate |
| Cells out per 4 core cycles (saturate) | at least 2.0 | 2.11 | bench run saturate |
| Express cut-through latency | at most 30 core cycles | 27.69 | bench run latency |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30 (open), 16 of 20 | `make ci`, commit 32164e2 |
| Synthesised cells (no buffers) | 32,000 planned, synthesis may hold 1.5 x 64,000 | 76,626 (19,719 flops) | run 005 |
| Starting utilization | 52% | 51.9% (placed 58.1%, north band 67.3%) | run 005 |
| Outline ratio | 4:1 | 4.0:1 (4,400.16 x 1,099.98 um core) | run 005 |
| Placed WNS clk_core, slow corner | about -0.43 ns at placement, 0 at sign-off | -3.030 ns, TNS -4,570 ns | run 005 |
| Placed WNS clk_pga / clk_pgb | about -0.4 ns at placement, 0 at sign-off | +0.083 / +0.101 ns | run 005 |
| Setup and hold uncertainty | 0.26 / 0.24 / 1.0 ns, 50 ps | in the SDC | `signoff run --early` |
| Insertion delay, skew | 3.0 / 2.7 ns, 0.6 / 0.5 ns | not run | clock tree not built |
| Recovery, removal | met | not run | clock tree not built |
| Static IR drop | 3% per rail | not run | not routed |
| DRC, LVS | clean | not run | no GDS |

The throughput figures exceed 2.0 because the saturate mix holds 65-byte frames, whose 1-byte last cells take
less than 4 cycles. With full cells only, 2.0 is the ceiling of two writers and two readers.

## Open items

- The core clock misses timing at placement by 3.03 ns: the worst paths run 35 cells from the writers' event
  registers to the 64 queue table entries, and 2,366 endpoints are deeper than 22 levels (runs/ records 004 and 005). A register
  stage in the queue table's event path and in the reader's read request is the next RTL change.
- The resets run fails on 10 of 25 seeds tried (2, 6, 8, 12, 15, 18, 19, 20, 21, 23). design.json runs seed 9, which
  passes. Two RTL faults are open: a dequeue waiting in a reader's pending slot across rst_pgb_n leaves after the
  release instead of being freed, and a stored frame completed near a group reset never becomes ready. Both stand in
  signoff/pending.
- Mutants: 25 of 30 caught against a bar of 26 (listed in signoff/pending). Survivors in bank steering and the hash seed
  decode change only the bank choice, which no port shows; the others (link forwarding, scan clock mux, the writer's restart case, the reader's
  last-word logic) need sharper bench cases.
- The trial synthesis gives about 2.4 times the planned 32,000 cells. Eight banks are kept, because six banks gave
  only 5% fewer cells and a quarter less capacity. The bulk is flop storage (17,200 flops, as planned) with its read
  and write muxes.
- Clock trees, routing, GDS, the abstract LEF and the hand-off views, and every layout, timing and deck check of the
  sign-off have not been run. `make signoff` does not exist yet.
- Two cases of the second review stay open, as stated in the specification: one egress tready serves every port and
  class of a group, and the latency figure assumes that a cell's 8 beats arrive back to back.
- A review of the changes after the first reviews (ingress FIFO of 8 cells, registered stream inputs, the tready rule)
  found a case with no bench run yet: a first beat on an open context while the ingress FIFO is full, followed at once
  by another beat, may lose that beat (doc/design_review.rst, C5). The worst-case latency budget is 29.9 core cycles
  against 30, so the path has no room for another register.
- Coverage is not yet run in CI.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command on the lock, the design description, the bench and the mutants, and the flow from RTL
through global and detailed placement with the project's own floorplan and constraint checks and `signoff run --early`
on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make bench` | `signoff run` on lock, design and bench |
| `make mutants` | the same with mutants |
| `make model` | builds and runs the two Murphi models (outside CI, needs Debian's rumur) |
| `make model-fault` | checks that each seeded fault fails its model |
| `make synth`, `make floorplan`, `make place` | flow stages on ORFS, databases under build/flow |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan check, and the same on a spoiled copy, which must fail |
| `make early` | `signoff run --early` on the placed database |

The project needs the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang built in), Verilator 5, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and Debian's rumur
for the models. build/ is a scratch folder and is never committed.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the design, latency and throughput budgets, clocks, resets, floorplan and verification plan |
| doc/interface.rst | ports, registers and stream rules, with the outcome wherever requests meet |
| doc/integration.rst | notes for the chip's top level |
| doc/physical.rst | floorplan derivation, clocks, power grid and scan |
| doc/protocol_models.rst | the Murphi models and the rules they decided |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| runs/ | the table of flow runs and a record of each run that decided something |
