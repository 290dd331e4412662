# KAHAYAN-SBM

KAHAYAN-SBM is the shared cell buffer of an eight-port gigabit TSN switch. Frames from two port groups
(ports 0-3 and 4-7, each a 32-bit AXI4-Stream at 125 MHz) are cut into 32-byte cells, spread over eight
single-port 512x64 SRAM banks by a hashed bank mapper, linked into 64 queues through two 512x16 link RAMs,
and sent out on the egress scheduler's dequeues, with express frames cut through. The block is built flat in
IHP SG13G2 with the kit's standard cells and ten SRAM macros, with a core clock of 115 MHz.

![Final layout](doc/images/final.png)

The picture shows the metal layers of run 027's GDS, drawn by `make final-image`: the north band with the group
logic, SRAM row N with its opening at the east end, the spine, SRAM row S and the thin south band. The MAC row abuts
the north edge and the scheduler the south edge.

## Status

The design is **not signed off**. The last whole sign-off is still run 027 (`make signoff` on a clean clone of commit
1675ac9, verdict SIGNOFF FAIL), and signoff/pending lists its misses with their figures. Release run 036, `make
signoff NUM_CORES=12 THREADS=12` on a clean clone of commit c3d6631, continued from global routing on commit 92da1cd
(which changes only the routing stage), holds every RTL change and the current tree scripts. It routed with no violation, went through one round of antenna
repair (495 violations, 1,175 diodes, 49 nets left) and was in the second when the session ended. Its
sign-off had not begun when the session ended, so no sign-off figure in this README comes from it. Runs 034 and 036
are in their run records, and every run in the table of flow runs (runs/).

What run 036 showed:

- The core tree, balanced on the routed layers' values, reads 1.915 to 2.149 ns at the slow corner at the tree stage
  and 1.906 to 2.328 ns on its global routes (run 034: 2.045 to 3.074 ns). Shift hold is met at the tree stage at
  both corners.
- Global routing ends with no overflow in 36 minutes and setup at -1.045 ns on 62 clk_core endpoints (run 034:
  -3.229 ns on 530). The worst paths carry chains of rebuffer cells that the repair strung one behind another, up to
  18 on one path (2.16 ns); 47 of the 72 failing endpoints carry two or more (design review, F12).
- Detailed routing ends with no violation after 16 iterations in 118 minutes. Extracted before antenna repair, the
  routed layout reads -2.112 ns on 2,164 clk_core endpoints at the slow corner and -0.132 ns of hold on 61 at the
  fast one, since size-1 gates drive long routed nets. An ECO trial on that database sized 1,017 cells and
  read -1.763 ns on 35 endpoints before its route, which stood at 17,682 violations at 70% of its first iteration
  when the session ended (runs 024 and 026 had about 475,000 at 30%).
- The first antenna round found 495 violations and inserted 1,175 diodes. Each routed round is now saved, and `make
  route-resume` finishes a stopped routing stage from the newest.

Since run 027 the RTL has three changes after the freeze, each for a review case (specification, section 7.5): the
MAC row's room bits (pga_out_room, pgb_out_room) with a reader that starts a cell only for a context that can take it,
sch_q_ready held low while its context holds its pending slot, and the fixes of review cases D4 to D6 (design review,
section 4). The interface requires the eight beats of each express cell in consecutive group cycles.

The function figures come from the clean CI dry run of commit 799012e (rc 0, 33 min 34 s on a machine that ran release
run 036 beside it). The commits after it change documents, signoff/pending (checked with `signoff run --only
lock,design`) and the ECO's clock routing layers, which CI does not run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 18 of 18 items, twelve runs | `make ci`, commit 799012e |
| Cells in per 4 core cycles (saturate) | at least 2.0 | 2.04 | bench run saturate, commit 799012e |
| Cells out per 4 core cycles (saturate) | at least 2.0 | 2.08 | bench run saturate, commit 799012e |
| Express cut-through latency, cells under the burst rule | at most 30 core cycles | 28.52 (worst case 29.9 by the budget) | bench run latency, commit 799012e |
| Express cut-through latency, one beat every 4 group cycles (outside the rule) | none | 47.01 core cycles | bench run latency_spaced, commit 799012e |
| Stop and restart of group A | nothing lost | 45 stops (10 in a crossing into the core, 29 in one out, 6 at random times), each with rst_pga_n while stopped; 600 frames of group B, none lost or reordered; 45 of 45 next frames of group A intact; 1,024 cells free after the drain | bench run group_stop, seed 8, commit 799012e (RTL; not yet on a final netlist) |
| Coverage, lines and branches | 90% each | 99.69% of lines, 99.155% of branches, no exclusion | `make ci`, commit 799012e |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30 (open), control 15 of 20 | `make ci`, commits 6a5b739 and 799012e |
| Proofs (dequeue readiness, the mapper's read grant and port-full flags, the reader's queue index) | proved | all proved by k-induction; each fails on its spoiled RTL | `make ci`, commit 799012e |
| Synthesised cells, buffers and ties aside | at most 96,000 (1.5 times 64,000) | 84,895 in the flow's synthesis (177,189 with buffers and ties); sign-off's size check last passed at 81,183 | run 034; sign-off, run 027 |
| Die area | at most 5,236,000 um2 | 5,235,575 um2 (4,556.16 x 1,149.12 um), frozen | flow configuration |
| Starting utilization | 52% | 53.2% at the floorplan | `make ci`, commit 799012e |
| Outline ratio | 4:1 | 4.0:1 (core 4,536.00 x 1,134.00 um) | own check outline, run 027 |
| Scan shift through every chain, final netlist | each bit out after the traced length | 8 chains of 2,145 to 3,091 registers, no mismatch | own check scan-shift, run 027 |
| Control outputs after reset, four-state simulation | never X or Z | none unknown | own check xcheck, run 027 |
| Shapes on TopMetal2 | none | none | own check top-metal, run 027 |
| Global route overflow | 0 | 0 | run 036 |
| Detailed route violations | 0 | 0 after 16 iterations, before antenna repair | run 036 |
| Setup WNS, slow corner, func | 0 | -3.546 ns, 2,045 endpoints (open); run 036: -1.045 ns on 62 endpoints at its global-route stage, -2.112 ns on 2,164 on the routed layout before antenna repair (OpenRCX, sign-off's scales) | sign-off, run 027; run 036 |
| Hold WNS, fast corner, func / shift | 0 | -0.129 ns, 15 endpoints / -2.961 ns at the slow corner, 1,055 endpoints (open); run 036: +0.051 ns in func at global route, -0.132 ns on 61 endpoints routed; shift met at the tree stage | sign-off, run 027; run 036 |
| Slew and load, slow corner | Liberty limits | 257 pins over slew (worst 5.254 ns), 79 over capacitance (open) | sign-off, run 027 |
| Antenna | no net over the ratio | 425 nets over, no repair (open); run 036's first round of repair: 495 violations, 1,175 diodes | sign-off, run 027; run 036 |
| DRC, LVS | clean | DRC main rules: no marker; LVS: 1 short at the routing shorts (open) | sign-off, run 027 |
| Static IR drop | 3% per rail | 0.116% on VDD, 0.094% on VSS (110.8 mW, typical corner) | sign-off, run 027 |
| Final netlist against the RTL, gate-level bench | equal, all pass | 20,984 registers and 162 outputs proved equal to the RTL; 24 of 24 gate-level runs pass | sign-off, run 027 |
| Insertion delay, skew | 3.0 / 2.7 ns, 0.6 / 0.5 ns | clk_core 2.84 to 3.69 ns, skew 0.86 ns at the slow corner (open); clk_pga 1.73 to 2.00 ns; clk_pgb 1.76 to 2.07 ns; shift mode over (open). Run 036: clk_core 1.915 to 2.149 ns at the tree stage, 1.906 to 2.328 ns on its global routes (latency spread 0.422 ns); clk_pga 1.677 to 1.879 ns, clk_pgb 1.583 to 1.841 ns | own check clock-tree, run 027; run 036 |
| Recovery, removal | met | met in func at both corners; shift removal at the fast corner -0.004, -0.051 and -0.011 ns (open) | own check reset-timing, run 027 |
| Hand-off views | built and checked from the signed-off layout | the target and its check run on run 027's layout; no release run has built them yet (open) | `make handoff`, run 027's layout |

The recovery (slow corner) and removal (fast corner) slack on every asynchronous reset pin is listed below per
domain and mode, from the own check reset-timing of run 027, the last layout taken through sign-off.

| Domain | Mode | Reset pins | Recovery, slow | Removal, fast |
|---|---|---|---|---|
| clk_core | func | 7,568 | +4.414 ns | +0.865 ns |
| clk_pga | func | 2,102 | +4.234 ns | +0.346 ns |
| clk_pgb | func | 2,100 | +4.097 ns | +0.456 ns |
| clk_core (rst_core_n) | shift | 11,650 | +22.665 ns | -0.004 ns (open) |
| clk_pga (rst_pga_n) | shift | 2,108 | +22.394 ns | -0.051 ns (open) |
| clk_pgb (rst_pgb_n) | shift | 2,106 | +24.129 ns | -0.011 ns (open) |

The throughput figures exceed 2.0 because the saturate mix holds 65-byte frames, whose 1-byte last cells take
less than 4 cycles. With full cells only, 2.0 is the ceiling of two writers and two readers.

## Open items

- No sign-off since run 027. Release run 036 had reached antenna repair when the session ended (the second round, after a first that left 8 routing violations at its bound of twenty
  iterations); its
  saved rounds let `make route-resume` finish the routing stage, and the run can then go on to GDS, sign-off and the
  hand-off views.
- Setup at the slow corner: run 036 reads -1.045 ns at global route and -2.112 ns on 2,164 endpoints on its routed
  layout before antenna repair. Two causes are measured: chains of rebuffer cells from the repair at global routing
  (design review, F12), and size-1 gates on long routed nets. The ECO's sizing addresses the second, but its route has not yet ended
  on this design.
- Nets that cross SRAM row N still detour: 226 of 1,075 run more than 100 um beyond their pins on run 035's global
  routes (design review, F9).
- clk_core's tree is not yet read on detailed routes; on run 036's global routes its registers spread over 0.422 ns
  against the aim of 0.45 ns. The clock slew of 384 ps on the queue table's wide leaf nets in run 027 is open.
- Shift mode: hold is repaired at the tree stage and met there, but not yet on routes or at sign-off. The own
  check's insertion limits cannot hold in shift, since group A's clk_scan leg alone is 3.7 mm.
- Antenna repair has not yet ended in a release run.
- The ECO has not yet been finished to GDS or signed off, and `make signoff` signs off the routing stage's layout.
- Mutants: 25 of 30 caught against a bar of 26. Three survivors are proved to change no output, three are reasoned,
  and the control draw's five survivors have no better test yet (signoff/pending).
- The stop-and-restart run has not yet run on a final netlist, and the hand-off views have not been built by a release
  run, so release 1.0 is not made.
- CI took 33 min 34 s for commit 799012e beside a release run, against an aim of 20 minutes; the mutants take most of
  it.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs the readiness proof and its spoiled copy, then the sign-off command on the lock, the design description, the
bench, the coverage and the mutants, and the
flow from RTL through global and detailed placement with the project's own floorplan and constraint checks and
`signoff run --early` on the placed database. Other targets:

| Target | What it does |
|---|---|
| `make bench` | `signoff run` on lock, design and bench |
| `make mutants` | the same with mutants |
| `make coverage` | `signoff run` on lock, design, bench and coverage |
| `make model` | builds and runs the two Murphi models (outside CI, needs Debian's rumur) |
| `make model-fault` | checks that each seeded fault fails its model |
| `make formal`, `make formal-bad` | the SymbiYosys proofs (sch_deq_ready never falls under a ready-following scheduler; the bank mapper's read grant and port-full flags; the reader's queue index), and each on spoiled RTL, which must fail |
| `make synth`, `make floorplan`, `make place` | flow stages on ORFS, databases under build/flow |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan check, and the same on a spoiled copy, which must fail |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make grt`, `make route`, `make gds` | later flow stages, with the project's own clock trunks and reset trees |
| `make route-resume` | finishes a stopped routing stage from its newest saved antenna round |
| `make layer-rc` | fits the wire values per layer of the flow's estimates (flow/layer_rc.tcl) to the OpenRCX extraction of a routed layout; `LAYER_RC_SOURCE` names the layout |
| `make eco` | repair of the routed layout (slew, load, hold, setup by sizing), finished to GDS as the variant eco; its detailed route does not yet finish (Open items) |
| `make final-image` | a picture of the final GDS's metal layers (KLayout) |
| `make report-place`, `make report-clock` | slack at placement, and clock latency and reset slack of the tree stage |
| `make signoff` | the flow to GDS, then the whole sign-off run, the project's own layout checks and the hand-off views with their check (the ECO's layout with `SIGNOFF_VARIANT=eco`) |
| `make handoff` | the hand-off views of the signed-off layout in build/handoff (GDS, abstract LEF, Liberty per mode and corner, netlists, SPEF, chip-level SDC per mode) |
| `make check-handoff`, `make check-handoff-bad` | checks that every view exists, is not empty, names every port and has no TopMetal2 shape, and the same on spoiled views, which must fail |
| `make rename-nets` | the finished base layout with nets named after their cell renamed, as the variant named (layouts up to run 020) |
| `make own-checks`, `make own-checks-bad` | the project's own layout checks, and each on a spoiled input, which must fail |

The project needs the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang built in), SymbiYosys with Yices, Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2
kit in `$PDK_ROOT`, and Debian's rumur for the models. build/ is a scratch folder and is never committed.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | the design, latency and throughput budgets, clocks, resets, floorplan, RTL freeze and verification plan |
| doc/interface.rst | ports, registers and stream rules, with the outcome wherever requests meet |
| doc/integration.rst | notes for the chip's top level |
| doc/physical.rst | floorplan derivation, clocks, power grid, scan, flow and ECO |
| doc/protocol_models.rst | the Murphi models and the rules they decided |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| runs/ | the table of flow runs and a record of each run that decided something |
