# KAHAYAN-SBM

KAHAYAN-SBM is the shared cell buffer of an eight-port gigabit TSN switch. Frames from two port groups
(ports 0-3 and 4-7, each a 32-bit AXI4-Stream at 125 MHz) are cut into 32-byte cells, spread over eight
single-port 512x64 SRAM banks by a hashed bank mapper, linked into 64 queues through two 512x16 link RAMs,
and sent out on the egress scheduler's dequeues, with express frames cut through. The block is built flat in
IHP SG13G2 with the kit's standard cells and ten SRAM macros, with a core clock of 115 MHz.

![Placed layout](doc/images/placed.png)

The picture is the placement density of run 012 (commit 0dbfc57, red dense, blue sparse, SRAMs grey): group logic
in the north band, SRAM row N with link RAM 0 at its centre, the spine, SRAM row S with link RAM 1, and the south band.
The MAC row abuts the north edge and the scheduler the south edge.

## Status

The design is **not signed off**. The RTL, the testbench, the protocol models, and the flow through the clock tree
and global routing exist at full size, with the project's own clock trunks, reset trees and layout checks. No run has
reached detailed routing, GDS or a whole sign-off run yet, and the core clock misses timing at placement. The
figures below come from commit 0dbfc57 (bench, coverage, mutants and placement from its CI dry run, run 012) unless
the table names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | all pass at the listed seeds; resets passes seeds 1-30 and errors seeds 1-22 | `make ci`, commit 0dbfc57 |
| Cells in per 4 core cycles (saturate) | at least 2.0 | 2.04 | bench run saturate |
| Cells out per 4 core cycles (saturate) | at least 2.0 | 2.12 | bench run saturate |
| Express cut-through latency, back-to-back beats | at most 30 core cycles | 28.52 (worst case 29.9 by the budget) | bench run latency |
| Express cut-through latency, one beat every 4 group cycles | at most 30 core cycles | 47.36 (open) | bench run latency_spaced |
| Coverage, lines and branches | 90% each | 99.87% of lines, 99.12% of branches | `make ci` |
| Mutants caught | 26 of 30, 14 of 20 | 23 of 30 (open), control passes | `make ci`, commit 0dbfc57 |
| Synthesised cells (no buffers) | 32,000 planned, synthesis may hold 1.5 x 64,000 | 80,962 (20,945 flops) | run 012 |
| Starting utilization | 52% | 51.9% (placed 56.1%) | run 012 |
| Outline ratio | 4:1 | 4.0:1 (4,536.00 x 1,134.00 um core) | run 012 |
| Placed WNS clk_core, slow corner | about -0.43 ns at placement, 0 at sign-off | -1.123 ns, TNS -93 ns, 268 endpoints | run 012 |
| Placed WNS clk_pga / clk_pgb | about -0.4 ns at placement, 0 at sign-off | +0.420 / +0.545 ns | run 012 |
| Insertion delay, skew (own trunks) | 3.0 / 2.7 ns, 0.6 / 0.5 ns | clk_core 2.74 ns, 0.72 ns (open); groups 2.28 and 1.86 ns, 0.34 and 0.16 ns | run 009, global route |
| Recovery, removal | met | worst +3.639 ns, +0.479 ns | run 009, global route |
| Global route overflow | 0 | 0 | run 009 |
| Static IR drop | 3% per rail | not run | not routed |
| DRC, LVS, sign-off timing | clean | not run | no GDS |

The throughput figures exceed 2.0 because the saturate mix holds 65-byte frames, whose 1-byte last cells take
less than 4 cycles. With full cells only, 2.0 is the ceiling of two writers and two readers.

## Open items

- The core clock misses timing at placement by 1.12 ns (run 012, excerpt in runs/012_place_timing.txt). The
  register stages in the queue table, the reader and the mapper removed the 35-cell path of run 005. The worst paths
  left run from one free map's pending slot into another bank's first free slot (28 levels), from the ingress FIFO
  read select to the writer's queue decode (31 levels), and, in runs 010 and 011, from the dequeue input to
  sch_q_ready and from the reader's pick to the bank pins.
- No run has reached detailed routing, GDS or a whole sign-off run. Run 007 took the old RTL with the stock tree into
  global routing, which did not converge in the north band. Runs 008 and 009 built the project's own trunks, gate
  copies and reset trees, and run 009's global route ended with no overflow and no antenna violation. The core
  clock's skew (0.72 ns) still misses 0.6 ns; the committed scripts add mid-trunk repeaters and a second balance for
  it, which have not been run. `make signoff` exists and runs the flow to GDS, the sign-off command and the project's
  own checks, but has not been run through.
- The flow has no ECO stage yet.
- Mutants: 23 of 30 caught on the pipelined core against a bar of 26 (listed in signoff/pending). Two survivors are
  unreachable and two change only the bank choice; three in the mapper need sharper bench cases.
- The express latency goal is met only with back-to-back beats. The latency_spaced run reads 47.36 core cycles for a
  port that delivers one beat every four group cycles (second review, case 2; listed in signoff/pending).
- One egress tready serves every port and class of a group (second review, case 1), which can deadlock a preempted
  port. It needs a ready for each port and class, which changes the interface.
- The synthesis gives about 2.5 times the planned 32,000 cells. Eight banks are kept, because six banks gave
  only 5% fewer cells and a quarter less capacity.
- The project's own layout checks (scan shift, four-state reset, clock insertion and skew, recovery and removal,
  outline, TopMetal2, clock slew) have run only on run 007's tree-stage database with placement estimates
  (doc/physical.rst, section 6.1). There they passed on scan shift, the four-state run and the outline, and failed
  on insertion and skew of the stock tree and on group A's recovery, which the own trees of runs 008 and 009 meet.
- RTL freeze is not declared, since the core clock still needs RTL changes.
- CI takes about 20 to 22 minutes against an aim of 20.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs the sign-off command on the lock, the design description, the bench, the coverage and the mutants, and the
flow from RTL through global and detailed placement with the project's own floorplan and constraint checks and
`signoff run --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make bench` | `signoff run` on lock, design and bench |
| `make mutants` | the same with mutants |
| `make model` | builds and runs the two Murphi models (outside CI, needs Debian's rumur) |
| `make model-fault` | checks that each seeded fault fails its model |
| `make synth`, `make floorplan`, `make place` | flow stages on ORFS, databases under build/flow |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan check, and the same on a spoiled copy, which must fail |
| `make early` | `signoff run --early` on the placed database |
| `make coverage` | `signoff run` on lock, design, bench and coverage |
| `make cts`, `make grt`, `make route`, `make gds` | later flow stages, with the project's own clock trunks and reset trees |
| `make report-place`, `make report-clock` | slack at placement, and clock latency and reset slack of the tree stage |
| `make signoff` | the flow to GDS, then the whole sign-off run and the project's own layout checks |
| `make own-checks`, `make own-checks-bad` | the project's own layout checks, and each on a spoiled input, which must fail |

The project needs the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang built in), Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and
Debian's rumur for the models. build/ is a scratch folder and is never committed.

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
