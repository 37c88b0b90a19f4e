.. ---------------------------------------------------------------------------
.. design_review.rst : review findings on the block plan
.. ---------------------------------------------------------------------------

============================
Perovskite-CTB design review
============================

The block's plan was reviewed against the requirements before any design work. Each finding was
shown with a concrete case worked through the plan, by area, timing budget or the design's own
hazards. The plan and the specification (Perovskite-CTB camera transmit bridge) were corrected for
every finding, and no requirement was eased.

1. Findings
===========

The findings are listed in the following table. A finding is High when it loses or corrupts data, or
misses a requirement, in normal operation, and Medium when it needs a fault, a reset, a register
write during an image or a non-default setting. The runs named in the last column are those of the
specification, section 11. A finding stays open until that run or check has passed on the RTL and
on the final netlist.

======  ==================================  ========  ==================================  ===========================  ======
Tag     Failing case                        Severity  Fix                                 Covered by                   State
======  ==================================  ========  ==================================  ===========================  ======
DR-01   Full-width lines at 6 to 9 bits a   High      Pre-close mark 205 pairs before     +test=close_boundary, and    closed
        pixel fill a frame 10 to 200                  the line's end closes the open      line_close_latency_cycles
        cycles before the line's end. It              frame. With the code limit of       of +test=workload
        holds mac_* for up to 189 beats,              DR-15 the bound holds for lines
        and the closing frame starts 130              of at least 64 pixels
        to 200 cycles after the last pixel            (specification, section 8.3)
DR-02   A line of 390 words closes a frame  High      Line descriptor in two parts: line  +test=dense_lines, frames    closed
        near pair 900, but the line number            start (number, image start,         checked field by field
        and first-beat time were to come              first-beat time, snapshot) and      against the model
        only at line end. Waiting breaks              line end (image end, error,
        the latency, and above 17 bits a              last-beat time)
        pixel the lane's queue region
        fills and the stream deadlocks
DR-03   181 words pending and both lanes    High      A frame takes at most 182 words. A  +test=dense_lines, and the   closed
        deliver a word in one cycle: 183              further word waits for the next     length check on every frame
        words, 1,502 payload bytes                    frame                               of every run
DR-04   The lane sees only line ends, so    High      Mark px_image_last on every image   +test=back_to_back_images,   closed
        it never reinitialises its                    end. The lane counts rows itself    each image decoded by the
        contexts. Every image after the               and reinitialises in the 86 cycles  model
        first is coded from the previous              after that pixel passes L6, while
        image's contexts and does not                 the next image waits
        decode
DR-05   MAC_DA or STREAM_ID rewritten in    Medium    Configuration snapshot at           +test=register_writes        closed
        image k. Image k+1 opens while                frame_start, carried with the line
        image k's closing frame is queued,            descriptors. Headers use the
        which leaves with the values of               snapshot
        image k+1
DR-06   line_end, frame_end and crc_error   Medium    Discard starts only after a faulty  +test=unpacker_faults        closed
        on one beat. Discarding up to the             line without frame_end, and ends    (fault on the last line,
        next frame_end drops all of image             at the line with frame_end or at a  fault then a lost
        k+1                                           frame_start beat                    frame_end)
DR-07   frame_start cuts a line short. No   Medium    The partial pair is dropped and     +test=frame_start_abort,     closed
        px_last reaches the lanes, the                one zero pair with px_last and      with the counters
        packers join the two images'                  px_image_last closes the image
        codes, and IMAGES_SENT counts the             with error before frame_start is
        corrupt image                                 taken
DR-08   A short rst_core_n pulse clears     Medium    Request raised only with the        +test=core_reset,            closed
        the acknowledge while the request             synchronised acknowledge at 0. The  +test=hclk_reset
        is high: a write is applied twice,            core reset, seen in hclk as a
        or the next read returns stale                level, ends a waiting access with
        data with OKAY                                ERROR. After its reset the
                                                      register file takes a request only
                                                      after seeing it low
DR-09   The core was sized from the flat    Medium    Utilization defined flat and        Utilization check            closed
        sum of cells, while sign-off's                measured by the project's own       (specification, section
        figure counts each lane box whole:            script. Lane box used to at most    11.4)
        63% at the top, 78% inside a 38 um            70%. Core about 250 um by 228 um
        lane
DR-10   The kit's memory model changes its  High      256-bit read-data register in each  +test=stalls, gate-level     closed
        output at every enabled edge and              frame builder. Each memory wrapper  runs from random starts
        drives X with ce low: the queue               captures read data in the cycle
        loses three beats of every entry,             after the read, outside the
        and a lane stall loses the word               pipeline's clock gate
        read before it
DR-11   With LANES_PER_SENSOR = 1 the west  Medium    LANES_PER_SENSOR is 2, and 1 is     None: the value 1 is not     n/a
        neighbour is the other colour                 not built (specification, section   built
                                                      10), so the case cannot arise
DR-12   The kit's macro models OR written   High      The project's own models of the     Gate-level runs on the       closed
        data into the stored word, drive X            three macros, named for sign-off    final netlist
        with ce low, and model the 1R1W
        table as one port
DR-13   The latency budget left out the     Medium    Lane allowance of 10 cycles, at     line_close_latency_cycles    closed
        packer's second flush word. At                most 19 of 20 in total              of +test=workload
                                                      (specification, section 8.2)
        line end the accumulator can hold
        64 to 111 bits, which take two
        words
======  ==================================  ========  ==================================  ===========================  ======

2. Second review
================

The plan was reviewed a second time by working cases through it alone, without running anything.
Each case below holds for the plan as written. For each, a directed check was added to the named
run and run on the design. Three were already handled by the RTL (DR-14, DR-17, DR-18). The checks
of DR-15, DR-16 and DR-19 failed or could not be met as the RTL stood, and the RTL was changed at
the cause.

======  ==================================  ========  ==================================  ===========================  ======
Tag     Failing case                        Severity  Fix                                 Covered by                   State
======  ==================================  ========  ==================================  ===========================  ======
DR-14   A clk_core reset between two rows,  Medium    Every clock gate in front of        +test=core_reset (pulses     closed
        with the lanes drained, leaves a              registers with a reset also opens   of 3 and 40 cycles between
        lane behind its closed clock gate             while the synchronised reset is     rows, register file idle)
        unreset: the next image is coded              low (lane pipeline, register
        from a stale row count, and idle              file). Already in the RTL
        registers keep their values
DR-15   Codes of up to 48 bits let a        High      Codes limited to 24 bits (escape    +test=close_boundary with    closed
        line's last 410 pixels need 307               after 11 zeros). A line's last      lines from a longest-code
        words, so a full frame stands in              410 pixels then need at most 176    search, and
        front of the closing frame, and               words with those in flight, and     line_close_latency_cycles
        the 20-cycle bound held only                  48 bits a cycle stay below the
        under a condition that the                    output rate (specification,
        requirement does not contain                  sections 3.4 and 8.3)
DR-16   rst_core_n low for three cycles     Medium    The bridge judges xfer_available    +test=core_reset (36 pulses  closed
        between two hclk edges while the              in its wait for the acknowledge     of 3 cycles at places in
        bridge waits: the access could                only from the third hclk edge on,   an AHB access), and the
        hang, and as built, a write that              so a sample from before the         bus-hang watchdog of every
        the register file took after the              register file saw the request       run
        reset ended with ERROR                        cannot end a transfer that it
                                                      takes (specification, section 7)
DR-17   Line descriptors without flow       High      Line events pass through a FIFO     +test=back_pressure (150     closed
        control overflow behind a held                with a ready, and the unpacker      flat lines of 640 pixels
        MAC when lines code to a few                  takes a beat only while it has      behind a 30,000-cycle MAC
        words each                                    room. Already in the RTL            hold), +test=short_lines
DR-18   The first AHB transfer after        Medium    An address phase at the edge at     +test=hclk_reset             closed
        hresetn rises is lost while the               which the bridge leaves reset is
        bridge is still in reset                      held and served with wait states.
                                                      One at an earlier edge ends with
                                                      OKAY and no effect (IF-RS-02 and
                                                      IF-RS-04 of the interface
                                                      description, DR-28)
DR-19   A frame_start between the two       Medium    CTRL.COMMIT: a frame_start takes    +test=register_writes        closed
        writes of MAC_DA or STREAM_ID                 the snapshot only while COMMIT is
        puts old and new halves into one              set, and clears it (specification,
        snapshot for a whole image                    section 6.4)
======  ==================================  ========  ==================================  ===========================  ======

3. Third review: spare cells and the metal-only base
=====================================================

The findings DR-20 to DR-24 concern the plan for release 1.1: spare cells in both levels, and a base
on which release 1.2 makes a change in metal only. They are listed in the following table with the
fix taken into the plan and the run or check that covers each (Perovskite-CTB runs, R13 and R15).

======  ==================================  ========  ==================================  ===========================  ==========
Tag     Failing case                        Severity  Fix                                 Covered by                   State
======  ==================================  ========  ==================================  ===========================  ==========
DR-20   Spare flops inserted before scan    High      Spares go in after scan stitching   Landing check and clock      closed
        stitching stop the scan stage                 (specification, section 9.9,        skew check passing on the
        (no clock behind a tie); after it             CTB-SP-02); the own checks leave    1.1 build (R15, R17); the
        each spare clock pin is an                    out spare_* flops with the reason   bad-input case of each in
        unclocked endpoint and has no                 stated (CTB-SP-05)                  tests/checks
        clock arrival
DR-21   global_connect skips a dont_touch   High      Supply pins joined before           Sign-off's grid and LVS      closed
        instance (ODB-0383): dont_touch               dont_touch is set; the flops are    checks and the landing
        spares get no supply, so the                  never dont_touch; an ECO clears     supply check on 1.1 (R15,
        supply check, the grid and LVS                dont_touch on the spares it uses
        fail                                          (CTB-SP-03)                         R17)
DR-22   A uniform grid of weak spares       Medium    Non-xp mix; groups in proportion    Spare inventory of the 1.1   closed
        cannot carry a change near the                to placed cells, at least 20 in     record (R15, check-spares)
        arbiter: up to 44 gates against               the top's east third (CTB-SP-04)
        one NAND4xp25 a group, whose
        output reaches about 80 um
DR-23   Counter saturation cannot be        Medium    The 1.2 change is a clear by        The bench run that checks    closed
        tested: 0xFFFFFFFF needs 2^32                 register write, testable in an      the clear, at RTL and on
        images, and the bench may not                 existing run (architecture plan,    the final netlists (R19)
        reach inside the design                       section 10.2)
DR-24   The metal-only proof is held to a   High      A base digest of each level at      Digest of 1.1 committed and  closed
        rebuild, not to the released                  1.1 (runs/base, make                matched by the release
        masks: a drifting rebuild gives a             check-base-digest); clock nets      run's second build (R15,
        different base, and the router                held as special nets during the     R16, R17); the 1.2 ECO's
        moves clock trunks                            1.2 ECO route                       comparison and [frozen]
                                                                                          base_layers (R19)
======  ==================================  ========  ==================================  ===========================  ==========

State at release 1.1 (run R17, commit 3b0e9f6). DR-20: the landing check passes on both placed
levels with their spares (CI), the clock skew check passes on the final 1.1 build with every
register clocked and the spare flops left out (62.3 ps flat at SS), and each own check fails on a
non-spare flop left unclocked (tests/checks). DR-21: sign-off's grid and LVS checks pass at both
levels of the release run, and the landing supply check on both placed levels. DR-22: the inventory
is in the R15 record, on the routed top; the release run's spares are placed as R15's (equal
placement databases). DR-24: both levels' digests are committed in runs/base and the release run's
final databases match them (make check-base-digest in make signoff, R17). DR-23 and the ECO half of
DR-24 stayed open until release 1.2, and were closed by its release run R19 (commit 50cb412): DR-23,
the bench runs unpacker_faults and short_lines clear the counters by register write and check the
result, on the patched RTL (sign-off's bench, 16 of 16) and on the ECO'd netlist (gatesim, 24 of
24); DR-24, the rebuilt release 1.1 top matched its digest before the ECO, the ECO'd top keeps it,
and sign-off's [frozen] check at ctb_top_eco passed 13 of 13 (base layers, pins, outline, clock tree
and V5 to M9 unchanged), with the clock nets held as special wiring during the ECO route.

4. Fourth review: the metal-only change of release 1.2
======================================================

The findings DR-25 to DR-27 concern the plan for release 1.2: a clear of the image counters by
register write and the new ID, made in metal only on release 1.1's routed top. They are listed in
the following table with the fix taken into the plan and the run or check that covers each.

======  ==================================  ========  ==================================  ===========================  ==========
Tag     Failing case                        Severity  Fix                                 Covered by                   State
======  ==================================  ========  ==================================  ===========================  ==========
DR-25   A clear "of any size" never         High      The clear is a 32-bit aligned       Bench runs unpacker_faults   closed
        reaches the register file: a byte             write of any data; every other      and short_lines (byte,
        write to 0x12C gets ERROR from the            size keeps its ERROR response,      halfword and unaligned
        bridge and raises no request                  and IF-RG-01 stands                 writes refused, counter
                                                                                          unchanged), at RTL and on
                                                                                          the ECO'd netlist
DR-26   Held clock wires lose their         High      In the change's region a routing    Flat clock skew check on     closed
        double spacing to new wires; the              blockage of one track each side     the ECO'd top, with its
        coupling adds load to a leaf, and             of every held clock wire            change from release 1.1
        0.2 ps of skew fails the limit                (eco/route.tcl); skew judged
                                                      against its limit
DR-27   A registered clear, or any spare    High      No register in the RTL patch: the   equiv and [frozen]           closed
        flop, breaks the 1.2 checks: a new            clear is decoded in the access      clock_tree at ctb_top_eco;
        sink moves the tree, and a flop               cycle from the register file's      the clear's path at SS and
        off the chains fails the scan                 access registers; the path to the   FF on the ECO'd extraction
        shift check                                   128 counter bits is timed           (eco/timing.tcl)
======  ==================================  ========  ==================================  ===========================  ==========

State at release 1.2 (run R19, commit 50cb412; runs/r19_release_1_2.rst): all three are closed.
DR-25: the bench runs unpacker_faults and short_lines check the refused byte, halfword and unaligned
writes and the clear on the patched RTL (sign-off's bench, 16 of 16, also in CI), and sign-off's
gate-level check passed all twelve runs on the ECO'd netlist (24 of 24). DR-26: eco/route.tcl puts
the blockages beside the held clock wires (9,743 in the change's region); the flat register skew of
clk_core is 62.3 ps at SS and 37.1 ps at FF before and after, within the 62.5 ps limit, no register
moved by more than 0.41 ps, and the leaf nets that moved most are listed in the record. DR-27: the
patch adds no register and uses no spare flop; sign-off's equiv and [frozen] clock_tree passed at
ctb_top_eco, and the clear's path to the 128 counter bits has +413.2 ps of setup at SS and +116.3 ps
of hold at FF on the ECO'd extraction (eco/timing.tcl). The same figures were first seen on the
trial run R18 (runs/r18_eco_trial.rst), whose ECO'd database R19's equals byte for byte.

5. Fifth review: release 1.3
============================

The findings DR-28 and DR-29 were raised against release 1.2 and are the content of release 1.3.
They are listed in the following table with the fix and the run or check that covers each.

======  ==================================  ========  ==================================  ===========================  ==========
Tag     Failing case                        Severity  Fix                                 Covered by                   State
======  ==================================  ========  ==================================  ===========================  ==========
DR-28   An address phase presented while    High      The bridge holds an address phase   +test=hclk_reset: a write    closed
        hresetn is held low sets the                  only when it was taken at the edge  at each of edges 5 to 16 of
        bridge's early hold, and                      that ends its reset, early =        a 30-cycle reset, checked
        ahb_readyout falls for the two                early_first AND hrst_n, which it    in every cycle of the
        cycles after it while the domain              knows in the cycle after that edge  reset, and writes at the
        is in reset (IF-RS-02)                        from its synchronised reset. A      first and second edge after
                                                      metal-only change of two spares     it; at RTL and on the
                                                                                          ECO'd netlist; crossing
                                                                                          proof on the patched RTL
DR-29   Each stage report writes "margin    Medium    scripts/stage_margins.py, in the    tests/checks/                closed
        MISSED" and the flow goes on;                 checks target that make signoff     test_stage_margins.py (bad
        nothing reads the verdict, so a               runs: every stage report from       inputs), make signoff
        build that misses a stage margin              synthesis to detailed route at
        passes make signoff                           both levels, and the ECO'd top's
                                                      final report
======  ==================================  ========  ==================================  ===========================  ==========

State at release 1.3 (run R22, commit c7eb1a1; runs/r22_release_1_3.rst): both are closed. DR-28:
the hclk_reset run checks ahb_readyout 1 and ahb_resp 0 in 336 of 336 cycles of twelve 30-cycle
resets, and the writes at the first and second edge after hresetn rises, on the patched RTL
(sign-off's bench, 16 of 16, also in CI) and on the ECO'd netlist (gatesim, 24 of 24); the new case
fails 12 times on release 1.2's RTL; the crossing proof passes on the patched RTL with its three
damaged copies rejected. DR-29: the stage margin check passed 12 of 12 stages of release 1.1's levels
and the ECO'd top's final stage in make signoff, and the stages through placement in CI; each of its
bad inputs fails (tests/checks/test_stage_margins.py).

6. State at release 1.0
=======================

Every covering run of both tables passes on the RTL of commit a900867, which release 1.0 (commit
bc8fec6, run R12) keeps unchanged: sign-off's design and bench checks pass at ctb_top and ctb_lane,
and its gate-level check passes every run on the final netlists of both levels, the directed cases
of DR-14 to DR-19 among them. The handshake data across clk_core and hclk that DR-16 and DR-18
concern is also covered by the crossing proof and its assertions in all twelve bench runs (make
checks). The utilization check of DR-09 passes with 51.9% flat and a lane box used to 66.9% (run
R12). Every finding but DR-11, which does not apply, is therefore closed.