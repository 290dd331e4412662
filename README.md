# KAHAYAN-SBM

KAHAYAN-SBM is the shared cell buffer of an eight-port gigabit TSN switch. Frames from two port groups
(ports 0-3 and 4-7, each a 32-bit AXI4-Stream at 125 MHz) are cut into 32-byte cells, spread over eight
single-port 512x64 SRAM banks by a hashed bank mapper, linked into 64 queues through two 512x16 link RAMs,
and sent out on the egress scheduler's dequeues, with express frames cut through. The block is built flat in
IHP SG13G2 with the kit's standard cells and ten SRAM macros, with a core clock of 115 MHz.

![Final layout](doc/images/final.png)

The picture shows the metal layers of run 055's GDS, drawn by `make final-image`: the north band with the group
logic, SRAM row N with its opening at the east end, the spine, SRAM row S and the thin south band. The MAC row abuts
the north edge and the scheduler the south edge.

## Status

The design is **not signed off**. The last whole sign-off is run 055 (run record 055): commit 7bd305c, the RTL with
the three mends of the specification's changes list, from the global-route database of run 054 (run 052's tree) in a
clone, by `make signoff NUM_CORES=12 THREADS=12`, with the sign-off configuration of that commit. Its verdict is
SIGNOFF FAIL. Routing, DRC (main rules), LVS, equivalence, the gate-level runs (24 of 24), IR drop, power, load and
slew at every corner, and hold, recovery and removal in both modes at all three corners pass, and the hand-off views
were built from it and pass their check. Setup at the slow corner misses by 0.358 ns on 67 of 44,937 endpoints (TNS
-4.466 ns), against run 037's -1.481 ns on 264, and 2 nets stay over the antenna ratio after the routing stage's
three antenna rounds. Both stand in signoff/pending. The failures of the verdict are the antenna nets and the pending
row on slew and load, which had nothing left under it and is gone since. The own clock-tree check fails: clk_core's
registers spread over 0.648 ns at the slow corner in func against 0.6 ns, and in shift every clock exceeds its
insertion limit at the slow corner.

Run 055 owes its route to one change (commit 7bd305c, design review F20). The kit's TopMetal1 pitch is 2.28 um, but a
1.64 um wire needs 1.64 um of space, so the detailed router could use only every second track, and run 054 ended
its detailed route with 78 violations, all where TopMetal1 over bank 3 was full. With tracks at 3.28 um for the
detailed router only, the same guides routed in 55 minutes at 12 threads, with 4 router markers that sign-off's own
run of the checker does not find. The commit after the run adds a fourth antenna round (commit cec965a), which has
not yet reached a sign-off.

The figures of run 055 come from the layout work since run 037. Design repair at global routing keeps 40% under the
slew limit and 20% under the load limit, repairs slew and load again before each of the two sizing passes and after
them, and releases scan_en and scan_mode from their case analysis for it (design review F16 and F19). Shift hold is
repaired at global routing after the sizing passes (F18), and the shift hold sessions read the parasitics before
the SDC (F17). The ECO on the routed layout did not finish its route on run 037 (run 042, F15) and was not run on
run 055.

Three RTL defects were mended after run 037 (specification, changes since the freeze; run record 050): write 2
of a configuration frame of 27 to 31 bytes was performed with stale bytes, a one-cell cut-through frame was picked a
cycle late (first beat up to 109.5 ns after its dequeue against 100.9 ns), and a group clock that restarted just
after its stop was detected gave a clear of a few cycles, so that words of a cell read already in flight left as a
fragment. Every group clear now lasts at least 16 core cycles. The bench checks config_short, latency_cells and
stop_short fail on the RTL before the mends and pass after them.

The full-cell rate misses the requirement. With frames of full cells only, the block moves 1.992 cells in and 1.961
out every 4 core cycles with 8 banks (saturate_cells, commit 4701b50), and 1.985 to 1.987 in and 1.934 to 1.941 out
with 6 banks (a copy of the bench built with 6). Readers lose picks to banks held by a writer's burst or by the other
reader, and with full cells 2.0 is the ceiling, so every such cycle is lost. Three RTL changes reached at most 1.977
out and were not taken, since each adds logic to the bank choice or the pick. The sign-off goals hold the figures to
1.992 in and 1.996 out, and the goal on cells out stands in signoff/pending.

The function figures come from the clean CI dry run of 0e180b5 (rc 2 only because the mutants' pending row was then stale, since the main draw reached the bar; the row is gone since), and the layout figures from run 055 (commit
7bd305c), unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 18 of 18 items, twelve runs | `make ci`, commit 0e180b5; sign-off, run 055 |
| Cells in per 4 core cycles (saturate, 65-byte mix) | at least 2.0 | 2.05 | bench run saturate, commit 0e180b5 |
| Cells in per 4 core cycles, full cells only | at least 2.0 (goal 1.992 for the window) | 1.992 | bench run saturate_cells, commit 0e180b5 |
| Cells out per 4 core cycles (saturate, 65-byte mix) | at least 2.0 | 2.09 | bench run saturate, commit 0e180b5 |
| Cells out per 4 core cycles, full cells only | at least 2.0 (goal 1.996 for the window) | 1.961 (open; 1.934 to 1.941 with 6 banks) | bench run saturate_cells, commit 0e180b5; run record 050 |
| Express cut-through latency, cells under the burst rule | at most 30 core cycles | 28.52 (worst case 29.9 by the budget); one-cell frames 100.31 ns at most from dequeue to first beat against 100.87 ns; frames of gated queues under full write traffic 100.16 ns | bench runs latency, latency_cells and latency_gate, commit 0e180b5 |
| Express cut-through latency, one beat every 4 group cycles (outside the rule) | none | 47.01 core cycles | bench run latency_spaced, run 055 |
| Stop and restart of group A | nothing lost | on the RTL: 52 stops (10 in a crossing into the core, 36 in one out, 6 at random times), each with rst_pga_n while stopped; 1,378 frames of group B, none lost or reordered; 52 of 52 next frames of group A intact; 1,024 cells free after the drain; and 60 stops without reset restarted 20.24 to 21.62 core cycles after the last edge, each open frame closed by one abort beat. On the final netlist of run 055, the run group_stop, stop_restart, stop_short passes from four initial register states | bench run group_stop, seed 8, commit 0e180b5; gate-level runs, run 055 |
| Coverage, lines and branches | 90% each | 99.69% of lines, 99.164% of branches, no exclusion | `make ci`, commit 0e180b5 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, control 16 of 20 | `make ci`, commit 0e180b5 |
| Proofs (dequeue readiness, the mapper's read grant and port-full flags, the reader's queue index, the held-dequeue start, the reader's service order) | proved | all proved by k-induction; each fails on its spoiled RTL | `make ci`, commit 0e180b5 |
| Synthesised cells, buffers and ties aside | at most 96,000 (1.5 times 64,000) | 84,895 in the flow's synthesis (177,179 with buffers and ties); sign-off's size check passes | runs 036 and 037 |
| Die area | at most 5,236,000 um2 | 5,235,575 um2 (4,556.16 x 1,149.12 um), frozen | flow configuration |
| Starting utilization | 52% | 53.3% at the floorplan | own check outline, run 055 |
| Outline ratio | 4:1 | 4.0:1 (core 4,536.00 x 1,134.00 um) | own check outline, run 055 |
| Scan shift through every chain, final netlist | each bit out after the traced length | 8 chains of 2,145 to 3,165 registers, no mismatch | own check scan-shift, run 055 |
| Control outputs after reset, four-state simulation | never X or Z | none unknown | own check xcheck, run 055 |
| Shapes on TopMetal2 | none | none | own check top-metal, run 055 |
| Global route overflow | 0 | 0 | runs 054 and 055 |
| Detailed route violations | 0 | the router kept 4 markers after 18 iterations and each antenna round; sign-off's checker finds 0 | run 055 |
| Setup WNS, slow corner, func | 0 | -0.358 ns, 67 endpoints, TNS -4.466 ns (open) | sign-off, run 055 |
| Hold WNS, func / shift | 0 | +0.018 ns / +0.009 ns at the fast corner | sign-off, run 055 |
| Slew and load | Liberty limits | no pin over either at any corner (worst slew 0.560 ns against 0.595 at an SRAM's A_WEN, worst load 62.98 fF against 64) | sign-off, run 055 |
| Antenna | no net over the ratio | 2 nets over it on Metal4 (ratios 252.41 and 241.59 against 200) after three rounds of repair (453, 49 and 7 nets found) (open) | sign-off, run 055 |
| DRC, LVS | clean | DRC main rules: no marker; LVS: clean | sign-off, run 055 |
| Static IR drop | 3% per rail | 0.08% on VDD (0.996 mV), 0.10% on VSS (1.15 mV), fed over the TopMetal1 pins | sign-off, run 055 |
| Power, typical corner | none | 97.33 mW | sign-off, run 055 |
| Final netlist against the RTL, gate-level bench | equal, all pass | equivalence passes; 24 of 24 gate-level runs pass | sign-off, run 055 |
| Insertion delay, skew | 3.0 / 2.7 ns, 0.6 / 0.5 ns | clk_core 2.260 to 2.908 ns, skew 0.648 ns at the slow corner (open); clk_pga 1.554 to 1.903 ns, skew 0.349 ns; clk_pgb 1.811 to 2.053 ns, skew 0.243 ns; in shift every clock is over its insertion limit at the slow corner (open) | own check clock-tree, run 055 |
| Recovery, removal | met | met in both modes at all three corners | own check reset-timing and sign-off, run 055 |
| Hand-off views | built and checked from the signed-off layout | built from run 055's layout, which is not signed off; the check passes, and fails as it must on the spoiled views | `make signoff`, run 055 |

The recovery (slow corner) and removal (fast corner) slack on every asynchronous reset pin is listed below per
domain, mode and reset source, from the own check reset-timing on run 055's layout. A pin can be reached from more
than one source.

| Domain | Mode | Reset source | Reset pins | Recovery, slow | Removal, fast |
|---|---|---|---|---|---|
| clk_core | func | core_reset_sync | 7,864 | +3.959 ns | +0.939 ns |
| clk_pga | func | group 0 u_core_rst | 2,038 | +4.948 ns | +0.699 ns |
| clk_pga | func | group 0 u_group_rst | 2,089 | +4.182 ns | +0.594 ns |
| clk_pga | func | group 0 u_port_rst | 13 | +5.221 ns | +0.482 ns |
| clk_pgb | func | group 1 u_core_rst | 2,038 | +4.845 ns | +0.800 ns |
| clk_pgb | func | group 1 u_group_rst | 2,087 | +4.362 ns | +0.549 ns |
| clk_pgb | func | group 1 u_port_rst | 13 | +5.861 ns | +0.367 ns |
| clk_scan | shift | rst_core_n | 11,946 | +23.458 ns | +0.121 ns |
| clk_scan | shift | rst_pga_n | 2,108 | +24.282 ns | +0.279 ns |
| clk_scan | shift | rst_pgb_n | 2,106 | +23.888 ns | +0.319 ns |

Shift removal, which missed at both groups' port capture synchronisers in run 037 (-0.146 ns and -0.092 ns at
sign-off), is met, since the flow's shift hold sessions read the parasitics before the SDC (design review, F17).

The throughput figures of the saturate run exceed 2.0 because its mix holds 65-byte frames, whose 1-byte last
cells take one cycle. The full-cell figures are given apart, and miss 2.0.

## Open items

- Full-cell throughput: 1.992 cells in and 1.961 out every 4 core cycles with 8 banks, 1.934 to 1.941 out with 6,
  against 2.0 (run record 050). The goal on cells out is listed in signoff/pending.
- Setup at the slow corner: -0.358 ns on 67 endpoints (TNS -4.466 ns) in run 055, worst from writer 0's event_hot[55]
  to the queue table's update_frames[7], the class of path that bound run 037 (-1.481 ns on 264). The stock repair's
  rebuffer chains stay in the layout (design review, F12), and the reader paths cross SRAM row N twice (F9). The
  global-route stage read -0.239 ns on the same layout (run 054).
- Antenna: 2 nets over the ratio on Metal4 after three rounds in run 055. Commit cec965a adds a fourth round, which
  has not reached a sign-off.
- clk_core's registers spread over 0.648 ns at the slow corner in run 055 against the limit of 0.6 ns (own check
  clock-tree), and run 054's global-route estimate had read 0.646 ns. The tree stage of run 052 was not changed.
- The ECO's route does not end (design review, F15): 1,678 violations after the first route of run 042, the same
  after a round on their neighbours, 787 of run 039's 1,200 Metal2 violations on delay cells that it added. `make
  signoff` therefore signs off the routing stage's layout, and the last setup misses have no working repair after
  detailed routing. It was not tried with the 3.28 um TopMetal1 tracks.
- The detailed router keeps 4 markers on TopMetal1 at y 697.64 to 702.64 um over bank 3 in run 055, where the
  database holds no shape of the second net named, and sign-off's checker finds none (run record 055). They were not
  analysed further.
- The shift-mode insertion limits cannot hold, since group A's clk_scan leg alone is 3.7 mm.
- Nets that cross SRAM row N still detour: 234 of 1,260 run more than 100 um beyond their pins on run 044's global
  routes, 62 mm in all, and the reader paths that missed setup there cross the row twice (design review, F9). Run 055
  was not counted.
- Mutants: the main draw catches 26 of 30, at the bar, and the control draw 16 of 20 (CI dry run of commit
  0e180b5). The bench's latency_gate check (commit 94b6f85) catches survivor 3, the gate reservation's scan_hits
  condition stuck at 1, and config_short (commit 35cc6ca) catches survivor 16. The main draw's survivors are 10, 22,
  27 and 32. The control draw's survivors are 94 (reader A's start for a held dequeue, which the formal proof
  deliver_start shows is never needed), 101 (the queue table's pending slot head choice, not analysed), and 105 and
  107 (the lookup and link-read pointers of the readers, which change only the order in which a reader's waiting
  contexts are served, proved by reader_turns but seen by no bench run).
- latency_gate holds a gated queue's frame to the uncontended bound while both writers store at their full rate. It
  relies on some other bank being eligible whenever such a frame's bank is reserved. With 8 banks that held on seeds
  1 to 16, with seed 12 at the bound itself (100.87 ns), and it was not tried with 6 banks.
- The bench's latency bound of 7 core and 5 group cycles from dequeue to first beat out is met with 0.01 ns to spare
  (100.86 ns against 100.87 ns over 26 seeds).
- The bench's twelve runs took 28.8 s together beside a detailed route on 12 threads, against the command's limit of
  40 s, and were not timed on an idle machine.
- CI took 32 min 11 s for commit 0e180b5 beside a detailed route on 12 threads, against an aim of 20 minutes. The
  mutants take most of it.
- Release 1.0 is not made, since no release run has signed off. A whole release run does not fit in one working
  session (about 1.5 hours to global routing, 1 hour of detailed routing and 1.5 hours of antenna rounds at 12
  threads in run 055, and 1.3 hours of sign-off with the own checks and hand-off views).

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
| `make formal`, `make formal-bad` | the SymbiYosys proofs (sch_deq_ready never falls under a ready-following scheduler; the bank mapper's read grant and port-full flags; the reader's queue index; a held dequeue never needs the reader start; a waiting reader context is passed over at most 7 times), and each on spoiled RTL, which must fail |
| `make synth`, `make floorplan`, `make place` | flow stages on ORFS, databases under build/flow |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan check, and the same on a spoiled copy, which must fail |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make grt`, `make route`, `make gds` | later flow stages, with the project's own clock trunks and reset trees |
| `make route-resume` | finishes a stopped routing stage from its newest saved antenna round |
| `make layer-rc` | fits the wire values per layer of the flow's estimates (flow/layer_rc.tcl) to the OpenRCX extraction of a routed layout; `LAYER_RC_SOURCE` names the layout |
| `make eco` | repair of the routed layout (slew, load, hold, setup by sizing), finished to GDS as the variant eco; its detailed route does not yet end (Open items) |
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
