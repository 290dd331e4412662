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

The design is **not signed off**. Run 027, `make signoff NUM_CORES=12 THREADS=12` on a clean clone of commit 1675ac9,
went from the RTL to GDS in 2 hours 42 minutes and then ran the whole sign-off in both modes at all corners and the
project's own checks, 3 hours 41 minutes in all. Every check of the sign-off has a result, DRC with the main rules
included. Its verdict is SIGNOFF FAIL: timing, slew and load, clock slew and shift-mode port skew, antenna, five
routing shorts, one LVS short and the mutant bar miss, and are listed in signoff/pending with run 027's figures.
Nine further checks (rtl, equiv, structure, crossings, gatesim, parasitics, power, ir, drc) failed in that run only
because their pending rows, written for run 020, no longer matched a fault; those rows are removed in the commit
that follows the run, and each of those checks passed in it. runs/signoff.csv holds the figures that run 027
recorded (`signoff run --record`). Runs 023 to 027 are in the run record "Runs 023 to 027: nets round row N, and the
ECO's routing", and every run in the table of flow runs (runs/).

Commit 1675ac9 gives global routing the third TopMetal1 track of each gcell. TopMetal1 is the only layer that
crosses an SRAM row north to south, and with two tracks the negotiation had moved every crossing of bank 3 round the
east end of row N, so nets of 290 um got routes of over 2 mm. Against run 020 (figures of its renamed layout, run
022), global routing ends with no overflow (58 before) in 9 minutes (24), and setup at the slow corner went from
-5.048 to -3.546 ns, with 2,045 failing endpoints in place of 3,942; typical-corner setup now passes.

The RTL was frozen at commit 7962d89 (specification, section 7.5). One change followed, for a failing test:
the bank mapper counted a withdrawn choice twice against a port limit (commit 071e116). Runs 019 to 027 hold it.

The bench, coverage and mutant figures come from the clean CI dry run of commit 897bfc9 (rc 0, 23 min 7 s), and
equal those of run 027's sign-off. The sign-off command now sets one mutant of the draw aside by rule (port_full bit 2
of port 6) and draws another in its place, and the control draw catches 15 of 20 (bar 14). Commit 913c5a4, the last
to change the flow's code, passed its own clean CI dry run (rc 0, 28 min 55 s, with run 027 beside it).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 18 of 18 items | `make ci`, commit 897bfc9 |
| Cells in per 4 core cycles (saturate) | at least 2.0 | 2.04 | bench run saturate |
| Cells out per 4 core cycles (saturate) | at least 2.0 | 2.12 | bench run saturate |
| Express cut-through latency, back-to-back beats | at most 30 core cycles | 28.52 (worst case 29.9 by the budget) | bench run latency |
| Express cut-through latency, one beat every 4 group cycles | at most 30 core cycles | 46.92 (open) | bench run latency_spaced |
| Coverage, lines and branches | 90% each | 99.87% of lines, 99.12% of branches, no exclusion | `make ci`, commit 897bfc9 |
| Mutants caught | 26 of 30, 14 of 20 | 24 of 30 (open), control 15 of 20 | `make ci`, commit 897bfc9 |
| Synthesised cells, buffers and ties aside | at most 96,000 (1.5 times 64,000) | 81,183 (169,539 with buffers and ties), passes | sign-off, run 027 |
| Starting utilization | 52% | 51.9% (placed 55.9%, north band 64.6%) | `make ci`, commit 897bfc9; own check outline, run 027 |
| Outline ratio | 4:1 | 4.0:1 (core 4,536.00 x 1,134.00 um, die 4,556.16 x 1,149.12 um) | own check outline, run 027 |
| Scan shift through every chain, final netlist | each bit out after the traced length | 8 chains of 2,145 to 3,091 registers, no mismatch | own check scan-shift, run 027 |
| Control outputs after reset, four-state simulation | never X or Z | none unknown | own check xcheck, run 027 |
| Shapes on TopMetal2 | none | none | own check top-metal, run 027 |
| Global route overflow | 0 | 0 after 30 extra iterations | run 027 |
| Detailed route violations | 0 | 5 shorts after 20 iterations, between scheduler nets under bank 7 (open) | run 027 |
| Setup WNS, slow / typical corner, func | 0 | -3.546 ns, 2,045 endpoints (open) / +1.189 ns | sign-off, run 027 |
| Hold WNS, fast corner, func / shift | 0 | -0.129 ns, 15 endpoints / -2.961 ns at the slow corner, 1,055 endpoints (open) | sign-off, run 027 |
| Slew and load, slow corner | Liberty limits | 257 pins over slew (worst 5.254 ns), 79 over capacitance (worst 701.5 fF) (open) | sign-off, run 027 |
| Antenna | no net over the ratio | 425 nets over, no repair yet (open) | sign-off, run 027 |
| DRC, LVS | clean | DRC main rules: no marker; LVS: 1 short between three scheduler nets at the routing shorts (open) | sign-off, run 027 |
| Static IR drop | 3% per rail | 0.116% on VDD, 0.094% on VSS (110.8 mW, typical corner) | sign-off, run 027 |
| Final netlist against the RTL, gate-level bench | equal, all pass | 20,984 registers and 162 outputs proved equal to the RTL; 24 of 24 gate-level runs pass | sign-off, run 027 |
| Insertion delay, skew | 3.0 / 2.7 ns, 0.6 / 0.5 ns | clk_core 2.84 to 3.69 ns, skew 0.86 ns at the slow corner (open); clk_pga 1.73 to 2.00 ns, 0.27 ns; clk_pgb 1.76 to 2.07 ns, 0.30 ns; in shift mode at the slow corner, counted from clk_scan, every clock is over (open) | own check clock-tree, run 027 |
| Recovery, removal | met | met in func at both corners; shift removal at the fast corner -0.004, -0.051 and -0.011 ns from rst_core_n, rst_pga_n and rst_pgb_n (open) | own check reset-timing, run 027 |

The throughput figures exceed 2.0 because the saturate mix holds 65-byte frames, whose 1-byte last cells take
less than 4 cycles. With full cells only, 2.0 is the ceiling of two writers and two readers.

## Open items

- Setup at the slow corner misses by 3.55 ns on 2,045 endpoints at sign-off, and 257 pins are over their slew limit,
  up to 5.3 ns. The tree stage's repair works on placement estimates, global routing does no repair, and the ECO
  that repairs the routed layout cannot yet route it: in runs 024 and 026 its detailed route found about 475,000
  violations in its first iteration, in a layout that the router had written itself, for a reason not found. Its
  timing now reads the extracted parasitics at both corners (run 021's +1.70 ns was timing without wires).
- Hold misses at every corner for the same reason, and shift mode misses hold between the domains, which all run on
  clk_scan there; its port skew is 2.36 ns against 1.2 ns.
- Five routing shorts and one LVS short remain in the south band under bank 7, where scheduler pins run sideways to a
  channel.
- 425 nets break the antenna rule, since neither routing nor the ECO has repaired antennas yet.
- clk_core's insertion delay (up to 3.69 ns) and skew (0.86 ns) at the slow corner are over their limits.
- Mutants: 24 of 30 caught against a bar of 26 (listed in signoff/pending). Probes over 108 bench runs met none of
  the six survivors of the earlier draw in a case that the ports can tell apart; five of them remain, and the sixth,
  set aside by the sign-off command, gave way to the removed reset of reader 0's queue_index, which nothing reads
  before a lookup writes it (reasoned, not proved).
- The express latency goal is met only with back-to-back beats. The latency_spaced run reads 46.92 core cycles for a
  port that delivers one beat every four group cycles (second review, case 2; listed in signoff/pending).
- One egress tready serves every port and class of a group (second review, case 1), which can deadlock a preempted
  port. It needs a ready for each port and class, which changes the interface.
- The synthesis gives about 81,000 cells, about 2.5 times the planned 32,000. The sign-off size check passes, with a
  ceiling of 96,000.
- CI takes 19 to 29 minutes against an aim of 20 (23 min 7 s for commit 897bfc9), depending on the load of the machine.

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
| `make coverage` | `signoff run` on lock, design, bench and coverage |
| `make model` | builds and runs the two Murphi models (outside CI, needs Debian's rumur) |
| `make model-fault` | checks that each seeded fault fails its model |
| `make synth`, `make floorplan`, `make place` | flow stages on ORFS, databases under build/flow |
| `make check-floorplan`, `make check-floorplan-bad` | the floorplan and scan check, and the same on a spoiled copy, which must fail |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make grt`, `make route`, `make gds` | later flow stages, with the project's own clock trunks and reset trees |
| `make eco` | repair of the routed layout (slew, load, hold, setup by sizing), finished to GDS as the variant eco; its detailed route does not yet finish (Open items) |
| `make final-image` | a picture of the final GDS's metal layers (KLayout) |
| `make report-place`, `make report-clock` | slack at placement, and clock latency and reset slack of the tree stage |
| `make signoff` | the flow to GDS, then the whole sign-off run and the project's own layout checks on it (the ECO's layout with `SIGNOFF_VARIANT=eco`) |
| `make rename-nets` | the finished base layout with nets named after their cell renamed, as the variant named (layouts up to run 020) |
| `make own-checks`, `make own-checks-bad` | the project's own layout checks, and each on a spoiled input, which must fail |

The project needs the installed `signoff` command, which is the project's sign-off, OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang built in), Verilator 5, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and
Debian's rumur for the models. build/ is a scratch folder and is never committed.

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
