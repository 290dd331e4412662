# KAHAYAN-SBM

KAHAYAN-SBM is the shared cell buffer of an eight-port gigabit TSN switch. Frames from two port groups
(ports 0-3 and 4-7, each a 32-bit AXI4-Stream at 125 MHz) are cut into 32-byte cells, spread over eight
single-port 512x64 SRAM banks by a hashed bank mapper, linked into 64 queues through two 512x16 link RAMs,
and sent out on the egress scheduler's dequeues, with express frames cut through. The block is built flat in
IHP SG13G2 with the kit's standard cells and ten SRAM macros, with a core clock of 115 MHz.

![Final layout](doc/images/final.png)

The picture shows the metal layers of run 037's GDS, drawn by `make final-image`: the north band with the group
logic, SRAM row N with its opening at the east end, the spine, SRAM row S and the thin south band. The MAC row abuts
the north edge and the scheduler the south edge.

## Status

The design is **not signed off**. The last whole sign-off is run 037: commit 44688ae from run 036's placement, its
tree, global-route and detailed-route stages in a clone, the antenna rounds by `make route-resume NUM_CORES=8` and
then `make signoff NUM_CORES=8 THREADS=8` in the same clone, with the sign-off configuration of commit 0e5783c. Its verdict is
SIGNOFF FAIL, and signoff/pending lists its misses. DRC (main rules), LVS, routing, antenna, the gate-level runs (24
of 24, the stop and restart run among them), equivalence, IR drop and power pass, and the hand-off views were built
from it and pass their check. Setup (-1.481 ns on 264 endpoints), hold (-0.028 ns on 2 in func, -0.263 ns on 366 in
scan shift), shift removal at both port capture synchronisers, 7 slew and 31 load pins, and the shift-mode insertion limits are
open. Against run 036, the flow's estimates now use wire values fitted to an extraction (design review, F14), which
took setup from -2.057 ns on 1,949 endpoints to -1.481 ns on 264 and left no antenna net.

The ECO cannot finish the layout. On run 037's final routes (run 042) its repair closes setup to -0.013 ns on 1
endpoint by sizing and shift hold to -0.031 ns on 1, but its route of the 1,251 added cells stops at 1,678
violations, and a round that routes the neighbours in them again gives back the same report. Most of them lie on the
delay cells that the shift hold repair places into routed rows (design review, F15). Shift hold is therefore now
repaired at global routing, after the sizing pass: run 043 took the stage from -0.224 ns on 384 endpoints to
-0.064 ns on 1 at the fast corner, with the functional figures unchanged (clk_core -0.883 ns on 38 endpoints, TNS
-4.6 ns, against run 037's -1.163 ns on 571). Release run 044 (commit 6a29e6a, a clean clone, `make signoff
NUM_CORES=8 THREADS=8`) carries both. Its global-route stage ended at clk_core -1.035 ns on 111 endpoints (TNS
-25.2 ns), hold +0.051 ns and shift hold -0.062 ns on 1, with no overflow. Its detailed route left 4 violations after
twenty iterations (1 hour 56 minutes at 12 threads), and its first antenna round (460 nets) was still routing when
the session ended (run record 044). The own reset check and the flow's shift hold sessions now
read the parasitics before the SDC, since the port budgets count from a clock pin that the SDC picks as it is read
(design review, F17); the check now agrees with sign-off on shift removal.

Three RTL defects were mended after run 037 (specification, changes since the freeze; run record 050): write 2
of a configuration frame of 27 to 31 bytes was performed with stale bytes, a one-cell cut-through frame was picked a
cycle late (first beat up to 109.5 ns after its dequeue against 100.9 ns), and a group clock that restarted just
after its stop was detected gave a clear of a few cycles, so that words of a cell read already in flight left as a
fragment. Every group clear now lasts at least 16 core cycles. The bench checks config_short, latency_cells and
stop_short fail on the RTL before the mends and pass after them. No layout of the mended RTL is signed off.

The full-cell rate misses the requirement. With frames of full cells only, the block moves 1.992 cells in and 1.961
out every 4 core cycles with 8 banks (saturate_cells, commit 4701b50), and 1.985 to 1.987 in and 1.934 to 1.941 out
with 6 banks (a copy of the bench built with 6). Readers lose picks to banks held by a writer's burst or by the other
reader, and with full cells 2.0 is the ceiling, so every such cycle is lost. Three RTL changes reached at most 1.977
out and were not taken, since each adds logic to the bank choice or the pick. The sign-off goals hold the figures to
1.992 in and 1.996 out, and the goal on cells out stands in signoff/pending.

At global routing, design repair now keeps 40% under the slew limit and 20% under the load limit, repairs slew and
load again before each of the two sizing passes and after them, and releases scan_en and scan_mode from their case
analysis for it (commits 4b66d5f and 73eec5b, design review F16 and F19). On the tree of release run 052 (commit
73e76e5) the stage ended at -1.616 ns with 69 slew and 9 load misses, where an xor2_1 drove a 441 fF detour round
SRAM row N; with the repairs it ended at -0.707 ns (run 053), and with the wider margin and the scan enable tree
repaired at clk_core -0.239 ns on 19 endpoints (TNS -1.3 ns), clk_pga and clk_pgb met, hold +0.050 ns, shift hold
+0.050 ns, 1 slew miss and no overflow (release run 054, commit 73eec5b from run 052's tree). On that estimate
clk_core's registers are clocked 2.365 to 3.011 ns after the pin (spread 0.646 ns), over the 3.0 ns and 0.6 ns
limits. Run 054's detailed route left 78 violations after twenty iterations, and its antenna rounds stood at 122
violations after round 1 and about 130 in round 2 when the session ended, so it reached no GDS. Runs 049 to 054 are
in run record 050; run 049 was lost with its machine. The stock repair's rebuffer chains stay in the layout: a stock
repair without buffering, and removing the chains after it, whole or down to their last buffer, all read worse (runs
045, 046 and 048, design review F12).

The function figures come from the clean CI dry run of 0e180b5 (rc 2 only because the mutants' pending row was then stale, since the main draw reached the bar; the row is gone since), and the layout figures from run 037 (commit
44688ae, sign-off configuration of commit 0e5783c), whose RTL predates the three mends, unless a row names another
run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 18 of 18 items, twelve runs | `make ci`, commit 0e180b5; sign-off, run 037 |
| Cells in per 4 core cycles (saturate, 65-byte mix) | at least 2.0 | 2.05 | bench run saturate, commit 0e180b5 |
| Cells in per 4 core cycles, full cells only | at least 2.0 (goal 1.992 for the window) | 1.992 | bench run saturate_cells, commit 0e180b5 |
| Cells out per 4 core cycles (saturate, 65-byte mix) | at least 2.0 | 2.09 | bench run saturate, commit 0e180b5 |
| Cells out per 4 core cycles, full cells only | at least 2.0 (goal 1.996 for the window) | 1.961 (open; 1.934 to 1.941 with 6 banks) | bench run saturate_cells, commit 0e180b5; run record 050 |
| Express cut-through latency, cells under the burst rule | at most 30 core cycles | 28.52 (worst case 29.9 by the budget); one-cell frames 100.31 ns at most from dequeue to first beat against 100.87 ns; frames of gated queues under full write traffic 100.16 ns | bench runs latency, latency_cells and latency_gate, commit 0e180b5 |
| Express cut-through latency, one beat every 4 group cycles (outside the rule) | none | 47.01 core cycles | bench run latency_spaced, run 037 |
| Stop and restart of group A | nothing lost | on the RTL: 52 stops (10 in a crossing into the core, 36 in one out, 6 at random times), each with rst_pga_n while stopped; 1,378 frames of group B, none lost or reordered; 52 of 52 next frames of group A intact; 1,024 cells free after the drain; and 60 stops without reset restarted 20.24 to 21.62 core cycles after the last edge, each open frame closed by one abort beat. On the final netlist of run 037 (RTL before the mends): 45 of 45 stops passed with four initial register states | bench run group_stop, seed 8, commit 0e180b5; gate-level runs, run 037 |
| Coverage, lines and branches | 90% each | 99.69% of lines, 99.164% of branches, no exclusion | `make ci`, commit 0e180b5 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, control 16 of 20 | `make ci`, commit 0e180b5 |
| Proofs (dequeue readiness, the mapper's read grant and port-full flags, the reader's queue index, the held-dequeue start, the reader's service order) | proved | all proved by k-induction; each fails on its spoiled RTL | `make ci`, commit 0e180b5 |
| Synthesised cells, buffers and ties aside | at most 96,000 (1.5 times 64,000) | 84,895 in the flow's synthesis (177,179 with buffers and ties); sign-off's size check passes | runs 036 and 037 |
| Die area | at most 5,236,000 um2 | 5,235,575 um2 (4,556.16 x 1,149.12 um), frozen | flow configuration |
| Starting utilization | 52% | 53.2% at the floorplan | own check outline, run 037 |
| Outline ratio | 4:1 | 4.0:1 (core 4,536.00 x 1,134.00 um) | own check outline, run 037 |
| Scan shift through every chain, final netlist | each bit out after the traced length | 8 chains of 2,145 to 3,162 registers, no mismatch | own check scan-shift, run 037 |
| Control outputs after reset, four-state simulation | never X or Z | none unknown | own check xcheck, run 037 |
| Shapes on TopMetal2 | none | none | own check top-metal, run 037 |
| Global route overflow | 0 | 0 | run 037 |
| Detailed route violations | 0 | 0 after the third antenna round | run 037 |
| Setup WNS, slow corner, func | 0 | -1.481 ns, 264 endpoints, TNS -62.4 ns (open) | sign-off, run 037 |
| Hold WNS, func / shift | 0 | -0.028 ns fast, 2 endpoints / -0.263 ns fast, 366 endpoints; -0.246 ns typical, 187; -0.165 ns slow, 19 (open) | sign-off, run 037 |
| Slew and load | Liberty limits | 7 SRAM input pins over slew at the slow corner (worst 0.653 ns against 0.595); 31 pins over capacitance at the slow corner, 5 at the typical, 1 at the fast (worst 381.2 fF against 300) (open) | sign-off, run 037 |
| Antenna | no net over the ratio | none, after three rounds of repair (488, 33 and 2 nets found) | sign-off, run 037 |
| DRC, LVS | clean | DRC main rules: no marker; LVS: clean | sign-off, run 037 |
| Static IR drop | 3% per rail | 0.07% on VDD (0.835 mV), 0.10% on VSS (1.18 mV), fed over the TopMetal1 pins | sign-off, run 037 |
| Power, typical corner | none | 100.91 mW | sign-off, run 037 |
| Final netlist against the RTL, gate-level bench | equal, all pass | equivalence passes; 24 of 24 gate-level runs pass | sign-off, run 037 |
| Insertion delay, skew | 3.0 / 2.7 ns, 0.6 / 0.5 ns | clk_core 2.215 to 2.760 ns, skew 0.544 ns at the slow corner; clk_pga 1.815 to 2.046 ns, skew 0.230 ns; clk_pgb 1.770 to 2.062 ns, skew 0.292 ns; in shift every clock is over its insertion limit at the slow corner (open) | own check clock-tree, run 037 |
| Recovery, removal | met | met in func; shift removal -0.156 ns at the fast corner at rst_pgb_n's port capture synchroniser and -0.097 ns at rst_pga_n's (own check), -0.146 and -0.092 ns on 4 pins (sign-off) (open) | own check reset-timing of commit fe93be0 and sign-off, run 037 |
| Hand-off views | built and checked from the signed-off layout | built from run 037's layout, which is not signed off; the check passes, and fails as it must on the spoiled views | `make signoff`, run 037 |

The recovery (slow corner) and removal (fast corner) slack on every asynchronous reset pin is listed below per
domain, mode and reset source, from the own check reset-timing of commit fe93be0 on run 037's layout. A pin can be
reached from more than one source.

| Domain | Mode | Reset source | Reset pins | Recovery, slow | Removal, fast |
|---|---|---|---|---|---|
| clk_core | func | core_reset_sync | 7,852 | +4.406 ns | +1.046 ns |
| clk_pga | func | group 0 u_core_rst | 2,038 | +4.076 ns | +0.980 ns |
| clk_pga | func | group 0 u_group_rst | 2,089 | +4.206 ns | +0.496 ns |
| clk_pga | func | group 0 u_port_rst | 13 | +5.152 ns | +0.500 ns |
| clk_pgb | func | group 1 u_core_rst | 2,038 | +4.805 ns | +0.817 ns |
| clk_pgb | func | group 1 u_group_rst | 2,087 | +4.569 ns | +0.447 ns |
| clk_pgb | func | group 1 u_port_rst | 13 | +6.081 ns | +0.331 ns |
| clk_scan | shift | rst_core_n | 11,934 | +22.546 ns | +0.126 ns |
| clk_scan | shift | rst_pga_n | 2,108 | +24.455 ns | -0.097 ns |
| clk_scan | shift | rst_pgb_n | 2,106 | +24.935 ns | -0.156 ns |

Shift removal at the fast corner misses at both groups' port capture synchronisers, so the criterion stays open.
Sign-off reads -0.146 ns (group 1) and -0.092 ns (group 0) on the same pins with its own extraction. The own check read
+0.026 ns before commit fe93be0, since it read the SDC before the parasitics and the port budgets then counted from a
clock pin picked without wires (design review, F17).

The throughput figures of the saturate run exceed 2.0 because its mix holds 65-byte frames, whose 1-byte last
cells take one cycle. The full-cell figures are given apart, and miss 2.0.

## Open items

- Full-cell throughput: 1.992 cells in and 1.961 out every 4 core cycles with 8 banks, 1.934 to 1.941 out with 6,
  against 2.0 (run record 050). The goal on cells out is listed in signoff/pending.
- Detailed routing of release run 054 did not converge: 78 violations after twenty iterations, and more after each
  antenna round. Its clk_core insertion on the global-route estimate reaches 3.011 ns with a spread of 0.646 ns.
- Setup at the slow corner: -1.481 ns on 264 endpoints in run 037. The worst paths run from writer 1's event decode
  and from the free maps' pending slots into the queue table and the other free maps, through size-1 buffers on
  0.2 pF and an o21ai_1 on a long net (design review, F12 and F14). Release run 044's global-route stage read
  -1.035 ns on 111 endpoints, its worst path through 30 rebuffer cells of the stock repair (design review, F12) and
  the next ones in the readers, which cross SRAM row N twice (F9). With the slew and load margin and the second
  sizing pass, the same tree reads -0.266 ns at that stage (run 047), and release run 054 of the mended RTL
  reads -0.239 ns with the design repairs at the routes. None of these layouts has been extracted or signed off.
- Hold: -0.028 ns on 2 endpoints in func and -0.263 ns on 366 in scan shift at the fast corner in run 037. Shift
  hold is now repaired at global routing (run 043: -0.064 ns on 1), not yet signed off.
- The ECO's route does not end (design review, F15): 1,678 violations after the first route of run 042, the same
  after a round on their neighbours, 787 of run 039's 1,200 Metal2 violations on delay cells that it added. `make
  signoff` therefore signs off the routing stage's layout, and the last setup and hold misses have no working
  repair after detailed routing.
- Shift removal at both groups' port capture synchronisers: -0.146 ns and -0.092 ns at the fast corner at sign-off,
  which the flow's shift repair did not see until it read the SDC after the parasitics (design review, F17).
- Slew and load: 7 and 31 pins over the Liberty limits in run 037. The global-route stage now repairs them with a 20%
  margin, and with the repairs before and after the sizing passes release run 054 ended that stage with 1 slew miss and
  none of load (a design repair after the shift hold cells had stopped the stage with EST-0104, run 047). The ECO's design repair counts antenna diodes as loads and buffered 131 nets for
  fanout that sign-off passes.
- The shift-mode insertion limits cannot hold, since group A's clk_scan leg alone is 3.7 mm.
- Nets that cross SRAM row N still detour: 234 of 1,260 run more than 100 um beyond their pins on run 044's global
  routes, 62 mm in all, and the reader paths that miss setup there cross the row twice (design review, F9).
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
  session (about 1.5 hours to global routing, 2.4 hours of detailed routing, 2 hours of antenna rounds and 1.5 hours
  of sign-off), and the saved stages of runs 044 and 049 were lost with their machine.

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
