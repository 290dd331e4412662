# KAHAYAN-SBM

KAHAYAN-SBM is the shared cell buffer of an eight-port gigabit TSN switch. Frames from two port groups
(ports 0-3 and 4-7, each a 32-bit AXI4-Stream at 125 MHz) are cut into 32-byte cells, spread over eight
single-port 512x64 SRAM banks by a hashed bank mapper, linked into 64 queues through two 512x16 link RAMs,
and sent out on the egress scheduler's dequeues, with express frames cut through. The block is built flat in
IHP SG13G2 with the kit's standard cells and ten SRAM macros, with a core clock of 115 MHz.

![Final layout](doc/images/final.png)

The picture shows the metal layers of run 036's GDS, drawn by `make final-image`: the north band with the group
logic, SRAM row N with its opening at the east end, the spine, SRAM row S and the thin south band. The MAC row abuts
the north edge and the scheduler the south edge.

## Status

The design is **not signed off**. The last whole sign-off is release run 036: `make signoff NUM_CORES=12 THREADS=12`
on a clean clone of commit c3d6631, continued from global routing on commit 92da1cd (which changes only the routing
stage), with its routing stage finished by `make route-resume` in the same clone. Its verdict is SIGNOFF FAIL, and
signoff/pending lists its misses. It holds every RTL change and the current tree scripts. DRC (main rules), LVS,
routing, the gate-level runs (24 of 24, the stop and restart run among them), equivalence, IR drop and power pass,
and the hand-off views were built from it and pass their check. Setup, hold, slew and load, two antenna nets,
the core tree's skew and the mutant bar are open. The crossings check failed on a name in the sign-off
configuration, which is mended and passes on run 036's netlist (`signoff run --only crossings`).

The global-route estimate of run 036 read -1.045 ns where its routed layout reads -2.057 ns at sign-off. The cause
is the kit's wire values, which put Metal5 at 0.086 fF/um where OpenRCX extracts 0.191 fF/um. The flow now
estimates with values fitted to run 036's extraction (`make layer-rc`), which read -2.498 ns on run 036's own
global routes against -2.112 ns extracted, and the repairs from the tree stage on work to a slew target of 0.7 ns
(physical design notes, section on global routing). Run 037 (commit 44688ae, fitted values, run 036's placement)
ended global routing at -1.163 ns on 571 clk_core endpoints with no overflow, and its detailed route ended with no
violation. Extracted before antenna repair, it reads -1.418 ns on 268 endpoints (TNS -63.0 ns) and hold -0.022 ns on
2, where run 036 read -2.112 ns on 2,164 (TNS -1,259.7 ns) and -0.132 ns on 61. It was stopped there. Run 038
(commit b607006, with the slew target, the same placement) ended global routing at -0.985 ns on 748 endpoints (TNS
-221.4 ns), with 460 overflows left by its first global route, and was in detailed routing at the end of the
session. Neither has been signed off.

The function figures come from the clean CI dry run of commit 0cab1f0 (rc 0, 31 min 34 s on a machine that ran runs
037 and 038 beside it), and the layout figures from run 036 (commit 92da1cd). The commits after 0cab1f0 change
documents and signoff/pending only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 18 of 18 items, twelve runs | `make ci`, commit 0cab1f0; sign-off, run 036 |
| Cells in per 4 core cycles (saturate) | at least 2.0 | 2.04 | bench run saturate, run 036 |
| Cells out per 4 core cycles (saturate) | at least 2.0 | 2.08 | bench run saturate, run 036 |
| Express cut-through latency, cells under the burst rule | at most 30 core cycles | 28.52 (worst case 29.9 by the budget) | bench run latency, run 036 |
| Express cut-through latency, one beat every 4 group cycles (outside the rule) | none | 47.01 core cycles | bench run latency_spaced, run 036 |
| Stop and restart of group A | nothing lost | 45 stops (10 in a crossing into the core, 29 in one out, 6 at random times), each with rst_pga_n while stopped; 600 frames of group B, none lost or reordered; 45 of 45 next frames of group A intact; 1,024 cells free after the drain, on the RTL and on the final netlist with four initial register states | bench run group_stop, seed 8, and its gate-level runs, run 036 |
| Coverage, lines and branches | 90% each | 99.69% of lines, 99.155% of branches, no exclusion | `make ci`, commit 0cab1f0 |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30 (open), control 15 of 20 | `make ci`, commits 799012e and 0cab1f0; sign-off, run 036 |
| Proofs (dequeue readiness, the mapper's read grant and port-full flags, the reader's queue index) | proved | all proved by k-induction; each fails on its spoiled RTL | `make ci`, commit 0cab1f0 |
| Synthesised cells, buffers and ties aside | at most 96,000 (1.5 times 64,000) | 84,895 in the flow's synthesis (177,179 with buffers and ties); sign-off's size check passes | run 036 |
| Die area | at most 5,236,000 um2 | 5,235,575 um2 (4,556.16 x 1,149.12 um), frozen | flow configuration |
| Starting utilization | 52% | 53.2% at the floorplan | own check outline, run 036 |
| Outline ratio | 4:1 | 4.0:1 (core 4,536.00 x 1,134.00 um) | own check outline, run 036 |
| Scan shift through every chain, final netlist | each bit out after the traced length | 8 chains of 2,145 to 3,162 registers, no mismatch | own check scan-shift, run 036 |
| Control outputs after reset, four-state simulation | never X or Z | none unknown | own check xcheck, run 036 |
| Shapes on TopMetal2 | none | none | own check top-metal, run 036 |
| Global route overflow | 0 | 0 | run 036 |
| Detailed route violations | 0 | 0 after the third antenna round | run 036 |
| Setup WNS, slow corner, func | 0 | -2.057 ns, 1,949 endpoints (open); run 037, routed and extracted before antenna repair: -1.418 ns on 268 | sign-off, run 036; run 037 |
| Hold WNS, func / shift | 0 | -0.123 ns fast, 58 endpoints; -0.042 ns typical, 9 / -0.226 ns fast, 341 endpoints (open) | sign-off, run 036 |
| Slew and load, slow corner | Liberty limits | 129 pins over slew (worst 3.64 ns), 78 over capacitance (worst 444.2 fF) (open) | sign-off, run 036 |
| Antenna | no net over the ratio | 2 nets over (334.90 and 235.73) after three rounds of repair (open) | sign-off, run 036 |
| DRC, LVS | clean | DRC main rules: no marker; LVS: clean | sign-off, run 036 |
| Static IR drop | 3% per rail | 0.08% on VDD (0.905 mV), 0.10% on VSS (1.22 mV), fed over the TopMetal1 pins | sign-off, run 036 |
| Power, typical corner | none | 100.96 mW | sign-off, run 036 |
| Final netlist against the RTL, gate-level bench | equal, all pass | equivalence passes; 24 of 24 gate-level runs pass | sign-off, run 036 |
| Insertion delay, skew | 3.0 / 2.7 ns, 0.6 / 0.5 ns | clk_core 2.249 to 2.940 ns, skew 0.691 ns at the slow corner (open); clk_pga 1.823 to 2.027 ns, skew 0.204 ns; clk_pgb 1.765 to 2.057 ns, skew 0.292 ns; in shift every clock is over its insertion limit at the slow corner (open) | own check clock-tree, run 036 |
| Recovery, removal | met | met in func at both corners; shift removal at the fast corner -0.111, -0.091 and -0.064 ns (open) | own check reset-timing, run 036 |
| Hand-off views | built and checked from the signed-off layout | built from run 036's layout, which is not signed off; the check passes, and fails as it must on the spoiled views | `make signoff`, run 036 |

The recovery (slow corner) and removal (fast corner) slack on every asynchronous reset pin is listed below per
domain and mode, from the own check reset-timing of run 036.

| Domain | Mode | Reset pins | Recovery, slow | Removal, fast |
|---|---|---|---|---|
| clk_core | func | 7,852 | +4.513 ns | +0.847 ns |
| clk_pga | func | 2,102 | +4.182 ns | +0.517 ns |
| clk_pgb | func | 2,100 | +4.512 ns | +0.408 ns |
| clk_core (rst_core_n) | shift | 11,934 | +23.402 ns | -0.111 ns (open) |
| clk_pga (rst_pga_n) | shift | 2,108 | +24.466 ns | -0.091 ns (open) |
| clk_pgb (rst_pgb_n) | shift | 2,106 | +24.695 ns | -0.064 ns (open) |

The throughput figures exceed 2.0 because the saturate mix holds 65-byte frames, whose 1-byte last cells take
less than 4 cycles. With full cells only, 2.0 is the ceiling of two writers and two readers.

## Open items

- Setup at the slow corner: -2.057 ns on 1,949 endpoints in run 036. The flow's estimates now use fitted wire
  values and its repairs a slew target of 0.7 ns; run 037 reads -1.418 ns on 268 endpoints routed and extracted,
  and run 038 with the slew target reads -0.985 ns on 748 at global route, with 460 overflows, and has not
  been routed. The worst paths cross the die from the readers in the north band to
  the bank mapper in the spine, through size-1 buffers on long nets, and some carry chains of rebuffer cells
  (design review, F12 and F14).
- Hold: -0.123 ns on 58 endpoints at the fast corner in func, and -0.226 ns on 341 in shift, where the tree stage
  had met it on the placement estimate. Run 037's routes read -0.022 ns on 2 in func. A shift hold repair on the
  global routes was tried and gave no figure, since its child sessions found no global routes in the copy of the
  database (run record 037).
- clk_core's skew on run 036's routes is 0.691 ns against 0.6 ns; run 037's registers spread over 0.544 ns on its
  routes before antenna repair (not read by the own check). The shift-mode insertion limits cannot hold, since
  group A's clk_scan leg alone is 3.7 mm.
- Shift removal at the first synchroniser stage of each reset misses by up to 0.111 ns at the fast corner.
- Slew and load: 129 and 78 pins over the Liberty limits in run 036.
- Two antenna nets remain after the three rounds of repair.
- Nets that cross SRAM row N still detour: 226 of 1,075 run more than 100 um beyond their pins on run 035's global
  routes (design review, F9).
- The ECO has not yet been finished to GDS or signed off, and `make signoff` signs off the routing stage's layout.
- Mutants: 25 of 30 caught against a bar of 26. Two survivors are proved to change no output, three are reasoned,
  and the control draw's five survivors have no better test yet (signoff/pending).
- Release 1.0 is not made, since no release run has signed off.
- CI took 31 min 34 s for commit 0cab1f0 beside two flow runs, against an aim of 20 minutes; the mutants take most
  of it (30 minutes).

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
