# KAHAYAN-SBM

KAHAYAN-SBM is the shared cell buffer of an eight-port gigabit TSN switch. Frames from two port groups
(ports 0-3 and 4-7, each a 32-bit AXI4-Stream at 125 MHz) are cut into 32-byte cells, spread over eight
single-port 512x64 SRAM banks by a hashed bank mapper, linked into 64 queues through two 512x16 link RAMs,
and sent out on the egress scheduler's dequeues, with express frames cut through. The block is built flat in
IHP SG13G2 with the kit's standard cells and ten SRAM macros, with a core clock of 115 MHz.

![Final layout](doc/images/final.png)

The picture shows the metal layers of run 020's GDS, drawn by `make final-image`: the north band with the group
logic, SRAM row N with its opening at the east end, the spine, SRAM row S and the thin south band. The MAC row abuts
the north edge and the scheduler the south edge.

## Status

The design is **not signed off**. Run 020, `make signoff NUM_CORES=12 THREADS=12` on a clean clone of commit b55b551,
went from the RTL to GDS in 2 hours 23 minutes and then ran the whole sign-off in both modes at all corners. Its
report covers every check but fails in many, listed in signoff/pending. Every check that reads the netlist stopped
because the clock and reset scripts had named nets after their cells. Commit a9352eb fixes the names for later
runs. DRC has no result in it: the kit's extra rules were stopped after 72 minutes, which lost the main rules' result
too. The main rules alone found 3 markers in the same GDS (run 022). The own checks that `make signoff` ran next (4 hours 26 minutes from the start) could not build that netlist
for their two simulations, and their timing read the flow's parasitics of it, so their figures are not used here.
Run 022 renamed the nets of
run 020's layout (`make rename-nets`, same GDS), signed that off and ran the project's own checks on it. Its
figures are those of the layout below. runs/signoff.csv holds the figures that run 020 recorded (`signoff run
--record`). Runs 019 to 022 are in runs/019_row_n_opening.rst, and every miss is listed in signoff/pending.

The RTL was frozen at commit 7962d89 (doc/specification.rst, section 7.5). One change followed, for a failing test:
the bank mapper counted a withdrawn choice twice against a port limit (commit 071e116). Runs 019 to 022 hold it.

The bench, coverage and mutant figures come from the clean CI dry run of commit b55b551 (rc 0, 25 min 20 s on a
loaded machine), and equal those of run 020's sign-off. Commit 487ce2f, which adds records, the pending list and
the sign-off configuration to the flow of those runs, passed its own clean CI dry run with the same figures (rc 0,
19 min 46 s).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, twelve runs on the RTL | all pass | 18 of 18 items | `make ci`, commit b55b551 |
| Cells in per 4 core cycles (saturate) | at least 2.0 | 2.04 | bench run saturate |
| Cells out per 4 core cycles (saturate) | at least 2.0 | 2.12 | bench run saturate |
| Express cut-through latency, back-to-back beats | at most 30 core cycles | 28.52 (worst case 29.9 by the budget) | bench run latency |
| Express cut-through latency, one beat every 4 group cycles | at most 30 core cycles | 46.92 (open) | bench run latency_spaced |
| Coverage, lines and branches | 90% each | 99.87% of lines, 99.12% of branches, no exclusion | `make ci`, commit b55b551 |
| Mutants caught | 26 of 30, 14 of 20 | 24 of 30 (open), control 16 of 20 | `make ci`, commit b55b551 |
| Synthesised cells, buffers and ties aside | at most 96,000 (1.5 times 64,000) | 81,183 (169,539 with buffers and ties), passes | sign-off, run 022 |
| Starting utilization | 52% | 51.9% (placed 55.9%, north band 64.6%) | `make ci`, commit b55b551 |
| Outline ratio | 4:1 | 4.0:1 (core 4,536.00 x 1,134.00 um, die 4,556.16 x 1,149.12 um) | `make ci`, commit b55b551 |
| Scan shift through every chain, final netlist | each bit out after the traced length | 8 chains of 2,145 to 3,091 registers, no mismatch | own check scan-shift, run 022 |
| Control outputs after reset, four-state simulation | never X or Z | none unknown | own check xcheck, run 022 |
| Shapes on TopMetal2 | none | none | own check top-metal, run 022 |
| Global route overflow | 0 | 58 after 30 extra iterations, in the south band under bank 7 (open) | run 020 |
| Detailed route violations | 0 | 5 after 20 iterations, same place (open) | run 020 |
| Setup WNS, slow / typical corner, func | 0 | -5.048 ns, 3,942 endpoints / -0.345 ns, 40 endpoints (open) | sign-off, run 022 |
| Hold WNS, fast corner, func / shift | 0 | -0.179 ns, 86 endpoints / -3.258 ns at the slow corner, 998 endpoints (open) | sign-off, run 022 |
| Slew and load, slow corner | Liberty limits | 750 pins over slew (worst 7.92 ns), 237 over capacitance (open) | sign-off, run 022 |
| Antenna | no net over the ratio | 461 nets over, no repair yet (open) | sign-off, run 022 |
| DRC, LVS | clean | main rules: 3 TM1.b markers (TopMetal1 space) at x 3,922 um, where the routing violations lie; LVS 2 shorts there too (open) | sign-off, run 022 (DRC alone, same GDS) |
| Static IR drop | 3% per rail | 0.116% on VDD, 0.101% on VSS (112.1 mW, typical corner) | sign-off, run 022 |
| Final netlist against the RTL, gate-level bench | equal, all pass | 20,984 registers and 162 outputs proved equal; 24 of 24 gate-level runs pass | sign-off, run 022 |
| Insertion delay, skew | 3.0 / 2.7 ns, 0.6 / 0.5 ns | clk_core 2.98 to 3.88 ns, skew 0.90 ns at the slow corner (open); clk_pga 1.74 to 2.03 ns, 0.29 ns; clk_pgb 1.84 to 2.10 ns, 0.26 ns; in shift mode at the slow corner, counted from clk_scan, every clock is over (open) | own check clock-tree, run 022 |
| Recovery, removal | met | met in func at both corners (worst recovery +3.731 ns, removal +0.345 ns); shift removal from rst_pga_n and rst_pgb_n -0.047 and -0.012 ns at the fast corner (open) | own check reset-timing, run 022 |

The throughput figures exceed 2.0 because the saturate mix holds 65-byte frames, whose 1-byte last cells take
less than 4 cycles. With full cells only, 2.0 is the ceiling of two writers and two readers.

## Open items

- Setup at the slow corner misses by 5.05 ns on 3,942 endpoints at sign-off, and 750 pins are over their slew limit,
  up to 7.9 ns. The worst path has a two-pin net from the north band, over bank 3, into the spine, with 511 fF on
  a small gate, so nets that cross an SRAM row where only TopMetal1 runs over it appear to take long detours that
  the placement estimate (-0.133 ns after the tree) does not see. The global-route stage's clock report, which
  reads -3.809 ns, points the same way. The flow's own extraction in the ECO read +1.70 ns, and that difference is
  not explained.
- Hold misses at every corner. The ECO, which repairs hold and antennas after routing, stopped in its detailed
  route on wires that the router had written itself (DRT-1010, run 021), so no repaired layout exists.
- Shift mode misses hold between the domains, which all run on clk_scan there, and its port skew is 1.95 ns against
  1.2 ns.
- Five routing violations and two LVS shorts remain in the south band under bank 7, where scheduler pins run
  sideways to a channel.
- 461 nets break the antenna rule, since neither routing nor the ECO has repaired antennas yet.
- Mutants: 24 of 30 caught against a bar of 26 (listed in signoff/pending). Probes over 108 bench runs met none of
  the six survivors in a case that the ports can tell apart.
- The express latency goal is met only with back-to-back beats. The latency_spaced run reads 46.92 core cycles for a
  port that delivers one beat every four group cycles (second review, case 2; listed in signoff/pending).
- One egress tready serves every port and class of a group (second review, case 1), which can deadlock a preempted
  port. It needs a ready for each port and class, which changes the interface.
- The synthesis gives about 81,000 cells, about 2.5 times the planned 32,000. The sign-off size check passes, with a
  ceiling of 96,000.
- CI takes 19 to 25 minutes against an aim of 20, depending on the load of the machine.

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
| `make eco` | repair of the routed layout (slew, load, hold, setup by sizing), finished to GDS as the variant eco |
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
