.. ============================================================================
.. design_review.rst  Review findings and their coverage
.. ============================================================================

=========================
KAHAYAN-SBM Design Review
=========================

-----------
1 Findings
-----------

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Every finding below comes
with a concrete failing case and was fixed in the plan unless stated
otherwise. No requirement was eased. The findings are listed below.

====  ==============================  =========  ==============================  ========================
No.   Failing case                    Severity   Fix or reason                   Covered by
====  ==============================  =========  ==============================  ========================
R1    Ports 0 and 5 start express     serious    One open cut-through frame a    ordering, config (mask
      frames to one express queue 10             queue. Frames that complete     change mid-frame),
      ns apart. Both writers link                while it is open go onto the    Murphi order check
      cell by cell, the chain                    pending chain, spliced when it
      becomes A0 B0 A1 B1, and the               ends. Cut-through is decided
      reader sends both as one                   once, at a frame's first cell.
      frame. A stored frame can also
      be spliced into an express
      frame when the express mask
      changes.
R2    A reader reads and frees tail   serious    A tail cell is kept until its   limits, Murphi ownership
      cell X of an open cut-through              successor is linked or its      check
      frame. X is given to frame G,              frame has ended. A reader
      and the next enqueue writes                taking the last cell empties
      X.next and corrupts G, or an               the queue in that cycle, and
      abort marks G's first cell and             an enqueue onto an empty queue
      G's cells leak.                            writes no link entry.
R3    A reader waits at the tail of   serious    The queue table keeps the tail  errors
      an aborted cut-through frame,              cell's last flag and count. A
      or of the only stored frame of             reader at a tail takes them
      a queue. The rule that no                  there, and takes the next
      reader reads a tail's link                 pointer and aborted end from
      entry hides the last flag,                 the writers' enqueue and abort
      count and aborted end, so the              events.
      frame never ends or runs into
      the next one.
R4    Each reader must push one word  serious    Egress FIFOs of 16 words (4     saturate
      a core cycle at saturation.                cells).                         (cells_out_per_4_cycles
      The credit loop of an 8-word                                               at least 2.0)
      egress FIFO is 8.6 to 9.8 core
      cycles, so only 1.63 to 1.86
      cells leave every 4 cycles.
R5    rst_core_n alone is asserted    serious    rst_core_n is synchronized      resets
      while port 5 sends a frame.                into each group, which then
      Group B stays out of reset,                holds tready low, discards its
      accepts up to 4 cells into a               FIFOs and closes each open
      core in reset and leaves the               egress frame with one abort
      egress frame open, so the MAC              beat.
      row joins it to the next one.
R6    A configuration frame clears    moderate   The disable passes through      config (disable
      group A's enable while port 2              clk_pga first. tready drops     mid-frame), group_stop
      is mid-frame on pga_out.                   and open egress frames end      (disable while stopped)
      tready and tvalid fall at any              with abort, then the reset
      phase of clk_pga, and the                  asserts. With clk_pga stopped
      frame has no tlast.                        the reset asserts after 64
                                                 core cycles.
R7    The north band of 200 um x 3.8  serious    Bands sized from their          trial placement, band
      mm was to hold 7,740 flops and             contents, with logic in the     utilization in the
      about 14,700 cells, 75% dense              channels and the south band.    floorplan check
      against 52% on average.                    First estimate 4.0 x 1.0 mm,
                                                 north band 260 um, spine 320
                                                 um, set again at the trial
                                                 synthesis.
R8    The figure of 1.84 times line   moderate   The specification states both   saturate with 65-byte
      rate assumes full cells. With              ratios. The 2 cells in and 2    frames
      65-byte frames line rate is                out every 4 cycles stand.
      0.307 cells a cycle, and the
      capacity is 1.63 times line
      rate.
R9    The latency table left out the  minor      Table corrected. With the       latency
      SRAM pin registers, the                    delayed write pointer of the    (express_latency_cycles
      reader's bank announcement and             second review it is 28.9 core   at most 30)
      the MAC row's sampling edge.               cycles.
      The worst case is 26.9 core
      cycles, not 25.0.
R10   Metal5 runs east to west, so    minor      Crossings use the channels on   global route congestion
      it cannot carry north-south                Metal2 and Metal4, or           map of the channels
      signals over the SRAM rows.                TopMetal1 over the SRAMs.
====  ==============================  =========  ==============================  ========================

-------------------
2 Second review
-------------------

A second review of the plan worked through the stream interfaces, the clock
stop and the reset crossings. Its cases are listed below.

====  ================================  =========  ==================================  ================
No.   Failing case                      Severity   Status                              Covered by
====  ================================  =========  ==================================  ================
1     One egress tready serves every    serious    Fixed. The MAC row gives a room     egress_room,
      port and class of a group. Cells             bit for each port and class         formal proof
      of a preempted frame fill the                (pga_out_room, pgb_out_room). A     of the queue
      MAC row's buffer for its port,               reader starts a cell only for a     table's
      the MAC row holds tready low,                context with room and fewer than    readiness
      and an express frame waiting                 four cells in flight, and serves
      behind them in the egress FIFO               express ahead of preemptable on a
      never leaves.                                port, so the MAC row buffers five
                                                   cells a context. sch_q_ready stays
                                                   low while a context holds its
                                                   pending slot, so a context without
                                                   room stops no dequeue.
2     The latency budget assumes that   moderate   Settled in the interface. The MAC   latency,
      the beats of a cell arrive back              row delivers the eight beats of     latency_spaced
      to back, while a gigabit port                each cell of an express frame in
      alone gives one beat every four              consecutive group cycles, at the
      group cycles.                                cost of a one-cell express buffer
                                                   a port. The latency figure is the
                                                   worst over runs that keep the
                                                   rule; latency_spaced, which breaks
                                                   it, still delivers every frame
                                                   intact and in order (46.92 core
                                                   cycles).
3     A group clock that stops without  serious    Fixed. The core detects the         group_stop
      a reset leaves that group's                  stopped clock and holds the group
      cells, frame records and banks               in reset until the clock returns.
      held, and blocks the other
      group's express traffic.
4     After a group reset the packer    serious    Fixed. tuser carries a first-beat   resets, config
      cannot tell the first beat of a              flag, and stray beats are
      frame from a later beat of a                 discarded.
      frame cut by the reset.
5     A preemptable-tagged ingress      serious    Fixed. A frame is cut through only  preempt
      frame to an express class is cut             when its ingress express flag is
      through. Express frames of the               also set.
      same port preempt it, its cells
      arrive late, and the egress MAC
      underruns.
6     A group reset asserted            serious    Fixed. The core clear is asserted   resets,
      asynchronously into the core                 synchronously, and the ingress      group_stop
      reaches shared core logic at any             write pointer is delayed one more
      phase and corrupts it.                       core cycle so that the clear
                                                   blocks pops no later than the
                                                   changed pointer.
====  ================================  =========  ==================================  ================

Cases 1 and 2 changed the interface, and the changes were reviewed again as
section 4 describes.

----------------------------
3 Changes after the reviews
----------------------------

The changes below came from the trial placement and the saturate run. They
change the architecture, and were reviewed again from the requirements and the
specification alone.

====  ==================================  ====================================  ================
No.   Failing case                        Change                                Test or run
====  ==================================  ====================================  ================
C1    At 4.0 ns group clocks the ingress  The ingress FIFO holds 8 cells in     saturate
      FIFO of 4 cells ran empty in 2 to   place of 4. The two extra delay
      3% of the core cycles, because the  stages of case 6 lengthen the loop
      write pointer now reaches the core  to about 3.2 cells.
      5 cycles after the write.
C2    The stream inputs reached the       The packer registers each beat at     workload,
      ingress FIFO storage in one group   the pins, so a cell enters the FIFO   latency
      cycle after a 3.2 ns input budget,  one group cycle after its last beat.
      and missed timing by 0.64 ns.       The unpacker keeps one register in
                                          place of two, so the latency budget
                                          holds.
C3    tready low while the ingress FIFO   tready falls only while a completed   workload,
      was full refused beats of other     cell waits for room in the FIFO.      saturate
      ports that could still be packed,
      and lost 14% of the beats with
      four ports sending beat by beat.
====  ==================================  ====================================  ================

The review of these changes found the faults below. Each names the fix or the
reason it is still open.

====  ==================================  =========  ====================================  ================
No.   Failing case                        Severity   Fix or reason                         Test or run
====  ==================================  =========  ====================================  ================
C4    The 8-cell FIFOs add about 0.15     serious    Fixed in the flow. The outline is     floorplan check
      mm2, so the fixed outline reads                now computed from the synthesised
      57% at the start, not 52%, and                 area at 52% (the core sizing
      the north band is too dense.                   script). Unit table corrected.
C5    A first beat on an open context     serious    No fault. The packer already drops    saturate
      while the FIFO is full cannot                  the closed frame's partial data at
      leave the pin register, yet                    once and parks the close record, so
      tready is still high in the next               the first beat leaves the pin
      cycle, so the next beat may be                 register at the next edge. A packer
      lost or overwrite it.                          changed the feared way fails the
                                                     saturate run's case.
C6    tready can fall only at the edge    moderate   Fixed in the interface: one more      workload
      after a beat that completes a                  beat can be taken after such a
      cell without room.                             beat.
C7    The latency table left out the c0   moderate   Fixed in the specification. The       latency
      pop cycle. The worst case is 29.9              margin is 0.1 core cycle, so no
      core cycles, not 28.9.                         register can be added on the path.
C8    Three texts still described the     minor      Fixed in the specification and the    none
      old write cycle and tready rule.               interface.
====  ==================================  =========  ====================================  ================

The floorplan change below came from the first detailed route (run 018). It
changes the plan's channel widths and was reviewed from the requirements,
the specification and the change alone.

====  ==================================  ====================================  ================
No.   Failing case                        Change                                Test or run
====  ==================================  ====================================  ================
C9    Global routing left 347 to 368      Row N gives 500 um of its channels    runs 019 and 020
      overflows over banks 2 and 3 of     to its east end. Its channels are
      row N, and 1,038 of 1,134           82.58 um wide and it is open for
      detailed-routing violations lay     583 um east of bank 3, where the
      at their pin edge, because the      queue table crosses it.
      queue table straddles row N there.
====  ==================================  ====================================  ================

The review of this change found the faults below.

====  ==================================  =========  ====================================  ================
No.   Failing case                        Severity   Fix or reason                         Test or run
====  ==================================  =========  ====================================  ================
C10   The 73 overflows came from one      moderate   Measured. Run 020 took the floorplan  run 020
      pass over a scratch placement                  through its trees to global routing,
      without scan, clock or reset                   which left 58 overflows (368 in run
      trees.                                         019).
C11   The crossing capacity of row N      moderate   Open again. Run 020's global route    runs 020 and
      falls from 2,090 to 1,587 tracks               showed no overflow in the west half   034
      west of the centre and from 1,458              or the middle of row N, but in run
      to 920 between the centre and                  034 277 of the 1,268 nets that cross
      bank 3, where group A's FIFO                   row N detour by more than 100 um,
      wires cross.                                   and they hold the worst paths (F9).
C12   The comment on the detailed-route   minor      Fixed. The comment gives the bound's  none
      bound argued for ten iterations                reason, which is that a run ends in
      while the bound was raised to 20.              GDS.
C13   Link RAM 0 moves 250 um west of     minor      Open. Link RAM 0 still sits between   sign-off of
      link RAM 1, so the pins that the               banks 1 and 2. Sign-off of run 022    run 022
      link control serves span 652 um in             fails setup widely, so these paths
      place of 402 um.                               are not yet judged apart.
====  ==================================  =========  ====================================  ================

---------------------------------------
4 Review of the room bits and readiness
---------------------------------------

The room bits, the readiness of the pending slots and the express cell-burst
rule change the interface, and were reviewed from the requirements, the
specification, the interface and the RTL by a reviewer who had no part in
them. Its cases and findings are listed below.

====  ==================================  =========  ====================================  ================
No.   Case or failing case                Severity   Fix or reason                         Test or run
====  ==================================  =========  ====================================  ================
D1    A room bit falls in each cycle of   none       No fault. In 500 falls at every       egress_room
      a cell in flight, with tready                  phase at most 5 cells followed the
      high, low and random.                          fall (3 with tready high).
D2    A group reset and a stopped group   none       No fault. Held frames, a waiting      egress_room,
      clock while a room bit is low.                 dequeue and a cut-through frame are   group_stop
                                                     freed, 1,024 cells come back, and
                                                     sch_deq_ready stays high.
D3    One context held low for 50 us      none       No fault without a mask write. The    egress_room,
      while other contexts of both                   other frames leave, and the bank      formal proof of
      groups carry traffic.                          announcement leaves the held context  readiness
                                                     out.
D4    EXPRESS_MASK is written while a     moderate   Fixed. sch_q_ready of a queue stays   config run,
      dequeue of a queue waits in one                low while the other context of its    mask_swap
      context's slot, and a later                    port holds it, in its pending slot
      dequeue of the same queue takes                or in a frame being read, so a later
      the other context: the two frames              dequeue cannot overtake. The two
      leave with their classes swapped.              contexts had been ordered only by
                                                     the queue's busy bit, set when a
                                                     frame starts.
D5    Same mask write with the room of    moderate   Fixed by the change of D4: the        config run,
      port 0's preemptable context low:              second dequeue of the queue is not    mask_room
      an express frame of port 0 waits               taken while its first frame is held,
      18 us, though the express room                 so the express slot stays free.
      bit is high.
D6    Both contexts of a port with        minor      Fixed. The preemptable context of a   preempt run,
      room: three preemptable cells                  port is not picked while its express  express_cells
      start between express cells,                   context has a frame in progress and
      while the express context reads                room, link reads included.
      its next link entry.
D7    The MAC row's express buffer for    moderate   Fixed in the integration notes: 32    none
      the cell-burst rule. One cell is               bytes plus one byte for each group
      too little, since a complete cell              cycle a complete cell can wait (56
      can wait for other ports' cells.               bytes with four ports).
D8    The derivation of N counts the      minor      Fixed in the specification. The       egress_room
      last pick at the third core edge,              input budget and the crossing's 8.0
      but the room input may arrive up               ns bound give a fourth edge; N = 5
      to 8.0 ns after the group edge.                still holds.
D9    The bench failed 10 of 12 runs on   moderate   Fixed in the bench. Its readiness     every bench run
      the readiness change: it held                  check follows the pending-slot rule,
      sch_q_ready low while a slot was               and a dequeue of a ready queue that
      occupied to be a fault.                        waits fails the run.
D10   The interface gave no rate for the  minor      Fixed in the interface (section       group_stop,
      walk that frees the frames of a                7.2): one cell every 7 core cycles    resets,
      group reset, so the bench's                    or faster. The RTL walks about 2 to   egress_room
      readiness check was off for a                  2.5 cycles a cell. The check stays
      group once it had been reset.                  on after a reset, and fails at 1
                                                     cycle a cell.
====  ==================================  =========  ====================================  ================

--------------------------------
5 Closure changes to the flow
--------------------------------

The sign-off of run 027 and the runs after it showed the faults below. Each
changes the flow, and the run that measured the change is named with its
state.

====  ==================================  ====================================  ================
No.   Failing case                        Change and state                      Run
====  ==================================  ====================================  ================
F1    Setup -3.546 ns at the slow corner  Repair after global routing on        029, 034
      on 2,045 endpoints, since nothing   routes scaled as sign-off scales its
      repaired the routed wires (run      SPEF, with a setup margin of 0.3 ns.
      027).                               Run 029: -2.200 to -0.253 ns. Open:
                                          run 034 ended the stage at -3.229 ns
                                          (F9, F10).
F2    The ECO could not route its         Extraction in a session of its own.   030 to 032
      changes (475,000 violations at      Open: run 032's route fell to about
      30% of the first iteration).        80 violations and was stopped.
F3    clk_core insertion 2.836 to 3.692   Core tree built by script, balance    033, 034
      ns and skew 0.857 ns at the slow    aimed at the latest register of each
      corner (run 027).                   pass. Tree stage on the release
                                          placement: 2.545 to 2.794 ns, skew
                                          0.249 ns. Open until routed (F10).
F4    Shift-mode hold -2.961 ns on        clk_scan legs balanced in shift mode  033, 034
      1,055 endpoints, the core tree      per corner, and hold repair in shift
      1.5 ns behind the group trees.      mode in one-corner child sessions.
                                          Tree stage: shift hold met at both
                                          corners. Open until signed off.
F5    425 nets over the antenna ratio     Antenna repair after detailed         028, 034
      (run 027), scan_mode on TopMetal1.  routing in up to three rounds, trees
                                          for scan_en and scan_mode. Run
                                          034's first round: 477 violations,
                                          1,130 diodes. Open.
F6    Five routing shorts and one LVS     South pins in the channels of row S,  028, 034
      short between scheduler pins        and the floorplan check fails on a
      below bank 7.                       pin below a macro. ROUTING
F7    14 scan ports met logic with no     A buffer on each of the 16 scan       034
      buffer between.                     ports. Open until signed off.
F8    About 11,000 tie cells, one for     Ties within 40 um share one cell up   034
      each tied pin.                      to a fanout of 8. Run 034: 11,112
                                          tied pins on 3,235 cells. Fixed.
F9    The worst paths of run 034's        None yet. Open, and it reopens C11:   034, 044
      global route cross SRAM row N       277 of the 1,268 nets that cross row
      twice, with 1 mm detours.           N run more than 100 um beyond their
                                          pins, 86 mm in all (run 034), and
                                          234 of 1,260, 62 mm, in run 044,
                                          whose reader paths cross the row
                                          twice.
F10   clk_core spread 1.029 ns on run     Clock nets above the leaves held to   034, 035, 037
      034's global routes, 0.321 ns on    Metal4 and Metal5, and the estimate
      the placement estimate.             and balance on their values (F14 for
                                          the values). Run 037 signed off:
                                          2.215 to 2.760 ns, skew 0.544 ns at
                                          the slow corner (limit 0.6). Fixed.
F11   Run 034 stopped at the tree stage:  A scan control port with a load       034
      placement left the core clock mux   beside its buffer gets a port buffer
      on scan_mode beside its buffer.     of its own. Fixed.
F12   The repair at global routing        Left in place. Without buffering the  036, 045, 046,
      strings rebuffer cells in chains    stock repair read -1.863 ns where it  048
      with one load each: 238 rebuffer    had read -1.164 ns (run 045).
      cells in run 036, 85 of them in     Removing the chains after it, whole
      chains of up to 27 (52 and 14 at    or down to their last buffer, took
      the tree stage). 47 of the 72       the stage from -0.577 ns to -2.279
      failing endpoints at that stage     ns and -1.408 ns (runs 046, 048),
      carry two or more on their worst    since the net ahead of each chain is
      path, up to 18 (2.16 ns); the       then routed again. remove_buffers
      worst (-1.045 ns) carries 11 (1.50  works in the stage's session ahead
      ns).                                of its first incremental route and
                                          crashes inside one. Open.
F13   Antenna rounds route the block      Each routed round is saved, and       036
      again each time, and a stopped      ``make route-resume`` finishes the
      run lost the detailed route         stage from the newest. Shown on
      (run 034).                          run 027's layout with a round cut
                                          to two router iterations: 425
                                          violations, 1,012 diodes, 55
                                          after the round.
F14   The flow's estimates used the       Wire values per layer fitted to the   036, 037
      kit's wire values, which put        OpenRCX extraction of run 036's
      Metal5 at 0.086 fF/um (extracted    routed layout (``make layer-rc``).
      0.191) and Metal2 at 2.5 ohm/um     Setup margin at global routing 0.1
      (0.44). Run 036 read -1.045 ns at   ns. Run 037 signed off at -1.481 ns
      global route and -2.112 ns routed   on 264 endpoints (run 036: -2.057 ns
      and extracted, and clk_core's       on 1,949), with its global route at
      registers 1.906 to 2.328 ns         -1.163 ns and core spread 0.544 ns
      against 2.260 to 2.957 ns.          as estimated. Fixed.
F15   The ECO's route does not end:       Nets that keep their wires and have   039, 042, 058, 059,
      after 1,112 cells were added on     no guides cannot be moved, and        060
      run 037's routes it stood at about  rounds that gave them the routing
      1,000 violations from the fifth     stage's guides stopped at 1,678
      iteration on.                       violations (run 042) and 495 (run
                                          058). The ECO now routes every net
                                          again from its guides, with the
                                          antenna rounds (run 059: 0
                                          violations after 9 iterations and
                                          after each of four rounds, 1 h 40
                                          min). Setup read 0.1 to 0.2 ns worse
                                          after that route than the repair had
                                          left it, so the repair needs a wider
                                          margin. Run 060 buffers slow logic
                                          stages near the limit before
                                          sizing, which cleared run 059's
                                          worst paths, but the route moved
                                          other long nets by over 100 fF
                                          (-0.456 ns on 11). Route fixed,
                                          timing open.
F16   The stock repair after global       A sizing pass over every failing      040, 041, 047
      routing works on the worst tenth    endpoint after the stage's
      of the failing endpoints and left   incremental route, run twice, since
      size-1 buffers on 0.2 pF on run     each route reads worse than the pass
      037's worst path.                   left it (-0.330 to -0.396 ns and
                                          -0.198 to -0.266 ns, run 047). Run
                                          041's stage: -0.883 ns on 38
                                          endpoints against run 037's -1.163
                                          ns on 571. Inside the stock repair
                                          it had sized unrouted nets (-1.636
                                          ns, run 040). Open until routed.
F17   The own reset check read +0.026 ns  The port budgets count from the       037, 042,
      of shift removal at group 1's port  register clock pin at the mean        055
      capture synchroniser of run 037,    arrival, which the SDC picks as it
      where sign-off reads -0.146 ns.     is read; the check and the flow's
                                          shift hold sessions read the SDC
                                          before the parasitics, so the pin
                                          came from arrivals without wires.
                                          Both now read the parasitics first:
                                          the check reads -0.156 ns on run
                                          037, and -0.146 ns with sign-off's
                                          extraction. Sign-off of run 055
                                          reads +0.108 ns. Fixed.
F18   Shift hold met at the tree stage,   The global-route hook repeats the     043, 044,
      and run 037 signed off at -0.263    tree stage's shift hold repair after  055
      ns on 366 endpoints: the sizing at  the sizing pass, in one-corner child
      global routing speeds up paths      sessions on SPEF of the global
      that only the functional            routes. Run 043: -0.224 ns on 384
      constraints check there.            endpoints to -0.064 ns on 1 at the
                                          fast corner, 1,058 cells, functional
                                          figures unchanged. Sign-off of run
                                          055 reads +0.009 ns. Fixed.
F19   Design repair at global routing     The stage's design repair keeps 40%   046, 047,
      worked to the Liberty limits        under the slew limit and 20% under    053, 054,
      themselves, and sign-off of run     the load limit, runs again before     055
      037 found 7 SRAM inputs over their  each sizing pass and after them,
      slew limit and 31 pins over their   since the incremental routes detour
      load limit.                         nets after the stock repair, and
                                          releases scan_en for it. Run 052's
                                          tree: -1.616 ns with 69 slew and 9
                                          load misses, -0.707 ns with the
                                          repairs (run 053), -0.239 ns with 1
                                          slew miss (run 054). Placed after
                                          the shift hold cells, the repair
                                          stopped the stage with EST-0104
                                          (run 047). Sign-off of run 055 finds
                                          no slew or load miss. Fixed.
F20   Detailed routing of run 054 left    TopMetal1 tracks at width plus        054, 055
      78 violations, all over SRAM bank   spacing (3.28 um) for the detailed
      3, where TopMetal1 wires stood on   router only, so that every track can
      every second track of the kit's     hold a wire. Run 055 on run 054's
      2.28 um grid, which a 1.64 um wire  global routes: 4 router markers
      with 1.64 um of space allows.       after 18 iterations, which
                                          sign-off's own run of the checker
                                          does not find, routing and DRC
                                          clean. Fixed.
F21   Run 057 laid a TopMetal1 wire on a  The tracks are laid in each gap       057, 059
      3.28 um track 1.44 um from a 2.2    between the stripes, from 2.46 um
      um VDD stripe (x 4,298.44 against   beside one stripe's edge to 2.46 um
      4,295.08 um). Sign-off's routing    beside the next, spread evenly so
      check and TM1.b (3 markers) fail.   that every gcell keeps a track. Run
                                          059's routes on them pass sign-off's
                                          routing check and DRC. No routing
                                          stage has run with them yet.
====  ==================================  ====================================  ================
