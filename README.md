# KAHAYAN-SBM

KAHAYAN-SBM is the shared cell buffer of an eight-port gigabit TSN switch. Frames from two port groups
(ports 0-3 and 4-7, each a 32-bit AXI4-Stream at 125 MHz) are cut into 32-byte cells, spread over eight
single-port 512x64 SRAM banks by a hashed bank mapper, linked into 64 queues through two 512x16 link RAMs,
and sent out on the egress scheduler's dequeues, with express frames cut through. The block is built flat in
IHP SG13G2 with the kit's standard cells and ten SRAM macros, with a core clock of 115 MHz.

![Final layout](doc/images/final.png)

The picture shows the metal layers of run 060's GDS, drawn by `make final-image FLOW_VARIANT=eco`: the north band
with the group logic, SRAM row N with its opening at the east end, the spine, SRAM row S and the thin south band. The
MAC row abuts the north edge and the scheduler the south edge.

## Status

The design is **not signed off**. The last whole sign-off is run 060 (run record 060), the second ECO pass on the
routes of run 057, the release run of commit 182fed4 (the RTL with the four mends of the specification's changes
list). The first pass (run 059) ran at commits 15bbd47 and aa13b4b and the second as `make eco-again` at commit
7f9d844, in run 057's clone; the sign-off ran at commit 2a7d966 (`make signoff-only own-checks SIGNOFF_VARIANT=eco
THREADS=12` and the hand-off targets), whose RTL and constraints are those of commit 182fed4. Its verdict is SIGNOFF
FAIL, on slack and electrical. LVS, equivalence, antenna, routing, DRC, the bench (18 of 18), the gate-level runs
(24 of 24), coverage, mutants, IR drop, power, hold in every mode and corner, recovery and removal pass, and the
hand-off views were built from it and pass their check. Setup at the slow corner misses by 0.456 ns on 11 of 44,840
endpoints (TNS -1.03 ns), from writer 1's event_hot[18] through a buf_1 and a buf_2 whose nets the route laid again
made 124 and 162 fF longer. Bank 2's SRAM output A_DOUT[44] drives 64.49 fF against 64 fF. The own clock-tree check
fails: clk_core's registers spread over 0.641 ns at the slow corner in func against 0.6 ns, and in shift every clock
exceeds its insertion limit at the slow corner. Each stands in signoff/pending, with the two full-cell goals.
`make signoff` now signs off the ECO variant, built by `make eco-twice` (the first pass on the routing stage's
layout and one more on its result). From a clean checkout at this commit the passes run the current scripts, so they
repeat runs 059 and 060 only in method.

Run 057 itself (SIGNOFF FAIL, run record 057) missed setup by 0.125 ns on 26 endpoints and hold by 0.006 ns on one,
left one antenna net, and had a TopMetal1 wire 1.44 um from a VDD stripe (design review F21). Run 059, the first ECO
pass, routed every net again on TopMetal1 tracks laid between the stripes, which mends F21, and met hold, but read
setup -0.240 ns on 66 endpoints, since its sizing had not reached slow logic stages (a nor4_2 driving 110 fF in
1.25 ns). Run 060 buffers such stages (42 buffers), which clears run 059's worst paths, and its single antenna round
left no net over the ratio. Each pass routes the whole block again, 1 h 31 min at 12 threads, and moves a few long
nets by more than 100 fF, so each can open new misses. A third pass on run 060's routes (run 061, sizing alone)
was started at commit b588f0b and stopped in its first route iteration, since no sign-off could follow it in the
time left; its repair had buffered 21 slow stages and resized 5 cells.

Run 062 (run record 062) is the release run of commit 23502ec, whose RTL is that of commit 182fed4, from synthesis
in a clean clone, with two new steps at global routing. Strengthening the slow stages took the stage from -0.428 ns
to -0.237 ns before its sizing passes. A clock balance pass on the stage's own global routes padded 536 branches
toward a latest register read at 3.081 ns, cost 0.13 ns of setup and stopped the stage's next design repair with
EST-0104, so commit 24d8ada takes it out. Started again without it, the stage ended at +0.018 ns of setup with no slew, load or hold miss and no
overflow, the first global-route stage to meet setup, but clk_core spreads over 0.608 ns on its global routes.
Detailed routing and sign-off were not started, since they could not end before this work landed. No layout of these
steps was finished, so run 060 stays the last finished layout and the last whole sign-off.

The layout work since run 037 is in the flow. Design repair at global routing keeps 40% under the slew limit and 20%
under the load limit, repairs slew and load again before each of the two sizing passes and after them, and releases
scan_en and scan_mode from their case analysis for it (design review F16 and F19). Shift hold is repaired at global
routing after the sizing passes (F18), and the shift hold sessions read the parasitics before the SDC (F17).
TopMetal1 tracks lie at about 3.3 um for the detailed router (F20), since the kit's 2.28 um pitch lets a 1.64 um wire
use only every second track, and they are laid between the power stripes so that none lies within a wire's space of a
stripe (F21). The global-route stage
strengthens every stage slower than 0.4 ns on a path within 0.3 ns of missing before its sizing passes (a buffer or
inverter to x8, a buffer beside a logic cell).

Four RTL defects were mended after run 037 (specification, changes since the freeze; run record 050 and run record
057): write 2 of a configuration frame of 27 to 31 bytes was performed with stale bytes, a one-cell cut-through frame
was picked a cycle late (first beat up to 109.5 ns after its dequeue against 100.9 ns), a group clock that restarted
just after its stop was detected gave a clear of a few cycles, so that words of a cell read already in flight left as
a fragment, and the 16-cycle clear that mends the last also followed a core reset and reset both groups after it, so
that an egress beat on offer with tready low was withdrawn. A group clear started by a group's pin, its enable or a
stopped clock now lasts at least 16 core cycles, and a core reset resets no group. The bench checks config_short,
latency_cells, stop_short and core_hold fail on the RTL before the mends and pass after them, and the egress hold
check of the Interface, section 4.1, now runs on both streams through core resets.

The full-cell rate misses the requirement and stays a defect against it. With frames of full cells only, the block
moves 1.991 cells in and 1.970 out every 4 core cycles with 8 banks (saturate_cells, CI dry run of commit 7e7c12c),
and 1.985 to 1.987 in and 1.934 to 1.941 out with 6 banks (a copy of the bench built with 6, commit 73e76e5). Readers
lose picks to banks held by a writer's burst or by the other reader, and with full cells 2.0 is the ceiling, so every
such cycle is lost. Three RTL changes reached at most 1.977 out and were not taken, since each adds logic to the bank
choice or the pick. No fourth change was tried. The sign-off goals hold the figures to 1.992 in and 1.996 out, and
both goals stand in signoff/pending.

The function figures come from the clean CI dry run of commit 7e7c12c (rc 0), which the CI dry run of commit baf1d13,
with the bench mends of the group_stop run, and the CI dry run of commit 23502ec repeat figure for figure (rc 0), and the layout figures from run 060
(routes of commit 182fed4's run 057 after two ECO passes, sign-off at commit 2a7d966), unless a row names another
run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 18 of 18 items, twelve runs | `make ci`, commit 7e7c12c; sign-off, run 060 |
| Cells in per 4 core cycles (saturate, 65-byte mix) | at least 2.0 | 2.04 | bench run saturate, commit 7e7c12c |
| Cells in per 4 core cycles, full cells only | at least 2.0 (goal 1.992 for the window) | 1.991 (open) | bench run saturate_cells, commit 7e7c12c |
| Cells out per 4 core cycles (saturate, 65-byte mix) | at least 2.0 | 2.08 | bench run saturate, commit 7e7c12c |
| Cells out per 4 core cycles, full cells only | at least 2.0 (goal 1.996 for the window) | 1.970 (open; 1.934 to 1.941 with 6 banks, commit 73e76e5) | bench run saturate_cells, commit 7e7c12c; run record 050 |
| Express cut-through latency, cells under the burst rule | at most 30 core cycles | 28.52 (worst case 29.9 by the budget); dequeue to first beat at most 100.73 ns against 100.87 ns; one-cell frames 100.31 ns; frames of gated queues under full write traffic 100.16 ns | bench runs latency, latency_cells and latency_gate, commit 7e7c12c |
| Express cut-through latency, one beat every 4 group cycles (outside the rule) | none | 47.01 core cycles | bench run latency_spaced, commit 7e7c12c |
| Stop and restart of group A | nothing lost | on the RTL: 54 stops (10 in a crossing into the core, 38 in one out, 6 at random times), each with rst_pga_n while stopped; 1,725 frames of group B, none lost or reordered; 54 of 54 next frames of group A intact; 1,024 cells free after the drain; and 60 stops without reset restarted 20.24 to 21.62 core cycles after the last edge, 35 open frames each closed by one abort beat (34 with the bench of commit 64f2065, whose model moves the run's events), 2 dequeues during a stop freed without output. On the final netlist of run 057 the same run passes from four initial register states | bench run group_stop, seed 8, commit 7e7c12c; gate-level runs, run 057 |
| Core reset with tready low | offered beats held | 2 rounds, 6 abort beats checked, rst_core_n low 139.62 ns, tready low until 200 core cycles after the release | bench run resets (core_hold), seed 9, commit 7e7c12c |
| Coverage, lines and branches | 90% each | 99.69% of lines, 99.164% of branches, no exclusion | `make ci`, commit 7e7c12c |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, control 17 of 20 | `make ci`, commit 7e7c12c; sign-off, run 060 |
| Proofs (dequeue readiness, the mapper's read grant and port-full flags, the reader's queue index, the held-dequeue start, the reader's service order) | proved | all proved by k-induction; each fails on its spoiled RTL | `make ci`, commit 7e7c12c |
| Synthesised cells, buffers and ties aside | at most 96,000 (1.5 times 64,000) | 84,938 (21,242 flops); sign-off's size check passes | sign-off, run 057 |
| Die area | at most 5,236,000 um2 | 5,235,575 um2 (4,556.16 x 1,149.12 um), frozen | flow configuration |
| Starting utilization | 52% | 53.2% at the floorplan | own check outline, run 057 |
| Outline ratio | 4:1 | 4.0:1 (core 4,536.00 x 1,134.00 um) | own check outline, run 057 |
| Scan shift through every chain, final netlist | each bit out after the traced length | 8 chains of 2,145 to 3,165 registers, no mismatch | own check scan-shift, run 057 |
| Control outputs after reset, four-state simulation | never X or Z | none unknown | own check xcheck, run 057 |
| Shapes on TopMetal2 | none | none | own check top-metal, run 057 |
| Global route overflow | 0 | 0 | run 057 |
| Detailed route violations | 0 | the ECO's route ended at 0 after 12 iterations and after its one antenna round; sign-off's routing check passes | run 060 |
| Setup WNS, slow corner, func | 0 | -0.456 ns, 11 endpoints, TNS -1.03 ns (open) | sign-off, run 060 |
| Hold WNS, func / shift | 0 | met, worst +0.031 ns | sign-off, run 060 |
| Slew and load | Liberty limits | no slew over its limit; 1 pin over its load limit, bank 2's SRAM A_DOUT[44] at 64.49 fF against 64 (open) | sign-off, run 060 |
| Antenna | no net over the ratio | none, after one round of repair (34 nets found, 57 diodes) | sign-off, run 060 |
| DRC, LVS | clean | clean | sign-off, run 060 |
| Static IR drop | 3% per rail | 0.08% on VDD (1.02 mV), 0.10% on VSS (1.18 mV), fed over the TopMetal1 pins | sign-off, run 057 |
| Power, typical corner | none | 101.28 mW | sign-off, run 060 |
| Final netlist against the RTL, gate-level bench | equal, all pass | equivalence passes; 24 of 24 gate-level runs pass | sign-off, run 060 |
| Insertion delay, skew | 3.0 / 2.7 ns, 0.6 / 0.5 ns | clk_core 2.158 to 2.798 ns, skew 0.641 ns at the slow corner (open); clk_pga skew 0.225 ns and clk_pgb 0.235 ns in shift; in shift every clock is over its insertion limit at the slow corner (clk_core 4.014 ns, clk_pga 3.657 ns, clk_pgb 3.695 ns) (open) | own check clock-tree, run 060 |
| Recovery, removal | met | met in both modes at all three corners | own check reset-timing and sign-off, run 057 |
| Hand-off views | built and checked from the signed-off layout | built from run 060's layout, which is not signed off; the check passes, and fails as it must on the spoiled views | `make signoff` targets, run 060 |

The recovery (slow corner) and removal (fast corner) slack on every asynchronous reset pin is listed below per
domain, mode and reset source, from the own check reset-timing on run 057's layout. A pin can be reached from more
than one source.

| Domain | Mode | Reset source | Reset pins | Recovery, slow | Removal, fast |
|---|---|---|---|---|---|
| clk_core | func | core_reset_sync | 7,864 | +4.231 ns | +1.203 ns |
| clk_pga | func | group 0 u_core_rst | 2,038 | +4.411 ns | +0.848 ns |
| clk_pga | func | group 0 u_group_rst | 2,089 | +4.016 ns | +0.601 ns |
| clk_pga | func | group 0 u_port_rst | 13 | +5.226 ns | +0.541 ns |
| clk_pgb | func | group 1 u_core_rst | 2,038 | +5.178 ns | +0.701 ns |
| clk_pgb | func | group 1 u_group_rst | 2,087 | +4.120 ns | +0.626 ns |
| clk_pgb | func | group 1 u_port_rst | 13 | +6.034 ns | +0.440 ns |
| clk_scan | shift | rst_core_n | 11,946 | +23.707 ns | +0.232 ns |
| clk_scan | shift | rst_pga_n | 2,108 | +23.699 ns | +0.257 ns |
| clk_scan | shift | rst_pgb_n | 2,106 | +24.023 ns | +0.245 ns |

Shift removal, which missed at both groups' port capture synchronisers in run 037 (-0.146 ns and -0.092 ns at
sign-off), is met, since the flow's shift hold sessions read the parasitics before the SDC (design review, F17).

The throughput figures of the saturate run exceed 2.0 because its mix holds 65-byte frames, whose 1-byte last
cells take one cycle. The full-cell figures are given apart, and miss 2.0.

## Open items

- Full-cell throughput, a defect against the requirements: 1.991 cells in and 1.970 out every 4 core cycles with 8
  banks (CI dry run of commit 7e7c12c), 1.934 to 1.941 out with 6 (commit 73e76e5), against 2.0 (run record 050).
  Both goals are listed in signoff/pending. No mend has been found. A fourth round of five changes (run record 062)
  reached 1.989 to 1.999 out with 8 banks and 1.950 to 1.970 with 6, where a bank split by group fails, and none
  was taken.
- Setup at the slow corner: -0.456 ns on 11 endpoints (TNS -1.03 ns) in run 060, from writer 1's event_hot[18] to
  the queue table's sch_q_ready and update_valid, through a buf_1 driving 295 fF and a buf_2 driving 431 fF. The
  ECO's sizing works only on paths under its 0.03 ns margin, and each whole route moves a few long nets by more than
  100 fF (37 of 11,818 nets over 60 fF grew by more than 20% between runs 059 and 060), so each pass can open new
  misses. The stock repair's rebuffer chains stay in the layout (design review, F12), and the reader paths cross SRAM
  row N twice (F9). The global-route stage now strengthens such stages before detailed routing, and no finished
  layout has that step yet.
- Load: bank 2's SRAM output A_DOUT[44] drives 64.49 fF against 64 fF in run 060 (run 059 passed). The ECO's
  electrical repair stays off, since the resizer counts antenna diodes in a net's fanout, which sign-off does not:
  on run 060's layout it buffered 171 nets (259 cells) for that, even with set_max_fanout 1000 on the design. The
  repair now holds the diodes out of their nets while it runs, which has not been run on a routed layout.
- clk_core's registers spread over 0.641 ns at the slow corner in run 060 against the limit of 0.6 ns (own check
  clock-tree), the latest on one leaf buffer of group 1's egress FIFO entry 8 that drives 62 fF. A clock balance pass on the global
  routes did not serve (run record 062), and no other mend was tried. Run 062's global routes already spread it over
  0.608 ns.
- The TopMetal1 tracks between the power stripes (design review, F21) have been routed only by the ECO (runs 059 and
  060); the routing stage itself has not yet run with them.
- The ECO's sizing reads a path through a stage buffer as slower than before, since the driver keeps its extracted
  wire and the buffer's net has none (design review, F15).
- The shift-mode insertion limits cannot hold, since group A's clk_scan leg alone is 3.7 mm.
- Nets that cross SRAM row N still detour: 234 of 1,260 run more than 100 um beyond their pins on run 044's global
  routes, 62 mm in all (design review, F9). Runs 055 to 057 were not counted.
- Mutants: the main draw catches 26 of 30, at the bar, and the control draw 17 of 20 (CI dry run of commit 7e7c12c
  and sign-off of run 057). The main draw's survivors are 10, 22, 27 and 32. The control draw's survivors are 94
  (reader A's start for a held dequeue, which the formal proof deliver_start shows is never needed), and 105 and 107
  (the lookup and link-read pointers of the readers, which change only the order in which a reader's waiting contexts
  are served, proved by reader_turns but seen by no bench run). A search for inputs that show the seven found none
  that the documents judge: no run reaches writer A's restart path (22) or a link RAM read that meets its write (10),
  the mapper's read grant never meets a busy count of 1 (27, proof bank_mapper), queue_index is never read before it
  is written (32, proof queue_index), and Interface 4.4 leaves the order between egress contexts free (105, 107).
  The command's own equivalence proof gets no result on any of them within its time. No test was added.
- The link RAMs' read-write forwarding in sbm_link_ctrl is never taken in any bench run, since the queue table shows
  a cell's successor to a lookup only after its link write has reached the RAM pins. Specification 4.6 describes
  the forwarding and expects a case that takes it. Either the documents or the logic are out of date; neither was
  changed. Writer B's restart condition was not reached either.
- The group_stop run passes on seeds 1 to 40 with the bench of commit 64f2065. Its earlier failures on seeds 2, 10,
  13, 15 and 18 were the bench's own: a frame of a queue booked to a dequeue that a reset had freed, a cut-through
  frame's late cells not counted by the model, and a 30 us limit that ran while older frames of the queue still left.
  The outcome of each seed depends on the order in which the bench's processes draw random numbers, so any change to
  the bench moves every seed's run. When a doubtful dequeue and the next one name the same queue without a pin reset,
  the model can still book a frame to the wrong one (not seen failing). Its 5 us reclaim allowance is set, not
  derived from the reader's walk rate. The restarting 30 us limit has no overall bound. The cell-count mend and the
  settling at a port reset were not seen failing on a bad input alone.
- core_hold was seen failing on the RTL before its mend through the egress hold check, which fails first. Its own
  checks of the held beat and of one abort beat per open frame were not seen failing on a bad input. The hold check
  is excused for windows after a clock stop (24 core cycles after the restart) and a disable (150 core cycles after
  the enable), inside which a withdrawn beat goes unchecked. The bench builds only 8 banks.
- latency_gate holds a gated queue's frame to the uncontended bound while both writers store at their full rate. It
  relies on some other bank being eligible whenever such a frame's bank is reserved. With 8 banks that held on seeds
  1 to 16, with seed 12 at the bound itself (100.87 ns), and it was not tried with 6 banks.
- The bench's latency bound of 7 core and 5 group cycles from dequeue to first beat out is met with 0.14 ns to spare
  in the committed run (100.73 ns against 100.87 ns) and with 0.01 ns over 26 seeds of an earlier bench.
- The bench's twelve runs took 35.5 s together in run 057's sign-off, against the command's limit of 40 s, and were
  not timed on an idle machine.
- CI took 30 min 3 s for commit 23502ec, beside a global-route stage on 8 threads, against an aim of 20 minutes. The
  mutants take most of it (29 minutes).
- Release 1.0 is not made, since no release run has signed off. Run 057 took 4 h 25 min from synthesis to the end of
  its hand-off views at 12 threads (2 hours to the end of detailed routing, 1 h 15 min of antenna rounds beside a CI
  dry run, and 1 hour of sign-off, own checks and hand-off views).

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
| `make eco` | repair of the routed layout (setup by sizing and buffers beside slow stages, hold, shift hold), every net routed again with the antenna rounds, finished to GDS as the variant eco |
| `make eco-again` | the same repair and route once more on the ECO's own result |
| `make eco-twice` | `make eco`, then `make eco-again`: the layout that `make signoff` takes |
| `make eco-route-resume` | the ECO's route again from its saved repaired placement |
| `make final-image` | a picture of the final GDS's metal layers (KLayout) |
| `make report-place`, `make report-clock` | slack at placement, and clock latency and reset slack of the tree stage |
| `make signoff` | the flow to GDS, then the whole sign-off run, the project's own layout checks and the hand-off views with their check, on the ECO's layout after two passes (the routing stage's with `SIGNOFF_VARIANT=base`) |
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
